# ----------------------------------------------------------------------------
# grt.tcl
# Global route, repair on routed estimates, decap and fill
# ----------------------------------------------------------------------------

set corners {slow fast}
source flow/stages/kit.tcl
read_db $build/shift_hold.odb
set ::clock_tree_built 1
read_constraints $::env(SDC) $scan_stitched
unset_case_analysis [get_ports $scan_enable_port]

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $min_trunk_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Trunk clock nets take the trunk layers. Leaf clock nets take the signal
# layers, and their guides are moved to the leaf layers after the repair.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
  -congestion_iterations  100 \
  -congestion_report_file $build/logs/congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slew after the detailed route came out up to 18% above this estimate (106
# ps against 90 on extracted parasitics), so electrical repair here keeps
# a margin for it. Nets that the legalization and reroute below change can
# still miss, and the ECO stage repairs those.
set route_slew_margin 20
set route_cap_margin  20

global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $hold_buffer_percent
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental

source flow/stages/leaf_clocks.tcl
lower_leaf_clock_guides

estimate_parasitics -global_routing
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Repair leaves clock nets alone, and the checker does not hold register
# clock pins to the grade's clock limit, so they are judged here against it
# at SS, the slower corner of this session. The slew stages repair them on
# the extracted parasitics.
set clock_transition_limit 50
set clock_pin_slews {}
set clock_pins_over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  lappend clock_pin_slews [list $slew [get_full_name $pin]]
  if {$slew > $clock_transition_limit} {
    incr clock_pins_over
  }
}
if {[llength $clock_pin_slews] == 0} {
  error "no register clock pin found"
}
set clock_pin_slews [lsort -real -decreasing -index 0 $clock_pin_slews]
foreach entry [lrange $clock_pin_slews 0 4] {
  puts [format "Clock-pin slew %6.1f ps  %s" {*}$entry]
}
puts [format "Clock pins at SS: %d, worst slew %.1f ps, over %d ps: %d" \
        [llength $clock_pin_slews] [lindex $clock_pin_slews 0 0] $clock_transition_limit $clock_pins_over]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so this is expected to find
# nothing. It stays so that a rule added to the kit is not missed.
if {[check_antennas] > 0} {
  repair_antennas
  check_antennas
}

# ----------------------------------------------------------------------------
# Decap and fill
# ----------------------------------------------------------------------------
# Every gap in the rows is filled before the detailed route, decap first, so
# that the router sees the cells and no wire has to give way to them later.
# A filler must match the threshold implant of its row segment, so every
# flavour in use is offered
set fill_cells {}
foreach master $fill_masters {
  foreach flavour $threshold_flavours {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/grt.odb
