# ----------------------------------------------------------------------------
# flat_timing.tcl : one mode and corner, flat, by views or tile
# ----------------------------------------------------------------------------

# The SDCs source their neighbours from the repository root, so the session runs there.
source flow/common/kit.tcl
source flow/top/hard_blocks.tcl
set started [clock seconds]

proc fail {message} {
    puts "flat_timing: FAIL, $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

proc progress {step} {
    global started
    puts "flat_timing: $step at [expr {[clock seconds] - $started}] s"
}

proc readable {name} {
    set file [setting $name]
    if {![file readable $file]} { fail "$name: cannot read $file" }
    return $file
}

set level  [setting LEVEL]
set mode   [setting MODE]
set corner [setting CORNER]
set out    [setting OUT]
set tiles  [setting TILE_INSTANCES {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}]
set name   ${level}_${mode}_${corner}
if {$level ni {flat view tile}} { fail "LEVEL must be flat, view or tile, not $level" }
if {$corner ni {SS TT FF}} { fail "CORNER must be SS, TT or FF, not $corner" }
file mkdir $out
file delete $out/$name.summary $out/$name.rpt $out/skew_$name.txt

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

# flat: the top's netlist with every tile from its own netlist and SPEF
# view: the top's netlist with the tiles as their timing view of the corner
# tile: the tile alone, under its own constraints
foreach lib [kit_libs $corner] { read_liberty $lib }

switch $level {
    flat {
        set top_netlist  [readable TOP_NETLIST]
        set tile_netlist [readable TILE_NETLIST]
        set tile_spef    [readable TILE_SPEF]
        read_verilog $tile_netlist
        read_verilog $top_netlist
        set design scilla_vsu
        set sdc constraints/scilla_vsu_$mode.sdc
    }
    view {
        set top_netlist [readable TOP_NETLIST]
        read_liberty [readable TILE_LIB]
        read_verilog $top_netlist
        set design scilla_vsu
        set sdc constraints/scilla_vsu_$mode.sdc
    }
    tile {
        set tile_netlist [readable TILE_NETLIST]
        set tile_spef    [readable TILE_SPEF]
        read_verilog $tile_netlist
        set design vsu_tile
        set sdc constraints/vsu_tile_$mode.sdc
    }
}
if {![file readable $sdc]} { fail "no constraints for mode $mode ($sdc)" }

progress "netlists read"

# A missing module or cell must stop the run, not become an empty box.
if {[catch {link_design -no_black_boxes $design} message]} { fail "cannot link $design: $message" }
if {![sta::network_is_linked]} { fail "cannot link $design, see the errors above" }

# Every tile instance is there, as a netlist (flat) or as the tile's view (view)
if {$level ne "tile"} {
    foreach tile $tiles {
        set cell [get_cells -quiet $tile]
        if {$cell eq ""} { fail "no tile instance $tile in $design" }
        set hierarchical [get_property $cell is_hierarchical]
        if {$level eq "flat" && !$hierarchical} { fail "$tile is not read from the tile's netlist" }
        if {$level eq "view" && $hierarchical} { fail "$tile is not read as the tile's view" }
    }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one SPEF a level serves every corner. TOP_SPEF=none leaves the
# top's wires unannotated, for a top that has no layout yet.
set top_spef none
if {$level ne "tile"} { set top_spef [setting TOP_SPEF none] }
if {$top_spef ne "none" && ![file readable $top_spef]} { fail "TOP_SPEF: cannot read $top_spef" }

proc read_wires {} {
    global level top_spef tiles tile_spef
    if {$top_spef ne "none"} {
        if {[catch {read_spef $top_spef} message]} { fail "cannot read $top_spef: $message" }
    }
    if {$level eq "flat"} {
        foreach tile $tiles {
            if {[catch {read_spef -path $tile $tile_spef} message]} { fail "cannot read $tile_spef for $tile: $message" }
        }
    }
    if {$level eq "tile"} {
        if {[catch {read_spef $tile_spef} message]} { fail "cannot read $tile_spef: $message" }
    }
}

# The budgets' reference register is chosen when the constraints are read, from the clock arrivals at
# hand, so the wires are read first. Chosen before them, it left the lane inputs of run top-h19 44 ps
# worse at SS than a reference chosen on the wires. The wires are read again after the constraints, whose
# set_load on the ports is only timed right on wires read after it.
# The reference is the register nearest the mean arrival among the top's own registers, or the bare edge of
# a clock that reaches only tiles, as sign-off takes it with the tiles as hardened blocks. A view session
# finds it so (flow/top/hard_blocks.tcl) and writes it out; the flat session of the same mode and corner,
# where the tiles' registers are the netlist's own, takes that reference instead of looking it up among all.
set reference_file $out/reference_view_${mode}_${corner}.txt
if {$level eq "flat"} {
    if {![file readable $reference_file]} { fail "no budget reference from the view session ($reference_file)" }
    set channel [open $reference_file]
    set ::flat_reference {}
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength [split $line "\t"]] != 2} { fail "unparsed line in $reference_file: $line" }
        lassign [split $line "\t"] clock pin
        dict set ::flat_reference $clock [expr {$pin eq "-" ? "" : $pin}]
    }
    close $channel
    if {![dict size $::flat_reference]} { fail "no reference in $reference_file" }
    # The SDC sources the lookup ahead of its budgets; each time it has, the lookup gives the view's reference.
    proc flat_reference_lookup {command code result operation} {
        if {[file tail [lindex $command end]] ne "sdc.tcl"} return
        proc ::at_mean_arrival {clock} {
            set name [get_name [get_clocks $clock]]
            if {![dict exists $::flat_reference $name]} { error "flat_timing: the view session gave no reference for $name" }
            set pin [dict get $::flat_reference $name]
            if {$pin eq ""} { return [list -clock $name] }
            set found [get_pins -quiet $pin]
            if {$found eq ""} { error "flat_timing: no pin $pin, the reference of $name" }
            return [list -clock $name -reference_pin $found]
        }
    }
    trace add execution source leave flat_reference_lookup
}

