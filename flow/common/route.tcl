# ============================================================================
# route.tcl    Detailed route
# ============================================================================

source flow/common/setup.tcl

set build $::env(BUILD_DIR)

read_db $build/5_grt.odb

# ============================================================================
# Detailed route
# ============================================================================

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER)
detailed_route \
  -output_drc           $build/reports/5_route.drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed route"
write_db $build/5_route.odb
if {$violations > 0} {
  error "route: $violations routing violations left, see reports/5_route.drc.rpt"
}
