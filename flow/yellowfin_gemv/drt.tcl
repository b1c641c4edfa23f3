# ----------------------------------------------------------------------------
# drt.tcl
# Top detailed route
# ----------------------------------------------------------------------------
# The route before the ECO. The ECO destroys every signal wire and routes
# the whole top again (eco.tcl), so this route serves only the extraction
# that drives the ECO's repair: it is kept as routed.odb with the
# violations that it leaves, which the log counts, and the ECO's own route
# is the one that must end clean.

source flow/stages/kit.tcl
read_db $build/grt.odb

# M8 is for power only, so the detailed router stops at M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer

# In top run 08 the violations fell to 426 by the ninth iteration and then
# stayed between 417 and 426, at seven minutes an iteration on 8 threads;
# in top run 10 they were at 375 after the tenth. Since the ECO destroys every
# signal wire and routes the whole top again (eco.tcl), this route serves
# only the extraction that drives the ECO's repair, so it stops after its
# fourth iteration, once the first passes have settled the wire lengths and
# layers, keeps its database and leaves the rest to the ECO's route.
set end_iterations 4

detailed_route \
  -droute_end_iter      $end_iterations \
  -output_drc           $build/logs/drt_violations.rpt \
  -save_guide_updates \
  -verbose              1

set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations (left to the ECO's route)"

check_placement -verbose
global_connect
write_db $build/routed.odb
