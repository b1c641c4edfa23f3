# ----------------------------------------------------------------------------
# scan_top_broken_link.tcl
# Top netlist with one open link in chain 27
# ----------------------------------------------------------------------------

# Opens the scan input of the hundredth flop of chain 27, one of the top's
# own chains, in a copy of the netlist under test, so that the shift test
# must fail on that chain alone.
if {[llength $argv] != 3} {
  error "usage: tclsh scan_top_broken_link.tcl NETLIST CHAIN_LIST BROKEN_NETLIST"
}
lassign $argv netlist chain_list broken
set chain    27
set position 99

# Flop from the chain list
set file  [open $chain_list]
set flops {}
set current -1
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} {
    continue
  }
  if {$current == $chain} {
    lappend flops [string trim $line]
  }
}
close $file
if {[llength $flops] <= $position} {
  error "chain $chain has [llength $flops] flops in $chain_list"
}
set flop [lindex $flops $position]

# The chain list keeps the database's escapes before brackets. The netlist
# drops them and writes the name escaped, or plain when it needs no escape.
set name [string map {\\ {}} $flop]
set file [open $netlist]
set text [read $file]
close $file
set start -1
foreach pattern [list " \\$name  (" " $name ("] {
  set start [string first $pattern $text]
  if {$start >= 0} {
    break
  }
}
if {$start < 0} {
  error "$flop not found in $netlist"
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regexp -indices {\.SI\(([^)]+)\)} $instance -> net]} {
  error "$flop has no connected SI pin in $netlist"
}
lassign $net first last
set text [string replace $text [expr {$start + $first}] [expr {$start + $last}] ""]

file mkdir [file dirname $broken]
set file [open $broken w]
puts -nonewline $file $text
close $file
puts "Opened the scan input of $flop, flop [expr {$position + 1}] of chain $chain"
