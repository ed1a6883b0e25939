# ----------------------------------------------------------------------------
# scilla_vsu_test.sdc : top port budgets on the pair clocks
# ----------------------------------------------------------------------------

# Tiles 2g and 2g + 1 run on shift_clk<g>. The top's core and fabric registers run on shift_clk0. The lane
# ports are budgeted in each mode's own file.

# Tester skew
# The four pair clocks come from separate tester channels, whose edges may reach the pins up to 20 ps from
# their stated phases relative to each other. Each path between two pair clocks (the links between pairs,
# the spine and the ports counted on shift_clk0 into the tiles) takes that skew as uncertainty on top of the
# clocks' own. The figure stays inside the hold margin of about 30 ps at FF that the links keep between two
# tiles whose clocks arrive together.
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
