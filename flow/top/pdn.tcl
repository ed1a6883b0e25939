# ----------------------------------------------------------------------------
# pdn.tcl : top power grid from the tiles' M6 to M9, and bump feeds
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set stage_input floorplan
set stage pdn
source flow/top/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Leg and spine cells
# Rails, and M5 and M6 straps 5.4 um apart, of the tiles' widths. The tiles have their M5 straps 3.6 um
# apart for the drop of their bottom rows. pdngen cuts the M5 and M6 straps at the tiles, whose own grid
# holds those layers, and at the notch obstruction.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid top -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing -pitch $grid_m6_pitch -offset $grid_m6_offset

# Upper straps over the whole L
# M7 runs across the tiles' M6 straps. M8 and M9 carry no signal, so each is a dense mesh of its widest
# strap that keeps the deck's spacing for wide metal (1.6 um, 1.0 um apart at least): a strap pair every
# 5.556 um, nine pairs to a bump pitch, so that a bump's pad spans straps of both rails wherever it lies.
# With M8 at half the bump pitch and M9 at the bump pitch (run top-h19), the tiles' current crossed up to
# 25 um of one 1.6 um strap on each layer, and sign-off's IR check read 5.1%.
set half_bump [expr {$bump_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width $grid_m7_width -pitch $grid_m7_pitch -offset $grid_m7_offset
add_pdn_stripe -grid top -layer M8 -width $grid_m8_width -pitch $grid_m8_pitch \
    -spacing [expr {$grid_m8_pitch / 2 - $grid_m8_width}] -offset $grid_m8_offset
add_pdn_stripe -grid top -layer M9 -width $grid_m9_width -pitch $grid_m9_pitch -extend_to_boundary \
    -spacing [expr {$grid_m9_pitch / 2 - $grid_m9_width}] -offset $grid_m9_offset

# Vias
# The cut pitches on M6 to M7 and M8 to M9 keep the via arrays within the deck's cut spacing, which
# pdngen's default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $grid_m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $grid_m8_m9_cut_pitch

# Resistance of the top straps
# The kit's LEF gives M8 and M9 no resistance, which stops drop analysis; these are the extraction rules'.
set_layer_rc -layer M8 -resistance $grid_m8_resistance
set_layer_rc -layer M9 -resistance $grid_m9_resistance

# Tiles
# Each tile's M6 straps are its supply pins, joined to M7 straps above them. Over the tiles, where the top
# routes no signal, M7 is denser than in the spine, so that a tile's current reaches M7 within a short
# run of its M6 straps; pdngen takes the top grid's M7 off the tiles' area for these.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width $grid_m7_width -pitch $grid_m7_tile_pitch -offset $grid_m7_tile_offset
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $grid_m6_m7_cut_pitch
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen

# M6 out of the channels
# pdngen leaves M6 stubs in the channels beside the tiles, some of which ended 0.1 um from a tile's edge and
# blocked the tile's M6 link pins there. Below the spine the channels keep no M6, and their cells take
# their supply through the M5 straps, which run on into the spine.
set row_top  [expr {[lindex [lsort -real [lmap inst [$block getInsts] { expr {[$inst isBlock] ? [[$inst getBBox] yMax] : 0} }]] end] / double($dbu)}]
set leg_edge [expr {$leg_width * $dbu}]
set removed 0
foreach net_name {VDD VSS} {
    set stubs {}
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMax] > $row_top * $dbu || [$box xMin] < $leg_edge} continue
            if {[$box isVia]} {
                lappend vias $box
            } elseif {[[$box getTechLayer] getName] eq "M6"} {
                lappend stubs $box
            }
        }
    }
    foreach box $vias {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach stub $stubs {
            if {$x >= [$stub xMin] && $x <= [$stub xMax] && $y >= [$stub yMin] && $y <= [$stub yMax]} {
                odb::dbSBox_destroy $box
                incr removed
                break
            }
        }
    }
    foreach stub $stubs { odb::dbSBox_destroy $stub; incr removed }
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6" && [$box yMax] <= $row_top * $dbu && [$box xMin] >= $leg_edge} {
                    odb::dbBox_destroy $box
                    incr removed
                }
            }
        }
    }
}
puts "pdn: $removed M6 stubs, vias and pin shapes taken out of the channels"
check_power_grid -net VDD
check_power_grid -net VSS

# Bump feeds
# One bump on each site of a square array at the bump pitch, the rails alternating along rows and columns.
# A bump's pad spans the M9 straps of its rail that lie under it, and feeds each of them at a few points
# along it.
set bump_file $build/bumps.toml
set feeds [open $bump_file w]
puts $feeds "# Generated by flow/top/pdn.tcl: the top's bump feeds, one point list a rail."
puts $feeds "\[power\]"
set die_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_y [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach net_name {VDD VSS} parity {0 1} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps $box }
        }
    }
    set points {}
    set bumps 0
    for {set column 0} {$bump_first_x + $column * $bump_pitch < $die_x} {incr column} {
        set x_site [expr {$bump_first_x + $column * $bump_pitch}]
        for {set row 0} {$half_bump + $row * $bump_pitch < $die_y} {incr row} {
            if {($column + $row) % 2 != $parity} continue
            set y_site [expr {$half_bump + $row * $bump_pitch}]
            set feed [lmap offset $bump_feed_offsets { expr {$y_site + $offset} }]
            set fed 0
            foreach box $straps {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {abs($x - $x_site) > $bump_pad / 2 - $grid_m9_width / 2} continue
                if {[tcl::mathfunc::min {*}$feed] < [$box yMin] / double($dbu)} continue
                if {[tcl::mathfunc::max {*}$feed] > [$box yMax] / double($dbu)} continue
                foreach point $feed { lappend points [format {["M9", %.3f, %.3f]} $x $point] }
                set fed 1
            }
            incr bumps $fed
        }
    }
    if {![llength $points]} { error "pdn: no M9 strap of $net_name takes a bump" }
    puts $feeds "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
    puts "pdn: $net_name fed by $bumps bumps at [llength $points] points"
}
close $feeds

source flow/common/save.tcl
