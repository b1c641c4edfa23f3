# ----------------------------------------------------------------------------
# macros.tcl
# Partitions in a 2 x 2 array, buffer SRAMs in the band
# ----------------------------------------------------------------------------

set db          [ord::get_db]
set core        [$block getCoreArea]
set core_x      [expr {double([$core xMin]) / $dbu}]
set core_y      [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Partition n sits in column n / 2 and row n % 2. The north row is mirrored,
# so that each row's weight pins lie over its own half of the column and
# every weight stream runs straight up from the south edge.
set partitions {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}

set part_master [$db findMaster [lindex $block_masters 0]]
set part_width  [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

# The partition's signal pins lie on its own tracks of their layer. Each
# partition is placed on the site grid at the place nearest its nominal one
# that also puts those pins on the top's tracks of the layer: pins off the
# top's tracks left three of the four partitions without an access point
# for a pin at the detailed route (DRT-0073, top run record 08).
set pin_layer_name {}
set pin_centre {}
foreach mterm [$part_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set pin_layer_name [[$shape getTechLayer] getName]
      set pin_centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      break
    }
    break
  }
  break
}
set tech_layer [[ord::get_db_tech] findLayer $pin_layer_name]
if {[$tech_layer getDirection] ne "VERTICAL"} {
  error "the partition's pins are on $pin_layer_name, which is not vertical"
}
set track_grid [$block findTrackGrid $tech_layer]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set site_dbu   [expr {round($site_width * $dbu)}]
set core_x_dbu [$core xMin]
set core_x_max [$core xMax]
set width_dbu  [$part_master getWidth]

proc on_track {x orientation} {
  global pin_centre width_dbu track_origin track_step
  set pin_x [expr {$orientation eq "R0" ? $x + $pin_centre : $x + $width_dbu - $pin_centre}]
  return [expr {($pin_x - $track_origin) % $track_step == 0}]
}

foreach inst $partitions {
  if {![regexp {(\d+)$} [$inst getName] -> number]} {
    error "partition [$inst getName] has no number"
  }
  set column [expr {$number / 2}]
  set row    [expr {$number % 2}]
  set orientation [expr {$row == 0 ? "R0" : "MY"}]
  set x [expr {$core_x + $column * ($part_width + $channel_width)}]
  set y [expr {$core_y + $south_margin + $row * ($part_height + $channel_width)}]
  set y [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
  set site [expr {round(($x - $core_x) / $site_width)}]
  set best {}
  for {set shift 0} {$shift <= 16 && $best eq {}} {incr shift} {
    foreach candidate [list [expr {$site + $shift}] [expr {$site - $shift}]] {
      set x_dbu [expr {$core_x_dbu + $candidate * $site_dbu}]
      if {$x_dbu >= $core_x_dbu && $x_dbu + $width_dbu <= $core_x_max &&
          [on_track $x_dbu $orientation]} {
        set best $x_dbu
        break
      }
    }
  }
  if {$best eq {}} {
    error "no place on both the site grid and the $pin_layer_name tracks for [$inst getName]"
  }
  set x [expr {double($best) / $dbu}]
  puts [format "Partition %s at %.3f %.3f %s, pins on the %s tracks" \
          [$inst getName] $x $y $orientation $pin_layer_name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# ----------------------------------------------------------------------------
# Buffer SRAMs
# ----------------------------------------------------------------------------
# Sorted by name, the SRAMs hold block bits 0 to 639 from west to east. They
# hang from the core's north edge in two groups that face each other, so that
# the band's SRAM logic lies between them. The west group (the first
# $sram_west_count) is mirrored, with its pins facing east, and starts
# $sram_west_offset um east of the core's west edge, which leaves the band's
# west end to the ingress and result logic beside the west pins. The east
# group stays in R0, its pins facing west, and ends one halo short of the
# core's east edge. The gap on the pin side of each SRAM holds its write and
# read registers and its hold buffers. In one row facing west (top runs 06
# to 10), the data of the four SRAMs east of the first crossed it on M6, and
# the detailed route stalled there (top run records 09 and 10); in two groups
# no SRAM carries the data of more than two others.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set sram_width  [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
if {$sram_west_count < 1 || $sram_west_count >= [llength $srams]} {
  error "sram_west_count $sram_west_count leaves a group of the [llength $srams] SRAMs empty"
}
set west_group [lrange $srams 0 [expr {$sram_west_count - 1}]]
set east_group [lrange $srams $sram_west_count end]

proc group_span {count} {
  global sram_width sram_channel
  return [expr {$count * $sram_width + ($count - 1) * $sram_channel}]
}

set y [expr {$core_y + floor(($core_top - $sram_height - $core_y) / $row_height) * $row_height}]
set west_x [expr {$core_x + $sram_west_offset}]
set east_x [expr {$core_x + $core_width - $macro_halo - [group_span [llength $east_group]]}]
if {$west_x + [group_span [llength $west_group]] + 2 * $macro_halo > $east_x} {
  error "the west SRAM group reaches the east group"
}
foreach {group orientation x} [list $west_group MY $west_x $east_group R0 $east_x] {
  foreach inst $group {
    set x_snapped [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x_snapped $y] \
      -orientation $orientation -exact
    puts [format "SRAM %s at %.3f %.3f %s" [$inst getName] $x_snapped $y $orientation]
    set x [expr {$x + $sram_width + $sram_channel}]
  }
}

# The common checks cover both kinds
set macros [concat $srams $partitions]
