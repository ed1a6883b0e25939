# ----------------------------------------------------------------------------
# ir_modes.tcl : power and static IR of one level in one mode
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

set out    $::env(IR_OUT)
set mode   $::env(IR_MODE)
set corner $::env(IR_CORNER)
set supply $::env(IR_SUPPLY)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs { read_lef $lef }
foreach lef $::env(IR_MACRO_LEFS) { read_lef $lef }
foreach lib [kit_libs $corner] { read_liberty $lib }
read_def $::env(IR_DEF)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $::env(IR_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $kit_rc

# M8 and M9 have no resistance in the kit's figures, so the top grid's own are set for them.
if {$::env(IR_LEVEL) eq "top"} {
    source flow/top/settings.tcl
    set_layer_rc -layer M8 -resistance $grid_m8_resistance
    set_layer_rc -layer M9 -resistance $grid_m9_resistance
}

if {$::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------

source $::env(IR_ACTIVITY)
report_activity_annotation
report_power -digits 4

# Cell power of a tile
# The top draws each tile's current at the tile's grid connections, in proportion to the power of the cells
# nearest each one, so the tile's run lists every cell that draws power.
if {$::env(IR_LEVEL) eq "tile"} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set scene [sta::cmd_scene]
    set cells [open $out/${mode}_cells.csv w]
    puts $cells "x_um,y_um,watts"
    foreach inst [get_cells *] {
        set watts [lindex [sta::instance_power $inst $scene] 3]
        if {$watts == 0.0} continue
        set box [[sta::sta_to_db_inst $inst] getBBox]
        puts $cells [format "%.3f,%.3f,%.6g" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $watts]
    }
    close $cells
}

# ----------------------------------------------------------------------------
# Tile currents at their grid connections
# ----------------------------------------------------------------------------

# Each tile is taken out of the network, so that its own M6 straps carry none of the top's current, and a
# small feed cell on each via where the top lands on the tile's pins draws that via's share of the tile's
# power. The drop is then the top grid's own, from the bumps to those vias.
if {$::env(IR_LEVEL) eq "top"} {
    read_lef $::env(IR_FEED_LEF)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set tiles 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(IR_TILE_MASTER)} {
            $inst setPlacementStatus NONE
            incr tiles
        }
    }

    set feeds [open $::env(IR_FEEDS)]
    gets $feeds
    set count 0
    while {[gets $feeds line] >= 0} {
        lassign [split $line ,] name net x y watts
        set master [[ord::get_db] findMaster ir_feed_$net]
        set half   [expr {[$master getWidth] / 2}]
        set inst   [odb::dbInst_create $block $master $name]
        $inst setOrigin [expr {round($x * $dbu) - $half}] [expr {round($y * $dbu) - $half}]
        $inst setPlacementStatus FIRM
        [$inst findITerm $net] connect [$block findNet $net]
        set_pdnsim_inst_power -inst $name -power $watts
        incr count
        set total($net) [expr {[info exists total($net)] ? $total($net) + $watts : $watts}]
    }
    close $feeds
    foreach net [lsort [array names total]] {
        puts "tile feeds: $net [format %.6g $total($net)] W"
    }
    puts "tile feeds: $tiles tiles taken out, $count feeds"
}

# ----------------------------------------------------------------------------
# Static drop per rail
# ----------------------------------------------------------------------------

# The grid is solved at the cells' own power, which gives the figures at the peak itself. The table scales
# the drop by 1.25, which is exact because the solved network is linear in the cells' currents.
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}
foreach net {VDD VSS} {
    puts "IR $mode $net"
    analyze_power_grid -net $net -vsrc $out/$net.vsrc \
        -voltage_file $out/${mode}_$net.voltage.csv -error_file $out/${mode}_$net.errors.rpt
}
puts "IR $mode done"
