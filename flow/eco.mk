# ============================================================================
# eco.mk    Timing ECO rounds of the 1.0 GHz revision
# ============================================================================

# The 1.0 GHz revision starts from the base revision's routed databases and
# changes only cell sizes, thresholds and buffers. Each round is an edit
# script in eco/, run by eco/round.tcl on the previous round's database,
# and counted against it by tests/eco_count.tcl. The last round's database
# then goes through the flow's own final stage. The settings are expanded
# when a recipe runs, so this file may be included before flow.mk.

ECO_ROUND         = eco/round.sh
ECO_ROUND_FILES   = eco/round.sh eco/round.tcl eco/route.tcl
ECO_COUNT         = openroad -exit -no_splash -threads 1 tests/eco_count.tcl

# ============================================================================
# Slice sources and settings
# ============================================================================

ECO_SLICE_BASE    = build/crowfoot_slice
ECO_SLICE_BUILD  ?= build/crowfoot_slice_1g
ECO_SLICE_ROUNDS ?= eco/slice_round1.tcl eco/slice_round2.tcl eco/slice_round3.tcl eco/slice_round4.tcl
ECO_SLICE_FUNC    = constraints/crowfoot_slice.func_1g.sdc
ECO_SLICE_SDC     = $(ECO_SLICE_FUNC) $(SLICE_SDC_SHIFT) constraints/crowfoot_slice.common.sdc

# Rounds and views run on three threads, beside the top's long runs. A top
# round routes on eight, beside the base top's sign-off run.
ECO_OPENROAD     ?= openroad -exit -no_splash -threads 3
ECO_TOP_OPENROAD ?= openroad -exit -no_splash -threads 8

ECO_SLICE_ENV     = FLOW_HOME=$(FLOW_HOME) \
                    LEVEL=$(SLICE) \
                    BUILD_DIR=$(ECO_SLICE_BUILD) \
                    "VT_LIST=LVT RVT SLVT" \
                    "MACROS=fakeram_256x128 fakeregfile_64x64" \
                    FUNC_SDC=$(ECO_SLICE_FUNC) \
                    SHIFT_SDC=$(SLICE_SDC_SHIFT) \
                    TOP_ROUTING_LAYER=M6

# Round 4 adds delay buffers, so its incremental global route starts before
# its edits (ECO_GRT_ROUNDS below), and only the scan enable nets within
# 10 um of a changed cell are routed again with its nets.
ECO_SLICE_ROUND_ENV = $(ECO_SLICE_ENV) ECO_EARLY_GRT=$$grt ECO_ENABLE_REROUTE=10

ECO_SLICE_GDS     = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: slice-1g-start slice-1g-eco slice-1g-final slice-1g-abstract slice-close slice-window \
        top-1g-start top-1g-eco top-1g-final eco-count-test

# ============================================================================
# Rounds
# ============================================================================

# Runs each edit script of a list as one round, numbered from 1, each on
# the database and SPEF of the round before it, then counts the round.
# The last round's database becomes 5_route.odb of the revision.
# Arguments: build folder, edit scripts, environment, extra inputs, tool.
define eco_rounds
	@previous=6_0_start; number=0; \
	for edits in $(2); do \
	  number=$$((number + 1)); stage=6_$${number}_eco; \
	  grt=0; case " $(ECO_GRT_ROUNDS) " in *" $$edits "*) grt=1;; esac; \
	  $(RUN_STAGE) round$$number $(1)/$$stage.odb $(1)/logs/$$stage.log \
	    $(1)/$$previous.odb $(1)/$$previous.spef $(ECO_ROUND_FILES) eco/vt_swap.tcl $$edits $(4) -- \
	    env $(3) ECO_IN=$(1)/$$previous.odb ECO_SPEF=$(1)/$$previous.spef \
	      ECO_EDITS=$$edits ECO_OUT=$(1)/$$stage.odb \
	      $(ECO_ROUND) $(5) || exit 1; \
	  $(RUN_STAGE) count$$number $(1)/reports/$$stage.count.rpt $(1)/logs/$${stage}_count.log \
	    $(1)/$$previous.odb $(1)/$$stage.odb tests/eco_count.tcl -- \
	    env ECO_BEFORE=$(1)/$$previous.odb ECO_AFTER=$(1)/$$stage.odb \
	      ECO_REPORT=$(1)/reports/$$stage.count.rpt $(ECO_COUNT) || exit 1; \
	  previous=$$stage; \
	done; \
	$(RUN_STAGE) last $(1)/5_route.odb $(1)/logs/5_route.log $(1)/$$previous.odb -- \
	  cp $(1)/$$previous.odb $(1)/5_route.odb
endef

# ============================================================================
# Slice
# ============================================================================

