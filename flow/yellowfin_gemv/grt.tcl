# ----------------------------------------------------------------------------
# grt.tcl
# Top global route, its timing estimate, decap and fill
# ----------------------------------------------------------------------------

set corners {slow fast}
source flow/stages/kit.tcl
source flow/yellowfin_gemv/constraints.tcl
foreach corner $corners {
  foreach master $block_masters {
    read_liberty -corner $corner $block_views/${master}_$corner.lib
  }
}
read_db $build/cts.odb
set ::clock_tree_built 1
read_top_constraints $::env(SDC) 1
unset_case_analysis [get_ports $scan_enable_port]

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $leaf_layer
set_routing_layers -signal $min_routing_layer-$grt_max_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Trunk clock nets take the trunk layers. Leaf clock nets take the signal
# layers, and their guides are moved to the leaf layers after the route.
source flow/yellowfin_gemv/grt_capacity.tcl

# M6 over the SRAMs is planned with less capacity than the detailed route
# gets (variant E2, top run record 22, section 10): see the file sourced here.
source flow/yellowfin_gemv/planning_blockages.tcl
set planning_blockages [create_planning_blockages]

# Iterations beyond 15 took two minutes each without ending (top run 06), so
# the route may end with a little overflow, which the detailed route
# resolves.
global_route {*}$grt_timing_args \
  -congestion_iterations  15 \
  -congestion_report_file $build/logs/congestion.rpt \
  -allow_congestion \
  -verbose

source flow/stages/leaf_clocks.tcl
lower_leaf_clock_guides

# ----------------------------------------------------------------------------
# Routed estimates
# ----------------------------------------------------------------------------
# The timing on the route's parasitics is reported, and the repair is left
# to the ECO stage, which reads extracted parasitics. A repair here would run
# with the router in its incremental mode, which the parasitic estimate of a
# global route starts: every buffer placed made the router check the whole
# grid's overflow again, and repair_design had not finished its first pass
# after 40 minutes (top run record 08). The cells placed by the tree stage's
# repair on placement estimates stand.
destroy_planning_blockages $planning_blockages
estimate_parasitics -global_routing
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "Slew violations: [sta::max_slew_violation_count]"
puts "Capacitance violations: [sta::max_capacitance_violation_count]"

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
