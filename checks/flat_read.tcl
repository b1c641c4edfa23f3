# ----------------------------------------------------------------------------
# flat_read.tcl
# Both levels linked flat, with parasitics, for one corner
# ----------------------------------------------------------------------------

set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set kit_dir    $::env(FLOW_HOME)/platforms/asap7
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set corner_code [dict get {slow SS fast FF} $corner]

# ============================================================================
# Inputs
# ============================================================================

# FLAT_ROOT points the run at other copies of the levels' outputs, and
# FLAT_NO_PARASITICS drops the SPEF files to try the scripts before routing.
# A run without parasitics never passes.
set root       [expr {[info exists ::env(FLAT_ROOT)] ? $::env(FLAT_ROOT) : "build"}]
set parasitics [expr {![info exists ::env(FLAT_NO_PARASITICS)]}]
set partition_spef $root/gemv_partition/final.$corner.spef
set top_spef       $root/yellowfin_gemv/final.$corner.spef

set netlists [list $root/gemv_partition/views/gemv_partition.v $root/yellowfin_gemv/views/yellowfin_gemv.v]
set spefs    [expr {$parasitics ? [list $partition_spef $top_spef] : {}}]
set sdc      constraints/yellowfin_gemv.$mode.sdc
set grade    build/grade/asap7_grade.tcl

set missing {}
foreach file [list {*}$netlists {*}$spefs $sdc $grade] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FLAT missing=[join $missing ,]"
  exit 1
}

# ============================================================================
# Libraries
# ============================================================================

# Every threshold flavour, since either level may use any of them
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner_code}_nldm_2*]
    # A newer copy of one FF library sits beside the platform's own; the
    # platform's is the earliest, and the one that the flow and sign-off read
    set found [lrange [lsort $found] 0 0]
    if {[llength $found] != 1} {
      puts "FLAT missing=library:${group}_${flavour}VT_$corner_code"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}

# The SRAMs have a typical view only, which the grade derates.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $kit_dir/lib/NLDM/$macro.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

foreach netlist $netlists {
  read_verilog $netlist
}
link_design yellowfin_gemv

if {$parasitics} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
} else {
  puts "FLAT parasitics=none"
}

# ============================================================================
# Constraints
# ============================================================================

set ::env(PROJECT_ROOT) [pwd]
set ::env(GRADE_CORNER) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
