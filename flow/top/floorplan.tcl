# ----------------------------------------------------------------------------
# floorplan.tcl : top L outline, tile row, notch and pins
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set stage_input netlist
set stage floorplan
source flow/top/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }

# Tiles in index order
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend tiles [list $index $inst]
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] { lindex $pair 1 }]
if {[llength $tiles] != 8} { error "floorplan: found [llength $tiles] instances of $tile_master, expected 8" }
set tile_width  [um [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [um [[[lindex $tiles 0] getMaster] getHeight]]

# Top cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Placement grids
# Tile corners sit where the site grid and every routing track pitch meet, so that the tiles' pins lie on
# the top's tracks and link wires cross the channels straight.
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }
proc lcm {a b} { return [expr {$a / [gcd $a $b] * $b}] }
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL" && $site ne ""} break
}
set grid_x [$site getWidth]
set grid_y [$site getHeight]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
    if {[$layer getDirection] eq "VERTICAL"} {
        set grid_x [lcm $grid_x [$layer getPitchX]]
    } elseif {[$layer getRoutingLevel] > 2} {
        set grid_y [lcm $grid_y [$layer getPitchY]]
    }
}
proc snap_up {value grid} { return [expr {int(ceil($value * $::dbu / $grid - 1e-9)) * $grid / double($::dbu)}] }
set site_width [um [$site getWidth]]

# Outline
# West to east: the leg, the west closure channel, eight tiles with their channels and the east closure
# channel. South to north: the pin gap under the tiles, the tiles, the spine and, on the leg alone, the
# sequencer notch.
set tile_x0    [snap_up [expr {$leg_width + $closure_channel}] $grid_x]
set tile_pitch [snap_up [expr {$tile_width + $tile_channel}] $grid_x]
set tile_y     [snap_up $tile_row_gap $grid_y]
set row_east   [expr {$tile_x0 + 7 * $tile_pitch + $tile_width}]
set die_width  [snap_up [expr {$row_east + $closure_channel}] [$site getWidth]]
set spine_y    [snap_up [expr {$tile_y + $tile_height}] [$site getHeight]]
set notch_y    [snap_up [expr {$spine_y + $spine_height}] [$site getHeight]]
set leg_needed [expr {$cell_area / $leg_utilization / $leg_width}]
set die_height [snap_up [expr {max($notch_y + $notch_least_height, $leg_needed)}] [$site getHeight]]
set leg_east   [snap_up $leg_width [$site getWidth]]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $kit_tracks
set_routing_layers -signal $routing_signal_layers

puts [format "floorplan: die %.3f x %.3f um, leg %.3f um wide, tiles %.3f x %.3f um at pitch %.3f from x %.3f y %.3f" \
    $die_width $die_height $leg_east $tile_width $tile_height $tile_pitch $tile_x0 $tile_y]
puts [format "floorplan: spine %.3f to %.3f um, notch above %.3f um east of %.3f um, top cells %.1f um2, leg %.1f%% full" \
    $spine_y $notch_y $notch_y $leg_east $cell_area \
    [expr {100.0 * $cell_area / ($leg_east * $die_height)}]]

# Notch
# The router takes only rectangles, so the notch is a placement blockage and an obstruction on every
# layer, and its rows are cut back to the leg. The obstructions stand a little off the L's inner edges,
# so that the rail on the spine's last row and the pins on the leg's edge keep their spacing.
set notch [list $leg_east $notch_y $die_width $die_height]
odb::dbBlockage_create $block {*}[lmap value $notch { expr {round($value * $dbu)} }]
set obstruction [list [expr {$leg_east + $notch_clearance}] [expr {$notch_y + $notch_clearance}] $die_width $die_height]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}[lmap value $obstruction { expr {round($value * $dbu)} }]
}
# Bottom row
# The lane pins stand close together on M3 and M5 along the die's south edge, where pdngen leaves out the
# via stacks from the bottom row's VSS rail to the M5 straps: sign-off's IR check found that rail 43 mV
# up under the tiles, where the next rail up sat at 19 mV (run top-h14). The bottom row is taken away, so
# that no cell, tap or rail stands on the edge.
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$y == 0} { odb::dbRow_destroy $row }
}

