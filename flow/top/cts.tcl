# ----------------------------------------------------------------------------
# cts.tcl : top clock trees and repair at both corners
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set stage_input groute
set stage cts
source flow/common/load_corners.tcl
source flow/common/report.tcl
source flow/top/timing.tcl

# Tile views by corner
# Each view holds the tile's own tree as its clock tree path, so the top's registers are balanced
# against the tiles' registers and not against the tiles' clock pins.
read_liberty -corner slow $::env(TILE_LIB)
read_liberty -corner fast $::env(TILE_LIB_FAST)
read_sdc $sdc
set_dont_use $kit_dont_use
flow_hook constraints

set_routing_layers -signal $routing_signal_layers -clock M4-M7
set block [ord::get_db_block]

# Clock muxes
# Every register and tile clock passes a mux that selects the functional clock or the shift clock of its
# group. The trees are built behind the muxes, so that the same tree serves every mode. The muxes stand
# beside their tile pairs and in the leg, at the ends of the clock trunks that placement laid, and are
# found from the clock ports through the trunk buffers. Built from the ports, the balancing delay went
# ahead of the muxes and the tile pairs lay 230 ps apart in capture.
proc clock_muxes {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set found [dict merge $found [clock_muxes [$output getNet]]]
        } else {
            dict set found [[$output getNet] getName] $inst
        }
    }
    return $found
}
set mux_outputs {}
foreach port {clk hclk} {
    set mux_outputs [dict merge $mux_outputs [clock_muxes [[$block findBTerm $port] getNet]]]
}
set fabric_outputs [clock_muxes [[$block findBTerm hclk] getNet]]
if {![dict size $mux_outputs]} { error "cts: no clock mux found behind clk and hclk" }
puts "cts: trees behind [dict size $mux_outputs] clock muxes: [lmap inst [dict values $mux_outputs] { $inst getName }]"

# Closure roots
# Each direction's closure registers hang on a root of their own, a buffer beside their copy's mux, so that
# they can be clocked ahead of the rest of the tree (settings: closure_clock_early). The buffer's input
# stays open while the trees are built, or the builder takes it for a register of the mux's tree and puts
# the closure behind the whole of it, and while the muxes' trees are balanced. It then joins the mux's
# output ahead of that tree's delay chain.
set closure_roots {}
foreach {pattern early} $closure_clock_early {
    set groups {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict lappend groups [[$clock_pin getNet] getName] $inst
    }
    if {![dict size $groups]} { error "cts: no register matches $pattern" }
    dict for {net insts} $groups {
        if {![dict exists $mux_outputs $net]} { error "cts: registers of $pattern hang on $net, not on a clock mux" }
        set mux [dict get $mux_outputs $net]
        set location [lmap value [$mux getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
        set pins [lmap inst $insts { get_pins [string map {\\ {}} [$inst getName]]/CLK }]
        set root [insert_buffer -buffer_cell $clock_root_cell -net [get_nets [string map {\\ {}} $net]] \
            -load_pins $pins -location $location -buffer_name clock_closure -net_name clock_closure]
        set root_inst [$block findInst [get_full_name $root]]
        set root_net [[$root_inst findITerm Y] getNet]
        [$root_inst findITerm A] disconnect
        dict set closure_roots [$root_net getName] [list $root_inst $early $mux]
        puts [format "cts: %d registers of %s on root %s, %.1f ps early" [llength $pins] $pattern [$root_net getName] $early]
    }
}

# Clock trees
# Leaf wires are priced as M5, as in the tile.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat [dict keys $mux_outputs] [dict keys $closure_roots]] \
    -buf_list $clock_tree_cells -root_buf $clock_root_cell -max_skew 40
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock wires on global routes
# The trees are balanced on the wires of a global route of the whole top, with the closure and trunk nets
# on their layers as in the global-route stage. Priced as placement estimates, the trunks' 100 um steps
# came to about 10 ps each at FF where the extracted wires give 17 to 37 ps, so trees balanced on them
# reached their registers 76 ps apart at SS, and in test, where each mux takes its shift clock over a trunk
# of its own, 140 ps apart (run top-h23's tree timed on global routes).
proc repeater_nets {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $prefix* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { dict set found [[$iterm getNet] getName] 1 }
        }
    }
    if {![dict size $found]} { error "cts: no $prefix buffer found" }
    return [get_nets [dict keys $found]]
}
set long_nets   [repeater_nets closure_repeater]
set long_layers $long_net_layers
flow_hook long_nets
set long_nets   [repeater_nets clock_trunk]
set long_layers $clock_trunk_layers
flow_hook long_nets
foreach {layers adjustment} $groute_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
proc clock_wires {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
clock_wires

# Tile insertion delay
# The tiles' views hold their own tree as a clock tree path, taken at the sharpest input edge, at each corner.
proc view_insertion {file} {
    set view [open $file]
    set insertion 0.0
    foreach {match delay} [regexp -all -inline {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} [read $view]] {
        set insertion [expr {max($insertion, $delay)}]
    }
    close $view
    return $insertion
}
set tile_insertion [dict create slow [view_insertion $::env(TILE_LIB)] fast [view_insertion $::env(TILE_LIB_FAST)]]

# Late arrival of a rising clock edge at a pin, at the slow or the fast corner
proc late_arrival {pin corner} {
    if {$corner eq "slow"} { return [get_property $pin arrival_max_rise] }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "cts: no rising clock edge at [get_full_name $pin] at the $corner corner"
    }
    return $late
}

