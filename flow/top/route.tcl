# ----------------------------------------------------------------------------
# route.tcl : top global and detailed routing behind the tree
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set stage_input cts
set stage route
set ::clock_tree_built 1
source flow/common/load_corners.tcl
source flow/common/report.tcl
source flow/top/closure_report.tcl
source flow/top/timing.tcl

# Tile views by corner
read_liberty -corner slow $::env(TILE_LIB)
read_liberty -corner fast $::env(TILE_LIB_FAST)
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
flow_hook constraints

set_routing_layers -signal $routing_signal_layers -clock M4-M7
set block [ord::get_db_block]
set reports $build/reports

# Closure and clock trunk nets on their layers, as at the global-route stage
proc repeater_nets {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $prefix* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { dict set found [[$iterm getNet] getName] 1 }
        }
    }
    if {![dict size $found]} { error "route: no $prefix buffer found" }
    return [get_nets [dict keys $found]]
}

set long_nets   [repeater_nets closure_repeater]
set long_layers $long_net_layers
flow_hook long_nets
set long_nets   [repeater_nets clock_trunk]
set long_layers $clock_trunk_layers
flow_hook long_nets

# Global route
# The closure and the spine buses leave a few hundred gcell edges over capacity at this stage already,
# which the detailed router absorbs, so overflow is reported and not an error.
foreach {layers adjustment} $groute_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/route_congestion.rpt

# Repair on global routes
# Hold keeps 3 ps in hand at the fast corner, as in the tile. The port budgets' reference register is
# looked up again on the global routes.
estimate_parasitics -global_routing
constraints_on_wires
repair_design
flow_hook repair
repair_timing -setup
# The port buffers, kept from the setup repairs since placement, are open to hold repair: kept, they left
# the lane outputs of pair 3 up to 21.7 ps short of hold at FF (run top-h13).
set port_buffers [get_cells -quiet {input* output*}]
unset_dont_touch $port_buffers
repair_timing -hold -hold_margin 3 -max_buffer_percent 40

# Legalize and route the repairs
global_route -start_incremental -allow_congestion
detailed_placement
source flow/common/supply.tcl
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion.rpt
check_placement

estimate_parasitics -global_routing
stage_report route_global
closure_report $reports/route_global_closure.rpt slow
set stage route_global
source flow/common/save.tcl

# Gate before detailed routing
# The floor is two periods, where the tile takes a tenth: behind the tree the top still misses by up to
# 800 ps at the slow corner on global routes (ring closure and spine descriptors, signoff/pending), and the
# routed top is needed for its hand-off views all the same. A miss beyond two periods points to a broken
# tree or constraint rather than to long paths.
set setup_floor [expr {-2.0 * [get_property [get_clocks clk] period]}]
set setup_worst [sta::worst_slack -max]
if {$setup_worst < $setup_floor} {
    error [format "route: setup slack %.1f ps on global routes is below %.1f ps, detailed routing not started" \
        $setup_worst $setup_floor]
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set stage route
source flow/common/save.tcl

# Router violations
# They are counted and reported, and the stage goes on, as in the tile: the check against the open
# items is CI's.
set drc_file [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "route: $violations router violations"

# Reports on extracted wires, and the netlist and wires that the ECO's timing reads
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $build/route.spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/route.v
constraints_on_wires
stage_report route
closure_report $reports/route_closure.rpt slow
flow_hook route
