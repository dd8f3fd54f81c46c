# ============================================================================
# flow.mk    Slice build targets from synthesis to abstract
# ============================================================================

FLOW_HOME           ?= /opt/orfs/flow
RUN_STAGE           ?= flow/common/run_stage.sh
OPENROAD            ?= openroad -exit -no_splash -threads 4
# The slice routes on four threads: detailed routing repeats exactly only at
# a fixed thread count, and the recorded slice runs used four.
OPENROAD_ROUTE      ?= openroad -exit -no_splash -threads 4

# ============================================================================
# Slice sources and settings
# ============================================================================

SLICE               := crowfoot_slice
SLICE_BUILD         ?= build/crowfoot_slice
SLICE_RTL           ?= rtl/crowfoot_pkg.sv \
                       rtl/crowfoot_slice.sv \
                       $(sort $(wildcard rtl/sl_*.sv)) \
                       rtl/cf_sram_256x128.sv \
                       rtl/cf_regfile_64x64.sv \
                       $(wildcard rtl/cf_sync.sv rtl/cf_clock_gate.sv)
SLICE_SDC_FUNC      := constraints/crowfoot_slice.func.sdc
SLICE_SDC_SHIFT     := constraints/crowfoot_slice.shift.sdc
SLICE_SDC           := $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT) constraints/crowfoot_slice.common.sdc
SLICE_COMMON        := flow/common/setup.tcl flow/common/report.tcl flow/common/check_supplies.tcl

# DFFHQx4 has no scan twin, so synthesis must map flops to DFFHQN. The
# platform sets DONT_USE_CELLS outright, so the whole list is given here.
SLICE_DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SLICE_ENV           := FLOW_HOME=$(FLOW_HOME) \
                       LEVEL=$(SLICE) \
                       BUILD_DIR=$(SLICE_BUILD) \
                       "VT_LIST=LVT RVT SLVT" \
                       "MACROS=fakeram_256x128 fakeregfile_64x64" \
                       FUNC_SDC=$(SLICE_SDC_FUNC) \
                       SHIFT_SDC=$(SLICE_SDC_SHIFT)

SLICE_ORFS          := $(SLICE_BUILD)/orfs
SLICE_ORFS_NETLIST  := $(SLICE_ORFS)/results/asap7/$(SLICE)/base/1_2_yosys.v

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-abstract slice-abstract-placed slice-image

# ============================================================================
# Synthesis
# ============================================================================

slice-synth:
	@$(RUN_STAGE) synth $(SLICE_BUILD)/1_synth.v $(SLICE_BUILD)/logs/1_synth.log \
	  $(SLICE_RTL) $(SLICE_SDC) flow/slice/config.mk -- \
	  sh -c 'rm -rf $(SLICE_ORFS) && mkdir -p $(SLICE_BUILD)/reports && \
	    make --no-print-directory -f $(FLOW_HOME)/Makefile \
	      DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
	      WORK_HOME=$(abspath $(SLICE_ORFS)) \
	      VERILOG_FILES="$(abspath $(SLICE_RTL))" \
	      SDC_FILE=$(abspath $(SLICE_SDC_FUNC)) \
	      DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	      NUM_CORES=4 \
	      synth && \
	    cp $(SLICE_ORFS_NETLIST) $(SLICE_BUILD)/1_synth.v && \
	    cp $(SLICE_ORFS)/reports/asap7/$(SLICE)/base/synth_stat.txt $(SLICE_BUILD)/reports/1_synth.stat.rpt'

# ============================================================================
# Floorplan, power grid and scan flops
# ============================================================================

