# ----------------------------------------------------------------------------
# report.tcl : stage timing at every corner
# ----------------------------------------------------------------------------

# Summary, worst paths and limits of one stage
proc stage_report {stage} {
    global build
    set reports $build/reports
    set summary [open $reports/${stage}_summary.rpt w]
    puts $summary [format "%-8s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner {slow fast} {
        set setup_wns [expr {min(0.0, [sta::worst_slack -scene $corner -max])}]
        set hold_wns  [expr {min(0.0, [sta::worst_slack -scene $corner -min])}]
        puts $summary [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
            $setup_wns [sta::total_negative_slack -scene $corner -max] \
            $hold_wns  [sta::total_negative_slack -scene $corner -min]]
    }
    puts $summary [format "%-8s %12.1f %12.1f" worst \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    close $summary
    report_design_area >> $reports/${stage}_summary.rpt

    report_checks -path_delay max -scenes slow -group_path_count 40 -fields {fanout capacitance slew} -digits 1 \
        > $reports/${stage}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 40 -fields {fanout capacitance slew} -digits 1 \
        > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_clock_latency -clock clk > $reports/${stage}_clock.rpt
}
