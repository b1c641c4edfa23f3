# ----------------------------------------------------------------------------
# unrouted.tcl
# Signal nets that the detailed router would leave open
# ----------------------------------------------------------------------------

# Signal nets with two or more pins and no wire. With guides set, only those
# that have no global-route guide either, which the detailed router skips
# without a message: top run 14's ECO route left 8,376 such nets open, every
# net that its repair had created (top run record 14).
proc unrouted_nets {block {without_guides 0}} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {$without_guides && [llength [$net getGuides]] > 0} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

proc net_names {nets {count 5}} {
  return [join [lmap net [lrange $nets 0 [expr {$count - 1}]] {$net getName}] ", "]
}
