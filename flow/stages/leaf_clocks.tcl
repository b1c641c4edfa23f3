# ----------------------------------------------------------------------------
# leaf_clocks.tcl
# Clock net classes and leaf routes below the trunk layers
# ----------------------------------------------------------------------------

# Leaf clock nets are routed on M4 and below at both levels
set leaf_max_layer M4

# ----------------------------------------------------------------------------
# Clock net classes
# ----------------------------------------------------------------------------
# A net that reaches the clock pin of a register or an SRAM is a leaf. Every
# other net of a tree is trunk, the nets to a partition's clock pin among
# them, since the partition's own trunk continues behind the pin. The walk
# starts at the clock ports and passes through buffers, inverters and clock
# gates.
proc clock_sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "gemv_partition" ? "partition" : "leaf"}]
  }
  if {![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    return ""
  }
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
    return leaf
  }
  return ""
}

proc clock_net_classes {ports} {
  set block   [ord::get_db_block]
  set classes [dict create]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port not found"
    }
    lappend pending [$bterm getNet]
  }
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $classes $net]} {
      continue
    }
    set class trunk
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [clock_sink_kind $iterm]
      if {$kind eq "leaf"} {
        set class leaf
        continue
      }
      if {$kind eq "partition"} {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
    dict set classes $net $class
  }
  return $classes
}

proc clock_ports {} {
  global clock_port scan_domains
  return [expr {[info exists scan_domains] ? [dict keys $scan_domains] : [list $clock_port]}]
}

# ----------------------------------------------------------------------------
# Leaf guides
# ----------------------------------------------------------------------------
# The global router gives leaf clock nets the signal layers, and in this
# version its incremental mode keeps them there when the signal layers are
# cut. After a global route, every guide of a leaf net without a detailed
# wire that lies above the leaf layers, or climbs to them, is therefore
# moved down by two or four layers, to the layer of the same direction at or
# below the top leaf layer, so that the detailed router routes the net
# there.
proc lower_level {level top_level} {
  if {$level <= $top_level} {
    return $level
  }
  return [expr {$level - 2 <= $top_level ? $level - 2 : $level - 4}]
}

proc lower_leaf_clock_guides {} {
  global leaf_max_layer
  set tech      [ord::get_db_tech]
  set top_level [[$tech findLayer $leaf_max_layer] getRoutingLevel]
  set nets  0
  set moved 0
  dict for {net class} [clock_net_classes [clock_ports]] {
    if {$class ne "leaf" || [$net getWire] ne "NULL"} {
      continue
    }
    incr nets
    foreach guide [$net getGuides] {
      set level     [lower_level [[$guide getLayer] getRoutingLevel] $top_level]
      set via_level [lower_level [[$guide getViaLayer] getRoutingLevel] $top_level]
      if {$level == [[$guide getLayer] getRoutingLevel] &&
          $via_level == [[$guide getViaLayer] getRoutingLevel]} {
        continue
      }
      set box       [$guide getBox]
      set congested [$guide isCongested]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer $via_level] \
        $box $congested
      incr moved
    }
  }
  puts "Leaf clock nets without wire: $nets, guides moved down to $leaf_max_layer or below: $moved"
}
