# ----------------------------------------------------------------------------
# place.tcl : top placement, closure region and repair
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set stage_input pdn
set stage placed
source flow/top/load.tcl

set_routing_layers -signal $routing_signal_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Tiles west to east
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    lappend tiles [list [lindex [$inst getLocation] 0] $inst]
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] { lindex $pair 1 }]
set west_tile [lindex $tiles 0]
set east_tile [lindex $tiles end]

# Registers at tile pins
# A register that meets a tile pin does so straight or through one gate (a reset gate ahead of its D, an
# inverter behind its QN). Both cells are returned, by name.
set registers {}
foreach cell [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] 1 }

proc neighbours {iterm} {
    set found {}
    foreach other [[$iterm getNet] getITerms] {
        if {$other eq $iterm} continue
        if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} { lappend found $other }
    }
    return $found
}

proc pin_registers {tile pattern} {
    global registers
    set found {}
    foreach iterm [$tile getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach near [neighbours $iterm] {
            set inst [$near getInst]
            if {[dict exists $registers [$inst getName]]} { dict set found [$inst getName] $inst; continue }
            if {[[$inst getMaster] isBlock]} continue
            foreach side [$inst getITerms] {
                if {[$side getNet] eq "NULL" || [$side isOutputSignal] == [$near isOutputSignal]} continue
                foreach far [neighbours $side] {
                    set register [$far getInst]
                    if {![dict exists $registers [$register getName]]} continue
                    dict set found [$register getName] $register
                    dict set found [$inst getName] $inst
                }
            }
        }
    }
    return $found
}

proc inclusive_region {name box members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
    set group [odb::dbGroup_create $region $name]
    dict for {member inst} $members { $group addInst $inst }
}

# Ring closure
# The closure registers take the east tile's eastbound and the west tile's westbound link outputs and
# drive the other end's inputs.
set closure [dict merge [pin_registers $east_tile east_tx_*] [pin_registers $west_tile west_tx_*] \
                        [pin_registers $west_tile west_rx_*] [pin_registers $east_tile east_rx_*]]
if {![dict size $closure]} { error "place: no closure register found on the ring's end links" }

# Closure region near the middle of the spine
# The closure sits halfway along the row, so that each half of the spine is one cycle of wire.
set row_west [expr {[lindex [$west_tile getLocation] 0] / double($dbu)}]
set row_east [expr {[[$east_tile getBBox] xMax] / double($dbu)}]
set spine_y  [expr {[[$east_tile getBBox] yMax] / double($dbu) + $tile_halo}]
set middle   [expr {($row_west + $row_east) / 2}]
set region_box [list [expr {$middle - $closure_region_width / 2}] $spine_y \
                     [expr {$middle + $closure_region_width / 2}] [expr {$spine_y + $spine_height - $tile_halo}]]
inclusive_region ring_closure $region_box $closure
puts [format "place: %d closure cells in %.1f x %.1f um at x %.1f um" [dict size $closure] \
    $closure_region_width [expr {[lindex $region_box 3] - [lindex $region_box 1]}] [lindex $region_box 0]]

# Spine ends above each tile
# The spine's last descriptor and reset stage and its first completion stage sit on the tile's north edge,
# so that the tile sees register-to-pin wires of a few microns.
foreach tile $tiles {
    set box    [$tile getBBox]
    set west   [expr {[$box xMin] / double($dbu)}]
    set east   [expr {[$box xMax] / double($dbu)}]
    set north  [expr {[$box yMax] / double($dbu)}]
    set ends   [dict merge [pin_registers $tile ctl_*] [pin_registers $tile rst_n] [pin_registers $tile done_*]]
    set ends   [dict filter $ends script {name inst} { expr {![dict exists $closure $name]} }]
    inclusive_region spine_[$tile getName] [list $west [expr {$north + $tile_halo}] $east [expr {$north + $spine_end_height}]] $ends
    puts [format "place: %d spine end cells above %s" [dict size $ends] [$tile getName]]
}

# Leg logic
# The sequencer, tracker, register file and reset synchronizer keep to the leg, next to their pins.
set leg {}
foreach inst [$block getInsts] {
    foreach pattern $leg_register_patterns {
        if {[string match $pattern [$inst getName]] && [dict exists $registers [$inst getName]]} {
            dict set leg [$inst getName] $inst
        }
    }
}
set die [$block getDieArea]
inclusive_region leg [list 0 0 [expr {$leg_width}] [expr {[$die yMax] / double($dbu)}]] $leg
puts [format "place: %d leg registers" [dict size $leg]]

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
source flow/common/supply.tcl
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1                         > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                 > $reports/placed_electrical.rpt
report_worst_slack -max -digits 1 > $reports/placed_summary.rpt
report_tns -digits 1             >> $reports/placed_summary.rpt
report_worst_slack -min -digits 1 >> $reports/placed_summary.rpt
report_design_area               >> $reports/placed_summary.rpt
flow_hook placed

source flow/common/save.tcl
