# ----------------------------------------------------------------------------
# drt.tcl
# Detailed route
# ----------------------------------------------------------------------------

source flow/stages/kit.tcl
read_db $build/grt.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer

detailed_route \
  -output_drc           $build/logs/drt_violations.rpt \
  -save_guide_updates \
  -verbose              1

# The router's final count is the figure that matters: a routed block must
# be clean
set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"
if {$violations > 0} {
  error "detailed route left $violations violations"
}

check_placement -verbose
global_connect
write_db $build/routed.odb
