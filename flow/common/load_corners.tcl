# ----------------------------------------------------------------------------
# load_corners.tcl : slow and fast views, constraints and one saved stage
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Tool hooks
proc flow_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

# Views
# Repairs from the clock tree on see both corners at once, so hold is mended at the fast one.
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
define_corners slow fast
foreach lib [kit_libs SS] { read_liberty -corner slow $lib }
foreach lib [kit_libs FF] { read_liberty -corner fast $lib }

# Design
read_db $build/$stage_input.odb

# Constraints
# Behind a tree the port budgets count from the mean register arrival, which the SDC finds itself.
set scan_en_free 1
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
read_sdc $sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $kit_rc
set_dont_use $kit_dont_use_layout
flow_hook constraints