progress linked
read_wires
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }
set_propagated_clock [all_clocks]
progress "constraints read"
read_wires

# The references taken, one line a clock: its name and the reference pin, or - for the bare edge
if {$level ne "tile"} {
    if {![array exists budget_reference] || ![array size budget_reference]} { fail "the constraints set no port budget" }
    set lines {}
    foreach clock [lsort [array names budget_reference]] {
        set words $budget_reference($clock)
        set at [lsearch $words -reference_pin]
        set pin [expr {$at < 0 ? "-" : [get_full_name [lindex $words $at+1]]}]
        if {$level eq "flat" && $pin ne [expr {[dict get $::flat_reference $clock] eq "" ? "-" : [dict get $::flat_reference $clock]}]} {
            fail "$clock counts from $pin, not from the view session's reference"
        }
        puts "flat_timing: $clock counts from [expr {$pin eq "-" ? "its bare edge" : $pin}]"
        lappend lines "$clock\t$pin"
    }
    if {$level eq "view"} {
        set channel [open $reference_file w]
        puts $channel [join $lines "\n"]
        close $channel
    }
}

progress "parasitics read"

# Annotation: every driver inside a tile, and every top driver when the top has a SPEF
# Unread inputs (ahb_hwdata bits that no register takes) drive nothing and have no wire to annotate.
proc loads {name} {
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$net eq ""} { return 0 }
    set count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { incr count }
    }
    return $count
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing_tile 0
set partial_tile 0
set missing_top  0
set kind ""
foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $pin -> partly]} {
        set kind [expr {$partly eq "" ? "whole" : "partial"}]
        continue
    }
    if {$pin eq "" || ![loads $pin]} continue
    if {$level eq "tile" || [lsearch -exact $tiles [lindex [split $pin /] 0]] >= 0} {
        if {$kind eq "whole"} { incr missing_tile } else { incr partial_tile }
    } else {
        incr missing_top
    }
}
# A tile's nets that leave through its pins stay partly unannotated while the top has no SPEF.
if {$top_spef eq "none" && $level ne "tile"} { set partial_tile 0 }
if {$level ne "view" && $missing_tile + $partial_tile} {
    fail "[expr {$missing_tile + $partial_tile}] drivers inside the tiles have no or partial parasitics"
}
if {$top_spef ne "none" && $missing_top} { fail "$missing_top top drivers have no parasitics in $top_spef" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report_file $out/$name.rpt
set report [open $report_file w]
puts $report "$name: $design in mode $mode at $corner, [string map {flat {tiles flat} view {tiles as views} tile {tile alone}} $level]"
puts $report "constraints $sdc, top wires [expr {$top_spef eq "none" ? "unannotated" : $top_spef}]"
puts $report ""

proc section {title} {
    global report
    puts $report "== $title"
}

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# Summary
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set figures [dict create setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns \
    setup_failing [sta::endpoint_violation_count max] hold_failing [sta::endpoint_violation_count min] \
    instances [sta::network_leaf_instance_count] top_unannotated $missing_top]
section summary
dict for {key value} $figures {
    if {![string is double -strict $value] || abs($value) > 1e20} { fail "$key is $value, so no path was timed" }
    puts $report [format "%-16s %12.1f" $key $value]
}

progress "timed"

# Worst paths
foreach {side title} {max setup min hold} {
    section "$title endpoints"
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -format end -digits 1]
    puts $report $text
    section "$title paths"
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1]
    puts $report $text
}

