# ----------------------------------------------------------------------------
# route_clean.tcl
# Last route violations cleared on the routed database
# ----------------------------------------------------------------------------

# The ECO's route may end its last iteration with a few violations left
# (top run 21: six, after six iterations). This stage takes that database,
# destroys the wires of every signal net that the route's violation report
# names, and routes those nets again; placement and every other wire stay.
# Supply nets named beside a signal net are left as they are: the signal
# net gives way.

source flow/stages/kit.tcl
source flow/stages/unrouted.tcl

set source [expr {[info exists ::env(CLEAN_SOURCE)] ? $::env(CLEAN_SOURCE) : "eco_route_violations"}]
set report $build/logs/eco_route_violations.rpt
if {$source eq "eco_violations"} {
  set report $build/logs/eco_violations.rpt
}
read_db $build/$source.odb
set block [ord::get_db_block]

# Nets named in the report's sources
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

set destroyed {}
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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend destroyed $net
  }
}
if {[llength $destroyed] == 0} {
  error "no signal net of $report has a wire to destroy"
}
puts "Nets named in the violation report: [llength $names], signal wires destroyed: [llength $destroyed] ([net_names $destroyed 10])"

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

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_trunk_layer-$max_trunk_layer
detailed_route \
  -droute_end_iter 15 \
  -output_drc $build/logs/clean_route_violations.rpt \
  -verbose    1
set violations [detailed_route_num_drvs]
set open_nets  [unrouted_nets $block]
puts "Detailed route violations: $violations, nets without wire: [llength $open_nets]"
global_connect
if {$violations > 0 || [llength $open_nets] > 0} {
  write_db $build/clean_route_violations.odb
  error "the route left $violations violations and [llength $open_nets] nets without wire (database kept as clean_route_violations.odb)"
}
check_placement -verbose
write_db $build/clean_routed.odb
