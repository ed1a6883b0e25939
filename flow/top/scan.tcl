# ----------------------------------------------------------------------------
# scan.tcl : top scan flop swap
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set stage_input pdn
set stage scan
source flow/top/load.tcl

source flow/common/scan_swap.tcl
source flow/common/supply.tcl
report_design_area

source flow/common/save.tcl
