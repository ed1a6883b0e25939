# ----------------------------------------------------------------------------
# image.tcl : picture of a saved top stage from its DEF
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

set build $::env(BUILD)
set stage $::env(STAGE)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
read_lef $::env(TILE_LEF)
read_def $build/$stage.def

# The supply straps would hide the cells, so the picture leaves them out.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/$stage.png
