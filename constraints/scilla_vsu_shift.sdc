# ----------------------------------------------------------------------------
# scilla_vsu_shift.sdc : top constraints, scan shift mode
# ----------------------------------------------------------------------------

# Clocks
# The tester staggers the pairs' shift edges by a quarter period to cap the peak current, so each pair
# clock is timed at its own phase.
set shift_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
foreach clock $shift_clocks rise {0 1250 2500 3750} {
    set period($clock) 5000.0
    create_clock -name $clock -period $period($clock) -waveform [list $rise [expr {$rise + 2500}]] [get_ports $clock]
}
set_clock_uncertainty -setup 20 [get_clocks shift_clk*]
set_clock_uncertainty -hold  8  [get_clocks shift_clk*]

# Mode
# test_mode high makes every clock mux pass its shift clock, so clk and hclk reach no register.
set_case_analysis 1 [get_ports test_mode]
# The core and fabric clocks are stopped in test.
set_case_analysis 0 [get_ports {clk hclk}]
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source constraints/scilla_vsu_ports.sdc
source constraints/scilla_vsu_test.sdc

# ----------------------------------------------------------------------------
# shift_clk0 to shift_clk3: lanes
# ----------------------------------------------------------------------------

# The lane outputs of each pair count from the pair's own edge. The lane inputs count from shift_clk0's, the
# top's own registers, as in capture: shift_clk1 to shift_clk3 reach no register of the top, so on their own
# clocks the inputs would count from the bare clock edge at the pin, some 500 ps ahead of the tiles' registers.
# Pairs 1 to 3 then capture them 1.25 ns to 3.75 ns later, which leaves their hold checks ample margin.
budget_inputs shift_clk0 $budget_lanes [get_ports {lane_in_valid* lane_in_data*}]
foreach clock $shift_clocks pair {0 1 2 3} {
    budget_outputs $clock $budget_lanes [concat [pair_bits lane_in_ready* $pair] [pair_bits lane_out_valid* $pair] \
                                                [pair_bits lane_out_data* $pair] [pair_bits lane_out_be* $pair]]
}
