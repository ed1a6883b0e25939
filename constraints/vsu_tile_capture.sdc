# ----------------------------------------------------------------------------
# vsu_tile_capture.sdc : tile constraints, scan capture mode
# ----------------------------------------------------------------------------

set period 5000.0

# Shift clock of the tile's pair, one capture edge
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# The scan enable is left free and timed as a scan input

source constraints/vsu_tile_ports.sdc
