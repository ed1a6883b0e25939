# ----------------------------------------------------------------------------
# cts.tcl : tile clock tree and repair at both corners
# ----------------------------------------------------------------------------

source flow/tile/settings.tcl
set stage_input placed
set stage cts
source flow/common/load_corners.tcl
source flow/common/report.tcl
set_routing_layers -signal $routing_signal_layers -clock M4-M6

# Clock tree
# Leaf wires are priced as M5 (19 ohm/um), where the platform assumes 51. The bound of 40 ps leaves
# 20 ps of the 60 ps target for routing and extraction.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -max_skew 40
detailed_placement

# Constraints behind the tree
# Port budgets now count from the mean arrival of the tree at the registers.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
flow_hook constraints

# Repair at the slow and fast corners
# Setup only: hold padding laid on placement estimates sat on the link inputs and cost 30 to 40 ps of setup
# once the wires were routed, so hold is repaired on the global routes, where both corners are known better.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
source flow/common/supply.tcl
check_placement

# Reports
estimate_parasitics -placement
stage_report cts
report_clock_skew -clock clk -digits 1 >> $build/reports/cts_clock.rpt
flow_hook cts

source flow/common/save.tcl
