# ----------------------------------------------------------------------------
# scilla_vsu_test.sdc : top port budgets on the pair clocks
# ----------------------------------------------------------------------------

# Tiles 2g and 2g + 1 run on shift_clk<g>. The top's core and fabric registers run on shift_clk0.

# Tester skew
# The four pair clocks come from separate tester channels, whose edges may reach the pins up to 20 ps from
# their stated phases relative to each other. Each path between two pair clocks (the links between pairs and
# the spine's paths into and out of the tiles) takes that skew as uncertainty on top of the clocks' own. Two
# pair clocks share no clock cell, so such a path also takes the derates on both trees whole, and the hold
# ECO pads the links between pairs for both: balanced in test, they missed hold by 9 to 44 ps at FF in
# capture ahead of it (run top-h24a).
set tester_skew 20.0
foreach launch $shift_clocks {
    foreach capture $shift_clocks {
        if {$launch eq $capture} continue
        set_clock_uncertainty -setup [expr {20 + $tester_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
        set_clock_uncertainty -hold  [expr {8 + $tester_skew}]  -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# ----------------------------------------------------------------------------
# shift_clk0 to shift_clk3: scan chains of each pair
# ----------------------------------------------------------------------------

foreach clock $shift_clocks pair {0 1 2 3} {
    budget_inputs  $clock $budget_scan [scan_pair_bits scan_in* $pair]
    budget_outputs $clock $budget_scan [scan_pair_bits scan_out* $pair]
}

# ----------------------------------------------------------------------------
# shift_clk0 to shift_clk3: lanes
# ----------------------------------------------------------------------------

# The lane ports of each pair count from the pair's own clock. shift_clk1 to shift_clk3 reach no register of
# the top, so the ports of pairs 1 to 3 count from the bare clock edge at the pin, and their inputs from its
# falling edge, half a shift period from the pair's edges, where the tester changes them; from the rising
# edge they would have had no hold margin. Pair 0's ports count from the rising edge at shift_clk0's
# registers, as the top's other ports do; from shift_clk0's falling edge, whose delay buffers switch slower
# than on a rise, its inputs missed setup by 38.4 ps at SS in the hold ECO's timing (run top-h24a). In
# shift, where no tile takes the lane inputs since the scan enable selects every flop's scan input, inputs
# counted from shift_clk0's rising edge had 1.25 ns to pair 1's next edge and missed setup by over 1.1 ns at
# SS, and in capture every lane port of pairs 1 to 3 took the tester's skew between pair clocks (run
# top-h23).
foreach clock $shift_clocks pair {0 1 2 3} {
    set edge [expr {$pair ? "-clock_fall" : ""}]
    budget_inputs  $clock $budget_lanes [concat [pair_bits lane_in_valid* $pair] [pair_bits lane_in_data* $pair]] $edge
    budget_outputs $clock $budget_lanes [concat [pair_bits lane_in_ready* $pair] [pair_bits lane_out_valid* $pair] \
                                                [pair_bits lane_out_data* $pair] [pair_bits lane_out_be* $pair]]
}

# ----------------------------------------------------------------------------
# shift_clk0: operations, credits, AHB-Lite
# ----------------------------------------------------------------------------

budget_inputs  shift_clk0 $budget_operation [get_ports {issue_valid issue_op* issue_sew* issue_lmul* issue_seg* issue_offset* issue_vstart* issue_vl* issue_vd*}]
budget_outputs shift_clk0 $budget_operation [get_ports issue_ready]
budget_outputs shift_clk0 $budget_credits   [get_ports credit_*]
budget_inputs  shift_clk0 $budget_ahb       [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
budget_outputs shift_clk0 $budget_ahb       [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# ----------------------------------------------------------------------------
# shift_clk0: core reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous at the pin and enters only the two-flop synchronizer, so it counts from the clock
# edge with no budget, is bounded to one shift period from the pin and has no hold check.
set_input_delay 0 -clock shift_clk0 [get_ports rst_n]
set_max_delay $period(shift_clk0) -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
