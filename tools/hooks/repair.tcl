# ----------------------------------------------------------------------------
# repair.tcl : setup repair closes every end within reach
# ----------------------------------------------------------------------------

set_opt_config -close_reachable 1
