# ----------------------------------------------------------------------------
# place.tcl : top placement, closure region and repair
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set stage_input scan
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

proc link_cells {iterm} {
    global registers
    set found {}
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
    return $found
}

proc pin_registers {tile pattern} {
    set found {}
    foreach iterm [$tile getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set found [dict merge $found [link_cells $iterm]]
    }
    return $found
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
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
# One register stage a direction: the eastbound registers take the east tile's link outputs and drive the
# west tile's inputs, the westbound ones the other way.
set closure_east [dict merge [pin_registers $east_tile east_tx_*] [pin_registers $west_tile west_rx_*]]
set closure_west [dict merge [pin_registers $west_tile west_tx_*] [pin_registers $east_tile east_rx_*]]
if {![dict size $closure_east] || ![dict size $closure_west]} { error "place: no closure register found on the ring's end links" }

# Each direction's reset register clears its hop codes and stands with them.
foreach side {east west} {
    set resets {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_ring_closure\\.${side}_reset" [string map {\\ {}} [$inst getName]]]} { dict set resets [$inst getName] $inst }
    }
    if {![dict size $resets]} { error "place: no $side closure reset register" }
    set closure_$side [dict merge [set closure_$side] $resets]
}
set closure [dict merge $closure_east $closure_west]

# Spine bands, south to north: tile stages, the closure, the second and first group stages
# The tile stages sit on the tiles' north edges, next to their pins. The closure takes the rest of the
# spine's height, so that each closure register can stand at the height of its own wires and the wires
# spread over the whole spine. Its registers stand clear of the group stages, which share its top rows.
set row_west     [expr {[lindex [$west_tile getLocation] 0] / double($dbu)}]
set row_east     [expr {[[$east_tile getBBox] xMax] / double($dbu)}]
set spine_south  [expr {[[$east_tile getBBox] yMax] / double($dbu) + $tile_halo}]
set band_ends    $spine_south
set band_closure [expr {$band_ends + $spine_end_height}]
set spine_north  [expr {$spine_south + $spine_height - 2 * $tile_halo}]
set band_first   [expr {$spine_north - $spine_group_height}]
set band_second  [expr {$band_first - $spine_group_height}]
set middle       [expr {($row_west + $row_east) / 2}]

# Closure regions
# The eastbound registers stand west of the middle, nearer the west tile that they drive, and the
# westbound ones east of it.
set closure_centres [dict create east [expr {$middle - $closure_offset}] west [expr {$middle + $closure_offset}]]
foreach side {east west} {
    set centre [dict get $closure_centres $side]
    set box [list [expr {$centre - $closure_region_width / 2}] $band_closure \
                  [expr {$centre + $closure_region_width / 2}] $spine_north]
    inclusive_region ring_closure_$side $box [set closure_$side]
    puts [format "place: %d closure cells in %.1f x %.1f um at x %.1f um" [dict size [set closure_$side]] \
        $closure_region_width [expr {$spine_north - $band_closure}] [lindex $box 0]]
}

# Closure registers by pin height
# Each direction's registers fill a narrow column in the middle of its region, bottom up, in the order of
# the heights of their bits' link pins on the sending tile's edge. Each closure wire then runs along the
# spine at its register's height and climbs only in the closure channel, where the pins' order keeps the
# wires from crossing. The registers are held there through global placement, which places the gates
# beside them.
set row_orients {}
foreach row [$block getRows] { dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient] }
set row_height [expr {round($kit_row_height * $dbu)}]
set site_step  [[[lindex [$block getRows] 0] getSite] getWidth]
set held_registers {}
foreach {side tile pattern} [list east $east_tile east_tx_* west $west_tile west_tx_*] {
    set ranked {}
    foreach iterm [$tile getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        dict for {name inst} [link_cells $iterm] {
            if {[[$inst getMaster] isSequential]} { lappend ranked [list [lindex [centre $iterm] 1] $inst] }
        }
    }
    set ranked [lsort -real -index 0 $ranked]
    set rows     [expr {int(($spine_north - $band_closure) * $dbu / $row_height)}]
    set per_row  [expr {int(ceil([llength $ranked] / double($rows)))}]
    set width    [tcl::mathfunc::max {*}[lmap entry $ranked { [[lindex $entry 1] getMaster] getWidth }]]
    set column_x [expr {round(([dict get $closure_centres $side] * $dbu - $per_row * $width / 2.0) / $site_step) * $site_step}]
    set first_row [expr {int(ceil($band_closure * $dbu / $row_height))}]
    set index 0
    foreach entry $ranked {
        set inst [lindex $entry 1]
        set y [expr {($first_row + $index / $per_row) * $row_height}]
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation [expr {$column_x + ($index % $per_row) * $width}] $y
        $inst setPlacementStatus FIRM
        lappend held_registers $inst
        incr index
    }
    puts [format "place: %d %s closure registers in %d rows from y %.1f um" [llength $ranked] $side \
        [expr {($index + $per_row - 1) / $per_row}] [expr {$first_row * $row_height / double($dbu)}]]
}

