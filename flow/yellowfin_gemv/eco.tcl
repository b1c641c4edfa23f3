# ----------------------------------------------------------------------------
# eco.tcl
# Last setup, hold, slew and capacitance fixes on the routed top
# ----------------------------------------------------------------------------

set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "routed"}]

set corners {slow fast}
source flow/stages/kit.tcl
source flow/yellowfin_gemv/constraints.tcl
foreach corner $corners {
  foreach master $block_masters {
    read_liberty -corner $corner $block_views/${master}_$corner.lib
  }
}

# Last iteration of the route, read first so that a bad value stops the
# stage before the repair
set iterations_file [open $build/eco_route_iterations.txt]
set end_iterations [string trim [read $iterations_file]]
close $iterations_file
if {![string is integer -strict $end_iterations] || $end_iterations < 0} {
  error "eco_route_iterations.txt holds '$end_iterations', not an iteration number"
}
puts "ECO route: iterations 0 to $end_iterations"

read_db $build/$source.odb
foreach corner $corners {
  read_spef -corner $corner $build/$source.$corner.spef
}
set ::clock_tree_built 1
read_top_constraints $::env(SDC) 1
unset_case_analysis [get_ports $scan_enable_port]

# The shift mode's hold budgets of the scan ports
# The functional constraints leave the scan ports without hold checks, and
# the repair reads no other mode, so the paths from scan_in to each chain's
# first flip-flop were never given delay: top run 13's sign-off missed hold
# in shift by 138.5 ps at scan_in[25], whose first flip-flop is clocked
# 140 ps after the mean arrival that the port's budget refers to. The shift
# mode's minimum budgets (yellowfin_gemv.shift.sdc) are added here, so that
# the hold repair below gives those paths their delay. The maximum budgets
# stay as the functional constraints bound them, and no other path changes.
set scan_core_inputs  {}
set scan_core_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend scan_core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to   [get_ports {scan_out[*]}]
set_input_delay  {*}[at_mean_arrival core_clk]    -min 0 $scan_core_inputs
set_output_delay {*}[at_mean_arrival core_clk]    -min 0 $scan_core_outputs
set_input_delay  {*}[at_mean_arrival ingress_clk] -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}[at_mean_arrival ingress_clk] -min 0 [get_ports {scan_out[31]}]
report_checks -path_delay min -from [get_ports {scan_in[*]}] -format end -group_path_count 5

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $leaf_layer
set_routing_layers -signal $min_routing_layer-$grt_max_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer
source flow/yellowfin_gemv/grt_capacity.tcl
set_dont_use [concat $dont_use_cells $repeater_dont_use]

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

# Register clock pins over the clock limit at SS
# The checker does not hold register clock pins to the grade's clock limit,
# so they are judged here at SS, the slower corner of this session.
set clock_transition_limit 50
proc clock_pins_over {} {
  global clock_transition_limit
  set pins [all_registers -clock_pins]
  if {[llength $pins] == 0} {
    error "no register clock pin found"
  }
  set worst 0
  set worst_pin ""
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_transition_limit} {
      lappend over $pin
    }
  }
  puts [format "Clock pins at SS: %d, worst slew %.1f ps (%s), over %d ps: %d" \
          [llength $pins] $worst $worst_pin $clock_transition_limit [llength $over]]
  return $over
}

report_worst_slack -max
report_worst_slack -min
report_tns
set clock_over [clock_pins_over]
if {![violations] && [llength $clock_over] == 0} {
  puts "Nothing to fix"
  write_db $build/eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The repair is the partition ECO's (flow/stages/eco.tcl): it reads the
# extracted parasitics, fixes what fails and a little more, and legalizes
# only the cells that it added or resized. The nets that it changed are
# then routed again (below).
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [pin_names $net]
  }
}

# The south copies' output nets were held from repair at placement, since
# the estimate overstated their wire's resistance. Top run 21's ECO released
# them and buffered them on the extraction; its own route then moved the new
# nets, and sign-off read 424 of the south copies' partition pins over the
# slew limit, the worst at 424.8 ps, against 410 pins and 246.1 ps on the
# extraction before the ECO. They now stay held and keep their wires. Their
# slew is the wire's: on run 21's extraction, their INVx8 drivers set one
# size up (INVx11) left 352 pins over the limit, and INVx13 341 (analysis
# run of top run record 22), so the drivers are not resized either.
set held_nets 0
set worst_held 0.0
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} {
    continue
  }
  incr held_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst_held [expr {max($worst_held, [get_property $pin slew_max])}]
    }
  }
}
puts [format "Nets held from repair: %d, worst load slew %.1f ps" $held_nets $worst_held]

