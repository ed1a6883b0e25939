# ----------------------------------------------------------------------------
# settings.tcl : top settings by flow stage
# ----------------------------------------------------------------------------

# Level
set top             scilla_vsu
set sdc             constraints/scilla_vsu_func.sdc
set shift_sdc       constraints/scilla_vsu_shift.sdc
set capture_sdc     constraints/scilla_vsu_capture.sdc
set tile_master     vsu_tile

# Floorplan: regions in um, west to east and south to north
set leg_width            60.0
set leg_utilization      0.50
set tile_channel         8.0

# Closure channels
# The closure's 1,264 wires leave tile 7's east edge and enter tile 0's west edge, and turn between the
# spine and the edge in a channel of their own at each end, with about 2,000 vertical tracks on M3, M5 and
# M7. Turned over the leg instead, they met the leg's logic at its edge and fell to M2 and M3 (run top-g1).
set closure_channel      35.0
# The spine is 120 um high where the plan estimated 45. The 1,264 closure wires run side by side the whole
# length of the row and switch in the same part of the cycle, so each one's delay depends on how densely
# its neighbours are packed. At 72 um they filled the M4 and M6 tracks and fell to M2. With the closure
# spread over the spine, the sums of the two halves' slack at global route came to -97 to -204 ps at
# 100 um and to -108 to -175 ps at 120 um (runs top-h5 and top-h6).
set spine_height         120.0
set notch_least_height   20.0
set notch_clearance      0.1
set tile_row_gap         8.64
set tile_halo            0.54
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M3 M5}
set routing_layers        M1-M7
set routing_signal_layers M2-M7

# Power grid
# M1 to M6 of the tiles' widths, with M5 and M6 straps 5.4 um apart (the tiles' M5 straps are 3.6 um apart).
# M7 at 10.8 um in the spine and the leg, where it carries signals too, and at 2.7 um over the tiles, which
# take their supply from it; M8 and M9 a strap pair every 5.556 um, nine to a bump pitch. One bump stands on
# each site of a 50 um array, VDD and VSS alternating, and its pad, 16 um wide, feeds the M9 straps of its
# rail under it at three points each.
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
set grid_m7_tile_pitch   2.700
set grid_m7_tile_offset  1.000
set grid_m8_width        1.600
set grid_m8_pitch        5.556
set grid_m8_offset       1.000
set grid_m9_width        1.600
set grid_m9_pitch        5.556
set grid_m9_offset       1.388
set grid_m6_m7_cut_pitch 0.078
set grid_m8_m9_cut_pitch 0.114
set grid_m8_resistance   8.4e-3
set grid_m9_resistance   8.9e-3
set bump_pitch           50.0
set bump_feed_offsets    {-6.0 0.0 6.0}
# The first column lies midway between a VDD and a VSS strap of M9, so that each bump's pad spans three
# straps of its own rail, whichever rail it carries.
set bump_first_x         13.889
set bump_pad             16.0

# Scan
# The top's chains are the highest scan port bits. The fabric's registers run on their own clock tree in
# test, so they sit inside the first chain with a lockup stage at each crossing.
set scan_enable_port       scan_en
set scan_in_ports          scan_in
set scan_out_ports         scan_out
set scan_chain_limit       1000
set scan_column_width      5.4
set scan_hop_pattern       u_ring_closure.*
set scan_hop_length        5.0
set scan_hop_cell          BUFx2_ASAP7_75t_R
set scan_fabric_clock      hclk
set scan_lockup_cell       DFFLQx4_ASAP7_75t_R
set scan_sync_stages       {stage_first stage_second}

# Placement regions: spine stages, the closure near the middle of the spine, leg logic
# The spine holds bands, south to north: the tile stages above each tile, the closure and the two group
# stages. Each direction's closure registers stand in a column that spans the closure band, a few to a
# row, so that every closure wire runs at the height of its register. The column stands 70 um off the
# middle towards the tile that the registers drive, where the send and receive halves came out equally
# short at global route (run top-h6).
set closure_region_width   20.0
set closure_offset         70.0
set spine_end_height       12.0
set spine_group_height     7.0
set spine_group_width      24.0
set leg_register_patterns  {u_pass_seq.* u_hazard.* u_ahb_regs.* u_sync_reset.* u_spine.core_reset_pipe*}

