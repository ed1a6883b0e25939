# ----------------------------------------------------------------------------
# netlist.tcl : netlist of a saved stage for equivalence
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

set build $::env(BUILD)
set stage $::env(STAGE)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
read_db $build/$stage.odb

# Fill and tap cells have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/equiv/$stage.v
