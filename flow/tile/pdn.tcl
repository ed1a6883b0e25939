# ----------------------------------------------------------------------------
# pdn.tcl : tile power grid up to M6
# ----------------------------------------------------------------------------

source flow/tile/settings.tcl
set stage_input floorplan
set stage pdn
source flow/common/load.tcl

# Supply connections
source flow/common/supply.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M6 straps are the tile's supply pins, where the top's M7 straps land.
define_pdn_grid -name tile -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid tile -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid tile -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

source flow/common/save.tcl