# Tile boundaries
# Every endpoint's worst path is sorted by slack once, and each path is filed by where it starts and ends:
# inside a tile (register to register of one tile), into a tile (ends in it, starts elsewhere) or out of
# a tile (starts in it, ends elsewhere). A run on views ends paths into a tile at the view's pins and starts
# those out of it at its clock pin. An endpoint whose worst path crosses a boundary hides its other paths,
# so the figures are the worst paths of their class, not of every path of it.
proc scope {name} {
    global level tiles
    if {[string first / $name] < 0} { return port }
    if {$level eq "tile"} { return tile }
    set head [lindex [split $name /] 0]
    return [expr {$head in $tiles ? $head : "top"}]
}

# The register clock pin or port that launches a path; its pins run backwards through the clock tree
proc launch_pin {path} {
    set launch ""
    foreach pin [lreverse [$path pins]] {
        if {![sta::is_clock $pin]} { return [expr {$launch eq "" ? $pin : $launch}] }
        set launch $pin
    }
    return $launch
}

if {$level eq "tile"} {
    set classes {tile inside}
} else {
    set classes {}
    foreach tile $tiles {
        lappend classes $tile into
        if {$level eq "flat"} { lappend classes $tile inside }
        lappend classes $tile out
    }
}
set wanted {}
foreach {where kind} $classes { dict set wanted [list $where $kind] 1 }

set worst {}
foreach side {max min} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
        set path [$end path]
        set finish [get_full_name [$path pin]]
        set launch [get_full_name [launch_pin $path]]
        set from [scope $launch]
        set to   [scope $finish]
        if {$from eq $to} {
            set kinds [list [list $from inside]]
        } else {
            set kinds [list [list $from out] [list $to into]]
        }
        foreach kind $kinds {
            if {![dict exists $wanted $kind] || [dict exists $found $kind]} continue
            dict set found $kind [list [ps [$end slack]] $launch $finish]
        }
        if {[dict size $found] == [dict size $wanted]} break
    }
    dict set worst $side $found
}

section boundary
puts $report [format "%-10s %-8s %10s %10s   %s" scope class setup hold "worst hold path"]
foreach {where kind} $classes {
    set setup -
    set hold  -
    set route ""
    if {[dict exists $worst max [list $where $kind]]} { set setup [lindex [dict get $worst max [list $where $kind]] 0] }
    if {[dict exists $worst min [list $where $kind]]} {
        lassign [dict get $worst min [list $where $kind]] hold launch finish
        set route "$launch -> $finish"
    }
    puts $report [format "%-10s %-8s %10s %10s   %s" $where $kind $setup $hold $route]
}

progress "boundaries reported"