# Spine ends above each tile
# The spine's last descriptor and reset stage and its first completion stage sit on the tile's north edge,
# so that the tile sees register-to-pin wires of a few microns.
foreach tile $tiles {
    set box    [$tile getBBox]
    set west   [expr {[$box xMin] / double($dbu)}]
    set east   [expr {[$box xMax] / double($dbu)}]
    set ends   [dict merge [pin_registers $tile ctl_*] [pin_registers $tile rst_n] [pin_registers $tile done_*]]
    set ends   [dict filter $ends script {name inst} { expr {![dict exists $closure $name]} }]
    inclusive_region spine_[$tile getName] [list $west $band_ends $east $band_closure] $ends
    puts [format "place: %d spine end cells above %s" [dict size $ends] [$tile getName]]
}

# Group stages
# Each group of two tiles shares the spine's earlier stages, spaced evenly from the leg's edge to the
# group's far tile, so that every stage drives about a third of the way. Stage s of a completion returns
# with group stage STAGES - s.
set spine_stages 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_spine\.g_done\\?\[0\\?\]\.done_pipe\\?\[(\d+)} $name -> index]} { set spine_stages [expr {max($spine_stages, $index + 1)}] }
}
set descriptor_width [llength [lmap iterm [$west_tile getITerms] {
    if {![string match ctl_desc* [[$iterm getMTerm] getName]]} continue
    set iterm
}]]
set group_stages [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_spine\.g_group\\?\[(\d+)\\?\]\.(desc|valid|reset)_pipe\\?\[(\d+)} $name -> group kind index]} {
        set position [expr {$kind eq "desc" ? $index / $descriptor_width : $index}]
    } elseif {[regexp {^u_spine\.g_done\\?\[(\d+)\\?\]\.(done|error)_pipe\\?\[(\d+)} $name -> tile kind index] && $index > 0} {
        set group [expr {$tile / 2}]
        set position [expr {$spine_stages - $index}]
    } else {
        continue
    }
    dict set group_stages $group $position $name $inst
}
set leg_east [expr {$leg_width}]
set group_spans [dict create]
dict for {group positions} $group_stages {
    set far [lindex $tiles [expr {2 * $group + 1}]]
    set far_x [expr {([[$far getBBox] xMin] + [[$far getBBox] xMax]) / 2.0 / $dbu}]
    set near_x [expr {[[[lindex $tiles [expr {2 * $group}]] getBBox] xMin] / double($dbu)}]
    dict set group_spans $group [list $near_x [expr {[[$far getBBox] xMax] / double($dbu)}]]
    dict for {position members} $positions {
        set centre [expr {$leg_east + $position * ($far_x - $leg_east) / $spine_stages}]
        dict set group_spans $group [list [expr {min([lindex [dict get $group_spans $group] 0], $centre - $spine_group_width / 2)}] \
                                          [lindex [dict get $group_spans $group] 1]]
        set south [expr {$position == 1 ? $band_first : $band_second}]
        set box [list [expr {max($leg_east + 1.0, $centre - $spine_group_width / 2)}] $south \
                      [expr {$centre + $spine_group_width / 2}] [expr {$south + $spine_group_height}]]
        inclusive_region spine_group_${group}_$position $box $members
        puts [format "place: %d cells of group %d stage %d at x %.1f um" [dict size $members] $group $position $centre]
    }
}

# Clock muxes beside their tile pair, copies amid their registers
# A pair's mux stands above the channel between the pair's tiles. The mux is the cell that drives the
# tiles' clock pins, and the copy the one that drives the clock pins of the group's spine stages and tile
# ends, which reach from the group's first stage near the leg to its far tile. Beside its pair, copy 3
# stood some 530 um from its farthest register, its tree took 475 ps, and every other tree was padded to
# it (run top-h11). Each copy therefore stands above the channel nearest the middle of its registers' span,
# on a trunk tap of its own.
proc clock_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    error "place: no driver on the clock of [[$iterm getInst] getName]"
}