# Nets across a macro
# A net whose pins lie on both sides of a partition or an SRAM crosses it on
# the layers above, where no buffer can stand. Top run 23's ECO changed 178
# of the 861 nets across a partition of its routed database, mostly by
# buffers next to their drivers and loads, and its route took the new middle
# nets around the partition's edge on M2 and M3 instead of over it: the net
# from weight3_data[180]'s buffers grew from 72 um of M7 to 158 um of M2 and
# M3, 135 ps of wire delay on the sign-off's worst setup path. The rotation's
# stride-2 to stride-8 nets across the west SRAM pair did the same: the net
# from u_rotation/u_stride2/place45291 went from 113.6 um, mostly M5 and M6,
# to 138 um with 50.9 um of M3 behind an ECO buffer, and its inverter took
# 116 ps (top run record 24). These nets are held from the repair, so that
# they keep the detailed route's wires, and are released after it. Their
# cells cannot be held too: the repair stopped on a buffer before the loads
# of another net, one of which was such a cell (RSZ-3006). A resize of such
# a cell would have its nets routed again, so each is set back to its cell
# after the repair.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      return [list $x $y]
    }
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set crossing_nets  {}
set crossing_insts [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_centre $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $macro_boxes {
    if {($y0 < [$box yMin] && $y1 > [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax]) ||
        ($x0 < [$box xMin] && $x1 > [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax])} {
      lappend crossing_nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
          dict set crossing_insts [$inst getName] [$inst getMaster]
        }
      }
      break
    }
  }
}
foreach net $crossing_nets {
  $net setDoNotTouch 1
}
puts "Nets across a macro held from repair: [llength $crossing_nets], with [dict size $crossing_insts] cells"
if {[llength $crossing_nets] == 0} {
  error "no net across a macro found; the macro outlines were not read"
}

set eco_setup_margin 10
# Top run 22's ECO ended its hold repair at +1.0 ps on its own parasitics,
# and the sign-off then found -6.2 ps at SS on three paths from the read
# buffer to the broadcast's third copy (u_buffer/read_data[568] to
# u_broadcast/block2[568]), whose capture clock passes the copy's clock gate
# and arrives 168 ps after the launch clock: the route after the repair moved
# those paths by about 7 ps. The margin is therefore 10 ps.
set eco_hold_margin  10

# The resizer builds the buffer trees of a routed design from its global
# routes, which a detailed-routed database doesn't hold: with none it stopped
# on a null route (signal 11), and in the router's incremental mode with
# RSZ-0074. The design is therefore routed globally first, and the extracted
# parasitics are read again over the route's estimates.
remove_fillers
# The global routes of this stage plan M6 over the SRAMs with the same
# blockages as the route stage's, up to the fill below
source flow/yellowfin_gemv/planning_blockages.tcl
set planning_blockages [create_planning_blockages]
global_route {*}$grt_timing_args -congestion_iterations 15 -allow_congestion
foreach corner $corners {
  read_spef -corner $corner $build/$source.$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# Clock drivers one size up
# Repair leaves clock nets alone, so each clock buffer that drives a register
# clock pin over the limit takes the next size of this list, until the pins
# pass or the buffers reach the largest. A resized buffer counts as touched
# below, so that its nets are routed again, and the timing repair sees its
# new delay.
set clock_buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
for {set pass 0} {$pass < 3 && [llength $clock_over] > 0} {incr pass} {
  set drivers [dict create]
  foreach pin $clock_over {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\S+)$} $master -> size flavour]} {
      puts "Clock driver $name ($master) left as it is: not a buffer"
      continue
    }
    set index [lsearch -exact $clock_buffer_sizes $size]
    if {$index < 0 || $index == [llength $clock_buffer_sizes] - 1} {
      puts "Clock driver $name ($master) left as it is: no larger size in the list"
      continue
    }
    set next [lindex $clock_buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$flavour
    replace_cell $name $next
    puts "Clock driver $name $master -> $next"
    incr resized
  }
  set clock_over [clock_pins_over]
  if {$resized == 0} {
    break
  }
}

# The result register's clock two buffers later (see the file sourced here)
source flow/yellowfin_gemv/result_clock.tcl
delay_result_clock $register_delay_buffer 2

repair_design -slew_margin 20 -cap_margin 20
# Pin swaps, gate clones and buffer removal disconnect pins from their nets
# without regard to the held nets: the first repair with the nets across a
# macro held stopped on a pin swap or clone of a cell on one
# (ODB-0372, "Attempt to disconnect iterm ... of dont_touch net"). Run 23's
# repair had made 32 pin swaps, 3 clones and no buffer removal.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
# The hold repair may use the small buffers that the repeaters may not
unset_dont_use $repeater_dont_use
repair_timing -hold  -hold_margin  $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $repeater_dont_use
repair_design -slew_margin 20 -cap_margin 20