set leg_sites [expr {round($leg_east / $site_width)}]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {[um $y] < $notch_y} continue
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $leg_sites [$site getWidth]
}

# Tiles
# All tiles keep R0, so that each east edge faces the next tile's west edge with the same pin order.
set index 0
foreach inst $tiles {
    set x [expr {$tile_x0 + $index * $tile_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}

# Taps
tapcell -distance $kit_tap_pitch -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $tile_halo -halo_width_y $tile_halo

# Pin helpers
proc on_track {layer_name value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    lassign [$grid getGridPatternY 0] origin count step
    set track [expr {round(($value * $::dbu - $origin) / double($step)) * $step + $origin}]
    return [um $track]
}

proc spread {ports layers from to place} {
    set count [llength $ports]
    set step [expr {($to - $from) / double(max($count, 1))}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        uplevel 1 [list $place $port $layer [expr {$from + ($index + 0.5) * $step}]]
        incr index
    }
}

proc names {patterns} {
    set found {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend bits [list $index $name]
        }
        lappend found {*}[lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
    }
    return $found
}

proc west_pin {port layer y} {
    place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
}

proc south_pin {port layer x} {
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
}

proc north_pin {port layer x} {
    place_pin -pin_name $port -layer $layer -location [list $x $::die_height] -force_to_die_boundary
}

proc notch_pin {port layer y} {
    set width  [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set length 0.4
    place_pin -pin_name $port -layer $layer -pin_size [list $length $width] \
        -location [list [expr {$::leg_east - $length / 2}] [on_track $layer $y]]
}

# Lane pins
# Each lane port lies on the south edge straight under the tile pin that it feeds, on that pin's layer.
set lane_pins 0
foreach bterm [$block getBTerms] {
    if {![string match lane_* [$bterm getName]]} continue
    set tile_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $tile_master} { set tile_pin $iterm; break }
    }
    if {$tile_pin eq ""} { error "floorplan: [$bterm getName] reaches no tile pin" }
    set shape [lindex [[lindex [[$tile_pin getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box   [$tile_pin getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -force_to_die_boundary
    incr lane_pins
}
puts "floorplan: $lane_pins lane pins under the tiles"

# Leg west edge: scan low, AHB-Lite high
set west_split [expr {$die_height / 2}]
spread [names {scan_en scan_in* scan_out*}] $pin_layers_horizontal 1.0 $west_split west_pin
spread [names {ahb_*}] $pin_layers_horizontal $west_split [expr {$die_height - 1.0}] west_pin

# Core and shift clocks: south edge, in the channel between tiles 3 and 4
# The clocks that reach the tiles enter at the middle of the row, so that their trees reach the leg and
# tile 7 alike, about 500 um each way. From the leg's corner the core tree was 650 ps deep at the tile pins
# at SS, and the 5% derates on that depth cost the lane inputs about 80 ps of hold.
set middle_west [expr {$tile_x0 + 3 * $tile_pitch + $tile_width}]
set middle_east [expr {$tile_x0 + 4 * $tile_pitch}]
spread [names {clk shift_clk*}] $pin_layers_vertical [expr {$middle_west + 1.0}] [expr {$middle_east - 1.0}] south_pin

# Leg north edge: fabric clock, resets and test mode
spread [names {hclk rst_n test_mode}] $pin_layers_vertical 5.0 [expr {$leg_east - 5.0}] north_pin

# Leg east edge above the spine, facing the sequencer in the notch: operations and credits
spread [names {issue_valid issue_ready issue_op* issue_sew* issue_lmul* issue_seg* issue_offset* issue_vstart* issue_vl* issue_vd* credit_*}] \
    $pin_layers_horizontal [expr {$notch_y + 1.0}] [expr {$die_height - 1.0}] notch_pin

# Unplaced pins
set unplaced [lmap bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]]} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "floorplan: pins left unplaced: $unplaced" }

source flow/common/save.tcl
