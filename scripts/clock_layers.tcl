# ----------------------------------------------------------------------------
# clock_layers.tcl
# Routed clock wire by net class and layer
# ----------------------------------------------------------------------------

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl
set database [expr {[info exists ::env(CLOCK_LAYERS_DB)] ? $::env(CLOCK_LAYERS_DB) : "$build/final.odb"}]
set report_file [expr {[info exists ::env(CLOCK_LAYERS_REPORT)] ? $::env(CLOCK_LAYERS_REPORT) : "$build/clock_layers.txt"}]
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock nets from the clock ports
# ----------------------------------------------------------------------------
source flow/stages/leaf_clocks.tcl
set classes [clock_net_classes [clock_ports]]

# ----------------------------------------------------------------------------
# Wire length per layer
# ----------------------------------------------------------------------------
# Each routed segment is a rectangle as wide as the wire and extended by
# half its width at both ends, so its length is the long side less the
# short one.
set lengths [dict create]
set nets    [dict create trunk 0 leaf 0]
dict for {net class} $classes {
  dict incr nets $class
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set long  [expr {max([$shape getDX], [$shape getDY])}]
      set short [expr {min([$shape getDX], [$shape getDY])}]
      set layer [[$shape getTechLayer] getName]
      dict set lengths $class $layer \
        [expr {([dict exists $lengths $class $layer] ? [dict get $lengths $class $layer] : 0.0) + \
               double($long - $short) / $dbu}]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set trunk_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer $min_trunk_layer] getRoutingLevel] &&
      [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $max_trunk_layer] getRoutingLevel]} {
    lappend trunk_layers [$layer getName]
  }
}

set report [open $report_file w]
puts $report "Clock wire of $level by net class and layer, from $database"
puts $report ""
puts $report [format "%-6s %-6s %12s %8s" Class Layer "Length (um)" Share]
set shares [dict create]
foreach class {trunk leaf} {
  set total 0.0
  if {[dict exists $lengths $class]} {
    foreach length [dict values [dict get $lengths $class]] {
      set total [expr {$total + $length}]
    }
  }
  set on_trunk_layers 0.0
  foreach layer [lsort [dict keys [expr {[dict exists $lengths $class] ? [dict get $lengths $class] : {}}]]] {
    set length [dict get $lengths $class $layer]
    puts $report [format "%-6s %-6s %12.1f %7.1f%%" $class $layer $length [expr {100.0 * $length / $total}]]
    if {$layer in $trunk_layers} {
      set on_trunk_layers [expr {$on_trunk_layers + $length}]
    }
  }
  puts $report [format "%-6s %-6s %12.1f %8s (%d nets)" $class all $total "" [dict get $nets $class]]
  dict set shares $class [expr {$total > 0 ? 100.0 * $on_trunk_layers / $total : 0.0}]
}
puts $report ""
puts $report [format "Trunk wire on %s: %.1f%% (at least %.0f%% required)" \
                [join $trunk_layers " and "] [dict get $shares trunk] $trunk_layer_share]
set leaf_level [[[ord::get_db_tech] findLayer $leaf_max_layer] getRoutingLevel]
set leaf_above 0.0
if {[dict exists $lengths leaf]} {
  dict for {layer length} [dict get $lengths leaf] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $leaf_level} {
      set leaf_above [expr {$leaf_above + $length}]
    }
  }
}
puts $report [format "Leaf wire above %s: %.1f um (none allowed)" $leaf_max_layer $leaf_above]
close $report

set file [open $report_file]
puts [read $file]
close $file

set failed 0
if {[dict get $shares trunk] < $trunk_layer_share} {
  puts "FAIL clock_layers: trunk share below $trunk_layer_share%"
  set failed 1
}
if {$leaf_above > 0} {
  puts "FAIL clock_layers: leaf wire above $leaf_max_layer"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS clock_layers"
