# ----------------------------------------------------------------------------
# settings.tcl : top settings by flow stage
# ----------------------------------------------------------------------------

# Level
set top             scilla_vsu
set sdc             constraints/scilla_vsu_func.sdc
set tile_master     vsu_tile

# Floorplan: regions in um, west to east and south to north
set leg_width            60.0
set leg_utilization      0.50
set tile_channel         8.0
set closure_channel      35.0
set spine_height         45.0
set notch_least_height   20.0
set notch_clearance      0.1
set tile_row_gap         8.64
set tile_halo            0.54
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M3 M5}
set routing_layers        M1-M7
set routing_signal_layers M2-M7

# Placement regions: closure near the middle of the spine, spine ends above each tile, leg logic
set closure_region_width 40.0
set spine_end_height     12.0
set leg_register_patterns {u_pass_seq.* u_hazard.* u_ahb_regs.*}

# Power grid
set grid_rail_width      0.018
set grid_m5_width        0.120
set grid_m5_spacing      0.072
set grid_m5_pitch        5.400
set grid_m5_offset       0.300
set grid_m6_width        0.288
set grid_m6_spacing      0.096
set grid_m6_pitch        5.400
set grid_m6_offset       0.513
set grid_m7_width        0.544
set grid_m7_pitch        10.800
set grid_m7_offset       2.000
set grid_m8_width        1.600
set grid_m9_width        1.600
set grid_m6_m7_cut_pitch 0.078
set grid_m8_m9_cut_pitch 0.114
set grid_m8_resistance   8.4e-3
set grid_m9_resistance   8.9e-3
set bump_pitch           50.0
set bump_feed_offsets    {-6.0 0.0 6.0}

# Placement
set place_density        0.60
