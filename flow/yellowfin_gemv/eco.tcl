# ----------------------------------------------------------------------------
# eco.tcl
# Last setup, hold, slew and capacitance fixes on the routed top
# ----------------------------------------------------------------------------

set corners {slow fast}
source flow/stages/kit.tcl
source flow/yellowfin_gemv/constraints.tcl
foreach corner $corners {
  foreach master $block_masters {
    read_liberty -corner $corner $block_views/${master}_$corner.lib
  }
}
read_db $build/routed.odb
foreach corner $corners {
  read_spef -corner $corner $build/routed.$corner.spef
}
set ::clock_tree_built 1
read_top_constraints $::env(SDC) 1
unset_case_analysis [get_ports $scan_enable_port]

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $leaf_layer
set_routing_layers -signal $min_routing_layer-$grt_max_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer
source flow/yellowfin_gemv/grt_capacity.tcl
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
  write_db $build/eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell is recorded with its master and place, so that the nets of
# each new, resized or moved cell can be routed again afterwards.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
# As in the global-route stage, the incremental route tolerates the
# congestion left over the partitions (top run record 07)
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
repair_design
detailed_placement

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "Nets to route again: $touched"
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
# The detailed router takes its layers from here, and M8 is for power only
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer
detailed_route \
  -output_drc           $build/logs/eco_violations.rpt \
  -verbose              1
set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"
if {$violations > 0} {
  error "the ECO route left $violations violations"
}

set fill_cells {}
foreach master $fill_masters {
  foreach flavour $threshold_flavours {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build/eco.odb
