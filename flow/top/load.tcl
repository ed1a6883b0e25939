# ----------------------------------------------------------------------------
# load.tcl : views with the tiles, constraints and one saved stage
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

# Views, the tiles' abstract and slow-corner model last
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach lib [kit_libs SS] { read_liberty $lib }
read_liberty $::env(TILE_LIB)

# Design
if {$stage_input eq "netlist"} {
    read_lef $::env(TILE_LEF)
    read_verilog $build/synth.v
    link_design $top
} else {
    read_db $build/$stage_input.odb
}

# Constraints
# The scan enable stays free in the flow, so the enable's tree and the shift paths are timed and repaired.
set scan_en_free 1
read_sdc $sdc
source $kit_rc
set_dont_use $kit_dont_use
flow_hook constraints
