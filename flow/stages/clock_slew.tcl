# ----------------------------------------------------------------------------
# clock_slew.tcl
# Register clock pins over the clock transition limit at SS
# ----------------------------------------------------------------------------

# The checker does not hold register clock pins to the grade's clock limit,
# so a session of the slow corner alone reads each pin's slew on the slow
# SPEF and lists those over the limit in SOURCE_clock_slew.txt, which the
# slew stage reads.
set source [expr {[info exists ::env(SLEW_SOURCE)] ? $::env(SLEW_SOURCE) : "eco2"}]
set clock_transition_limit 50

set corners {slow}
source flow/stages/kit.tcl
read_db $build/$source.odb
read_spef $build/$source.slow.spef
set ::clock_tree_built 1
# The top reads its constraints with its own reader, which knows its
# partitions' scan ports
if {$level eq "yellowfin_gemv"} {
  source flow/yellowfin_gemv/constraints.tcl
  read_top_constraints $::env(SDC) 1
} else {
  read_constraints $::env(SDC) $scan_stitched
}

set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  error "no register clock pin found"
}
set worst 0
set worst_pin ""
set over {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $clock_transition_limit} {
    lappend over [get_full_name $pin]
  }
}
puts [format "Clock pins at SS: %d, worst slew %.1f ps (%s), over %d ps: %d" \
        [llength $pins] $worst $worst_pin $clock_transition_limit [llength $over]]
set file [open $build/${source}_clock_slew.txt w]
foreach pin $over {
  puts $file $pin
}
close $file
