# ----------------------------------------------------------------------------
# modes.tcl : placed top timed in one test mode
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set mode        $::env(MODE)
set sdc         constraints/scilla_vsu_$mode.sdc
set stage_input placed
source flow/top/load.tcl

estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max -digits 1  > $reports/placed_${mode}_summary.rpt
report_tns -digits 1              >> $reports/placed_${mode}_summary.rpt
report_worst_slack -min -digits 1 >> $reports/placed_${mode}_summary.rpt
report_checks -path_delay min_max -group_path_count 5 -digits 1 > $reports/placed_${mode}.rpt
