# ----------------------------------------------------------------------------
# eco_route.tcl
# ECO route again from the repaired database
# ----------------------------------------------------------------------------

source flow/stages/kit.tcl
read_db $build/eco_repaired.odb
set block [ord::get_db_block]

# Pins without access point
# The ECO's route can stop on a pin of a cell that the repair did not touch
# (DRT-1231), whose access the new cells and the kept wires beside it close.
# The wires of every net of such a cell are destroyed, and the route starts
# again from the repaired database.
set log [open $build/logs/eco.log]
set text [read $log]
close $log
set blocked_insts {}
foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "no cell for pin $pin"
  }
  lappend blocked_insts $inst
}
if {[llength $blocked_insts] == 0} {
  error "the ECO log names no pin without access point"
}

set destroyed 0
foreach inst $blocked_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
puts "Cells with a blocked pin: [llength $blocked_insts], wires destroyed: $destroyed"

# Detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer
detailed_route \
  -droute_end_iter 15 \
  -output_drc $build/logs/eco_route_violations.rpt \
  -verbose    1
set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"
global_connect
if {$violations > 0} {
  # Kept for a sign-off of the unfinished route (TOP_FINAL_SOURCE=eco_route_violations)
  write_db $build/eco_route_violations.odb
  error "the ECO route left $violations violations (database kept as eco_route_violations.odb)"
}

check_placement -verbose
write_db $build/eco_routed.odb