# Closure repeaters: large buffers at even steps, on the upper layers
# Steps of 60 um gave the closure 0.75 to 0.9 ps a micron at global route, against 1.0 to 1.1 at 100 um
# (runs top-h1 and top-h3). Steps of 50 um with closure channels of 50 um lengthened the turns more than
# they gained and brought the SLVT share to 40% (run top-h7). Only the receiving halves, which end in the
# tile's pass choice, take the fast threshold. The router's global stage lays the closure alike for the
# layer ranges M4 to M7, M5 to M7 and M6 to M7 (runs top-h2 and top-h4), so the range only names the layers
# that the closure uses.
set long_net_layers        M4-M7
set closure_repeater_cells {send BUFx12f_ASAP7_75t_L receive BUFx12f_ASAP7_75t_SL}
set closure_repeater_step  60.0
set closure_channel_step   4.0
set closure_channel_spread 28.0

# Clock muxes, trunks and trees
# Each trunk repeater drives at most one step of wire. The trunk and tree cells are of the fast threshold:
# a path from a port or between the top and a tile shares no clock cell with the register at its other end
# beyond the trunk, so the 5% derates take a tenth of the whole latency from it, and at the low threshold
# the registers sat 780 to 830 ps behind the clock pin at SS (run top-h11). The delay chains that even out
# the trees stay at the low threshold.
set clock_mux_height     4.0
set clock_trunk_cell     BUFx12f_ASAP7_75t_SL
set clock_tree_cells     {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_cell      BUFx12_ASAP7_75t_SL
set clock_trunk_step     100.0
set clock_trunk_layers   M5-M7

# Closure registers clocked early, in ps at the slow corner ahead of the other trees' common target
# Each direction's closure registers take one tile's output and feed the far end's tile. Clocked 6 ps late
# (east) and 34 ps early (west) in run top-h24a, the east closure missed by 49.7 ps into tile 0 and kept
# 54.6 ps out of tile 7, and the west closure missed by 64.0 ps into tile 7 and by 0.3 ps out of tile 0,
# in OpenSTA's timing of the final netlist on its extracted wires, one mode and corner a session, as
# sign-off times it. Clocked this much early, the two halves of each direction come out about even.
set closure_clock_early  {u_ring_closure.east_* 45.0 u_ring_closure.west_* 65.0}

# Trees in test: extra delay at FF on each mux's shift-clock chain, in ps, by the mux's output
# The chains are timed on global routes, which misjudge the shift clocks' trunks against the extracted
# wires by 7 to 68 ps at FF. In run top-h24, extracted, the trees' arrivals in test less their functional
# ones spread from 136.5 ps (clk_core_pair[2]) to 199.8 ps (clk_core) where the global routes gave 127.0 to
# 140.1 ps, and the issue fields, counted from a register of clk_core_pair[2], missed hold in test by
# 36.7 ps. Each figure is that tree's error less the largest; they hold while the trunks keep their routes.
set test_clock_trim {
    clk_core_pair[0] 19.8  clk_core_pair[1] 38.2  clk_core_pair[2] 61.0  clk_core_pair[3] 35.0
    clk_core 0.0  clk_fabric 7.4  clk_pair0 20.3  clk_pair1 39.3  clk_pair2 29.3  clk_pair3 28.8
}

# The core registers whose data the fabric's registers take, against which the fabric's tree is balanced
# in shift mode
set fabric_partner_pattern u_ahb_regs.read_data_core*

# Port buffers
# The low threshold keeps nine thousand lane buffers out of the SLVT share. The lane ports' buffers are set
# down this high (um) above the die's south edge and legalized from there.
set port_buffer_cell     BUFx3_ASAP7_75t_L
set lane_buffer_row      0.5

# Placement
set place_density        0.60

# Global route
# The lower layers give up a fifth of their tracks to pin access and the spine's cells, the upper ones
# little, so that the closure finds its tracks on M4 and M6.
set groute_layer_adjustments {M2-M3 0.2 M4-M7 0.05}
