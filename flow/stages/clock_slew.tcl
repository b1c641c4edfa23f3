# ----------------------------------------------------------------------------
# clock_slew.tcl
# Clock pins over the clock transition limit at TT, for the slew stage
# ----------------------------------------------------------------------------

# The specification judges clock slew at TT. A session of that corner alone
# reads each clock pin's slew and lists those over the limit in
# SOURCE_clock_slew.txt, which the slew stage reads: a session of several
# corners gives only the worst corner's slew.
set source [expr {[info exists ::env(SLEW_SOURCE)] ? $::env(SLEW_SOURCE) : "eco2"}]
set clock_transition_limit 50

set corners {typical}
source flow/stages/kit.tcl
read_db $build/$source.odb
read_spef $build/$source.typical.spef
set ::clock_tree_built 1
read_constraints $::env(SDC) $scan_stitched

set pins [all_registers -clock_pins]
set worst 0
set over {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
  }
  if {$slew > $clock_transition_limit} {
    lappend over [get_full_name $pin]
  }
}
if {[llength $pins] == 0} {
  error "no register clock pin found"
}
puts [format "Clock pins read: %d, worst slew %.1f ps, over %d ps: %d" \
        [llength $pins] $worst $clock_transition_limit [llength $over]]
set file [open $build/${source}_clock_slew.txt w]
foreach pin $over {
  puts $file $pin
}
close $file
