# ----------------------------------------------------------------------------
# scilla_vsu_test.sdc : top port budgets on the pair clocks
# ----------------------------------------------------------------------------

# Tiles 2g and 2g + 1 run on shift_clk<g>. The top's core and fabric registers run on shift_clk0.

# ----------------------------------------------------------------------------
# shift_clk0 to shift_clk3: lanes and scan chains of each pair
# ----------------------------------------------------------------------------

foreach clock $shift_clocks pair {0 1 2 3} {
    set lane_inputs  [concat [pair_bits lane_in_valid* $pair] [pair_bits lane_in_data* $pair]]
    set lane_outputs [concat [pair_bits lane_in_ready* $pair] [pair_bits lane_out_valid* $pair] \
                             [pair_bits lane_out_data* $pair] [pair_bits lane_out_be* $pair]]
    budget_inputs  $clock $budget_lanes $lane_inputs
    budget_outputs $clock $budget_lanes $lane_outputs
    budget_inputs  $clock $budget_scan  [scan_pair_bits scan_in* $pair]
    budget_outputs $clock $budget_scan  [scan_pair_bits scan_out* $pair]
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