slice-floorplan: slice-synth
	@$(RUN_STAGE) floorplan $(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/logs/2_floorplan.log \
	  $(SLICE_BUILD)/1_synth.v $(SLICE_COMMON) flow/common/scan_replace.tcl \
	  flow/slice/floorplan.tcl flow/slice/pdn.tcl -- \
	  env $(SLICE_ENV) $(OPENROAD) flow/slice/floorplan.tcl

# ============================================================================
# Placement and repair
# ============================================================================

slice-place: slice-floorplan
	@$(RUN_STAGE) place $(SLICE_BUILD)/3_place.odb $(SLICE_BUILD)/logs/3_place.log \
	  $(SLICE_BUILD)/2_floorplan.odb $(SLICE_SDC) $(SLICE_COMMON) flow/slice/place.tcl -- \
	  env $(SLICE_ENV) $(OPENROAD) flow/slice/place.tcl

SLICE_LEFS          := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                       $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                       $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                       $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
SLICE_GDS           := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ============================================================================
# Clock tree
# ============================================================================

slice-cts: slice-place
	@$(RUN_STAGE) cts $(SLICE_BUILD)/4_cts.odb $(SLICE_BUILD)/logs/4_cts.log \
	  $(SLICE_BUILD)/3_place.odb $(SLICE_SDC) $(SLICE_COMMON) flow/common/clock_tree.tcl flow/common/scan_restitch.tcl flow/slice/cts.tcl -- \
	  env $(SLICE_ENV) $(OPENROAD) flow/slice/cts.tcl

# ============================================================================
# Global route and repair
# ============================================================================

slice-grt: slice-cts
	@$(RUN_STAGE) grt $(SLICE_BUILD)/5_grt.odb $(SLICE_BUILD)/logs/5_grt.log \
	  $(SLICE_BUILD)/4_cts.odb $(SLICE_SDC) $(SLICE_COMMON) flow/slice/grt.tcl -- \
	  env $(SLICE_ENV) $(OPENROAD) flow/slice/grt.tcl

# ============================================================================
# Detailed route
# ============================================================================

slice-route: slice-grt
	@$(RUN_STAGE) route $(SLICE_BUILD)/5_route.odb $(SLICE_BUILD)/logs/5_route.log \
	  $(SLICE_BUILD)/5_grt.odb flow/common/setup.tcl flow/common/route.tcl -- \
	  env $(SLICE_ENV) TOP_ROUTING_LAYER=M6 $(OPENROAD_ROUTE) flow/common/route.tcl

# ============================================================================
# Fill, extraction, final views and GDS
# ============================================================================

slice-final: slice-route
	@$(RUN_STAGE) final $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/logs/6_final.log \
	  $(SLICE_BUILD)/5_route.odb $(SLICE_SDC) $(SLICE_COMMON) flow/common/final.tcl -- \
	  env $(SLICE_ENV) $(OPENROAD) flow/common/final.tcl
	@$(RUN_STAGE) sources $(SLICE_BUILD)/power_sources.toml $(SLICE_BUILD)/logs/6_sources.log \
	  $(SLICE_BUILD)/6_final.odb flow/common/setup.tcl flow/common/power_sources.tcl flow/slice/power_sources.tcl -- \
	  env $(SLICE_ENV) $(OPENROAD) flow/slice/power_sources.tcl
	@$(RUN_STAGE) gds $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/logs/6_gds.log \
	  $(SLICE_BUILD)/6_final.odb flow/common/stream_gds.sh -- \
	  flow/common/stream_gds.sh $(SLICE) $(SLICE_BUILD) "$(SLICE_LEFS)" "$(SLICE_GDS)"

# ============================================================================
# Abstract for the top
# ============================================================================

# Each corner's timing view is written in a session of its own. With several
# corners loaded, every view would get the slow corner's clock to output.
# Arguments: source stage, views folder, log prefix.
define slice_views
	@$(RUN_STAGE) abstract-lef $(2)/$(SLICE).lef $(SLICE_BUILD)/logs/$(3)_lef.log \
	  $(SLICE_BUILD)/$(1).odb $(SLICE_SDC) $(SLICE_COMMON) flow/slice/abstract.tcl -- \
	  env $(SLICE_ENV) CORNER=SS VIEW=lef ABSTRACT_SOURCE=$(1) ABSTRACT_DIR=$(2) \
	    $(OPENROAD) flow/slice/abstract.tcl
	@for corner in SS TT FF; do \
	  $(RUN_STAGE) abstract-$$corner $(2)/$(SLICE)_$$corner.lib $(SLICE_BUILD)/logs/$(3)_$$corner.log \
	    $(SLICE_BUILD)/$(1).odb $(SLICE_SDC) $(SLICE_COMMON) flow/slice/abstract.tcl -- \
	    env $(SLICE_ENV) CORNER=$$corner VIEW=lib ABSTRACT_SOURCE=$(1) ABSTRACT_DIR=$(2) \
	      $(OPENROAD) flow/slice/abstract.tcl || exit 1; \
	done
endef

# The derated views, beside the plain ones, carry the derates of the slice's
# own paths on their check arcs (flow/common/derated_model.tcl). The folder
# holds a copy of the LEF, so that it serves as a whole set of views.
# Arguments: build folder, SDC, environment, tool, views folder.
define slice_derated_views
	@$(RUN_STAGE) abstract-derated-lef $(5)/derated/$(SLICE).lef $(1)/logs/7_abstract_derated_lef.log \
	  $(5)/$(SLICE).lef -- \
	  sh -c 'mkdir -p $(5)/derated && cp $(5)/$(SLICE).lef $(5)/derated/$(SLICE).lef'
	@for corner in SS TT FF; do \
	  $(RUN_STAGE) abstract-derated-$$corner $(5)/derated/$(SLICE)_$$corner.lib \
	    $(1)/logs/7_abstract_derated_$$corner.log \
	    $(1)/6_final.odb $(1)/6_final.spef $(2) $(SLICE_COMMON) flow/slice/abstract.tcl flow/common/derated_model.tcl -- \
	    env $(3) CORNER=$$corner VIEW=lib_derated ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$(5) \
	      $(4) flow/slice/abstract.tcl || exit 1; \
	done
endef

slice-abstract: slice-final
	$(call slice_views,6_final,$(SLICE_BUILD)/abstract,7_abstract)
	$(call slice_derated_views,$(SLICE_BUILD),$(SLICE_SDC),$(SLICE_ENV),$(OPENROAD),$(SLICE_BUILD)/abstract)

# Views of the placed slice, for a top built before the slice is routed
slice-abstract-placed: slice-place
	$(call slice_views,3_place,$(SLICE_BUILD)/abstract_placed,3_abstract)

# Picture of the routed slice
slice-image: slice-final
	@$(RUN_STAGE) image $(SLICE_BUILD)/6_final.png $(SLICE_BUILD)/logs/6_final_image.log \
	  $(SLICE_BUILD)/6_final.odb flow/common/image.tcl -- \
	  env IMAGE_DB=$(SLICE_BUILD)/6_final.odb IMAGE_FILE=$(SLICE_BUILD)/6_final.png IMAGE_WIDTH=700 \
	    xvfb-run -a openroad -exit -no_splash flow/common/image.tcl
