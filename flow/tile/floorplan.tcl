# ----------------------------------------------------------------------------
# floorplan.tcl : tile outline, rows, taps and pins
# ----------------------------------------------------------------------------

source flow/tile/settings.tcl
set stage_input netlist
set stage floorplan
source flow/common/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell area with the scan flops
# Every plain flop becomes its scan twin in the scan stage, so the core is sized for the larger cell now.
set cell_area 0.0
set swap_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    regexp $kit_cell_name [$master getName] -> base vt
    if {[info exists base] && [dict exists $kit_scan_swap $base]} {
        set twin [[ord::get_db] findMaster [regsub ^$base [$master getName] [dict get $kit_scan_swap $base]]]
        set swap_area [expr {$swap_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr flops
    }
    unset -nocomplain base
}
set needed [expr {($cell_area + $swap_area) / $floorplan_utilization}]
puts [format "floorplan: %.1f um2 of cells, %d flops adding %.1f um2 as scan flops, core %.1f um2" \
    $cell_area $flops $swap_area $needed]

# Pin capacity
# Each edge must hold its pins two tracks apart on its pin layers.
proc pins_per_um {layers} {
    set count 0.0
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set pitch [expr {double([$layer getPitch]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        set count [expr {$count + 1.0 / (2.0 * $pitch)}]
    }
    return $count
}
set east_pins  [llength [get_ports {east_*}]]
set south_pins [llength [get_ports {lane_*}]]
set least_height [expr {$east_pins / [pins_per_um $pin_layers_horizontal] + 2 * $pin_corner_keepout}]
set least_width  [expr {$south_pins / [pins_per_um $pin_layers_vertical] + 2 * $pin_corner_keepout}]

# Outline
set side   [expr {sqrt($needed)}]
set width  [expr {max($side, $least_width)}]
set height [expr {max($needed / $width, $least_height)}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL" && $site ne ""} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set sites  [expr {int(ceil($width / $site_width))}]
set rows   [expr {int(ceil($height / $kit_row_height))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $kit_row_height}]
set die_width   [expr {$core_width + 2 * $floorplan_core_space}]
set die_height  [expr {$core_height + 2 * $floorplan_core_space}]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, utilization %.1f%% with scan flops" \
    $core_width $core_height $rows $sites $die_width $die_height \
    [expr {100.0 * ($cell_area + $swap_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $floorplan_core_space $floorplan_core_space \
                     [expr {$floorplan_core_space + $core_width}] [expr {$floorplan_core_space + $core_height}]]
source $kit_tracks
set_routing_layers -signal $routing_signal_layers

# Taps
tapcell -distance $kit_tap_pitch -tapcell_master $kit_tap -endcap_master $kit_tap

# Lane pins
# Each lane takes one stretch of the south edge, lane 0 at the west end, with its input, ready, output,
# valid and byte enables together.
set lane_buses {lane_in_valid 1 lane_in_ready 1 lane_in_data 64 lane_out_data 64 lane_out_valid 1 lane_out_be 8}
set lane_pins {}
foreach port [get_ports lane_*] {
    regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> bus bit
    set bits [dict get $lane_buses $bus]
    set rank [lsearch [dict keys $lane_buses] $bus]
    dict lappend lane_pins [expr {$bit / $bits}] [list [format %d.%03d $rank [expr {$bit % $bits}]] $port]
}
set lanes [dict size $lane_pins]
set lane_width [expr {($die_width - 2 * $pin_corner_keepout) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set group [lmap pair [lsort -real -index 0 [dict get $lane_pins $lane]] { lindex $pair 1 }]
    set left [expr {$pin_corner_keepout + $lane * $lane_width}]
    set_io_pin_constraint -region bottom:[format %.3f-%.3f $left [expr {$left + $lane_width}]] -pin_names $group
}

# Link pins
# Each lane's link pins take one stretch of the east edge, so that the lane's link registers, their clock gate
# and the net of the pass choice stay together. Spread over the whole edge, as place_pins left them, each lane's
# pass choice fanned out over 80 um (run tile-b4). A west pin takes the height of its east partner, so east_tx
# faces west_rx of the next tile across the channel.
set link_fields {tx_data 64 tx_be 8 tx_hops 4 tx_wait 3 rx_data 64 rx_be 8 rx_hops 4 rx_wait 3}
set link_pins {}
foreach port [get_ports east_*] {
    regexp {^east_(\w+)\[(\d+)\]$} [get_full_name $port] -> field bit
    dict lappend link_pins [expr {$bit / [dict get $link_fields $field]}] $port
}
set link_height [expr {($die_height - 2 * $pin_corner_keepout) / [llength $link_lane_order]}]
foreach lane $link_lane_order {
    set bottom [expr {$pin_corner_keepout + [lsearch $link_lane_order $lane] * $link_height}]
    set_io_pin_constraint -region right:[format %.3f-%.3f $bottom [expr {$bottom + $link_height}]] \
        -pin_names [dict get $link_pins $lane]
}

set west_ports {}
foreach port [get_ports west_*] { dict set west_ports [get_full_name $port] $port }
set mirrored {}
foreach port [get_ports east_*] {
    set name [get_full_name $port]
    lappend mirrored $port [dict get $west_ports [string map {east_tx west_rx east_rx west_tx} $name]]
}
set_io_pin_constraint -mirrored_pins $mirrored

# Spine, reset and scan pins
set_io_pin_constraint -region top:* -pin_names [get_ports {clk rst_n ctl_* done_* tile_id* scan_*}]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $pin_corner_keepout

source flow/common/save.tcl
