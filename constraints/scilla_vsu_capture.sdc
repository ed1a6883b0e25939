# ----------------------------------------------------------------------------
# scilla_vsu_capture.sdc : top constraints, scan capture mode
# ----------------------------------------------------------------------------

# Clocks
# Capture pulses all four pair clocks on one edge.
set shift_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
foreach clock $shift_clocks {
    set period($clock) 5000.0
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}
set_clock_uncertainty -setup 20 [get_clocks shift_clk*]
set_clock_uncertainty -hold  8  [get_clocks shift_clk*]

# Mode
# test_mode high makes every clock mux pass its shift clock, so clk and hclk reach no register.
set_case_analysis 1 [get_ports test_mode]
# The core and fabric clocks are stopped in test.
set_case_analysis 0 [get_ports {clk hclk}]

source constraints/scilla_vsu_ports.sdc
source constraints/scilla_vsu_test.sdc

# ----------------------------------------------------------------------------
# shift_clk0: scan enable
# ----------------------------------------------------------------------------

# The enable is free and timed as a scan input, so that the paths behind the clock gates and the enable's own
# tree are timed.
budget_inputs  shift_clk0 $budget_scan  [get_ports scan_en]