# Mean late arrival of the registers behind a root, tiles' registers included, at the slow corner unless
# named. The count stops at the other roots.
proc sink_arrival {net {corner slow}} {
    global tile_insertion closure_roots
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
            set sum [expr {$sum + [late_arrival $pin $corner] + ([$master isBlock] ? [dict get $tile_insertion $corner] : 0)}]
            incr count
            continue
        }
        set output [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
        if {[dict exists $closure_roots [[$output getNet] getName]]} continue
        lassign [sink_arrival [$output getNet] $corner] more_sum more_count
        set sum [expr {$sum + $more_sum}]
        incr count $more_count
    }
    return [list $sum $count]
}

# {net arrival} of each root, a net with the instance that drives it
proc root_arrivals {roots {corner slow}} {
    global block
    set arrivals {}
    dict for {net inst} $roots {
        lassign [sink_arrival [$block findNet $net] $corner] sum count
        if {!$count} { error "cts: no register behind $net" }
        dict set arrivals $net [expr {$sum / $count}]
    }
    return $arrivals
}

# Chains of delay buffers at the roots until each root's registers arrive at its target
set delay_cell  BUFx4_ASAP7_75t_L
set delay_step  25.0
set delay_chain {}
proc balance_roots {roots targets} {
    global block delay_cell delay_step delay_chain
    set arrivals [root_arrivals $roots]
    for {set round 0} {$round < 4} {incr round} {
        set added 0
        dict for {net arrival} $arrivals {
            set count [expr {int(([dict get $targets $net] - $arrival) / $delay_step + ($round ? 0.5 : 0.0))}]
            set location [lmap value [[dict get $roots $net] getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
            for {set index 0} {$index < $count} {incr index} {
                lappend delay_chain [insert_buffer -buffer_cell $delay_cell -net [get_nets [string map {\\ {}} $net]] \
                    -location $location -buffer_name clock_delay -net_name clock_delay]
            }
            incr added [expr {max(0, $count)}]
        }
        if {!$added} break
        clock_wires
        set arrivals [root_arrivals $roots]
    }
    return $arrivals
}

# Balance across muxes, then the closure roots
# Each mux's tree gets a chain of buffers at its root until its registers, the tiles' counted with their
# insertion delay, arrive with those of the latest tree. A buffer of the chain adds about 25 ps at the
# slow corner. The latest tree is that of the copy beside pair 3, whose group's first spine stage stands
# about 520 um west of it, so every other tree waits for it (run top-h8). The closure roots follow, each
# to the same target less its own lead.
set core_outputs [dict filter $mux_outputs script {net inst} { expr {![dict exists $fabric_outputs $net]} }]
set arrivals [root_arrivals $core_outputs]
set target   [tcl::mathfunc::max {*}[dict values $arrivals]]
set arrivals [balance_roots $core_outputs [dict map {net arrival} $arrivals { set target }]]

# The fabric's tree, balanced in test
# In the functional mode the fabric's clock is asynchronous to the core's, and only the crossings' bounds,
# which ignore latency, join them. In test both take shift_clk0, over the core's long trunk where hclk has
# a short one of its own, so a tree balanced on hclk came 300 ps late in test, and the core-to-fabric read
# data missed hold by 158 ps at SS in shift and capture (run top-h14). The fabric's registers are brought
# level with the core registers that they read, timed from shift_clk0 with the muxes in test.
unset_case_analysis [get_ports {test_mode shift_clk0}]
set_case_analysis 1 [get_ports test_mode]
create_clock -name fabric_probe -period 5000 [get_ports shift_clk0]
set_propagated_clock [get_clocks fabric_probe]
set partner_sum 0.0
set partner_count 0
foreach cell [get_cells $fabric_partner_pattern] {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set partner_sum [expr {$partner_sum + [get_property $pin arrival_max_rise]}]
    incr partner_count
}
if {!$partner_count} { error "cts: no register matches $fabric_partner_pattern" }
set partner_arrival [expr {$partner_sum / $partner_count}]
if {abs($partner_arrival) > 1e6} { error "cts: shift_clk0 does not reach $fabric_partner_pattern in test" }
set fabric_arrivals [balance_roots $fabric_outputs [dict map {net inst} $fabric_outputs { set partner_arrival }]]
dict for {net arrival} $fabric_arrivals {
    puts [format "cts: fabric %s at %.1f ps in test, the core registers it reads at %.1f ps" $net $arrival $partner_arrival]
}
delete_clock [get_clocks fabric_probe]
set_case_analysis 0 [get_ports {test_mode shift_clk0}]
read_sdc $sdc
set_propagated_clock [all_clocks]
set arrivals [dict merge $arrivals [root_arrivals $fabric_outputs]]
dict for {net entry} $closure_roots {
    lassign $entry root_inst early mux
    [$root_inst findITerm A] connect [[lindex [lmap pin [$mux getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0] getNet]
}
clock_wires
set closure_drivers [dict map {net entry} $closure_roots { lindex $entry 0 }]
set closure_targets [dict map {net entry} $closure_roots { expr {$target - [lindex $entry 1]} }]
set closure_arrivals [balance_roots $closure_drivers $closure_targets]
dict for {net arrival} $closure_arrivals {
    set lead [expr {$target - $arrival}]
    puts [format "cts: %-16s registers at %.1f ps, %.1f ps ahead of the target" $net $arrival $lead]
    if {$lead < [lindex [dict get $closure_roots $net] 1] - $delay_step} {
        puts "cts: warning: $net leads by less than asked, its own tree is deeper than the others"
    }
}

# Trees in test as in the functional mode
# In test each mux passes its shift clock, which reaches the muxes over trunks of their own, so trees
# balanced on clk came apart there: timed on global routes, the core's tree came 140 ps after pair 1's
# tiles at SS, and in sign-off's capture mode at FF tile 2's clock pin was 69 ps ahead of tile 1's and the
# sequencer's registers 112 ps behind the port budgets' reference register (run top-h23). Chains of the
# same delay buffers on each mux's shift-clock input, which only test passes, give every tree in test its
# arrival in the functional mode at FF, less one common offset, timed from the four shift clocks together
# as capture pulses them. Test times only hold, and the ports' and links' hold at FF is repaired in the
# functional mode, where setup at SS bounds it, so each tree keeps its functional place at FF. Balanced
# to one arrival at FF instead, the trees kept the functional balance at SS, whose trunks' wires do not
# speed up at FF as the chains' cells do, and the issue fields lost 47 ps of hold at FF in test against
# the functional mode (run top-h24b).
set test_delay_step 13.5
set func_arrivals [root_arrivals $mux_outputs fast]
# The fabric's clock is asynchronous to the core's in the functional mode, so in test its tree keeps the
# place of the core tree that holds the registers it reads.
proc mux_output_of {net} {
    global mux_outputs
    while {![dict exists $mux_outputs [$net getName]]} {
        set driver "NULL"
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "cts: [$net getName] leads to no clock mux"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [$net getName]
}
set partner_mux ""
foreach inst [$block getInsts] {
    if {![string match $fabric_partner_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set partner_mux [mux_output_of [[$inst findITerm CLK] getNet]]
    break
}
if {$partner_mux eq ""} { error "cts: no register matches $fabric_partner_pattern" }
dict for {net inst} $fabric_outputs { dict set func_arrivals $net [dict get $func_arrivals $partner_mux] }
proc net_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver "NULL"
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
}
proc shift_pins {mux} {
    set pins {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[string match shift_clk* [net_source [$iterm getNet]]]} { lappend pins $iterm }
    }
    if {![llength $pins]} { error "cts: no shift clock reaches mux [$mux getName]" }
    return $pins
}
set shift_ports {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
unset_case_analysis [get_ports [concat test_mode $shift_ports]]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {clk hclk}]
foreach port $shift_ports {
    create_clock -name test_probe_$port -period 5000 [get_ports $port]
}
set_propagated_clock [get_clocks test_probe_*]
set test_arrivals [root_arrivals $mux_outputs fast]
proc test_trim {net} {
    global test_clock_trim
    set name [string map {\\ {}} $net]
    return [expr {[dict exists $test_clock_trim $name] ? [dict get $test_clock_trim $name] : 0.0}]
}
set test_offset   [tcl::mathfunc::max {*}[dict values [dict map {net arrival} $test_arrivals {
    expr {$arrival - [dict get $func_arrivals $net] - [test_trim $net]} }]]]
set test_targets  [dict map {net arrival} $func_arrivals { expr {$arrival + $test_offset + [test_trim $net]} }]
set test_chain    {}
for {set round 0} {$round < 4} {incr round} {
    set added 0
    dict for {net arrival} $test_arrivals {
        set count [expr {int(([dict get $test_targets $net] - $arrival) / $test_delay_step + ($round ? 0.5 : 0.0))}]
        set mux [dict get $mux_outputs $net]
        set location [lmap value [$mux getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
        for {set index 0} {$index < $count} {incr index} {
            set pins [shift_pins $mux]
            set input [[lindex $pins 0] getNet]
            foreach pin $pins {
                if {[$pin getNet] ne $input} { error "cts: the shift clock reaches mux [$mux getName] on two nets" }
            }
            # The trunk's nets are kept from repair, so the last one is opened for the chain's first buffer.
            set input [get_nets [string map {\\ {}} [$input getName]]]
            unset_dont_touch $input
            lappend test_chain [insert_buffer -buffer_cell $delay_cell -net $input \
                -load_pins [lmap pin $pins { get_pins [$mux getName]/[[$pin getMTerm] getName] }] \
                -location $location -buffer_name clock_test_delay -net_name clock_test_delay]
            set_dont_touch $input
        }
        incr added [expr {max(0, $count)}]
    }
    if {!$added} break
    clock_wires
    set test_arrivals [root_arrivals $mux_outputs fast]
}
dict for {net arrival} $test_arrivals {
    puts [format "cts: %-12s behind %-10s registers at FF at %.1f ps in test, %.1f ps functional, %.1f ps asked" \
        $net [[dict get $mux_outputs $net] getName] $arrival [dict get $func_arrivals $net] [dict get $test_targets $net]]
}
puts "cts: [llength $test_chain] delay buffers on the shift clocks"
lappend delay_chain {*}$test_chain
foreach port $shift_ports { delete_clock [get_clocks test_probe_$port] }
unset_case_analysis [get_ports {clk hclk test_mode}]
set_case_analysis 0 [get_ports [concat test_mode $shift_ports]]
read_sdc $sdc
set_propagated_clock [all_clocks]

set_dont_touch $delay_chain
dict for {net arrival} $arrivals {
    puts [format "cts: %-12s behind %-10s registers at %.1f ps" $net [[dict get $mux_outputs $net] getName] $arrival]
}
puts "cts: [llength $delay_chain] delay buffers, tile insertion [dict get $tile_insertion slow] ps at SS"
detailed_placement

# Scan enable tree, ahead of repair
build_enable_tree $scan_enable_port
detailed_placement
estimate_parasitics -placement

# Constraints behind the tree
# Port budgets now count from the mean arrival of the tree at the registers, on placement estimates.
constraints_on_wires

# Repair at the slow and fast corners
# Setup only, as in the tile: hold padding laid here on placement estimates took 11,700 buffers, left
# padded ends 40 ps over once routed, and had the setup repair on global routes taken back for the hold
# that it cost. Hold is repaired on the global routes, at both corners.
flow_hook repair
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
source flow/common/supply.tcl
check_placement

# Scan enable tree, as repair left it
# The enable is free in the flow, so repair may add repeaters on the tree's long wires. A port that still
# drives every scan flop alone would leave shift mode far beyond its slew limit.
set enable_net  [[$block findBTerm $scan_enable_port] getNet]
set enable_todo [list $enable_net]
set enable_buffers 0
set enable_sinks 0
set enable_fanout 0
while {[llength $enable_todo]} {
    set enable_todo [lassign $enable_todo net]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set enable_fanout [expr {max($enable_fanout, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            incr enable_sinks
            continue
        }
        incr enable_buffers
        lappend enable_todo [[$inst findITerm Y] getNet]
    }
}
puts "cts: scan enable tree of $enable_buffers buffers to $enable_sinks pins, largest fanout $enable_fanout"
if {$enable_buffers == 0} { error "cts: $scan_enable_port has no buffer tree" }

# Reports
estimate_parasitics -placement
stage_report cts
set reports $build/reports
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/cts_latency.rpt
flow_hook cts

source flow/common/save.tcl
