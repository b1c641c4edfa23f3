# ----------------------------------------------------------------------------
# grt_capacity.tcl
# Global-route layer capacities of the top, shared by the route and the ECO
# ----------------------------------------------------------------------------
# Sourced after the database is read. Every top stage that runs a global
# route from scratch takes its capacities from here, so that the route and
# the ECO's reroute see the same resources.

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# M6 is the only horizontal layer over the SRAM row, which the data of every
# SRAM but the westmost crosses, so it is not derated (top run record 05)
set_global_routing_layer_adjustment M6 0.0

# M7 over the partitions. The global router treats M7 as a transition layer
# (its default via is wider than 0.8 of its track pitch) and halves its
# capacity in every gcell over an obstruction on the layer below. The
# partition's abstract obstructs M6 over its whole outline, so the router
# offered 4 of M7's 9 tracks a gcell there: a route of the placed top with
# the supply wires removed still lost 29% of M7 (top run record 07). Over a
# partition no signal via lands on M7, so that reserve has no purpose, while
# the south row's block data (640 pins in 92 um, 4 a gcell) and the north
# row's weights must cross there. Region adjustments cannot raise it: this
# router's region adjustment multiplied M7's capacity ninefold (record 07).
# M7 is therefore raised by half everywhere, to 6 a gcell over the
# partitions, which fits their demand, at the price of offering 13 of 9
# tracks elsewhere, where M3 and M5 carry most vertical wire.
set_global_routing_layer_adjustment M7 -0.5
