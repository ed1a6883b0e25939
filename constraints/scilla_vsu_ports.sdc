# ----------------------------------------------------------------------------
# scilla_vsu_ports.sdc : top derates, drivers and port budgets
# ----------------------------------------------------------------------------

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# These fall on the tiles' views too. A view's setup and hold checks carry the tile's own derates, on
# which a cell delay derate does not act; its delay arcs carry none, and take the top's here.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets as shares of the period of the clock that times the port
set budget_lanes     0.35
set budget_operation 0.50
set budget_credits   0.55
set budget_ahb       0.45
set budget_scan      0.40

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# The reference register is looked up once a clock each time this file is read, because the lookup walks
# every register after the tree.
array unset budget_reference

proc budget_reference {clock} {
    global budget_reference
    if {![info exists budget_reference($clock)]} { set budget_reference($clock) [at_mean_arrival $clock] }
    return $budget_reference($clock)
}

proc budget_inputs {clock share ports {add {}}} {
    global period
    set outside [budget_reference $clock]
    set delay [expr {$share * $period($clock)}]
    set_input_delay {*}$outside {*}$add -max $delay $ports
    set_input_delay {*}$outside {*}$add -min 0 $ports
}

proc budget_outputs {clock share ports {add {}}} {
    global period
    set outside [budget_reference $clock]
    set delay [expr {$share * $period($clock)}]
    set_output_delay {*}$outside {*}$add -max $delay $ports
    set_output_delay {*}$outside {*}$add -min 0 $ports
}

# Port bits by tile pair
# Lane buses split evenly over the four pairs, lane 0 in pair 0. The scan buses hold the tiles' chains
# first, 2 x SCAN_CHAINS_TILE bits a pair, and the top's own chains last, which run on pair 0's clock.
set scan_chains_top 4

proc bus_bits {pattern} {
    set bits {}
    foreach port [get_ports $pattern] {
        regexp {\[(\d+)\]$} [get_full_name $port] -> index
        lappend bits [list $index $port]
    }
    return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

proc pair_bits {pattern pair} {
    set bits [bus_bits $pattern]
    set width [expr {[llength $bits] / 4}]
    return [lrange $bits [expr {$pair * $width}] [expr {($pair + 1) * $width - 1}]]
}

proc scan_pair_bits {pattern pair} {
    global scan_chains_top
    set bits [bus_bits $pattern]
    set tile_bits [expr {[llength $bits] - $scan_chains_top}]
    set width [expr {$tile_bits / 4}]
    set chosen [lrange $bits [expr {$pair * $width}] [expr {($pair + 1) * $width - 1}]]
    if {$pair == 0} { lappend chosen {*}[lrange $bits $tile_bits end] }
    return $chosen
}
