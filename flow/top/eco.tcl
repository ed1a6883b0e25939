# ----------------------------------------------------------------------------
# eco.tcl : top hold ECO from sign-off's view of the routed top
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set stage_input route
set stage eco
set ::clock_tree_built 1
source flow/common/load_corners.tcl
source flow/common/report.tcl
source flow/top/timing.tcl

# Tile views by corner
read_liberty -corner slow $::env(TILE_LIB)
read_liberty -corner fast $::env(TILE_LIB_FAST)
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
flow_hook constraints

set_routing_layers -signal $routing_signal_layers -clock M4-M7
set block [ord::get_db_block]
set reports $build/reports

# Slack by end
# The route stage's repair pads hold on global routes by the layout tools' timing of both corners in one
# session, which reads the lane inputs' hold at the fast corner up to 40 ps short of sign-off's
# single-corner timing of the extracted wires (run top-h19), and each buffer there costs about 30 ps of
# setup at the slow corner. The measure sessions time the routed top as sign-off does, one mode and corner
# a session, with the budgets' reference that sign-off takes: hold at SS, TT and FF and setup at SS, each
# end's worst slack in ps, and the delay of every hold buffer at each corner.
set eco_corners {SS TT FF}
set eco_bound   {setup 5000.0 hold 100.0}
set hold_slack   {}
set setup_slack  {}
set buffer_delay {}
foreach file [lsort [glob $build/eco/slack_*.tsv]] {
    set corner [lindex [split [file rootname [file tail $file]] _] end]
    if {$corner ni $eco_corners} { error "eco: $file is of no corner that the ECO takes" }
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {$line eq ""} continue
        lassign [split $line "\t"] kind name value
        switch -- $kind {
            setup {
                if {![dict exists $setup_slack $name] || $value < [dict get $setup_slack $name]} {
                    dict set setup_slack $name $value
                }
            }
            hold {
                if {![dict exists $hold_slack $corner $name] || $value < [dict get $hold_slack $corner $name]} {
                    dict set hold_slack $corner $name $value
                }
            }
            buffer {
                if {![dict exists $buffer_delay $corner $name] || $value > [dict get $buffer_delay $corner $name]} {
                    dict set buffer_delay $corner $name $value
                }
            }
            default { error "eco: unread line in $file: $line" }
        }
    }
    close $channel
}
foreach corner $eco_corners {
    if {![dict exists $hold_slack $corner] || ![dict exists $buffer_delay $corner]} {
        error "eco: no hold slack or buffer delay read at $corner from $build/eco"
    }
}
if {![dict size $setup_slack]} { error "eco: no setup slack read from $build/eco" }
proc setup_of {name} {
    global setup_slack eco_bound
    if {[dict exists $setup_slack $name]} { return [dict get $setup_slack $name] }
    return [dict get $eco_bound setup]
}
proc hold_of {corner name} {
    global hold_slack eco_bound
    if {[dict exists $hold_slack $corner $name]} { return [dict get $hold_slack $corner $name] }
    return [dict get $eco_bound hold]
}

# The end's input pin in the database, from its timing name
proc end_iterm {name} {
    global block
    set slash [string last / $name]
    set label [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $label]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\[ \] \\]} $label]] }
    if {$inst eq "NULL"} { return "NULL" }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return "NULL"
}

global_route -start_incremental -allow_congestion
set touched {}

# Hold buffers taken out
# A hold buffer goes where every end that its logic reaches keeps the margin over its hold slack at every
# corner without it, the least over the modes. The route stage pads hold on both corners in one session
# and on global routes, so sign-off's timing needs fewer of its buffers. Buffers ahead of ends that miss
# setup at SS are taken first, worst first. The ends are found forward from the buffer through the logic,
# so that buffers ahead of a port's input buffer or of a gate count too: the route stage's five hold buffers
# between issue_valid and its input buffer cost 205 ps at SS in run top-h23, where a walk back from each end
# through single-load buffers stopped at the gate ahead of the register. A buffer whose logic reaches more
# than eco_cone_limit ends, or one that drives a port, stays.
set eco_hold_margin  4.0
set eco_cone_limit   32

