# ----------------------------------------------------------------------------
# settings.tcl
# Partition settings for the OpenROAD stages
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set threshold_flavours  {L R}
set macro_masters       {fakeregfile_128x64}
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set site_width          0.054
set row_height          0.270

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization         0.48
set repair_allowance    0.09
set die_aspect          1.6
set channel_width       12.0
set band_height         98.0
set core_margin         1.08

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable_port    scan_enable
set scan_chain_count    6
set scan_stitched       1
set scan_exempt_masters {}
set scan_in_buffer      BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_halo          2.16
set macro_pair_channel  12.0
set macro_pair_centres  {0.625 0.875}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer           M5
set pin_length          0.192
set pin_edge_gap        2.0
set south_pin_pattern   weight_*

# At two tracks a pin the shared group took 62 um, and the top's M7 over the
# north row could not carry the south row's nets down through that span
set shared_pin_tracks   3
set clock_gap_tracks    4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer    M6
set strap_pitch         5.4

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_port          core_clk
set trunk_layer_share   95
set min_trunk_layer     M5
set max_trunk_layer     M6
set macro_clock_pins    {rclk wclk}
set macro_clock_buffer  BUFx8_ASAP7_75t_L
set cts_root_buffer     BUFx12f_ASAP7_75t_L
set cts_buffers         {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cluster_size        20
set cluster_diameter    30
set setup_margin        10
set hold_margin         10
set hold_buffer_percent 40

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------
set tap_distance        25
set place_density       0.60
set min_routing_layer   M2
set max_routing_layer   M6
set layer_adjustments   {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_masters        {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5}
