# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out $out/reports

set_thread_count $threads

# Slow corner libraries
read_liberty -dont_use $kit_dont_use {*}[kit_libs SS]
read_lef -tech $kit_tech_lef
read_lef -library {*}$kit_cell_lefs

# Sources
set parameters {}
foreach word $::env(SYNTH_PARAMS) { lappend parameters -parameter $word }
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)

# Resets
if {[info exists ::env(SYNTH_RESETS)] && $::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# Register policy
# Registers keep their source names and are not merged, so that the per-lane copies of the controls stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# The source instantiates every clock gate, so none are inferred.
set_clock_gating -off

link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

# Reports
report_results                    > $out/reports/synth_results.rpt
report_estimate                   > $out/reports/synth_estimate.rpt
report_cell_usage -flat           > $out/reports/synth_cells.rpt
report_design_area                > $out/reports/synth_area.rpt
report_checks -path_count 20 -group_path_count 20 > $out/reports/synth_timing.rpt
report_wns                        > $out/reports/synth_wns.rpt
report_tns                        >> $out/reports/synth_wns.rpt

write_netlist $out/synth.v
