# ----------------------------------------------------------------------------
# place.tcl
# Top placement, setup repair and legalization
# ----------------------------------------------------------------------------

source flow/stages/kit.tcl
read_db $build/taps.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The chains are stitched after this stage, so their pins may be open here
source flow/yellowfin_gemv/constraints.tcl
read_top_constraints $::env(SDC) 0

# The partitions' views fold their own clock insertion into every arc, and
# the tree will present the clock to their pins that much earlier than to
# the top's registers. Until the tree is built, that lead is given as a
# latency on the partition pins, or every path out of a partition would
# read late by the whole insertion.
set_clock_latency -$partition_insertion [get_pins -of_objects [get_cells -filter "ref_name == gemv_partition"] -filter "name == core_clk"]

# The functional SDC holds the scan enable at 0, and repair leaves a constant
# net alone. The flow releases it so that the net to every flop's SE pin gets
# a buffer tree.
unset_case_analysis [get_ports $scan_enable_port]

# ----------------------------------------------------------------------------
# M6 over the SRAM row
# ----------------------------------------------------------------------------
# M6 is the only horizontal signal layer over an SRAM, and the data of every
# SRAM east of the first crosses the first one there. The global router
# filled M6 over it to its last track, and the detailed route then stalled at
# about 420 violations over that SRAM (top run record 09). A blockage in the
# middle of each gap between the M6 straps takes a fifth of the layer over
# every SRAM, so that the global route sends the rest of those nets along the
# strip under the row and up the channels, where the detailed route has room.
set block     [ord::get_db_block]
set m6_layer  [[ord::get_db_tech] findLayer M6]
set m6_height [expr {round($sram_m6_blockage * [$block getDefUnits])}]
set m6_count  0
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]

  # Supply straps on M6 across this SRAM, in order from south to north
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m6_layer} {
          continue
        }
        if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin] &&
            [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          lappend straps [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  if {[llength $straps] < 2} {
    error "no M6 straps over [$inst getName]"
  }

  # One blockage in the middle of each gap that is wider than two of them
  foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
    set gap_from [lindex $lower 1]
    set gap_to   [lindex $upper 0]
    if {$gap_to - $gap_from < 2 * $m6_height} {
      continue
    }
    set y [expr {($gap_from + $gap_to - $m6_height) / 2}]
    odb::dbObstruction_create $block $m6_layer [$box xMin] $y [$box xMax] [expr {$y + $m6_height}]
    incr m6_count
  }
}
puts "M6 blockages over the SRAM row: $m6_count"

# ----------------------------------------------------------------------------
# Broadcast registers
# ----------------------------------------------------------------------------
# The placer put the west column's copy of the broadcast register beside the
# SRAMs at the east end of the band, so each bit crossed 230 um of band and
# then ran down to both partitions of the west column in one cycle (setup
# -244.6 ps, top run record 09). Each copy is therefore set over its own
# partition's block pins, each flip-flop over its own pin, in the strip's
# lowest rows, and held there through global placement, so the long
# horizontal run falls to the cycle from the SRAMs' read register. A
# placement region did this job in a first try, but legalization then kept
# every other cell out of the strip and put the repair buffers of the nets
# over that partition into the channel between the rows, where the global
# route overflowed (top run record 10).
#
# With one copy for each column, the north row's mirror put a bit's two pins
# on opposite sides of the column's middle, so each bit's net ran sideways
# by up to the pin group's width, in the band's lowest rows and in the
# channel, where the route left most of its violations (top run record 13).
# Each partition now has its own copy: the north partition's copy takes the
# lowest ten rows and the south partition's the ten above, and each net runs
# straight down to its pin. Consecutive bits step through ten rows, which
# puts flip-flops of one row 1.44 um apart.
#
# The kit's scan flip-flop has only an inverted output, so each bit leaves
# through an inverter. Left to the placer, the inverter of each south copy's
# bit stood at the far end of the wire, in the channel beside the pin, and
# the flip-flop's weak output drove the 80 um down to it, which the repair
# split with one or two buffers more, also in the channel: 3,799 of that
# run's 5,927 cells in the channel were such inverters and buffers (top run
# record 15, variant b). The inverter of a south copy is therefore set
# beside its flip-flop, in the ten rows above the copies, and held there
# through global placement like the flip-flop, so that it drives the wire.
#
# That wire crosses the north partition on M7, the only layer over it, but
# the placement estimate gives every signal wire the kit's average of
# 32 ohm/um against M7's 12.5, so repair read each south bit at 119 ps of
# slew and set four buffers on it, two in the band's lowest row and two in
# the channel: 5,000 cells, half of them in the band's crowded west part
# (top run record 16). The inverter is therefore an INVx8, which reads 88 ps
# on the estimate and 55 ps with M7's resistance, and its net is held from
# repair until the ECO, which reads the routed extraction and clears the hold.
set south_inverter [[ord::get_db] findMaster INVx8_ASAP7_75t_L]
set held_nets      0
set dbu        [$block getDefUnits]
set core       [$block getCoreArea]
set site       [expr {round($site_width * $dbu)}]
set row        [expr {round($row_height * $dbu)}]
set registers  {}

