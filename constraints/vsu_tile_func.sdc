# ----------------------------------------------------------------------------
# vsu_tile_func.sdc : tile constraints, functional mode
# ----------------------------------------------------------------------------

set period 680.0

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable
# The flow sets scan_en_free during repair, so that the enable's tree and the shift paths are timed and hold-fixed.
# The enable then gets the whole core period for its tree, because it only ever switches on a shift clock.
if {[info exists scan_en_free] && $scan_en_free} {
    set scan_enable_share 0.0
} else {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/vsu_tile_ports.sdc
