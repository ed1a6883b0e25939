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