# The timing names of the ends that a net reaches through the logic, or "over" beyond the limit
proc fanout_ends {net limit} {
    set ends {}
    set seen {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set ends [$bterm getName] 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                dict set ends "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
            }
        }
        if {[dict size $ends] > $limit || [dict size $seen] > 8 * $limit} { return over }
    }
    return [dict keys $ends]
}

set cones {}
foreach buffer [$block getInsts] {
    set label [$buffer getName]
    if {![string match hold* $label] || ![dict exists $buffer_delay FF $label]} continue
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    set ends [fanout_ends $output $eco_cone_limit]
    if {$ends eq "over" || ![llength $ends]} continue
    set worst [tcl::mathfunc::min {*}[lmap name $ends { setup_of $name }]]
    lappend cones [list [expr {min($worst, 0.0)}] $label $ends]
}

set removed 0
foreach cone [lsort -real -index 0 [lsort -index 1 $cones]] {
    lassign $cone worst label ends
    set keeps 1
    foreach corner $eco_corners {
        if {![dict exists $buffer_delay $corner $label]} { set keeps 0; break }
        set delay [dict get $buffer_delay $corner $label]
        foreach name $ends { if {[hold_of $corner $name] - $delay < $eco_hold_margin} { set keeps 0; break } }
        if {!$keeps} break
    }
    if {!$keeps} continue
    set buffer [$block findInst $label]
    set output [[$buffer findITerm Y] getNet]
    set input  [[$buffer findITerm A] getNet]
    if {$input eq "NULL"} continue
    foreach term [$output getITerms] {
        if {[$term isOutputSignal]} continue
        $term disconnect
        $term connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    dict set touched [$input getName] 1
    foreach corner $eco_corners {
        set delay [dict get $buffer_delay $corner $label]
        foreach name $ends { dict set hold_slack $corner $name [expr {[hold_of $corner $name] - $delay}] }
    }
    incr removed
}
puts "eco: $removed hold buffers taken out"

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# Output chains rebuilt
# An output port whose setup at SS misses, reached from its driver through a chain of more buffers than
# repeaters every eco_repeater_pitch would need, gets that chain replaced by such repeaters on a straight
# line from the driver to the port's buffer, which stays. The route stage's repair strung 50 buffers of the
# smallest size, one every 15 um, between tile 5's scan output and scan_out[65] (run top-h25): 1.87 ns at
# SS. Hold buffers in a chain end it.
set eco_setup_margin   20.0
set eco_repeater_cell  BUFx4f_ASAP7_75t_L
set eco_repeater_pitch 80.0
set dbu [$block getDbUnitsPerMicron]
proc is_buffer {inst} { expr {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} }
proc term_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set rebuilt 0
foreach port [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set name [$port getName]
    if {[setup_of $name] >= $eco_setup_margin} continue
    set driver [net_driver [$port getNet]]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    set port_buffer [$driver getInst]
    set chain {}
    set wire [[$port_buffer findITerm A] getNet]
    while {$wire ne "NULL" && ![llength [$wire getBTerms]] && [llength [$wire getITerms]] == 2} {
        set source [net_driver $wire]
        if {$source eq "NULL" || ![is_buffer [$source getInst]]} break
        lappend chain [$source getInst]
        set wire [[[$source getInst] findITerm A] getNet]
    }
    if {$wire eq "NULL" || ![llength $chain]} continue
    set source [net_driver $wire]
    if {$source eq "NULL"} continue
    lassign [term_center $source] x0 y0
    lassign [term_center [$port_buffer findITerm A]] x1 y1
    set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set count [expr {max(0, int(ceil($length / $eco_repeater_pitch)) - 1)}]
    if {[llength $chain] <= $count + 1} continue
    # The chain out, the port's buffer on the driver's net
    set inner {}
    foreach inst $chain { lappend inner [[$inst findITerm Y] getNet] }
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $wire
    foreach inst $chain { odb::dbInst_destroy $inst }
    foreach net $inner { odb::dbNet_destroy $net }
    dict set touched [$wire getName] 1
    # Repeaters from the port's buffer back to the driver, each put in ahead of the one after it
    set next $port_buffer
    for {set index $count} {$index >= 1} {incr index -1} {
        set x [expr {($x0 + ($x1 - $x0) * $index / ($count + 1.0)) / $dbu}]
        set y [expr {($y0 + ($y1 - $y0) * $index / ($count + 1.0)) / $dbu}]
        insert_buffer -buffer_cell $eco_repeater_cell -load_pins [get_pins "[$next getName]/A"] \
            -location [list $x $y] -buffer_name eco_repeater -net_name eco_repeater_net
        set next [[net_driver [[$next findITerm A] getNet]] getInst]
    }
    puts [format "eco: %s: %d buffers over %.0f um replaced by %d repeaters" $name [llength $chain] $length $count]
    incr rebuilt
}
puts "eco: $rebuilt output chains rebuilt"

# Hold buffers put in
# Ends that miss hold at any corner get buffers of the tile ECO's cell ahead of their pin, as many as the
# worst corner asks at that cell's delay there; an output port gets them after its driver. A chain of them
# at a pin drives no more than the next buffer's input, so the delay taken is the 20th percentile over the
# routed top's buffers of that cell: with the median, chains of about 28 buffers on the scan inputs came
# out up to 12 ps short at FF. Setup at SS pays about eco_setup_step a buffer; an end
# whose setup cannot pay for all of them gets those that it can pay for, keeping eco_setup_keep.
set eco_hold_cell    BUFx2_ASAP7_75t_R
set eco_setup_step   32.0
set eco_setup_keep   10.0
set eco_hold_step    {}
foreach corner $eco_corners {
    set delays {}
    dict for {label delay} [dict get $buffer_delay $corner] {
        set inst [$block findInst $label]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $eco_hold_cell && $delay > 0.0} { lappend delays $delay }
    }
    if {[llength $delays] < 100} { error "eco: only [llength $delays] buffers of $eco_hold_cell timed at $corner" }
    set delays [lsort -real $delays]
    dict set eco_hold_step $corner [lindex $delays [expr {[llength $delays] / 5}]]
    puts [format "eco: %s takes %.2f ps at %s (20th percentile of %d)" $eco_hold_cell \
              [dict get $eco_hold_step $corner] $corner [llength $delays]]
}
set missing {}
foreach corner $eco_corners {
    dict for {name hold} [dict get $hold_slack $corner] {
        if {$hold >= $eco_hold_margin - 2.0} continue
        set count [expr {int(ceil(($eco_hold_margin - $hold) / [dict get $eco_hold_step $corner]))}]
        if {![dict exists $missing $name] || $count > [dict get $missing $name]} { dict set missing $name $count }
    }
}
set short {}
foreach name [lsort [dict keys $missing]] {
    set count [dict get $missing $name]
    set affordable [expr {max(0, int(floor(([setup_of $name] - $eco_setup_keep) / $eco_setup_step)))}]
    if {$affordable < $count} {
        lappend short [list $name $count $affordable]
        set count $affordable
    }
    set port [get_ports -quiet $name]
    for {set index 0} {$index < $count} {incr index} {
        if {$port ne ""} {
            insert_buffer -buffer_cell $eco_hold_cell -net [get_nets -of_objects $port] \
                -buffer_name hold_eco -net_name hold_eco_net
        } else {
            insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $name] \
                -buffer_name hold_eco -net_name hold_eco_net
        }
    }
}
set added {}
set is_added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added $inst; dict set is_added [$inst getName] 1 }
}
puts "eco: [llength $added] cells put in, hold buffers for [dict size $missing] ends, [llength $short] of them without setup slack for all"
foreach item $short { puts "eco: hold miss left at [lindex $item 0], [lindex $item 2] of [lindex $item 1] buffers" }

# New cells placed around the others
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
source flow/common/supply.tcl
check_placement

# Routes again on every changed net
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set drc_file [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "eco: $violations router violations"

# Reports on extracted wires
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing
constraints_on_wires
stage_report eco
source flow/common/save.tcl
