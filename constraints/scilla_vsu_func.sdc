# ----------------------------------------------------------------------------
# scilla_vsu_func.sdc : top constraints, functional mode
# ----------------------------------------------------------------------------

# Clocks
set period(clk)  680.0
set period(hclk) 2000.0
create_clock -name clk  -period $period(clk)  [get_ports clk]
create_clock -name hclk -period $period(hclk) [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# Mode
# test_mode low makes every clock mux pass clk or hclk, so the shift clocks reach no register.
set_case_analysis 0 [get_ports test_mode]
# The tester holds the shift clocks low in functional mode.
set_case_analysis 0 [get_ports shift_clk*]

# The flow sets scan_en_free during repair, so that the enable's tree and the shift paths are timed and hold-fixed.
if {![info exists scan_en_free] || !$scan_en_free} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/scilla_vsu_ports.sdc

# ----------------------------------------------------------------------------
# clk: lanes, operations, credits
# ----------------------------------------------------------------------------

budget_inputs  clk $budget_lanes     [get_ports {lane_in_valid* lane_in_data*}]
budget_outputs clk $budget_lanes     [get_ports {lane_in_ready* lane_out_valid* lane_out_data* lane_out_be*}]
budget_inputs  clk $budget_operation [get_ports {issue_valid issue_op* issue_sew* issue_lmul* issue_seg* issue_offset* issue_vstart* issue_vl* issue_vd*}]
budget_outputs clk $budget_operation [get_ports issue_ready]
budget_outputs clk $budget_credits   [get_ports credit_*]

# clk: scan, at the share that the shift clock gets
budget_inputs  clk $budget_scan      [get_ports {scan_en scan_in*}]
budget_outputs clk $budget_scan      [get_ports scan_out*]

# Scan data enters and leaves only in shift mode, where the shift clocks time it. In functional mode the
# scan enable holds every scan flop on its data input, so the paths from the scan inputs and to the scan
# outputs carry nothing; they span up to the whole row, which no core cycle crosses.
set_false_path -from [get_ports scan_in*]
# The scan outputs likewise carry nothing in functional mode.
set_false_path -to   [get_ports scan_out*]
if {[info exists scan_en_free] && $scan_en_free} {
    # The free enable gets its buffer tree from the repairs and is timed in capture mode, on the shift
    # clocks; a core cycle cannot carry it across the row.
    set_false_path -from [get_ports scan_en]
}

# clk: core reset
# rst_n is asynchronous at the pin and enters only the two-flop synchronizer, so it counts from the clock
# edge with no budget, is bounded to one core period from the pin and has no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $period(clk) -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# hclk: AHB-Lite, with the fabric reset as a synchronous input
# ----------------------------------------------------------------------------

budget_inputs  hclk $budget_ahb [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
budget_outputs hclk $budget_ahb [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# ----------------------------------------------------------------------------
# clk and hclk crossings
# ----------------------------------------------------------------------------

# The register handshake crosses through two-flop synchronizers, with its index, data and read value held
# stable from before the request or acknowledge rises. Each crossing path is bounded to one core period,
# the shorter of the two, so that the held bits settle before the synchronized strobe is used. Hold does
# not apply between unrelated clocks.
set_max_delay $period(clk) -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
# The same bound holds from the fabric to the core.
set_max_delay $period(clk) -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
