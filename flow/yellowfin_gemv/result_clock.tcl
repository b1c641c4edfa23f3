# ----------------------------------------------------------------------------
# result_clock.tcl
# Late clock for the result register
# ----------------------------------------------------------------------------

# The result port's input budget is referred to the latest register clock of
# the top, at the late derate, while the result register captures on its own
# clock at the early derate. On top run 25's detailed route, result_ready to
# the result register missed by 18.5 ps for that reason, with 92 ps left on
# the register's own output paths and 53 ps of hold into it. The register's
# clock pins on each leaf net therefore take a chain of buffers of their
# own, which makes their clock later by the chain's delay. A held leaf net
# is left alone.
proc delay_result_clock {buffer_master stages} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set groups [dict create]
  foreach pin [get_pins -hierarchical {u_merger/result_data*/CLK u_merger/output_last*/CLK}] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  if {[dict size $groups] == 0} {
    error "no result register clock pin found"
  }

  set count 0
  set moved 0
  dict for {name iterms} $groups {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} {
      puts "Result register clock net $name is held: left as it is"
      continue
    }
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]

    set late_net $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set inst  [odb::dbInst_create $block $master clk_result_late_${count}_$stage]
      set input $late_net
      set late_net [odb::dbNet_create $block clknet_result_late_${count}_$stage]
      $late_net setSigType CLOCK
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $late_net
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $late_net
      incr moved
    }
    incr count
  }
  puts "Result register clock pins behind a chain of $stages buffers: $moved, chains: $count"
}
