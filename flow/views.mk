# ============================================================================
# views.mk    Hand-off views of both levels and revisions
# ============================================================================

FLOW_HOME           ?= /opt/orfs/flow
RUN_STAGE           ?= flow/common/run_stage.sh
VIEWS_OPENROAD      ?= openroad -exit -no_splash -threads 2
VIEWS_DIR           ?= build/views
VIEWS_CORNERS       := SS TT FF
VIEWS_SCRIPTS       := flow/common/setup.tcl flow/common/views.tcl flow/common/derated_model.tcl

.PHONY: views

# ============================================================================
# Revisions
# ============================================================================

# Each level of a revision is built from its routed database folder and the
# SDC of each mode, the functional mode first. The Liberty views are written
# from the first SDC.
VIEWS_962MHZ_SLICE_DB  ?= build/crowfoot_slice_window
VIEWS_962MHZ_SLICE_SDC ?= constraints/crowfoot_slice.func.sdc constraints/crowfoot_slice.shift.sdc
VIEWS_962MHZ_TOP_DB    ?= build/crowfoot
VIEWS_962MHZ_TOP_SDC   ?= constraints/crowfoot.func.sdc constraints/crowfoot.shift.sdc

VIEWS_1GHZ_SLICE_DB    ?= build/crowfoot_slice_1g
VIEWS_1GHZ_SLICE_SDC   ?= constraints/crowfoot_slice.func_1g.sdc constraints/crowfoot_slice.shift.sdc
VIEWS_1GHZ_TOP_DB      ?= build/crowfoot_1g
VIEWS_1GHZ_TOP_SDC     ?= constraints/crowfoot.func_1g.sdc constraints/crowfoot.shift.sdc

# ============================================================================
# Level settings
# ============================================================================

VIEWS_MACROS_crowfoot_slice := fakeram_256x128 fakeregfile_64x64
VIEWS_MACROS_crowfoot       :=

# Clock slew at the ports for the timing models, in ps. The slice value is
# the top clock's slew at the slice pins at FF (flat timing of run T11). The
# top takes the same value. Its SDC's BUFx4 driver gives 10.5 ps at clk_core
# and 30.5 ps at clk_ring at FF (T12 database), and clk_ring clocks only the
# 10 ns configuration paths.
VIEWS_CLOCK_SLEW_crowfoot_slice := 16
VIEWS_CLOCK_SLEW_crowfoot       := 16

# ============================================================================
# Recipe of one level
# ============================================================================

VIEWS_ENV            = FLOW_HOME=$(FLOW_HOME) \
                       LEVEL=$(VIEWS_LEVEL) \
                       DATABASE=$(VIEWS_DATABASE) \
                       VIEWS_DIR=$(VIEWS_OUTPUT) \
                       "VT_LIST=LVT RVT SLVT" \
                       "MACROS=$(VIEWS_MACROS_$(VIEWS_LEVEL))"
VIEWS_INPUTS         = $(VIEWS_DATABASE)/6_final.odb $(VIEWS_DATABASE)/6_final.spef \
                       $(VIEWS_DATABASE)/6_final.v $(VIEWS_DATABASE)/6_final.gds $(VIEWS_SDC)
VIEWS_COMMON_SDC     = $(wildcard constraints/$(VIEWS_LEVEL).common*.sdc)
VIEWS_BLOCK_LIBS     = $(VIEWS_BLOCKS:%=%_$$corner.lib)

# The SDC mode is the word after the level in its file name, without a
# revision suffix (crowfoot_slice.func_1g.sdc is func).
define views_recipe
@for file in $(VIEWS_INPUTS); do \
  if [ ! -f $$file ]; then \
    echo "views: $$file is missing, so $(VIEWS_LEVEL) of $(VIEWS_REVISION) has no views" >&2; \
    exit 1; \
  fi; \
done
@$(RUN_STAGE) views-lef $(VIEWS_OUTPUT)/$(VIEWS_LEVEL).lef $(VIEWS_LOGS)/lef.log \
  $(VIEWS_DATABASE)/6_final.odb $(VIEWS_SCRIPTS) -- \
  env $(VIEWS_ENV) VIEW=lef $(VIEWS_OPENROAD) flow/common/views.tcl
@for corner in $(VIEWS_CORNERS); do \
  $(RUN_STAGE) views-lib-$$corner $(VIEWS_OUTPUT)/$(VIEWS_LEVEL)_$$corner.lib $(VIEWS_LOGS)/lib_$$corner.log \
    $(VIEWS_DATABASE)/6_final.odb $(VIEWS_DATABASE)/6_final.spef $(firstword $(VIEWS_SDC)) \
    $(VIEWS_COMMON_SDC) $(VIEWS_BLOCK_LIBS) $(VIEWS_SCRIPTS) -- \
    env $(VIEWS_ENV) VIEW=lib CORNER=$$corner SDC=$(firstword $(VIEWS_SDC)) \
      CLOCK_SLEW=$(VIEWS_CLOCK_SLEW_$(VIEWS_LEVEL)) BLOCK_LIBS="$(VIEWS_BLOCK_LIBS)" \
      $(VIEWS_OPENROAD) flow/common/views.tcl || exit 1; \
