# ----------------------------------------------------------------------------
# image.tcl : picture of a saved stage from its DEF
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

set build $::env(BUILD)
set stage $::env(STAGE)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
read_def $build/$stage.def

# Cells and pins over a quiet grid
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/$stage.png