set channels {}
for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
    lappend channels [list [expr {[[[lindex $tiles $index] getBBox] xMax] / double($dbu)}] \
                           [expr {[[[lindex $tiles [expr {$index + 1}]] getBBox] xMin] / double($dbu)}]]
}
set pair_muxes {}
set copy_muxes {}
set channel_members {}
for {set pair 0} {$pair < 4} {incr pair} {
    set first  [lindex $tiles [expr {2 * $pair}]]
    set ctl_register [lindex [lmap inst [dict values [pin_registers $first ctl_*]] {
        if {![[$inst getMaster] isSequential]} continue
        set inst
    }] 0]
    set mux    [clock_driver [$first findITerm clk]]
    set copy   [clock_driver [$ctl_register findITerm CLK]]
    if {$mux eq $copy} { error "place: pair $pair shares its mux with the spine" }
    dict lappend channel_members [expr {2 * $pair}] $mux
    lassign [dict get $group_spans $pair] span_west span_east
    set middle [expr {($span_west + $span_east) / 2}]
    set nearest 0
    foreach channel $channels index [lsearch -all $channels *] {
        lassign $channel west east
        lassign [lindex $channels $nearest] best_west best_east
        if {abs(($west + $east) / 2 - $middle) < abs(($best_west + $best_east) / 2 - $middle)} { set nearest $index }
    }
    dict lappend channel_members $nearest $copy
    dict set pair_muxes $pair [list $mux]
    dict set copy_muxes $pair [list $copy]
    puts [format "place: copy %d for registers from x %.1f to %.1f um, above channel %d" $pair $span_west $span_east $nearest]
}
dict for {channel members} $channel_members {
    lassign [lindex $channels $channel] west east
    set box [list $west $band_ends $east [expr {$band_ends + $clock_mux_height}]]
    inclusive_region clock_channel$channel $box [dict create {*}[concat {*}[lmap inst $members { list [$inst getName] $inst }]]]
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
foreach inst $held_registers { $inst setPlacementStatus PLACED }

# Scan chains by location
source flow/top/scan_stitch.tcl

# Closure repeaters
# Each closure net runs from an end tile's edge through its channel to the spine and half the row along
# it. Setup repair buffers such nets in short steps of small buffers, so the buffers that placement left
# on them are taken out, and large repeaters are set at even steps along the path through the channel. A
# repeater stands at the tile's pin at either end, because the tile's link outputs slow down steeply with
# load and its inputs' setup grows with their slew. The receiving half ends in the tile's pass choice, the
# latest input of the link, so its repeaters are of the fast threshold. Repair would shrink the repeaters
# of paths that it takes for lost, so they and their nets are kept from it.
proc buffer_chain {pin} {
    set found {}
    set net [get_nets -of_objects $pin]
    while {1} {
        set ends [get_pins -of_objects $net -filter "direction==[expr {[get_property $pin direction] eq "input" ? "output" : "input"}]"]
        if {[llength $ends] != 1} break
        set cell [get_cells -of_objects [lindex $ends 0]]
        if {![string match BUF* [get_property $cell ref_name]]} break
        lappend found [get_full_name $cell]
        set next [expr {[get_property $pin direction] eq "input" ? "A" : "Y"}]
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/$next]]
    }
    return $found
}

