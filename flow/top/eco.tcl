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
# The route stage's repair pads hold on global routes by the layout tools' timing, which reads the lane
# inputs' hold at the fast corner up to 40 ps short of sign-off's single-corner timing of the extracted
# wires (run top-h19), and each buffer there costs about 30 ps of setup at the slow corner. The measure
# sessions time the routed top as sign-off does, one mode and corner a session: setup at SS and hold at FF,
# each end's worst slack in ps, and the delay of every hold buffer at FF.
set eco_bound {SS 400.0 FF 100.0}
set hold_slack  {}
set setup_slack {}
set buffer_delay {}
foreach file [lsort [glob $build/eco/slack_*.tsv]] {
    set corner [lindex [split [file rootname [file tail $file]] _] end]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        lassign [split $line "\t"] kind name value
        if {$kind eq "end"} {
            set table [expr {$corner eq "SS" ? "setup_slack" : "hold_slack"}]
            if {![dict exists [set $table] $name] || $value < [dict get [set $table] $name]} { dict set $table $name $value }
        } elseif {$kind eq "buffer" && $corner eq "FF"} {
            if {![dict exists $buffer_delay $name] || $value > [dict get $buffer_delay $name]} { dict set buffer_delay $name $value }
        }
    }
    close $channel
}
if {![dict size $hold_slack] || ![dict size $setup_slack]} { error "eco: no slack read from $build/eco" }
proc slack_of {table name} {
    global eco_bound
    upvar #0 $table values
    if {[dict exists $values $name]} { return [dict get $values $name] }
    return [dict get $eco_bound [expr {$table eq "setup_slack" ? "SS" : "FF"}]]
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
# A hold buffer goes where an end that it feeds misses setup at SS and every end that it feeds keeps the
# margin over its hold slack at FF, the least over the modes, without it. The ends are found forward from
# the buffer through the logic, so that buffers ahead of a port's input buffer or of a gate count too: the
# route stage's five hold buffers between issue_valid and its input buffer cost 205 ps at SS in run top-h23,
# where a walk back from each end through single-load buffers stopped at the gate ahead of the register.
# A buffer whose logic reaches more than eco_cone_limit ends, or one that drives a port, stays.
set eco_hold_margin  4.0
set eco_setup_short  0.0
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
    if {![string match hold* $label] || ![dict exists $buffer_delay $label]} continue
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    set ends [fanout_ends $output $eco_cone_limit]
    if {$ends eq "over" || ![llength $ends]} continue
    set worst [tcl::mathfunc::min {*}[lmap name $ends { slack_of setup_slack $name }]]
    if {$worst >= $eco_setup_short} continue
    lappend cones [list $worst $label $ends]
}

set removed 0
foreach cone [lsort -real -index 0 [lsort -index 1 $cones]] {
    lassign $cone worst label ends
    set delay [dict get $buffer_delay $label]
    set keeps 1
    foreach name $ends { if {[slack_of hold_slack $name] - $delay < $eco_hold_margin} { set keeps 0; break } }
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
    foreach name $ends { dict set hold_slack $name [expr {[slack_of hold_slack $name] - $delay}] }
    incr removed
}
puts "eco: $removed hold buffers taken out"

# Hold buffers put in
# Ends that miss hold at FF get buffers of the tile ECO's cell ahead of their pin, where setup at SS
# covers them; an output port gets them after its driver.
set eco_hold_cell    BUFx2_ASAP7_75t_R
set eco_hold_step    10.0
set eco_setup_step   32.0
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set short {}
dict for {name hold} $hold_slack {
    if {$hold >= $eco_hold_margin - 2.0} continue
    set count [expr {int(ceil(($eco_hold_margin - $hold) / $eco_hold_step))}]
    if {[slack_of setup_slack $name] < $count * $eco_setup_step} {
        lappend short $name
        continue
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
foreach inst [$block getInsts] { if {![dict exists $before [$inst getName]]} { lappend added $inst } }
puts "eco: [llength $added] hold buffers put in, [llength $short] ends without setup slack for them"
foreach name $short { puts "eco: hold miss left at $name" }

# New cells placed around the others
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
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
