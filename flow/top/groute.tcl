# ----------------------------------------------------------------------------
# groute.tcl : top global route and timing on its wires
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set stage_input placed
set stage groute
source flow/top/load.tcl
source flow/top/closure_report.tcl

set_routing_layers -signal $routing_signal_layers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Closure and clock trunk nets
# Every net of the closure repeaters, from the tile pin through the repeaters to the closure register, and
# every net of the clock trunks keeps to its layers.
proc repeater_nets {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $prefix* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { dict set found [[$iterm getNet] getName] 1 }
        }
    }
    if {![dict size $found]} { error "groute: no $prefix buffer found" }
    return [get_nets [dict keys $found]]
}

set long_nets   [repeater_nets closure_repeater]
set long_layers $long_net_layers
flow_hook long_nets
puts [format "groute: %d closure nets on %s" [llength $long_nets] $long_net_layers]
set long_nets   [repeater_nets clock_trunk]
set long_layers $clock_trunk_layers
flow_hook long_nets

# Global route
set reports $build/reports
foreach {layers adjustment} $groute_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/groute_congestion.rpt

# Timing on the routes, before and after repair
# Placement priced every wire alike, so the spine stages were buffered for wires that the routes do not
# give them. The closure repeaters and their nets are kept from the repair.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_unrepaired.rpt
report_tns -digits 1             >> $reports/groute_unrepaired.rpt

global_route -start_incremental -allow_congestion
flow_hook repair
repair_timing -setup
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_congestion.rpt
write_guides $build/groute.guide

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_setup.rpt
report_worst_slack -max -digits 1 > $reports/groute_summary.rpt
report_tns -digits 1             >> $reports/groute_summary.rpt
report_worst_slack -min -digits 1 >> $reports/groute_summary.rpt
report_design_area               >> $reports/groute_summary.rpt
closure_report $reports/groute_closure.rpt
flow_hook groute

source flow/common/save.tcl
