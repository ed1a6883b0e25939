# ----------------------------------------------------------------------------
# vsu_tile_shift.sdc : tile constraints, scan shift mode
# ----------------------------------------------------------------------------

set period 5000.0

# Shift clock of the tile's pair
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source constraints/vsu_tile_ports.sdc
