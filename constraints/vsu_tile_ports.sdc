# ----------------------------------------------------------------------------
# vsu_tile_ports.sdc : tile derates, drivers and port budgets
# ----------------------------------------------------------------------------

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# Drivers and loads
# The tile's timing views leave the driver out, since the top's own cells drive the tile's pins.
if {![info exists views_without_drivers] || !$views_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc tile_input {share ports {earliest 0.0}} {
    upvar outside outside period period
    set_input_delay {*}$outside -max [expr {$share * $period}] $ports
    set_input_delay {*}$outside -min $earliest $ports
}

proc tile_output {share ports {earliest 0.0}} {
    upvar outside outside period period
    set_output_delay {*}$outside -max [expr {$share * $period}] $ports
    set_output_delay {*}$outside -min [expr {-$earliest}] $ports
}

# Lanes
tile_input  0.35 [get_ports {lane_in_valid* lane_in_data*}]
tile_output 0.35 [get_ports {lane_in_ready* lane_out_valid* lane_out_data* lane_out_be*}]

# Ring links
# Each link bit runs from a link register through the channel into the next tile's link register, or along the
# spine through the top's closure register between tiles 7 and 0. A tx pin is driven by its link register through
# one inverter (the scan flop has QN only), both placed against the edge at the pin's height, so the sending tile
# keeps 30% of the period. The receiving tile keeps 50%, because a passing word crosses the whole tile to the far
# link register, and the hop and wait codes of an arriving word pass the delivery decode and a clock gate enable
# ahead of the lane's delay line.
# A link bit never changes sooner than 27.2 ps (4% of the core period) after the mean clock arrival, about the
# clock to QN of the link register (25 ps at FF) and the inverter behind it (3 ps). The tx pins are held to
# that floor by their own hold check, so the receiving tile pads only what its own clock skew asks for. The
# figure comes from the cells, not from the period, and stands in every mode. The closure registers of the top
# drive tiles 0 and 7 through their repeaters, later still.
set link_earliest 27.2
tile_input  0.50 [get_ports {east_rx_* west_rx_*}] $link_earliest
tile_output 0.70 [get_ports {east_tx_* west_tx_*}] $link_earliest

# Spine
# The spine register sits across the channel, so the inputs take the share of the link inputs. The reset keeps
# 70% of the period inside for its fan-out to the tile's own reset register and to every lane's ready and
# valid registers.
tile_input  0.50 [get_ports {ctl_valid ctl_desc*}]
tile_input  0.30 [get_ports rst_n]
tile_output 0.60 [get_ports {done_pass done_lane_error}]

# Scan
if {![info exists scan_enable_share]} { set scan_enable_share 0.40 }
tile_input  0.40 [get_ports scan_in*]
tile_input  $scan_enable_share [get_ports scan_en]
tile_output 0.40 [get_ports scan_out*]

# Tile index
# tile_id is strapped to constants at every tile instance, so it is settled early in every cycle.
tile_input  0.05 [get_ports tile_id*]
