# ----------------------------------------------------------------------------
# planning_blockages.tcl
# M6 blockages over the SRAMs for the global routes alone
# ----------------------------------------------------------------------------
# Top run 22's global route reported no overflow, yet it filled M6 over the
# first west SRAM in the rows of the rotation, whose two halves stand on
# either side of the west SRAM pair, and the detailed route left 391
# violations there (619 after the ECO's route). Doubling the placement's M6
# blockages for both routes made it worse (variant B1: 1,815), and a region
# adjustment raised M6's capacity instead of lowering it (E1). Here each of
# the placement's M6 blockages over an SRAM gets a second one of its height
# directly above it while a global route plans, and these are destroyed
# before the fill and the detailed route, so that the detailed route keeps
# the whole layer and follows guides planned with less of it: run 22's tree
# database then routed to 19 violations after five iterations (variant E2,
# top run record 22, section 10). The route stage and the ECO's global
# routes both use them.

# Creates the blockages and returns them; fails when there is none to make
proc create_planning_blockages {} {
  global macro_masters
  set block    [ord::get_db_block]
  set m6_layer [[ord::get_db_tech] findLayer M6]
  set sram_boxes {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0} {
      lappend sram_boxes [$inst getBBox]
    }
  }
  set blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6_layer} {
      continue
    }
    foreach sram $sram_boxes {
      if {[$box xMin] == [$sram xMin] && [$box xMax] == [$sram xMax] &&
          [$box yMin] > [$sram yMin] && [$box yMax] < [$sram yMax]} {
        set height [expr {[$box yMax] - [$box yMin]}]
        lappend blockages [odb::dbObstruction_create $block $m6_layer \
          [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $height}]]
      }
    }
  }
  if {[llength $blockages] == 0} {
    error "no M6 blockage over an SRAM to double for the global route"
  }
  puts "M6 blockages over the SRAMs for the global route alone: [llength $blockages]"
  return $blockages
}

proc destroy_planning_blockages {blockages} {
  foreach obstruction $blockages {
    odb::dbObstruction_destroy $obstruction
  }
  puts "M6 blockages for the global route destroyed: [llength $blockages]"
}
