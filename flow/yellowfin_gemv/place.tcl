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
# -244.6 ps, top run record 09). Each column's copy is therefore set over the
# block pins of its north partition, each flip-flop over its own pin, in the
# strip's lowest rows, and held there through global placement, so the long
# horizontal run falls to the cycle from the SRAMs' read register.
# Consecutive bits step through ten rows, which puts flip-flops of one row
# 1.44 um apart. A placement region did this job in a first try, but
# legalization then kept every other cell out of the strip and put the
# repair buffers of the nets over that partition into the channel between
# the rows, where the global route overflowed (top run record 10). The east
# column's copy, left to the placer in top run 10, sat up to 100 um from its
# pins, and its path to the south-east partition missed setup by 281 ps
# before the ECO (top run record 10).
set dbu        [$block getDefUnits]
set core       [$block getCoreArea]
set middle_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set site       [expr {round($site_width * $dbu)}]
set row        [expr {round($row_height * $dbu)}]
set registers  {}

foreach column {west east} {
  # The north partition of the column
  set north_partition ""
  foreach inst [$block getInsts] {
    if {[lsearch -exact $block_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set centre_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    if {($column eq "west") != ($centre_x < $middle_x)} {
      continue
    }
    if {$north_partition eq "" ||
        [[$inst getBBox] yMin] > [[$north_partition getBBox] yMin]} {
      set north_partition $inst
    }
  }
  if {$north_partition eq ""} {
    error "no partition in the $column column"
  }
  set pin_x [dict create]
  foreach iterm [$north_partition getITerms] {
    if {[regexp {^block_data\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      set box [$iterm getBBox]
      dict set pin_x $bit [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }

  set first_row [expr {[[$north_partition getBBox] yMax] + round($macro_halo * $dbu)}]
  set first_row [expr {[$core yMin] + (($first_row - [$core yMin] + $row - 1) / $row) * $row}]
  set column_registers {}
  set register_pattern [format {^u_broadcast/%s_block\\?\[([0-9]+)\\?\]} $column]
  foreach inst [$block getInsts] {
    if {[regexp $register_pattern [$inst getName] -> bit] &&
        [[$inst getMaster] isSequential]} {
      if {![dict exists $pin_x $bit]} {
        error "no block_data\[$bit\] pin on [$north_partition getName] for [$inst getName]"
      }
      lappend column_registers [list [dict get $pin_x $bit] $inst]
    }
  }
  if {[llength $column_registers] == 0} {
    error "no $column broadcast registers found"
  }
  set index 0
  foreach entry [lsort -integer -index 0 $column_registers] {
    lassign $entry x inst
    set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    $inst setLocation $x [expr {$first_row + ($index % 10) * $row}]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "%s broadcast register: %d flip-flops set over %s from %.3f um up" \
          $column $index [$north_partition getName] [expr {double($first_row) / $dbu}]]
  set registers [concat $registers $column_registers]
}

source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
remove_buffers
buffer_ports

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
