# ----------------------------------------------------------------------------
# eco_route.tcl
# ECO route again from the repaired database
# ----------------------------------------------------------------------------

source flow/stages/kit.tcl

# The last iteration comes from the file that the Makefile writes
# (TOP_ECO_ROUTE_ITERATIONS, 15 unless given)
set iterations_file [open $build/eco_route_iterations.txt]
set end_iterations [string trim [read $iterations_file]]
close $iterations_file
if {![string is integer -strict $end_iterations] || $end_iterations < 0} {
  error "eco_route_iterations.txt holds '$end_iterations', not an iteration number"
}
puts "ECO route restart: iterations 0 to $end_iterations"

read_db $build/eco_repaired.odb
set block [ord::get_db_block]

# Pins without access point
# The ECO's route can stop on a pin of a cell that the repair did not touch
# (DRT-1231), whose access the new cells and the kept wires beside it close.
# The wires of every net of such a cell are destroyed, and the route starts
# again from the repaired database.
# Pins without access point: those of the ECO's own route (its log) and
# those on which an earlier restart stopped, which the Makefile appends to
# eco_route_blocked.txt from each restart's finished log, since that log is
# written over by the next one.
# Top run 21's first restart stopped on a second pin, in its third
# iteration, after the ECO's route had stopped on a first.
set log [open $build/logs/eco.log]
set text [read $log]
close $log
# A file older than the ECO's database belongs to an earlier ECO and is
# left out.
set blocked_file $build/eco_route_blocked.txt
if {[file exists $blocked_file] &&
    [file mtime $blocked_file] >= [file mtime $build/eco_repaired.odb]} {
  set log [open $blocked_file]
  append text "\n" [read $log]
  close $log
}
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
# Pins on which earlier restarts stopped (eco_route_known_pins.txt)
set known_file [open flow/yellowfin_gemv/eco_route_known_pins.txt]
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
  if {[lsearch -exact $blocked_insts $inst] < 0} {
    lappend blocked_insts $inst
  }
}
close $known_file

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

# Every net without wire needs a guide, or the detailed router leaves it
# open without a message (top run record 14); a full global route gives
# them one and leaves the other nets' wires in place.
source flow/stages/unrouted.tcl
set_routing_layers -signal $min_routing_layer-$grt_max_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer
source flow/yellowfin_gemv/grt_capacity.tcl
if {[llength [unrouted_nets $block 1]] > 0} {
  puts "Nets without wire or guide: [llength [unrouted_nets $block 1]]"
  global_route -congestion_iterations 15 -allow_congestion
  set unguided [unrouted_nets $block 1]
  if {[llength $unguided] > 0} {
    error "[llength $unguided] nets have neither wire nor guide: [net_names $unguided]"
  }
}

source flow/stages/leaf_clocks.tcl
lower_leaf_clock_guides

# Detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer
# A stop on a pin without access point (DRT-1231) ends the session here;
# the Makefile then appends the pins that the finished log names to
# eco_route_blocked.txt for the next restart.
detailed_route \
  -droute_end_iter $end_iterations \
  -output_drc $build/logs/eco_route_violations.rpt \
  -verbose    1
set violations [detailed_route_num_drvs]
set open_nets  [unrouted_nets $block]
puts "Detailed route violations: $violations, nets without wire: [llength $open_nets]"
global_connect
if {$violations > 0 || [llength $open_nets] > 0} {
  # Kept for a sign-off of the unfinished route (TOP_FINAL_SOURCE=eco_route_violations)
  write_db $build/eco_route_violations.odb
  error "the ECO route left $violations violations and [llength $open_nets] nets without wire (database kept as eco_route_violations.odb)"
}

check_placement -verbose
write_db $build/eco_routed.odb