# Links between pairs
# Capture mode, flat: the ring links whose ends run on two pair clocks, each direction on its own. The
# slack already takes the constraints' tester skew between the pair clocks, so the skew that a link
# tolerates is its hold slack plus that skew.
set pair_links [expr {$mode eq "capture" && $level eq "flat"}]
if {$pair_links} {
    section "pair links"
    puts $report [format "%-8s %-8s %10s %10s   %s" from to setup hold "worst hold path"]
    # Tile 2g + 1 sends east to tile 2g + 2 into its west receive pins, and that tile answers west into
    # the east receive pins. The closure's eastbound registers run on pair 1's clock and its westbound ones
    # on pair 2's, so each of its four links crosses pairs.
    set links {}
    foreach {from to} {1 2  3 4  5 6} {
        lappend links u_tile_$from u_tile_$to "u_tile_$from/east_tx_* u_tile_$to/west_rx_*"
        lappend links u_tile_$to u_tile_$from "u_tile_$to/west_tx_* u_tile_$from/east_rx_*"
    }
    lappend links u_tile_7 closure "u_tile_7/east_tx_*"  closure u_tile_0 "u_tile_0/west_rx_*"
    lappend links u_tile_0 closure "u_tile_0/west_tx_*"  closure u_tile_7 "u_tile_7/east_rx_*"
    foreach {from to through} $links {
        set pins {}
        foreach pattern $through {
            set found [get_pins -quiet $pattern]
            if {$found eq ""} { fail "no link pins $pattern" }
            lappend pins -through $found
        }
        set slacks {}
        set route ""
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay {*}$pins -group_path_count 1]
            if {![llength $paths]} { fail "no $delay path on the link from $from to $to" }
            set end [lindex $paths 0]
            set path [$end path]
            lappend slacks [ps [$end slack]]
            if {$delay eq "min"} {
                set route "[get_full_name [launch_pin $path]] -> [get_full_name [$path pin]]"
            }
        }
        puts $report [format "%-8s %-8s %10s %10s   %s" $from $to {*}$slacks $route]
    }
    progress "pair links reported"
}

# Clock arrival spread
# Functional mode only, and not on views: the spread of clk's arrival over its rising-edge registers,
# with the derates off, since they are timing margin and not part of the tree. Clock gates are no sinks.
# Each tile and the top have a line of their own, and the unit one over them all.
set spread [expr {$mode eq "func" && $level ne "view"}]
if {$spread} {
    unset_timing_derate
    set scopes {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] { if {[sta::is_clock $output]} { set gate 1 } }
        if {$gate} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e20} continue
        set full [get_full_name $pin]
        set scope [lindex [split $full /] 0]
        if {$level eq "tile"} {
            set scope tile
        } elseif {$scope ni $tiles} {
            set scope top
        }
        foreach key [list $scope unit] {
            if {![dict exists $scopes $key]} { dict set scopes $key [list 0 $arrival $full $arrival $full] }
            lassign [dict get $scopes $key] count early early_pin late late_pin
            if {$arrival < $early} { set early $arrival; set early_pin $full }
            if {$arrival > $late}  { set late $arrival;  set late_pin $full }
            dict set scopes $key [list [incr count] $early $early_pin $late $late_pin]
        }
    }
    if {![dict size $scopes]} { fail "no register of clk has a clock arrival" }
    section skew
    set skew [open $out/skew_$name.txt w]
    dict for {scope values} $scopes {
        lassign $values count early early_pin late late_pin
        set line [format "clock_spread %s %s %d %.1f %.1f %s %s" $corner $scope $count $early $late $early_pin $late_pin]
        puts $report $line
        puts $skew $line
    }
    close $skew
}
close $report

# ----------------------------------------------------------------------------
# Sections present and filled
# ----------------------------------------------------------------------------

set expected {summary {setup endpoints} {setup paths} {hold endpoints} {hold paths} boundary}
if {$spread} { lappend expected skew }
if {$pair_links} { lappend expected {pair links} }
set handle [open $report_file]
set text [read $handle]
close $handle
foreach title $expected {
    set at [string first "== $title\n" $text]
    if {$at < 0} { fail "section '$title' is missing from $report_file" }
    set body [string range $text [expr {$at + [string length "== $title\n"]}] end]
    set next [string first "\n== " $body]
    if {$next >= 0} { set body [string range $body 0 $next] }
    if {[string trim $body] eq "" || [regexp {No paths found|can't read|invalid command|wrong # args} $body]} {
        fail "section '$title' of $report_file is empty or holds an error"
    }
}

# Figures for the tables
set summary [open $out/$name.summary w]
puts $summary "level $level"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "top_wires [expr {$top_spef eq "none" ? "unannotated" : "annotated"}]"
dict for {key value} $figures { puts $summary [format "%s %.3f" $key $value] }
foreach line [regexp -all -inline -line {^\S+\s+(?:into|out|inside)\s+\S+\s+\S+} $text] {
    lassign $line scope class setup hold
    puts $summary "boundary $scope $class $setup $hold"
}
puts $summary "seconds [expr {[clock seconds] - $started}]"
close $summary
puts "flat_timing: $name done in [expr {[clock seconds] - $started}] s, setup WNS [format %.1f $setup_wns] ps, hold WNS [format %.1f $hold_wns] ps"