# The lowest row above the partition rows
set first_row 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0} {
    set first_row [expr {max($first_row, [[$inst getBBox] yMax] + round($macro_halo * $dbu))}]
  }
}
set first_row [expr {[$core yMin] + (($first_row - [$core yMin] + $row - 1) / $row) * $row}]

foreach inst [$block getInsts] {
  if {[lsearch -exact $block_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> number
  set pin_x [dict create]
  foreach iterm [$inst getITerms] {
    if {[regexp {^block_data\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      set box [$iterm getBBox]
      dict set pin_x $bit [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  # North partitions (odd numbers) take the lowest ten rows
  set copy_row [expr {$number % 2 == 1 ? $first_row : $first_row + 10 * $row}]
  set copy_registers {}
  set register_pattern [format {^u_broadcast/block%d\\?\[([0-9]+)\\?\]} $number]
  foreach candidate [$block getInsts] {
    if {[regexp $register_pattern [$candidate getName] -> bit] &&
        [[$candidate getMaster] isSequential]} {
      if {![dict exists $pin_x $bit]} {
        error "no block_data\[$bit\] pin on [$inst getName] for [$candidate getName]"
      }
      lappend copy_registers [list [dict get $pin_x $bit] $candidate]
    }
  }
  if {[llength $copy_registers] == 0} {
    error "no broadcast registers found for [$inst getName]"
  }
  set index 0
  foreach entry [lsort -integer -index 0 $copy_registers] {
    lassign $entry x register
    set x [expr {$x - [[$register getMaster] getWidth] / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    $register setLocation $x [expr {$copy_row + ($index % 10) * $row}]
    $register setPlacementStatus FIRM
    if {$number % 2 == 0} {
      set sinks {}
      foreach output [$register getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
          }
        }
      }
      if {[llength $sinks] != 1 || ![string match INV* [[[lindex $sinks 0] getMaster] getName]]} {
        error "[$register getName] does not drive one inverter"
      }
      set inverter [lindex $sinks 0]
      $inverter swapMaster $south_inverter
      $inverter setLocation $x [expr {$copy_row + (10 + $index % 10) * $row}]
      $inverter setPlacementStatus FIRM
      foreach output [$inverter getITerms] {
        if {![$output isOutputSignal]} {
          continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
          }
        }
        if {[llength $loads] != 1 || [lindex $loads 0] ne $inst} {
          error "[$inverter getName] does not drive [$inst getName] alone"
        }
        [$output getNet] setDoNotTouch 1
        incr held_nets
      }
      lappend copy_registers [list $x $inverter]
    }
    incr index
  }
  puts [format "Broadcast register of %s: %d flip-flops set over its pins from %.3f um up, %d cells in all" \
          [$inst getName] $index [expr {double($copy_row) / $dbu}] [llength $copy_registers]]
  set registers [concat $registers $copy_registers]
}
puts "South copies' output nets held from repair: $held_nets"

source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
remove_buffers
buffer_ports

# The weight ports' input buffers stand in the strip along the south edge,
# each under its port, in four rows in turn. Left to the placer, the 770
# buffers of the north-east partition's stream went into the channel beside
# its weight pins, 80 um from their ports (top run record 15).
set strip_rows 4
set index 0
foreach port [lsort -dictionary [get_ports -quiet weight*]] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "[get_full_name $port] does not feed one input buffer"
  }
  set buffer [lindex $buffers 0]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  $buffer setLocation $x [expr {[$core yMin] + ($index % $strip_rows) * $row}]
  $buffer setPlacementStatus FIRM
  lappend registers [list $x $buffer]
  incr index
}
puts "Weight input buffers set along the south edge: $index"

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density

foreach entry $registers {
  [lindex $entry 1] setPlacementStatus PLACED
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
repair_design

# The ready outputs are gated by the core domain's one held reset register
# and leave from three edges, so their paths cross the die. Setup is
# repaired here, ahead of the tree, to keep those paths buffered for their
# length.
repair_timing -setup

detailed_placement -max_displacement $max_displacement
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/placed.odb
