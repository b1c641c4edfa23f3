# ----------------------------------------------------------------------------
# power.tcl
# Partition grid: M1/M2 rails, M5/M6 straps, M6 pins
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 straps stand at a third of the M6 pitch. At the M6 pitch the rails
# and M5 straps dropped 0.92% in sign-off, against the partition's 0.5%.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch [expr {$strap_pitch / 3.0}] -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply rails are on M4, under the core's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
