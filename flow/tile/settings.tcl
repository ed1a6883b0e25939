# ----------------------------------------------------------------------------
# settings.tcl : tile settings by flow stage
# ----------------------------------------------------------------------------

# Level
set top  vsu_tile
set sdc  constraints/vsu_tile_func.sdc

# Floorplan
set floorplan_utilization  0.62
set floorplan_core_space   1.08
set pin_layers_horizontal  {M4 M6}
# M5 alone holds too few pins at two tracks for the 1,112 lane pins on the south edge, so M3 takes a share.
set pin_layers_vertical    {M3 M5}
set pin_corner_keepout     2.0
# Lanes of the link pin stretches, south to north. The lanes at the tile's ends, whose arriving words cross the
# whole tile to reach their lane output, take the stretches nearest the lane pins.
set link_lane_order        {0 7 1 6 2 5 3 4}
set routing_signal_layers  M2-M6

# Power grid
# The M5 straps stand 3.6 um apart, where 5.4 um left the lane input buffers in the bottom rows with a VDD
# drop of 0.606% against 0.6% at sign-off (run tile-b7): each rail's current reaches M5 through one via
# stack a crossing, so more straps mean more stacks and shorter rails.
set grid_pin_layer         M6
set grid_rail_width        0.018
set grid_m5_width          0.120
set grid_m5_spacing        0.072
set grid_m5_pitch          3.600
set grid_m5_offset         0.300
set grid_m6_width          0.288
set grid_m6_spacing        0.096
set grid_m6_pitch          5.400
set grid_m6_offset         0.513

# Scan
set scan_enable_port       scan_en
set scan_in_ports          scan_in
set scan_out_ports         scan_out
set scan_chain_limit       1000
set scan_band_height       2.16

# Placement
set place_density          0.70
# The link registers and their inverters fill about half of a 6 um strip along each east and west edge.
set link_strip_width       6.0
