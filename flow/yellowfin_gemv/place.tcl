# ----------------------------------------------------------------------------
# place.tcl
# Top placement, setup repair and legalization
# ----------------------------------------------------------------------------

source flow/stages/kit.tcl
read_db $build/taps.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The chains are stitched after this stage, so their pins may be open here
source flow/yellowfin_gemv/constraints.tcl
read_top_constraints $::env(SDC) 0

# The partitions' views fold their own clock insertion into every arc, and
# the tree will present the clock to their pins that much earlier than to
# the top's registers. Until the tree is built, that lead is given as a
# latency on the partition pins, or every path out of a partition would
# read late by the whole insertion.
set_clock_latency -$partition_insertion [get_pins -of_objects [get_cells -filter "ref_name == gemv_partition"] -filter "name == core_clk"]

# The functional SDC holds the scan enable at 0, and repair leaves a constant
# net alone. The flow releases it so that the net to every flop's SE pin gets
# a buffer tree.
unset_case_analysis [get_ports $scan_enable_port]

source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
remove_buffers
buffer_ports

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
repair_design

# The ready outputs are gated by the core domain's one held reset register
# and leave from three edges, so their paths cross the die. Setup is
# repaired here, ahead of the tree, to keep those paths buffered for their
# length.
repair_timing -setup

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/placed.odb
