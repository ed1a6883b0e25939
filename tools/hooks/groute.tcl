# ----------------------------------------------------------------------------
# groute.tcl : failing paths of the top at global route
# ----------------------------------------------------------------------------

report_failing_paths -format tsv -file $build/reports/groute_failing.tsv