# A slice made by rounds starts from a copy of the base slice's routed
# database and SPEF, goes through the flow's final stage and GDS after its
# last round, and has views of its own: LEF, the plain Liberty of each
# corner in a session of its own (with several corners loaded, every view
# would get the slow corner's clock to output), then the derated set.
# Arguments: build folder, SDC files, environment.
define slice_round_start
	@$(RUN_STAGE) start $(1)/6_0_start.odb $(1)/logs/6_0_start.log \
	  $(ECO_SLICE_BASE)/6_final.odb $(ECO_SLICE_BASE)/6_final.spef -- \
	  sh -c 'cp $(ECO_SLICE_BASE)/6_final.spef $(1)/6_0_start.spef && \
	    cp $(ECO_SLICE_BASE)/6_final.odb $(1)/6_0_start.odb'
endef

define slice_round_final
	@$(RUN_STAGE) final $(1)/6_final.odb $(1)/logs/6_final.log \
	  $(1)/5_route.odb $(2) $(SLICE_COMMON) flow/common/final.tcl -- \
	  env $(3) $(ECO_OPENROAD) flow/common/final.tcl
	@$(RUN_STAGE) gds $(1)/6_final.gds $(1)/logs/6_gds.log \
	  $(1)/6_final.odb flow/common/stream_gds.sh -- \
	  flow/common/stream_gds.sh $(SLICE) $(1) "$(SLICE_LEFS)" "$(ECO_SLICE_GDS)"
endef

define slice_round_views
	@$(RUN_STAGE) abstract-lef $(1)/abstract/$(SLICE).lef $(1)/logs/7_abstract_lef.log \
	  $(1)/6_final.odb $(2) $(SLICE_COMMON) flow/slice/abstract.tcl -- \
	  env $(3) CORNER=SS VIEW=lef ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$(1)/abstract \
	    $(ECO_OPENROAD) flow/slice/abstract.tcl
	@for corner in SS TT FF; do \
	  $(RUN_STAGE) abstract-$$corner $(1)/abstract/$(SLICE)_$$corner.lib \
	    $(1)/logs/7_abstract_$$corner.log \
	    $(1)/6_final.odb $(2) $(SLICE_COMMON) flow/slice/abstract.tcl -- \
	    env $(3) CORNER=$$corner VIEW=lib ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$(1)/abstract \
	      $(ECO_OPENROAD) flow/slice/abstract.tcl || exit 1; \
	done
	$(call slice_derated_views,$(1),$(2),$(3),$(ECO_OPENROAD),$(1)/abstract)
endef

slice-1g-start:
	$(call slice_round_start,$(ECO_SLICE_BUILD))

slice-1g-eco: slice-1g-start
	$(call eco_rounds,$(ECO_SLICE_BUILD),$(ECO_SLICE_ROUNDS),$(ECO_SLICE_ROUND_ENV),$(ECO_SLICE_SDC) $(SLICE_COMMON) eco/window.tcl,$(ECO_OPENROAD))

slice-1g-final: slice-1g-eco
	$(call slice_round_final,$(ECO_SLICE_BUILD),$(ECO_SLICE_SDC),$(ECO_SLICE_ENV))

slice-1g-abstract: slice-1g-final
	$(call slice_round_views,$(ECO_SLICE_BUILD),$(ECO_SLICE_SDC),$(ECO_SLICE_ENV))

# ============================================================================
# Closing round of the base slice
# ============================================================================

# The base slice (run S9) leaves the top a window of a few ps on the media
# ready inputs. Its closing round (eco/slice_close.tcl) swaps thresholds
# behind those inputs on a copy of the routed slice, with the base's
# constraints. A threshold swap keeps every pin, footprint and wire, so the
# slice's LEF is unchanged. The 1.0 GHz slice starts from the routed slice
# before this round.
SLICE_CLOSED     ?= build/crowfoot_slice_closed
SLICE_CLOSE_ENV   = FLOW_HOME=$(FLOW_HOME) \
                    LEVEL=$(SLICE) \
                    BUILD_DIR=$(SLICE_CLOSED) \
                    "VT_LIST=LVT RVT SLVT" \
                    "MACROS=fakeram_256x128 fakeregfile_64x64" \
                    FUNC_SDC=$(SLICE_SDC_FUNC) \
                    SHIFT_SDC=$(SLICE_SDC_SHIFT) \
                    TOP_ROUTING_LAYER=M6

slice-close: slice-final
	$(call slice_round_start,$(SLICE_CLOSED))
	$(call eco_rounds,$(SLICE_CLOSED),eco/slice_close.tcl,$(SLICE_CLOSE_ENV),$(SLICE_SDC) $(SLICE_COMMON),$(ECO_OPENROAD))
	$(call slice_round_final,$(SLICE_CLOSED),$(SLICE_SDC),$(SLICE_CLOSE_ENV))

# ============================================================================
# Window round of the base slice
# ============================================================================

