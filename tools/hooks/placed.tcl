# ----------------------------------------------------------------------------
# placed.tcl : failing paths of the placed level
# ----------------------------------------------------------------------------

report_failing_paths -format tsv -max_count 200 -file $build/reports/placed_failing.tsv
