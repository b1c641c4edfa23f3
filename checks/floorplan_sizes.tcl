# ----------------------------------------------------------------------------
# floorplan_sizes.tcl
# Partition utilization and top channel widths
# ----------------------------------------------------------------------------

set name          floorplan_sizes
set utilization   48.0
set tolerance     2.0
set channel_limit 12.0
set bar           [format "utilization=%.0f%%+-%.0f,channel<=%.0fum" $utilization $tolerance $channel_limit]

proc fail {figure} {
  global name bar
  puts "CHECK $name FAIL $figure $bar"
  exit 1
}

proc database {level {stages {final placed}}} {
  foreach stage $stages {
    if {[file readable build/$level/$stage.odb]} {
      return build/$level/$stage.odb
    }
  }
  fail "missing=build/$level/final.odb,build/$level/placed.odb"
}

proc open_block {path level} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "unreadable=$path"
  }
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    fail "no_block=$path"
  }
  if {[info exists ::env(FLOORPLAN_SIZES_CASE)]} {
    source $::env(FLOORPLAN_SIZES_CASE)
  }
  return $block
}

# ============================================================================
# Partition utilization
# ============================================================================

# Placed standard cells, taps included and filler and decap left out, over
# the area of the placement rows, which the floorplan cuts around the macros
# and their halos. The 48% is the floorplan's design point, so it is read
# after global placement with scan flops in. The clock tree, hold buffers and
# repair that follow add to it, and the final figure is printed beside it.
set path  [database gemv_partition placed]
set block [open_block $path gemv_partition]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match -nocase *DECAP* [$master getName]]
            && ![string match -nocase FILL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$cells == 0 || $row_area == 0} {
  fail "empty=$path"
}
set measured [expr {100.0 * $cell_area / $row_area}]
puts [format "%s: %d cells of %.1f um2 in rows of %.1f um2, utilization %.1f%% (core %.1f um2, macros %.1f um2)" \
  $path $cells $cell_area $row_area $measured $core_area $macro_area]

if {[file readable build/gemv_partition/final.odb]} {
  set final [open_block build/gemv_partition/final.odb gemv_partition]
  set final_area 0.0
  foreach inst [$final getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"
        && ![string match -nocase *DECAP* [$master getName]]
        && ![string match -nocase FILL* [$master getName]]} {
      set final_area [expr {$final_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "build/gemv_partition/final.odb: utilization %.1f%% after the clock tree, hold and repair" \
    [expr {100.0 * $final_area / $row_area}]]
}

# ============================================================================
# Top channels
# ============================================================================

# A channel is the gap between two hard macros of the top (partitions and
# buffer SRAMs) that face each other with no other macro between them. The
# space between the north partitions and the SRAMs above them is the band's
# own strip of standard cells (broadcast registers and drain collection,
# doc/floorplan_top.rst), so an SRAM facing a partition is not a channel.
# Nor is the gap between two SRAMs whose pin edges face each other (a
# mirrored SRAM to the west of an unmirrored one, since the SRAMs have their
# pins on the west edge): that is the band's logic region, which holds the
# write, read and rotation logic that those pins serve (doc/floorplan_top.rst,
# section 3.2). It is listed, with its width, but not measured as a channel.
set path  [database yellowfin_gemv]
set block [open_block $path yellowfin_gemv]
set dbu   [$block getDefUnits]

set macros {}
set orientation [dict create]
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set orientation [$inst getName] [$inst getOrient]
    if {[$master getName] eq "gemv_partition"} {
      incr partitions
    }
  }
}
if {$partitions != 4} {
  fail "partitions=$partitions"
}

proc between {first second axis} {
  # Whether a third macro overlaps the gap between two facing macros
  global macros
  lassign $first  - ax0 ay0 ax1 ay1
  lassign $second - bx0 by0 bx1 by1
  foreach other $macros {
    lassign $other oname ox0 oy0 ox1 oy1
    if {$oname eq [lindex $first 0] || $oname eq [lindex $second 0]} {
      continue
    }
    if {$axis eq "x"} {
      set low [expr {min($ax1, $bx1)}]
      set high [expr {max($ax0, $bx0)}]
      if {$ox0 < $high && $ox1 > $low && $oy0 < min($ay1, $by1) && $oy1 > max($ay0, $by0)} {
        return 1
      }
    } else {
      set low [expr {min($ay1, $by1)}]
      set high [expr {max($ay0, $by0)}]
      if {$oy0 < $high && $oy1 > $low && $ox0 < min($ax1, $bx1) && $ox1 > max($ax0, $bx0)} {
        return 1
      }
    }
  }
  return 0
}

set widest 0.0
set channels 0
foreach first $macros {
  foreach second $macros {
    lassign $first  aname ax0 ay0 ax1 ay1
    lassign $second bname bx0 by0 bx1 by1
    if {[string compare $aname $bname] >= 0} {
      continue
    }
    set gap ""
    if {$ay0 < $by1 && $by0 < $ay1} {
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set axis x
    } elseif {$ax0 < $bx1 && $bx0 < $ax1} {
      set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set axis y
    }
    if {$gap eq "" || $gap < 0 || [between $first $second $axis]} {
      continue
    }
    set kinds [lsort [list [string match u_partition* $aname] [string match u_partition* $bname]]]
    if {$kinds eq {0 1}} {
      continue
    }
    set microns [expr {double($gap) / $dbu}]
    if {$kinds eq {0 0} && $axis eq "x"} {
      set west [expr {$ax0 < $bx0 ? $aname : $bname}]
      set east [expr {$ax0 < $bx0 ? $bname : $aname}]
      if {[dict get $orientation $west] eq "MY" && [dict get $orientation $east] eq "R0"} {
        puts [format "logic region %-8.3f um between %s and %s, their pins facing it" \
                $microns $west $east]
        continue
      }
    }
    incr channels
    puts [format "channel %-8.3f um between %s and %s" $microns $aname $bname]
    set widest [expr {max($widest, $microns)}]
  }
}
if {$channels == 0} {
  fail "channels=0"
}

# ============================================================================
# Result
# ============================================================================

set figure [format "utilization=%.1f%%,channel=%.2fum" $measured $widest]
if {abs($measured - $utilization) > $tolerance || $widest > $channel_limit} {
  fail $figure
}
puts "CHECK $name PASS $figure $bar"
