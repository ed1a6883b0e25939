# ----------------------------------------------------------------------------
# views.tcl : tile abstract and timing view of one corner
# ----------------------------------------------------------------------------

# One corner a session: with several corners loaded, the fast view would take the slow delays.
source flow/common/kit.tcl
source flow/tile/settings.tcl

set build  $::env(BUILD)
set stage  $::env(STAGE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach lib [kit_libs $corner] { read_liberty $lib }
read_db $build/$stage.odb

# Functional constraints without the port drivers, on the built tree
# The arcs then hold the tree's insertion delay, which the top's clock tree balances against.
set views_without_drivers 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The tile's 5% derates stay on, so that the view's setup and hold checks carry the tile's own OCV.
# The writer leaves them out of the view's delay arcs (clock to output and clock insertion); the top's
# own 5% cell derates fall on those.

source $kit_rc
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/vsu_tile.lef
}
write_timing_model -library_name vsu_tile_$corner -cell_name vsu_tile $build/vsu_tile_$corner.lib
