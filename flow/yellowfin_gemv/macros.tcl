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

foreach inst $partitions {
  if {![regexp {(\d+)$} [$inst getName] -> number]} {
    error "partition [$inst getName] has no number"
  }
  set column [expr {$number / 2}]
  set row    [expr {$number % 2}]
  set x [expr {$core_x + $column * ($part_width + $channel_width)}]
  set y [expr {$core_y + $south_margin + $row * ($part_height + $channel_width)}]
  set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
  set y [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
  set orientation [expr {$row == 0 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# ----------------------------------------------------------------------------
# Buffer SRAMs
# ----------------------------------------------------------------------------
# Sorted by name, the SRAMs hold block bits 0 to 639 from west to east. They
# hang from the core's north edge at its east end, with their pins facing
# west, so that the band's logic lies in one piece west of them and no net
# has to cross the row. The gap west of each SRAM holds its write and read
# registers and its hold buffers.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set sram_width  [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]

set span [expr {[llength $srams] * $sram_width + ([llength $srams] - 1) * $sram_channel}]
set x    [expr {$core_x + $core_width - $macro_halo - $span}]
set y    [expr {$core_y + floor(($core_top - $sram_height - $core_y) / $row_height) * $row_height}]
foreach inst $srams {
  set x_snapped [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x_snapped $y] -orientation R0 -exact
  set x [expr {$x + $sram_width + $sram_channel}]
}

# The common checks cover both kinds
set macros [concat $srams $partitions]