foreach net $crossing_nets {
  $net setDoNotTouch 0
}
set undone 0
dict for {name master} $crossing_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getMaster] ne $master} {
    if {![$inst swapMaster $master]} {
      error "$name could not be set back to [$master getName]"
    }
    incr undone
  }
}
puts "Cells on nets across a macro set back to their cell after the repair: $undone"
report_worst_slack -max
report_worst_slack -min

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Only the nets that the repair changed are routed again. Top run 10's
# incremental route took the nets of the new, resized and moved cells alone,
# and stopped after its fourth iteration on a broken net that no such cell
# touched (DRT-0206, "1 pin not visited"): buffer removal, pin swaps and gate
# cloning change a net's pins while its cells stay. Run 11 destroyed every
# signal wire instead, and its full route converged slowly (11,424
# violations after seven iterations). Each net's pins are therefore
# compared with those before the repair, and a changed net is routed again
# with the nets of the touched cells. Its driver is set down again, so that
# the global router takes it as changed too.
set touched_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend touched_insts $inst
  }
}
puts "Cells new, resized or moved: [llength $touched_insts]"
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [pin_names $net]} {
    lappend changed_nets $net
  }
}

global_route -start_incremental -allow_congestion
foreach inst $touched_insts {
  $inst setLocation {*}[$inst getLocation]
}
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $inst setLocation {*}[$inst getLocation]
    }
  }
}

set reroute [dict create]
foreach inst $touched_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net $changed_nets {
  dict set reroute [$net getName] $net
}
# The nets of cells with a pin on which an earlier ECO route stopped for
# want of an access point (eco_route_known_pins.txt) are routed again too
set known_file [open flow/yellowfin_gemv/eco_route_known_pins.txt]
set known 0
foreach line [split [read $known_file] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string index $pin 0] eq "#"} {
    continue
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    puts "Known pin without access point left out, no such cell: $pin"
    continue
  }
  incr known
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
close $known_file
puts "Cells with a known pin without access point: $known"

set destroyed 0
foreach net [dict values $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Nets with changed pins: [llength $changed_nets]"
puts "Nets routed again: [dict size $reroute], wires destroyed: $destroyed"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/logs/eco_congestion.rpt

# The incremental global route gave no guide to any net that the repair had
# created, since those nets came before its start, and the detailed router
# left all 8,376 of them open without a message (top run record 14). A full
# global route, as at the start of this stage, gives every net a guide and
# leaves the detailed wires of the others in place; on run 13's repaired
# database it left none without.
source flow/stages/unrouted.tcl
set unguided [unrouted_nets $block 1]
if {[llength $unguided] > 0} {
  puts "Nets without wire or guide after the incremental route: [llength $unguided]"
  global_route {*}$grt_timing_args -congestion_iterations 15 -allow_congestion \
    -congestion_report_file $build/logs/eco_congestion.rpt
  set unguided [unrouted_nets $block 1]
  if {[llength $unguided] > 0} {
    error "[llength $unguided] nets have neither wire nor guide: [net_names $unguided]"
  }
}

source flow/stages/leaf_clocks.tcl
lower_leaf_clock_guides

# ----------------------------------------------------------------------------
# Fill and route
# ----------------------------------------------------------------------------
destroy_planning_blockages $planning_blockages
set fill_cells {}
foreach master $fill_masters {
  foreach flavour $threshold_flavours {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
# Kept, so that a route that fails can be started again without the repair
write_db $build/eco_repaired.odb

# The detailed router takes its layers from here, and M8 is for power only
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer
# The route of the whole top was still falling at its tenth iteration (top
# run record 10), so this one stops after fifteen unless make gives another
# last iteration (TOP_ECO_ROUTE_ITERATIONS, read at the top).
detailed_route \
  -droute_end_iter $end_iterations \
  -output_drc $build/logs/eco_violations.rpt \
  -verbose    1
set violations [detailed_route_num_drvs]
set open_nets  [unrouted_nets $block]
puts "Detailed route violations: $violations, nets without wire: [llength $open_nets]"
if {[llength $open_nets] > 0} {
  write_db $build/eco_violations.odb
  error "the ECO route left [llength $open_nets] nets without wire: [net_names $open_nets] (database kept as eco_violations.odb)"
}
if {$violations > 0} {
  write_db $build/eco_violations.odb
  error "the ECO route left $violations violations (database kept as eco_violations.odb)"
}

check_placement -verbose
global_connect
write_db $build/eco.odb