done
@for sdc in $(VIEWS_SDC); do \
  mode=$$(basename $$sdc .sdc); mode=$${mode#*.}; mode=$${mode%%_*}; \
  for corner in $(VIEWS_CORNERS); do \
    $(RUN_STAGE) views-$$mode-$$corner $(VIEWS_OUTPUT)/$(VIEWS_LEVEL).$$mode.$$corner.sdc \
      $(VIEWS_LOGS)/sdc_$${mode}_$$corner.log \
      $(VIEWS_DATABASE)/6_final.odb $(VIEWS_DATABASE)/6_final.spef $$sdc \
      $(VIEWS_COMMON_SDC) $(VIEWS_BLOCK_LIBS) $(VIEWS_SCRIPTS) -- \
      env $(VIEWS_ENV) VIEW=sdc CORNER=$$corner MODE=$$mode SDC=$$sdc BLOCK_LIBS="$(VIEWS_BLOCK_LIBS)" \
        $(VIEWS_OPENROAD) flow/common/views.tcl || exit 1; \
  done; \
done
@for corner in $(VIEWS_CORNERS); do \
  $(RUN_STAGE) views-spef-$$corner $(VIEWS_OUTPUT)/$(VIEWS_LEVEL)_$$corner.spef $(VIEWS_LOGS)/spef_$$corner.log \
    $(VIEWS_DATABASE)/6_final.spef -- \
    cp $(VIEWS_DATABASE)/6_final.spef $(VIEWS_OUTPUT)/$(VIEWS_LEVEL)_$$corner.spef || exit 1; \
done
@$(RUN_STAGE) views-verilog $(VIEWS_OUTPUT)/$(VIEWS_LEVEL).v $(VIEWS_LOGS)/verilog.log \
  $(VIEWS_DATABASE)/6_final.v -- \
  cp $(VIEWS_DATABASE)/6_final.v $(VIEWS_OUTPUT)/$(VIEWS_LEVEL).v
@$(RUN_STAGE) views-gds $(VIEWS_OUTPUT)/$(VIEWS_LEVEL).gds $(VIEWS_LOGS)/gds.log \
  $(VIEWS_DATABASE)/6_final.gds -- \
  cp $(VIEWS_DATABASE)/6_final.gds $(VIEWS_OUTPUT)/$(VIEWS_LEVEL).gds
endef

# ============================================================================
# Targets
# ============================================================================

# Arguments: revision, level, database folder, SDC list. The views read only
# the routed files, so no flow stage is started from here. The top reads
# the slice's timing views of its own revision.
define views_level
.PHONY: views-$(1) views-$(1)-$(2)
views: views-$(1)
views-$(1): views-$(1)-$(2)
views-$(1)-$(2): $(if $(filter crowfoot,$(2)),views-$(1)-crowfoot_slice)
views-$(1)-$(2): VIEWS_REVISION := $(1)
views-$(1)-$(2): VIEWS_LEVEL    := $(2)
views-$(1)-$(2): VIEWS_DATABASE := $(3)
views-$(1)-$(2): VIEWS_SDC      := $(4)
views-$(1)-$(2): VIEWS_OUTPUT   := $(VIEWS_DIR)/$(1)/$(2)
views-$(1)-$(2): VIEWS_LOGS     := $(VIEWS_DIR)/logs/$(1)/$(2)
views-$(1)-$(2): VIEWS_BLOCKS   := $(if $(filter crowfoot,$(2)),$(VIEWS_DIR)/$(1)/crowfoot_slice/crowfoot_slice)
views-$(1)-$(2):
	$$(views_recipe)
endef

$(eval $(call views_level,962mhz,crowfoot_slice,$(VIEWS_962MHZ_SLICE_DB),$(VIEWS_962MHZ_SLICE_SDC)))
$(eval $(call views_level,962mhz,crowfoot,$(VIEWS_962MHZ_TOP_DB),$(VIEWS_962MHZ_TOP_SDC)))
$(eval $(call views_level,1ghz,crowfoot_slice,$(VIEWS_1GHZ_SLICE_DB),$(VIEWS_1GHZ_SLICE_SDC)))
$(eval $(call views_level,1ghz,crowfoot,$(VIEWS_1GHZ_TOP_DB),$(VIEWS_1GHZ_TOP_SDC)))
