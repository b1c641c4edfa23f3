# ----------------------------------------------------------------------------
# final.tcl
# Top final database, DEF, netlist and constraints
# ----------------------------------------------------------------------------

source flow/stages/kit.tcl
source flow/yellowfin_gemv/constraints.tcl
# The ECO's database, or the route's for a run before the ECO (rules.mk)
set source [expr {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne "" ? $::env(FINAL_SOURCE) : "eco"}]
read_db $build/$source.odb
set ::clock_tree_built 1
read_top_constraints $::env(SDC) 1

set views $build/views
file mkdir $views

check_placement -verbose
global_connect

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $views/$level.v
write_sdc     -no_timestamp $views/$level.sdc