# The top's window at the slices' media ready inputs is widened inside the
# slice (eco/window.tcl), on a copy of the closed slice: threshold swaps on
# the setup paths from those pins in round 1 (eco/slice_window1.tcl), then
# delay buffers in front of the registers at the end of their shortest
# paths in round 2 (eco/slice_window2.tcl). The buffers are placed and
# routed in their round, which leaves the slice's pins and outline as they
# are. The top is placed, routed and repaired against the routed slice's
# views; its closing round, final stage and GDS, the sign-off of both
# levels and the hand-off views read the slice after this round.
SLICE_WINDOW     ?= build/crowfoot_slice_window
SLICE_WINDOW_ENV  = FLOW_HOME=$(FLOW_HOME) \
                    LEVEL=$(SLICE) \
                    BUILD_DIR=$(SLICE_WINDOW) \
                    "VT_LIST=LVT RVT SLVT" \
                    "MACROS=fakeram_256x128 fakeregfile_64x64" \
                    FUNC_SDC=$(SLICE_SDC_FUNC) \
                    SHIFT_SDC=$(SLICE_SDC_SHIFT) \
                    TOP_ROUTING_LAYER=M6 \
                    ECO_EARLY_GRT=$$grt \
                    ECO_ENABLE_REROUTE=10

slice-window: slice-close
	@$(RUN_STAGE) start $(SLICE_WINDOW)/6_0_start.odb $(SLICE_WINDOW)/logs/6_0_start.log \
	  $(SLICE_CLOSED)/6_final.odb $(SLICE_CLOSED)/6_final.spef -- \
	  sh -c 'cp $(SLICE_CLOSED)/6_final.spef $(SLICE_WINDOW)/6_0_start.spef && \
	    cp $(SLICE_CLOSED)/6_final.odb $(SLICE_WINDOW)/6_0_start.odb'
	$(call eco_rounds,$(SLICE_WINDOW),eco/slice_window1.tcl eco/slice_window2.tcl,$(SLICE_WINDOW_ENV),$(SLICE_SDC) $(SLICE_COMMON) eco/window.tcl,$(ECO_OPENROAD))
	$(call slice_round_final,$(SLICE_WINDOW),$(SLICE_SDC),$(SLICE_WINDOW_ENV))
	$(call slice_round_views,$(SLICE_WINDOW),$(SLICE_SDC),$(SLICE_WINDOW_ENV))

# ============================================================================
# Top
# ============================================================================

# The top reads the 1.0 GHz slice's derated views and its GDS.
ECO_TOP_BASE      = build/crowfoot
ECO_TOP_BUILD    ?= build/crowfoot_1g
ECO_TOP_ROUNDS   ?= eco/top_round1.tcl eco/top_round2.tcl eco/top_round3.tcl eco/top_round4.tcl
ECO_TOP_FUNC      = constraints/crowfoot.func_1g.sdc
ECO_TOP_SDC       = $(ECO_TOP_FUNC) $(TOP_SDC_SHIFT) constraints/crowfoot.common.sdc
ECO_TOP_VIEWS     = $(ECO_SLICE_BUILD)/abstract/derated
ECO_TOP_SLICE     = $(ECO_TOP_VIEWS)/crowfoot_slice.lef $(ECO_TOP_VIEWS)/crowfoot_slice_SS.lib \
                    $(ECO_TOP_VIEWS)/crowfoot_slice_FF.lib $(ECO_SLICE_BUILD)/6_final.gds

ECO_TOP_ENV       = FLOW_HOME=$(FLOW_HOME) \
                    LEVEL=$(TOP) \
                    BUILD_DIR=$(ECO_TOP_BUILD) \
                    "VT_LIST=LVT RVT SLVT" \
                    FUNC_SDC=$(ECO_TOP_FUNC) \
                    SHIFT_SDC=$(TOP_SDC_SHIFT) \
                    SLICE_LEF=$(ECO_TOP_VIEWS)/crowfoot_slice.lef \
                    SLICE_LIB_SS=$(ECO_TOP_VIEWS)/crowfoot_slice_SS.lib \
                    SLICE_LIB_FF=$(ECO_TOP_VIEWS)/crowfoot_slice_FF.lib \
                    TOP_ROUTING_LAYER=M7

# A round that adds cells starts the incremental global route before its
# edits (ECO_EARLY_GRT=1 in eco/round.tcl), or the nets it makes get no
# guides. A round of threshold swaps must not, since the incremental global
# route drops the wires of every net whose cells it sees change, and such a
# round then routes nothing. The rounds that add cells are listed here.
# A top round routes again, with the nets it changed, only the scan enable
# nets within 10 um of a changed cell, as the slice's rounds do.
ECO_GRT_ROUNDS   ?= eco/slice_window2.tcl eco/slice_round4.tcl eco/top_round4.tcl
ECO_TOP_ROUND_ENV = $(ECO_TOP_ENV) ECO_EARLY_GRT=$$grt ECO_ENABLE_REROUTE=10

