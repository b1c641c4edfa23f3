# ----------------------------------------------------------------------------
# clock_leaf_layer.tcl
# Final database with one leaf clock net on M5
# ----------------------------------------------------------------------------

# Replaces the wire of the first leaf clock net by one M5 segment, so that
# the clock-layer report must fail on leaf wire above the leaf layers.
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl
read_db $build/final.odb
source flow/stages/leaf_clocks.tcl

set leaf ""
dict for {net class} [clock_net_classes [clock_ports]] {
  if {$class eq "leaf" && [$net getWire] ne "NULL"} {
    set leaf $net
    break
  }
}
if {$leaf eq ""} {
  error "no routed leaf clock net"
}

set box [[lindex [$leaf getITerms] 0] getBBox]
odb::dbWire_destroy [$leaf getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $leaf]
$encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [$box xMin] [expr {[$box yMin] + 10000}]
$encoder end
puts "Leaf net [$leaf getName] moved to M5"

write_db $build/clock_leaf_layer_bad.odb
