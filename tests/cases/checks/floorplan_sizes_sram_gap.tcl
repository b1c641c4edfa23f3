# ----------------------------------------------------------------------------
# floorplan_sizes_sram_gap.tcl
# First SRAM moved away from the second
# ----------------------------------------------------------------------------

# Sourced for each level with its block open. The first SRAM of the west
# group moves 5 um further west, which widens its gap to the second SRAM of
# that group, both mirrored, to 15.8 um: a channel that the check must
# measure, not a logic region.
if {$level eq "yellowfin_gemv"} {
  set inst [$block findInst {u_buffer/g_macro\[0\].u_sram/u_macro}]
  if {$inst eq "NULL"} {
    error "no first SRAM in the fault case"
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - 5 * [$block getDefUnits]}] $y
}
