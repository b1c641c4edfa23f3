# ----------------------------------------------------------------------------
# eco.tcl
# Last setup, hold, slew and capacitance fixes on the routed block
# ----------------------------------------------------------------------------

# The first round repairs the detailed route. The second repairs the first
# round's own route, which moves the parasitics again.
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "routed"}]
set target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "eco"}]

set corners {slow fast}
source flow/stages/kit.tcl
read_db $build/$source.odb
foreach corner $corners {
  read_spef -corner $corner $build/$source.$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC) $scan_stitched
unset_case_analysis [get_ports $scan_enable_port]

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $min_trunk_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Violations on extracted parasitics
# ----------------------------------------------------------------------------
proc violations {} {
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  set slew  [sta::max_slew_violation_count]
  set cap   [sta::max_capacitance_violation_count]
  puts [format "Setup %.1f ps, hold %.1f ps, slew violations %d, capacitance violations %d" \
          $setup $hold $slew $cap]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0}]
}

report_worst_slack -max
report_worst_slack -min
report_tns
if {![violations]} {
  puts "Nothing to fix"
  write_db $build/$target.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell is recorded with its master and place, so that the cells that
# the repair left alone can be told apart
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The parasitics here are extracted, so the repair fixes what fails and a
# little more. The new route moved setup by 15 ps in partition run 08, while
# the earlier stages' margins would send thousands of passing endpoints to
# repair.
set eco_setup_margin 10
set eco_hold_margin  1

# The repair reads the extracted parasitics, and its new nets the placement
# estimate. A global route made before it replaced the extracted parasitics
# with its own estimates, and the repair then saw no setup miss where sign-off
# read -11.7 ps (partition run 09).
remove_fillers

# After a new route the slews came out up to 68% over the limit
# (partition run 08), so the repair keeps the global route stage's margin.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold  -hold_margin  $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $hold_buffer_percent
repair_design -slew_margin 20 -cap_margin 20

# Cells that the repair left alone are locked while the new and resized
# ones are legalized, so that only these move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr touched
  }
}
puts "Cells new, resized or moved: $touched"

# Routing only the touched nets again left 56 violations in one ECO and 202
# in the next, which no iteration removed: shorts and end-of-line spacing
# against the wires that stayed, and spacing at the pins of the tree's
# double-spaced nets. Every signal wire is therefore removed, and the block
# is routed again from a fresh global route, since the guides saved by the
# detailed route are incomplete on some nets (RSZ-0074 in partition run 08).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100

source flow/stages/leaf_clocks.tcl
lower_leaf_clock_guides

# ----------------------------------------------------------------------------
# Fill and route
# ----------------------------------------------------------------------------
# The rows are filled before the route, as in the global route stage
set fill_cells {}
foreach master $fill_masters {
  foreach flavour $threshold_flavours {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

detailed_route \
  -output_drc $build/logs/eco_violations.rpt \
  -verbose    1

set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"
if {$violations > 0} {
  error "the ECO route left $violations violations"
}

check_placement -verbose
global_connect
write_db $build/$target.odb
