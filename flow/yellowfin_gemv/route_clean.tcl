# ----------------------------------------------------------------------------
# route_clean.tcl
# Last route violations cleared on the routed database
# ----------------------------------------------------------------------------

# The ECO's route may end its last iteration with a few violations left
# (top run 21: six, after six iterations). This stage takes that database,
# destroys the wires of every signal net that the route's violation report
# names and of every signal net with a wire near one of its markers, and
# routes those nets again; placement and every other wire stay.
# Supply nets named beside a signal net are left as they are: the signal
# net gives way.

source flow/stages/kit.tcl
source flow/stages/unrouted.tcl

set source [expr {[info exists ::env(CLEAN_SOURCE)] ? $::env(CLEAN_SOURCE) : "eco_route_violations"}]
set target [expr {[info exists ::env(CLEAN_TARGET)] ? $::env(CLEAN_TARGET) : "clean_routed"}]
set report $build/logs/eco_route_violations.rpt
if {$source eq "eco_violations"} {
  set report $build/logs/eco_violations.rpt
}
read_db $build/$source.odb
set block [ord::get_db_block]
# Distance from a marker within which every signal wire is routed again.
# With 1 um, run 21's six markers took 368 nets, most of them copy bits
# that pass the band's rows, and the route's first iteration found 2,638
# violations (top run record 22, section 2). 0.3 um reaches the six to eight
# tracks on either side of a marker on M2 to M5, and takes 107 nets there.
set clean_window 0.3

# Markers and the nets named in the report's sources
set file [open $report]
set text [read $file]
close $file
set names {}
foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    lappend names $name
  }
}
set names [lsort -unique $names]
if {[llength $names] == 0} {
  error "$report names no net"
}
set dbu [$block getDbUnitsPerMicron]
set windows {}
foreach {- x0 y0 x1 y1} [regexp -all -inline \
    {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $text] {
  set margin $clean_window
  lappend windows [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
                        [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
}
if {[llength $windows] != [regexp -all {violation type:} $text]} {
  error "$report: [regexp -all {violation type:} $text] violations but [llength $windows] boxes read"
}

# A net that the report names is routed again with every signal net that
# has a wire within clean_window um of a marker: rerouted alone among its
# neighbours' wires, top run 21's six named nets came back with 109
# conflicts and were still at 13 after five iterations (top run record 21,
# section 9).
proc in_window {wire windows} {
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      foreach box $windows {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 &&
            [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set reroute [dict create]
foreach name $names {
  # The database keeps the escapes of bus bits in its names
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {"\\" ""} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name in $source.odb"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set reroute [$net getName] $net
}
set named [dict size $reroute]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $reroute [$net getName]] && [in_window [$net getWire] $windows]} {
    dict set reroute [$net getName] $net
  }
}
set destroyed {}
foreach net [dict values $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend destroyed $net
  }
}
if {[llength $destroyed] == 0} {
  error "no signal net of $report has a wire to destroy"
}
puts "Markers: [llength $windows], signal nets named: $named, signal wires destroyed within $clean_window um of a marker: [llength $destroyed] ([net_names $destroyed 20])"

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

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer
detailed_route \
  -droute_end_iter 15 \
  -output_drc $build/logs/${target}_violations.rpt \
  -verbose    1
set violations [detailed_route_num_drvs]
set open_nets  [unrouted_nets $block]
puts "Detailed route violations: $violations, nets without wire: [llength $open_nets]"
global_connect
if {$violations > 0 || [llength $open_nets] > 0} {
  write_db $build/${target}_violations.odb
  error "the route left $violations violations and [llength $open_nets] nets without wire (database kept as ${target}_violations.odb)"
}
check_placement -verbose
write_db $build/$target.odb
