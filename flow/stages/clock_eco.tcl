# ----------------------------------------------------------------------------
# clock_eco.tcl
# Clock buffers moved to a nearer trunk, and sibling leaf buffers
# ----------------------------------------------------------------------------

# The clock tree stage feeds each buffer that it adds to a long leaf net
# from the trunk net of that leaf's buffer, wherever its group lies. Two
# such buffers sat 87 and 96 um from their trunk driver, and their inputs
# stayed over the slew limit through both slew rounds, which only size the
# driver (partition run record 11). Each clock buffer whose input misses the
# limit on the extracted parasitics is therefore fed from the trunk net of
# the same tree level whose driver lies nearest. It keeps its depth in the
# tree. Only the nets that lost or gained a load are routed again.
set source [expr {[info exists ::env(CLOCK_ECO_SOURCE)] ? $::env(CLOCK_ECO_SOURCE) : "slew2"}]
set target [expr {[info exists ::env(CLOCK_ECO_TARGET)] ? $::env(CLOCK_ECO_TARGET) : "clock_eco"}]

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

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock buffer inputs over the limit
# ----------------------------------------------------------------------------
# The checker's own report gives the pins. A report with violations but
# no pin read from it stops the stage, so that a change of format can't
# pass as no violation.
sta::with_output_to_variable text {
  report_check_types -max_slew -violators
}
set violators {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
    lappend violators $pin
  }
}
set violation_count [sta::max_slew_violation_count]
if {$violation_count > 0 && [llength $violators] == 0} {
  error "$violation_count slew violations, but no pin read from the report"
}
puts "Slew violators: [llength $violators]"

# Register clock pins against the grade's clock limit at SS, the slower
# corner of this session, which the checker's report leaves out. Those over
# it are the second slew round's misses, whose leaf buffer is already the
# largest or whose slew is the wire's.
set clock_transition_limit 50
set clock_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0} {
  error "no register clock pin found"
}
set worst 0
set worst_pin ""
set over 0
set clock_pins_over {}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $clock_transition_limit} {
    incr over
    lappend clock_pins_over [sta::sta_to_db_pin $pin]
  }
}
puts [format "Clock pins at SS: %d, worst slew %.1f ps (%s), over %d ps: %d" \
        [llength $clock_pins] $worst $worst_pin $clock_transition_limit $over]

proc clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc distance {inst_a inst_b} {
  global dbu
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double($dbu)}]
}

# ----------------------------------------------------------------------------
# New trunk for each
# ----------------------------------------------------------------------------
set moves {}
foreach pin [lsort -unique $violators] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [regsub -all {([][])} $pin {\\\1}]]
  }
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set net  [$iterm getNet]
  if {![clock_buffer $inst] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![clock_buffer $driver]} {
    puts "Left as it is: $pin (driven by [$driver getName])"
    continue
  }

  # Siblings: the buffers on the driver's own input net
  set parent [[$driver findITerm A] getNet]
  set best $driver
  set best_distance [distance $inst $driver]
  foreach sibling_iterm [$parent getITerms] {
    set sibling [$sibling_iterm getInst]
    if {![$sibling_iterm isInputSignal] || ![clock_buffer $sibling]} {
      continue
    }
    set output [[$sibling findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set candidate [distance $inst $sibling]
    if {$candidate < $best_distance} {
      set best $sibling
      set best_distance $candidate
    }
  }
  if {$best eq $driver} {
    puts "Left as it is: $pin (its own driver is the nearest)"
    continue
  }
  lappend moves [list $iterm $net [[$best findITerm Y] getNet]]
  puts [format "Move %s from %s (%s, %.1f um) to %s (%s, %.1f um)" $pin \
          [$net getName] [$driver getName] [distance $inst $driver] \
          [[[$best findITerm Y] getNet] getName] [$best getName] $best_distance]
}

# ----------------------------------------------------------------------------
# Sibling buffer for register clock pins over the limit
# ----------------------------------------------------------------------------
# The register clock pins over the limit on each leaf net move to a new
# buffer of the leaf buffer's own cell, fed from the leaf buffer's input
# net and placed at the registers' centre, so that they keep the tree
# depth of their leaf and lose its long wire.
set splits [dict create]
foreach iterm $clock_pins_over {
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![clock_buffer $driver]} {
    puts "Left as it is: [[$iterm getInst] getName] (driven by [$driver getName])"
    continue
  }
  dict lappend splits [$driver getName] $iterm
}

if {[llength $moves] == 0 && [dict size $splits] == 0} {
  puts "Nothing to move"
  write_db $build/$target.odb
  exit
}

# ----------------------------------------------------------------------------
# Reconnect and route
# ----------------------------------------------------------------------------
if {[dict size $splits] > 0} {
  remove_fillers
}
global_route -start_incremental -allow_congestion

set touched [dict create]
foreach move $moves {
  lassign $move iterm old_net new_net
  $iterm disconnect
  $iterm connect $new_net
  dict set touched [$old_net getName] $old_net
  dict set touched [$new_net getName] $new_net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set count 0
dict for {name iterms} $splits {
  set driver [$block findInst $name]
  set parent [[$driver findITerm A] getNet]
  set leaf   [[$driver findITerm Y] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set sibling [odb::dbInst_create $block [$driver getMaster] clkbuf_sibling_$count]
  set net     [odb::dbNet_create $block clknet_sibling_$count]
  $net setSigType CLOCK
  $sibling setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $sibling setPlacementStatus PLACED
  [$sibling findITerm A] connect $parent
  [$sibling findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  dict set touched [$parent getName] $parent
  dict set touched [$leaf getName] $leaf
  dict set touched [$net getName] $net
  puts "Sibling clkbuf_sibling_$count of $name for [llength $iterms] register clock pins"
  incr count
}
if {$count > 0} {
  detailed_placement
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Buffers moved: [llength $moves], nets to route again: [dict size $touched]"
global_route -end_incremental -allow_congestion
if {$count > 0} {
  set fill_cells {}
  foreach master $fill_masters {
    foreach flavour $threshold_flavours {
      lappend fill_cells ${master}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
}

source flow/stages/leaf_clocks.tcl
lower_leaf_clock_guides

detailed_route \
  -output_drc $build/logs/clock_eco_violations.rpt \
  -verbose    1

set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"
if {$violations > 0} {
  write_db $build/${target}_violations.odb
  error "the clock ECO's route left $violations violations"
}

check_placement -verbose
global_connect
write_db $build/$target.odb