proc point_along {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$distance <= $length && $length > 0} {
            set share [expr {$distance / $length}]
            return [list [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $points end]
}

# Each edge's nets, lowest pin first, take one column of the closure channel each, moving out from the
# tile, so that the wires climbing in the channel do not cross. Each wire then runs along the spine at the
# height of the closure register at its other end.
set closure_pins {}
foreach {tile pattern side} [list $east_tile east_* 1 $west_tile west_* -1] {
    set edge {}
    foreach iterm [$tile getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend edge [list $iterm [lindex [centre $iterm] 1]]
    }
    set edge [lsort -real -increasing -index 1 $edge]
    set column_pitch [expr {$closure_channel_spread / [llength $edge]}]
    set rank 0
    foreach pair $edge {
        lappend closure_pins [list [lindex $pair 0] $side [expr {$closure_channel_step + $rank * $column_pitch}]]
        incr rank
    }
}

# Runs to repeat: the load pin, the way from the driver to it, and the repeater kind. A tile's link output
# gets a repeater at its pin, and a tile's link input gets one in front of its pin.
set stub [expr {$closure_channel_step + 1.0}]
set placed_buffers {}
foreach entry $closure_pins {
    lappend placed_buffers {*}[buffer_chain [get_pins [[lindex $entry 0] getName]]]
}
if {[llength $placed_buffers]} { remove_buffers {*}$placed_buffers }
set removed [llength $placed_buffers]

set closure_runs {}
foreach entry $closure_pins {
    lassign $entry iterm side column
    set tile_pin [get_pins [$iterm getName]]
    set net [get_nets -of_objects $tile_pin]
    set others [get_pins -of_objects $net -filter "direction==[expr {[$iterm isOutputSignal] ? "input" : "output"}]"]
    if {[llength $others] != 1} { error "place: closure net [get_full_name $net] is not a single wire" }
    set far [lindex $others 0]
    lassign [centre $iterm] pin_x pin_y
    lassign [centre [sta::sta_to_db_pin $far]] far_x far_y
    set channel_x [expr {$pin_x + $side * $column}]
    set path [list [list $pin_x $pin_y] [list $channel_x $pin_y] [list $channel_x $far_y] [list $far_x $far_y]]
    if {[$iterm isOutputSignal]} {
        lappend closure_runs [list $far $path send $stub 0.0]
    } else {
        lappend closure_runs [list $tile_pin [lreverse $path] receive 0.0 $stub]
    }
}

set repeaters 0
set kept_nets {}
set kept_cells {}
foreach run $closure_runs {
    lassign $run load path kind head tail
    set net [get_nets -of_objects $load]
    set length 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set span [expr {$length - $head - $tail}]
    set count [expr {int($span / $closure_repeater_step)}]
    set positions {}
    if {$head > 0} { lappend positions $head }
    for {set index 1} {$index <= $count} {incr index} {
        lappend positions [expr {$head + $span * $index / ($count + 1)}]
    }
    if {$tail > 0} { lappend positions [expr {$length - $tail}] }
    set cell [dict get $closure_repeater_cells $kind]
    lappend kept_nets $net
    foreach position [lreverse $positions] {
        set repeater [get_full_name [insert_buffer -buffer_cell $cell -load_pins [list $load] \
                          -location [point_along $path $position] -buffer_name closure_repeater -net_name closure_wire]]
        set load [get_pins $repeater/A]
        lappend kept_nets [get_nets -of_objects [get_pins $repeater/Y]]
        lappend kept_cells [get_cells $repeater]
        incr repeaters
    }
}
set long_nets   $kept_nets
set long_layers $long_net_layers
flow_hook long_nets
set_dont_touch $kept_nets
set_dont_touch $kept_cells
puts "place: [llength $closure_runs] closure runs, $removed placement buffers taken out, $repeaters repeaters"

# Closure registers of the fast threshold
# Each half of the closure starts or ends in these registers, so their clock to output and setup are
# taken from the fast threshold, as repair would on paths that it could close.
set swapped 0
dict for {name inst} $closure {
    set master [$inst getMaster]
    if {![$master isSequential] || ![regexp $kit_cell_name [$master getName] -> base vt] || $vt eq "SL"} continue
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    incr swapped
}
puts "place: $swapped closure registers of the fast threshold"

# Clock trunks
# Each clock port feeds its muxes through a buffer at its pin and a trunk of repeaters along the spine. The
# core and shift clocks enter between tiles 3 and 4 and climb to a hub in the spine. From there a branch
# runs to a node between pairs 0 and 1 and one between pairs 2 and 3, and each node feeds its two pairs and,
# in the west, the leg. Every pair thus sits at the same trunk length from the pin, on every clock. Each
# core clock copy has a tap of its own on the nearest node or the hub, so that its tree starts amid its
# registers; the tiles and the top's registers beside them share the clock up to that node. The trunk is
# kept from the tree builder and the repairs.
set trunk_y     [expr {$band_ends + $clock_mux_height / 2}]
set trunk_cells {}
set trunk_nets  {}

proc trunk_buffer {pins point} {
    global clock_trunk_cell trunk_cells trunk_nets
    set cell [insert_buffer -buffer_cell $clock_trunk_cell -load_pins $pins -location $point \
                  -buffer_name clock_trunk -net_name clock_trunk]
    lappend trunk_cells $cell
    lappend trunk_nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
    return [get_pins [get_full_name $cell]/A]
}

# Repeaters from a child's input back towards its parent, at most one trunk step apart, vertical first.
proc trunk_edge {pin from to} {
    global clock_trunk_step
    lassign $from from_x from_y
    lassign $to to_x to_y
    set path [list $to [list $to_x $from_y] $from]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {max(0, int(ceil($length / $clock_trunk_step)) - 1)}]
    for {set index 1} {$index <= $count} {incr index} {
        set pin [trunk_buffer [list $pin] [point_along $path [expr {$length * $index / ($count + 1)}]]]
    }
    return $pin
}

proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu / [llength $insts]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu / [llength $insts]}]
    }
    return [list $x $y]
}

set node_x [dict create \
    west [expr {([lindex [centre_of [dict get $pair_muxes 0]] 0] + [lindex [centre_of [dict get $pair_muxes 1]] 0]) / 2}] \
    east [expr {([lindex [centre_of [dict get $pair_muxes 2]] 0] + [lindex [centre_of [dict get $pair_muxes 3]] 0]) / 2}]]

foreach port_name {clk shift_clk0 shift_clk1 shift_clk2 shift_clk3 hclk} {
    set bterm [$block findBTerm $port_name]
    set net   [$bterm getNet]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set port_point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

    # Taps: the muxes of each pair, and the rest in the leg
    set taps [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set tap leg
        dict for {pair members} $pair_muxes {
            if {$inst in $members} { set tap $pair }
        }
        dict for {pair members} $copy_muxes {
            if {$inst in $members} { set tap copy$pair }
        }
        dict lappend taps $tap [get_pins [$iterm getName]]
    }

    # Tap buffers beside their muxes, then the branches
    # A copy's tap hangs from whichever of the two nodes and the hub is nearest to it: copy 2, above the
    # channel next to the hub, took 438 ps to its mux through the west node (run top-h12).
    set branches {west {} east {} hub {}}
    set node_x_hub [dict merge $node_x [dict create hub [lindex $port_point 0]]]
    dict for {tap pins} $taps {
        set point [centre_of [lsort -unique [lmap pin $pins { sta::sta_to_db_inst [get_cells -of_objects $pin] }]]]
        if {[string match copy* $tap]} {
            set x [lindex $point 0]
            set side [lindex [lsort -real -index 1 [lmap {name value} $node_x_hub { list $name [expr {abs($x - $value)}] }]] 0 0]
        } else {
            set side [expr {$tap eq "leg" || $tap < 2 ? "west" : "east"}]
        }
        set input [trunk_buffer $pins $point]
        if {$port_name eq "hclk"} {
            set root [trunk_edge $input $port_point $point]
            continue
        }
        set node [list [dict get $node_x_hub $side] $trunk_y]
        dict lappend branches $side [trunk_edge $input $node $point]
    }
    if {$port_name ne "hclk"} {
        set hub [list [lindex $port_point 0] $trunk_y]
        set inputs [dict get $branches hub]
        dict unset branches hub
        dict for {side pins} $branches {
            if {![llength $pins]} continue
            set node [list [dict get $node_x $side] $trunk_y]
            lappend inputs [trunk_edge [trunk_buffer $pins $node] $hub $node]
        }
        set root [trunk_edge [trunk_buffer $inputs $hub] $port_point $hub]
    }
    trunk_buffer [list $root] $port_point
    puts [format "place: %s trunk to %d taps" $port_name [dict size $taps]]
}
set long_nets   $trunk_nets
set long_layers $clock_trunk_layers
flow_hook long_nets
set_dont_touch $trunk_nets
set_dont_touch $trunk_cells
puts "place: [llength $trunk_cells] clock trunk buffers"

# Port buffers
# Sign-off asks for a buffer at every port that switches, and the repairs keep them (ports hook). A lane
# port's buffer stands in the rows between the die's south edge and the tiles, under its pin, so that the
# tile pin above it sees a wire of a few microns. The clock ports have the first buffers of their trunks.
flow_hook ports
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer_cell

set lane_buffers 0
foreach port [get_ports lane_*] {
    set bterm [$block findBTerm [get_full_name $port]]
    set ends  [lmap iterm [[$bterm getNet] getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        $iterm getInst
    }]
    if {[llength $ends] != 1} { error "place: [get_full_name $port] has [llength $ends] port buffers" }
    set buffer [lindex $ends 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
    $buffer setLocation $x [expr {round($lane_buffer_row * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr lane_buffers
}
puts "place: $lane_buffers lane port buffers under their pins"

# Electrical repair
# The port buffers are then kept as they are. Left to the repairs, 3,900 of them went to the fast threshold
# for a few picoseconds on the lane outputs and took the SLVT share to 40% (run top-h12).
repair_design
set port_buffers [get_cells -quiet {input* output*}]
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] port buffers kept from the repairs"
detailed_placement

# Setup repair at the slow corner
# Repair goes on past the worst end, so that every end within reach is closed (repair hook).
flow_hook repair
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
