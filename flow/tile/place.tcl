# ----------------------------------------------------------------------------
# place.tcl : tile placement and first timing
# ----------------------------------------------------------------------------

source flow/tile/settings.tcl
set stage_input scan
set stage placed
source flow/common/load.tcl
set_routing_layers -signal $routing_signal_layers

# Link registers at their edges
# Each tx pin is driven by its link register through one inverter, since the scan flop has QN only. Both cells
# are put against the edge at the pin's own height and held there through global placement, and a strip along
# the edge keeps them near it afterwards. Left free, timing-driven placement spread these registers along a
# passing word's way across the tile, and each tx inverter drove 15 to 21 fF of wire (run tile-b1).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

# {port inverter register} of every tx pin of one edge
proc link_cells {block pattern} {
    set found {}
    foreach port [$block getBTerms] {
        if {![string match $pattern [$port getName]]} continue
        set gate [net_driver [$port getNet]]
        set register ""
        if {$gate ne ""} {
            foreach term [$gate getITerms] {
                if {[$term isInputSignal]} { set register [net_driver [$term getNet]] }
            }
        }
        if {$register eq "" || ![[$register getMaster] isSequential]} {
            error "place: [$port getName] is not driven by a register through one gate"
        }
        lappend found [list $port $gate $register]
    }
    return $found
}

# Free stretch of each row inside its end caps
set row_pitch [expr {round($kit_row_height * $dbu)}]
set rows [$block getRows]
set row_count [llength $rows]
set row_orient {}
set row_left {}
set row_right {}
foreach row $rows {
    set box [$row getBBox]
    dict set row_orient [expr {([$box yMin] - [$core yMin]) / $row_pitch}] [$row getOrient]
}
for {set index 0} {$index < $row_count} {incr index} {
    dict set row_left  $index [$core xMin]
    dict set row_right $index [$core xMax]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isEndCap] && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $row_pitch}]
    if {[$box xMin] == [$core xMin]} { dict set row_left $index [expr {max([dict get $row_left $index], [$box xMax])}] }
    if {[$box xMax] == [$core xMax]} { dict set row_right $index [expr {min([dict get $row_right $index], [$box xMin])}] }
}

# Inverter against the edge, register beside it, in the pin's row or the nearest one with room
set strip_width [expr {round($link_strip_width * $dbu)}]
set link_insts {}
foreach {side pattern} {east east_tx_* west west_tx_*} {
    set region [odb::dbRegion_create $block ${side}_links]
    $region setRegionType INCLUSIVE
    if {$side eq "east"} {
        odb::dbBox_create $region [expr {[$core xMax] - $strip_width}] [$core yMin] [$core xMax] [$core yMax]
        set cursor $row_right
    } else {
        odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $strip_width}] [$core yMax]
        set cursor $row_left
    }
    set moved 0
    foreach cells [link_cells $block $pattern] {
        lassign $cells port gate register
        set pin [$port getBBox]
        set wanted [expr {(([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row_pitch}]
        set width [expr {[[$gate getMaster] getWidth] + [[$register getMaster] getWidth]}]
        set index ""
        for {set step 0} {$step < $row_count} {incr step} {
            foreach candidate [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
                if {$candidate < 0 || $candidate >= $row_count} continue
                set used [expr {$side eq "east" ? [dict get $row_right $candidate] - [dict get $cursor $candidate]
                                                : [dict get $cursor $candidate] - [dict get $row_left $candidate]}]
                if {$used + $width <= $strip_width} { set index $candidate; break }
            }
            if {$index ne ""} break
        }
        if {$index eq ""} { error "place: the $side link strip is full" }
        set y [expr {[$core yMin] + $index * $row_pitch}]
        set x [dict get $cursor $index]
        foreach inst [list $gate $register] {
            set cell_width [[$inst getMaster] getWidth]
            if {$side eq "east"} {
                set x [expr {$x - $cell_width}]
                $inst setLocation $x $y
            } else {
                $inst setLocation $x $y
                set x [expr {$x + $cell_width}]
            }
            $inst setOrient [dict get $row_orient $index]
            $inst setPlacementStatus FIRM
            $region addInst $inst
            lappend link_insts $inst
        }
        dict set cursor $index $x
        if {$index != $wanted} { incr moved }
    }
    puts [format "place: %d %s link registers at their pins' rows, %d in a neighbouring row" \
        [expr {[llength [$region getRegionInsts]] / 2}] $side $moved]
}

# Global placement
global_placement -timing_driven -density $place_density
foreach inst $link_insts { $inst setPlacementStatus PLACED }

# Scan chains by location
source flow/common/scan_stitch.tcl

# Port buffers and electrical repair
# Every input gets its own buffer at the pin, of the same drive as the top's cell that the constraints put on
# the port, so the tile's nets see the budgeted driver one short stage later. SLVT keeps that stage near 10 ps
# at SS on the link paths, the tile's tightest.
flow_hook ports
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_SL
buffer_ports -outputs

# The inverter behind each link register drives its tx pin itself and serves as the port's buffer, so the
# output buffer is taken out again.
set tx_buffers {}
foreach port [$block getBTerms] {
    if {![string match {*_tx_*} [$port getName]]} continue
    set buffer [net_driver [$port getNet]]
    if {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
        lappend tx_buffers [$buffer getName]
    }
}
remove_buffers [get_cells $tx_buffers]
puts "place: [llength $tx_buffers] tx port buffers removed"
repair_design
detailed_placement

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
source flow/common/supply.tcl
check_placement

# Timing at the slow corner
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 40 -fields {fanout capacitance slew} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay max -format end -group_path_count 1000 -digits 1 > $reports/placed_setup_ends.rpt
report_wns -digits 1 > $reports/placed_summary.rpt
report_tns -digits 1 >> $reports/placed_summary.rpt
report_design_area >> $reports/placed_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
flow_hook placed

source flow/common/save.tcl