ECO_TOP_LEFS      = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(ECO_TOP_VIEWS)/crowfoot_slice.lef
ECO_TOP_GDS       = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                    $(ECO_SLICE_BUILD)/6_final.gds

top-1g-start:
	@$(RUN_STAGE) start $(ECO_TOP_BUILD)/6_0_start.odb $(ECO_TOP_BUILD)/logs/6_0_start.log \
	  $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_BASE)/6_final.spef -- \
	  sh -c 'cp $(ECO_TOP_BASE)/6_final.spef $(ECO_TOP_BUILD)/6_0_start.spef && \
	    cp $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_BUILD)/6_0_start.odb'

top-1g-eco: top-1g-start slice-1g-abstract
	$(call eco_rounds,$(ECO_TOP_BUILD),$(ECO_TOP_ROUNDS),$(ECO_TOP_ROUND_ENV),$(ECO_TOP_SDC) $(TOP_COMMON) $(ECO_TOP_SLICE) eco/hold_buffers.tcl,$(ECO_TOP_OPENROAD))

top-1g-final: top-1g-eco
	@$(RUN_STAGE) final $(ECO_TOP_BUILD)/6_final.odb $(ECO_TOP_BUILD)/logs/6_final.log \
	  $(ECO_TOP_BUILD)/5_route.odb $(ECO_TOP_SDC) $(TOP_COMMON) $(ECO_TOP_SLICE) flow/common/final.tcl -- \
	  env $(ECO_TOP_ENV) $(ECO_OPENROAD) flow/common/final.tcl
	@$(RUN_STAGE) gds $(ECO_TOP_BUILD)/6_final.gds $(ECO_TOP_BUILD)/logs/6_gds.log \
	  $(ECO_TOP_BUILD)/6_final.odb $(ECO_TOP_SLICE) flow/common/stream_gds.sh -- \
	  flow/common/stream_gds.sh $(TOP) $(ECO_TOP_BUILD) "$(ECO_TOP_LEFS)" "$(ECO_TOP_GDS)"

# ============================================================================
# Count check on a bad round
# ============================================================================

# A scripted round that moves one flop, run on a copy of the base slice.
# The target passes only when the count fails that round for the flop.
ECO_CASES        ?= build/eco_cases

eco-count-test:
	@$(RUN_STAGE) case-start $(ECO_CASES)/move_flop/6_0_start.odb $(ECO_CASES)/logs/case_start.log \
	  $(ECO_SLICE_BASE)/6_final.odb $(ECO_SLICE_BASE)/6_final.spef -- \
	  sh -c 'cp $(ECO_SLICE_BASE)/6_final.spef $(ECO_CASES)/move_flop/6_0_start.spef && \
	    cp $(ECO_SLICE_BASE)/6_final.odb $(ECO_CASES)/move_flop/6_0_start.odb'
	@$(RUN_STAGE) case-round $(ECO_CASES)/move_flop/6_1_eco.odb $(ECO_CASES)/logs/case_round.log \
	  $(ECO_CASES)/move_flop/6_0_start.odb $(ECO_ROUND_FILES) tests/eco_cases/move_flop.tcl -- \
	  env $(subst $(ECO_SLICE_BUILD),$(ECO_CASES)/move_flop,$(ECO_SLICE_ENV)) \
	    ECO_IN=$(ECO_CASES)/move_flop/6_0_start.odb ECO_SPEF=$(ECO_CASES)/move_flop/6_0_start.spef \
	    ECO_EDITS=tests/eco_cases/move_flop.tcl ECO_OUT=$(ECO_CASES)/move_flop/6_1_eco.odb \
	    $(ECO_ROUND) $(ECO_OPENROAD)
	@if env ECO_BEFORE=$(ECO_CASES)/move_flop/6_0_start.odb ECO_AFTER=$(ECO_CASES)/move_flop/6_1_eco.odb \
	    ECO_REPORT=$(ECO_CASES)/move_flop/count.rpt $(ECO_COUNT) > $(ECO_CASES)/logs/case_count.log 2>&1; then \
	  cat $(ECO_CASES)/move_flop/count.rpt; echo "eco-count-test: FAIL, the flop move was not caught"; exit 1; \
	elif grep -q '^FAIL  eco-count  1 flops' $(ECO_CASES)/move_flop/count.rpt; then \
	  cat $(ECO_CASES)/move_flop/count.rpt; echo "eco-count-test: PASS, the flop move was caught"; \
	else \
	  tail -n 20 $(ECO_CASES)/logs/case_count.log; echo "eco-count-test: FAIL, the count did not run"; exit 1; \
	fi
