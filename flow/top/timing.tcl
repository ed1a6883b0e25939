# ----------------------------------------------------------------------------
# timing.tcl : top constraints on the wires at hand, and the scan enable's tree
# ----------------------------------------------------------------------------

# Constraints on the wires at hand
# Behind the tree the port budgets count from the register nearest the mean clock arrival, which the SDC
# looks up when it is read. Read before the wires were estimated, it took a register 35 to 40 ps late at
# both corners (u_spine.tile_desc[667] in run top-h18, where the registers nearest the mean lie within
# 6.4 ps of it at both corners), so that the route stage padded the lane outputs for hold at the fast
# corner, which then missed setup at the slow one by 88 ps in sign-off's timing, and left the issue fields
# short of hold. Each stage reads the constraints again once its wires are estimated or extracted.
proc constraints_on_wires {} {
    uplevel #0 {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        flow_hook constraints
    }
}

# Scan enable tree
# The enable reaches every scan flop of the top and every tile. Repair buffered it like any other net, as
# a chain of 77 small buffers along the spine, and in capture mode it missed setup at SS by 784 ps at the
# spine's east end (sign-off's timing of run top-h18). The tree is built here from the sinks up: the sinks
# are split in halves across the longer side of their box until a group holds at most the leaf limit, and
# a buffer at each group's centre drives it; the buffers are grouped alike, level by level, until the port
# drives no more than the branch limit. Repair may still add repeaters on the upper levels' long wires.
set enable_leaf_cell    BUFx4_ASAP7_75t_R
set enable_leaf_limit   24
set enable_branch_cell  BUFx12_ASAP7_75t_R
set enable_branch_limit 10

# Groups of {x y pin} by halving the longer side of their box
proc enable_groups {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [enable_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [enable_groups [lrange $sorted $half end] $limit]]
}

# Centre of a pin's shapes in um
proc enable_centre {iterm} {
    set box [$iterm getBBox]
    set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# The loads of the enable's net that are no buffers of an earlier tree, with those buffers
proc enable_loads {net} {
    set sinks {}
    set buffers {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend todo [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $buffers]
}

proc build_enable_tree {port} {
    global enable_leaf_cell enable_leaf_limit enable_branch_cell enable_branch_limit
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]

    # The earlier tree's buffers go, and their loads join the port's net
    lassign [enable_loads $net] sinks buffers
    if {![llength $sinks]} { error "timing: $port drives no scan flop" }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    foreach inst $buffers {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && $out ne $net} { odb::dbNet_destroy $out }
    }

    # Levels of buffers from the sinks up
    set items [lmap iterm $sinks {
        set inst [$iterm getInst]
        concat [enable_centre $iterm] [list [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]]
    }]
    set cell  $enable_leaf_cell
    set limit $enable_leaf_limit
    set level 0
    set counts {}
    while {[llength $items] > $enable_branch_limit} {
        incr level
        set next {}
        foreach group [enable_groups $items $limit] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
            set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $group 0 2]] \
                -load_pins [lmap item $group { lindex $item 2 }] -location [list $x $y] \
                -buffer_name scan_enable_$level -net_name scan_enable_$level]
            lappend next [list $x $y [get_pins [get_full_name $buffer]/A]]
        }
        lappend counts [llength $next]
        set items $next
        set cell  $enable_branch_cell
        set limit $enable_branch_limit
    }
    puts [format "timing: %s tree to %d pins, %d levels of %s buffers, %d earlier buffers removed" \
        $port [llength $sinks] $level [join $counts /] [llength $buffers]]
    return $level
}
