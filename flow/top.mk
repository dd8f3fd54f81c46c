# ============================================================================
# top.mk    Top-level build targets from synthesis to global route
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
RUN_STAGE       ?= flow/common/run_stage.sh
OPENROAD        ?= openroad -exit -no_splash -threads 4
OPENROAD_TOP_ROUTE ?= openroad -exit -no_splash -threads 12

# ============================================================================
# Top sources and settings
# ============================================================================

TOP             := crowfoot
TOP_BUILD       ?= build/crowfoot
TOP_RTL         ?= rtl/crowfoot_pkg.sv \
                   $(filter-out rtl/crowfoot_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                   $(sort $(wildcard rtl/models/*.sv))
TOP_SDC_FUNC    := constraints/crowfoot.func.sdc
TOP_SDC_SHIFT   := constraints/crowfoot.shift.sdc
TOP_SDC         := $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) constraints/crowfoot.common.sdc
TOP_COMMON      := flow/common/setup.tcl flow/common/report.tcl flow/common/vt_recover.tcl flow/common/check_supplies.tcl

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS outright, so the
# whole list is given on the command line.
TOP_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS        := $(TOP_BUILD)/orfs
TOP_ORFS_NETLIST := $(TOP_ORFS)/results/asap7/$(TOP)/base/1_2_yosys.v
TOP_ORFS_STAT   := $(TOP_ORFS)/reports/asap7/$(TOP)/base/synth_stat.txt

# ============================================================================
# Slice views
# ============================================================================

# The routed slice's abstract is used once it exists. Until then a
# placeholder of the planned size, with pins on the planned sides, stands in
# for it. The choice is made when a recipe runs, so that an abstract built
# earlier in the same make run is picked up. The slice's closing and window
# rounds (flow/eco.mk) change thresholds and add delay buffers inside the
# slice but keep its LEF, so the top is placed, routed and repaired while
# they run, and its closing stages read their views.
TOP_ABSTRACT    := build/crowfoot_slice/abstract
TOP_PLACEHOLDER := $(TOP_BUILD)/placeholder
TOP_SLICE_VIEWS  = if [ -f $(TOP_ABSTRACT)/crowfoot_slice.lef ] && [ -f $(TOP_ABSTRACT)/crowfoot_slice_SS.lib ]; then \
                     slice_lef=$(TOP_ABSTRACT)/crowfoot_slice.lef; slice_lib=$(TOP_ABSTRACT)/crowfoot_slice_SS.lib; \
                     slice_lib_ff=$(TOP_ABSTRACT)/crowfoot_slice_FF.lib; \
                   else \
                     slice_lef=$(TOP_PLACEHOLDER)/crowfoot_slice.lef; slice_lib=$(TOP_PLACEHOLDER)/crowfoot_slice.lib; \
                     slice_lib_ff=$$slice_lib; \
                   fi; echo "slice views: $$slice_lef $$slice_lib $$slice_lib_ff"

# The closing stages (the setup round after the repair, and the final
# stage) read the slice's derated views, whose check arcs carry the slice's
# own derates (flow/common/derated_model.tcl). Placement, the tree, routing
# and the repair round are made against the plain views; the derates change
# only the checks at the slice inputs, of which only the media ready inputs
# lie within 100 ps of failing (flat timing of T15). The derated views are
# those of the signed-off slice, after its window round (flow/eco.mk), which
# widens the setup and hold window of those inputs; the plain views are the
# routed slice's, before its closing round.
TOP_DERATED      := build/crowfoot_slice_window/abstract/derated
TOP_CLOSING_VIEWS = $(TOP_SLICE_VIEWS); \
                   slice_lib=$(TOP_DERATED)/crowfoot_slice_SS.lib; slice_lib_ff=$(TOP_DERATED)/crowfoot_slice_FF.lib; \
                   echo "closing slice views: $$slice_lib $$slice_lib_ff"

TOP_ENV          = FLOW_HOME=$(FLOW_HOME) \
                   LEVEL=$(TOP) \
                   BUILD_DIR=$(TOP_BUILD) \
                   "VT_LIST=LVT RVT SLVT" \
                   FUNC_SDC=$(TOP_SDC_FUNC) \
                   SHIFT_SDC=$(TOP_SDC_SHIFT) \
                   SLICE_LEF=$$slice_lef \
                   SLICE_LIB_SS=$$slice_lib \
                   SLICE_LIB_FF=$$slice_lib_ff

.PHONY: top-synth top-placeholder top-floorplan top-place top-cts top-grt top-route top-repair top-final top-image

# ============================================================================
# Synthesis
# ============================================================================

# ORFS is stopped at the netlist, since its own floorplan step cannot read the
# slice without a LEF.
top-synth:
	@$(RUN_STAGE) synth $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/logs/1_synth.log \
	  $(TOP_RTL) $(TOP_SDC) flow/top/config.mk flow/top/synth_keep.tcl flow/top/flop_map.v flow/top/unit_cells.tcl -- \
	  sh -c 'rm -rf $(TOP_ORFS) && mkdir -p $(TOP_BUILD)/reports && \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	      DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	      WORK_HOME=$(abspath $(TOP_ORFS)) \
	      VERILOG_FILES="$(abspath $(TOP_RTL))" \
	      SDC_FILE=$(abspath $(TOP_SDC_FUNC)) \
	      DONT_USE_CELLS="$(TOP_DONT_USE)" \
	      NUM_CORES=4 \
	      $(abspath $(TOP_ORFS_NETLIST)) && \
	    cp $(TOP_ORFS_STAT) $(TOP_BUILD)/reports/1_synth.stat.rpt && \
	    tclsh flow/top/unit_cells.tcl $(TOP_ORFS_STAT) > $(TOP_BUILD)/reports/1_synth.units.rpt && \
	    cp $(TOP_ORFS_NETLIST) $(TOP_BUILD)/1_synth.v'

# ============================================================================
# Placeholder slice views
# ============================================================================

top-placeholder:
	@$(RUN_STAGE) placeholder $(TOP_PLACEHOLDER)/crowfoot_slice.lef $(TOP_BUILD)/logs/0_placeholder.log \
	  $(TOP_RTL) flow/top/slice_placeholder.tcl -- \
	  sh -c 'mkdir -p $(TOP_PLACEHOLDER) && \
	    yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	      read_slang --top crowfoot_slice --blackboxed-module crowfoot_slice $(TOP_RTL); \
	      write_json $(TOP_PLACEHOLDER)/ports.json" && \
	    tclsh flow/top/slice_placeholder.tcl $(TOP_PLACEHOLDER)/ports.json \
	      $(TOP_PLACEHOLDER)/crowfoot_slice.lef $(TOP_PLACEHOLDER)/crowfoot_slice.lib'

# ============================================================================
# Floorplan, scan flops and power grid
# ============================================================================

top-floorplan: top-synth top-placeholder
	@$(TOP_SLICE_VIEWS); \
	$(RUN_STAGE) floorplan $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/logs/2_floorplan.log \
	  $(TOP_BUILD)/1_synth.v $$slice_lef $$slice_lib $(TOP_COMMON) flow/common/scan_replace.tcl \
	  flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/bumps.tcl flow/common/power_sources.tcl -- \
	  env $(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl

# ============================================================================
# Placement and repair
# ============================================================================

top-place: top-floorplan
	@$(TOP_SLICE_VIEWS); \
	$(RUN_STAGE) place $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/logs/3_place.log \
	  $(TOP_BUILD)/2_floorplan.odb $$slice_lib $(TOP_SDC) $(TOP_COMMON) flow/top/place.tcl flow/top/paths.tcl -- \
	  env $(TOP_ENV) $(OPENROAD) flow/top/place.tcl

# ============================================================================
# Clock tree
# ============================================================================

top-cts: top-place
	@$(TOP_SLICE_VIEWS); \
	$(RUN_STAGE) cts $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/logs/4_cts.log \
	  $(TOP_BUILD)/3_place.odb $$slice_lib $$slice_lib_ff $(TOP_SDC) $(TOP_COMMON) \
	  flow/common/clock_tree.tcl flow/top/clock_balance.tcl flow/common/scan_restitch.tcl flow/top/cts.tcl flow/top/paths.tcl -- \
	  env $(TOP_ENV) $(OPENROAD) flow/top/cts.tcl

# ============================================================================
# Global route and repair
# ============================================================================

top-grt: top-cts
	@$(TOP_SLICE_VIEWS); \
	$(RUN_STAGE) grt $(TOP_BUILD)/5_grt.odb $(TOP_BUILD)/logs/5_grt.log \
	  $(TOP_BUILD)/4_cts.odb $$slice_lib $$slice_lib_ff $(TOP_SDC) $(TOP_COMMON) flow/top/grt.tcl flow/top/paths.tcl flow/top/clock_report.tcl -- \
	  env $(TOP_ENV) $(OPENROAD) flow/top/grt.tcl

# ============================================================================
# Detailed route
# ============================================================================

top-route: top-grt
	@$(TOP_SLICE_VIEWS); \
	$(RUN_STAGE) route $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/logs/5_route.log \
	  $(TOP_BUILD)/5_grt.odb flow/common/setup.tcl flow/common/route.tcl -- \
	  env $(TOP_ENV) TOP_ROUTING_LAYER=M7 $(OPENROAD_TOP_ROUTE) flow/common/route.tcl

# ============================================================================
# Repair on the extracted routed top
# ============================================================================

# One ECO round on the extracted routed top: the clock window is trimmed
# (flow/top/trim.tcl), then a clock leaf whose pin slew misses is split and
# setup, slew and hold are repaired (flow/top/repair.tcl); only the changed
# nets and the scan enable nets are routed again. A second round on that
# round's extraction repairs the setup that is left by threshold swaps
# alone (flow/top/setup_vt.tcl), which route nothing, and a third, on the
# second's extraction, gives delay buffers to the endpoints still short of
# hold (flow/top/hold.tcl). The second and third rounds read the slice's
# derated views; a round that adds cells starts its incremental global
# route before its edits (eco/round.tcl), and one that swaps thresholds
# must not, so the two are apart.
top-repair: top-route
	@$(TOP_SLICE_VIEWS); \
	$(RUN_STAGE) extract $(TOP_BUILD)/5_route.spef $(TOP_BUILD)/logs/5_extract.log \
	  $(TOP_BUILD)/5_route.odb flow/common/setup.tcl flow/top/extract.tcl -- \
	  env $(TOP_ENV) ROUTED_DB=$(TOP_BUILD)/5_route.odb ROUTED_SPEF=$(TOP_BUILD)/5_route.spef \
	    $(OPENROAD) flow/top/extract.tcl
	@$(TOP_SLICE_VIEWS); \
	$(RUN_STAGE) repair $(TOP_BUILD)/5_repair.odb $(TOP_BUILD)/logs/5_repair.log \
	  $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.spef $$slice_lib $$slice_lib_ff $(TOP_SDC) $(TOP_COMMON) \
	  eco/round.sh eco/round.tcl eco/route.tcl flow/top/trim.tcl flow/top/repair.tcl -- \
	  env $(TOP_ENV) TOP_ROUTING_LAYER=M7 ECO_ENABLE_REROUTE=all ECO_EARLY_GRT=1 ECO_IN=$(TOP_BUILD)/5_route.odb ECO_SPEF=$(TOP_BUILD)/5_route.spef \
	    ECO_EDITS=flow/top/repair.tcl ECO_OUT=$(TOP_BUILD)/5_repair.odb eco/round.sh $(OPENROAD_TOP_ROUTE)
	@$(TOP_CLOSING_VIEWS); \
	$(RUN_STAGE) setup-vt $(TOP_BUILD)/5_setup_vt.odb $(TOP_BUILD)/logs/5_setup_vt.log \
	  $(TOP_BUILD)/5_repair.odb $(TOP_BUILD)/5_repair.spef $$slice_lib $$slice_lib_ff $(TOP_SDC) $(TOP_COMMON) \
	  eco/round.sh eco/round.tcl eco/route.tcl eco/vt_swap.tcl flow/top/setup_vt.tcl -- \
	  env $(TOP_ENV) TOP_ROUTING_LAYER=M7 ECO_IN=$(TOP_BUILD)/5_repair.odb ECO_SPEF=$(TOP_BUILD)/5_repair.spef \
	    ECO_EDITS=flow/top/setup_vt.tcl ECO_OUT=$(TOP_BUILD)/5_setup_vt.odb eco/round.sh $(OPENROAD)
	@$(TOP_CLOSING_VIEWS); \
	$(RUN_STAGE) hold $(TOP_BUILD)/5_hold.odb $(TOP_BUILD)/logs/5_hold.log \
	  $(TOP_BUILD)/5_setup_vt.odb $(TOP_BUILD)/5_setup_vt.spef $$slice_lib $$slice_lib_ff $(TOP_SDC) $(TOP_COMMON) \
	  eco/round.sh eco/round.tcl eco/route.tcl eco/hold_buffers.tcl flow/top/hold.tcl -- \
	  env $(TOP_ENV) TOP_ROUTING_LAYER=M7 ECO_EARLY_GRT=1 ECO_ENABLE_REROUTE=10 \
	    ECO_IN=$(TOP_BUILD)/5_setup_vt.odb ECO_SPEF=$(TOP_BUILD)/5_setup_vt.spef \
	    ECO_EDITS=flow/top/hold.tcl ECO_OUT=$(TOP_BUILD)/5_hold.odb eco/round.sh $(OPENROAD_TOP_ROUTE)

# ============================================================================
# Fill, extraction, final views and GDS
# ============================================================================

TOP_LEFS         = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $$slice_lef
# The GDS holds the signed-off slice (the routed slice after its closing
# and window rounds, flow/eco.mk), whose LEF is the routed slice's.
TOP_SLICE_GDS    = $(SLICE_WINDOW)/6_final.gds
TOP_GDS          = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                   $(TOP_SLICE_GDS)

top-final: top-repair
	@$(TOP_CLOSING_VIEWS); \
	$(RUN_STAGE) final $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/logs/6_final.log \
	  $(TOP_BUILD)/5_hold.odb $$slice_lib $$slice_lib_ff $(TOP_SDC) $(TOP_COMMON) flow/common/final.tcl -- \
	  env $(TOP_ENV) ROUTED_DB=$(TOP_BUILD)/5_hold.odb $(OPENROAD) flow/common/final.tcl
	@$(TOP_SLICE_VIEWS); \
	$(RUN_STAGE) gds $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/logs/6_gds.log \
	  $(TOP_BUILD)/6_final.odb $(TOP_SLICE_GDS) flow/common/stream_gds.sh -- \
	  flow/common/stream_gds.sh $(TOP) $(TOP_BUILD) "$(TOP_LEFS)" "$(TOP_GDS)"

# Picture of the routed top for the run records
top-image: top-final
	@$(RUN_STAGE) image $(TOP_BUILD)/6_final.png $(TOP_BUILD)/logs/6_final_image.log \
	  $(TOP_BUILD)/6_final.odb flow/common/image.tcl -- \
	  env IMAGE_DB=$(TOP_BUILD)/6_final.odb IMAGE_FILE=$(TOP_BUILD)/6_final.png IMAGE_WIDTH=1600 \
	    xvfb-run -a openroad -exit -no_splash flow/common/image.tcl
