# ----------------------------------------------------------------------------
# finish.tcl : top fill, final views and hand-off files
# ----------------------------------------------------------------------------

source flow/top/settings.tcl
set stage_input eco
set stage final
set ::clock_tree_built 1
source flow/common/load_corners.tcl
source flow/common/report.tcl
source flow/top/closure_report.tcl
source flow/top/timing.tcl

# Tile views by corner
read_liberty -corner slow $::env(TILE_LIB)
read_liberty -corner fast $::env(TILE_LIB_FAST)
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
flow_hook constraints

set block [ord::get_db_block]
set reports $build/reports

# Row fill
# As in the tile: fillers of the neighbours' flavour, no decap cells after routing.
set fillers {}
foreach {vt tag} $kit_vt_tags { lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }
filler_placement $fillers
source flow/common/supply.tcl
check_placement

# Database, DEF and netlist
# The database is written before extraction, which drops the router's patches.
source flow/common/save.tcl
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# Parasitics
# ASAP7 has one set of extraction rules, so one file serves both corners, and each corner reads it.
# Shorts that the router left would stop the extraction. The parasitics are kept with them, and the
# shorts stand in the route stage's violation report.
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -allow_connection_faults
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
constraints_on_wires

# Timing at both corners
stage_report final
closure_report $reports/final_closure.rpt slow
report_checks -path_delay max -scenes fast -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $reports/final_setup_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > $reports/final_hold_slow.rpt
report_cell_usage -verbose > $reports/final_cells.rpt

# Clock skew and latency
# Tile pins are listed beside the top's registers. A tile's own tree adds the insertion delay of its view.
set clock_report [open $reports/final_clock_pins.rpt w]
puts $clock_report [format "%-16s %10s %10s" pin late_ss early_ff]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$tile_master"] -filter "name==clk"] {
    puts $clock_report [format "%-16s %10.1f %10.1f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
foreach clock {clk hclk} {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_master} continue
        lappend late  [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    puts $clock_report [format "%-16s %10.1f %10.1f  least, %d register pins" "$clock registers" \
        [lindex $late 0] [lindex $early 0] [llength $late]]
    puts $clock_report [format "%-16s %10.1f %10.1f  mean" "" \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
    puts $clock_report [format "%-16s %10.1f %10.1f  most" "" [lindex $late end] [lindex $early end]]
}
close $clock_report
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 -include_internal_latency > $reports/final_skew_$scene.rpt
    report_clock_latency -scenes $scene -digits 1 -include_internal_latency > $reports/final_latency_$scene.rpt
}
flow_hook final

# Scan chains of the final netlist
# Each top chain is traced from its scan input through the buffers that repair put in, the lockup stage
# included, to its scan output, in the format of the stitch stage's list. Tile chains pass the top on
# their own ports and are listed in the tile's build.
proc scan_next {net} {
    global scan_in_ports scan_out_ports
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[$inst isBlock]} {
            if {[string match $scan_in_ports* $pin]} { lappend found [list block $inst] }
        } elseif {$pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            lappend found {*}[scan_next [[$inst findITerm Q] getNet]]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[scan_next [[$inst findITerm Y] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match $scan_out_ports* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    return $found
}

set scan_bits {}
foreach port [get_ports $scan_in_ports*] {
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    lappend scan_bits $bit
}
set chain_file [open $build/final_scan_chains.txt w]
set top_chains 0
foreach bit [lsort -integer $scan_bits] {
    set name "$scan_in_ports\[$bit\]"
    set flops {}
    set next [scan_next [[$block findBTerm $name] getNet]]
    while {1} {
        if {[llength $next] != 1} { error "finish: scan chain from $name forks or breaks after [llength $flops] flops" }
        lassign [lindex $next 0] kind object
        if {$kind ne "flop"} break
        lappend flops [$object getName]
        set next [scan_next [[$object findITerm QN] getNet]]
    }
    if {$kind eq "block"} continue
    if {[$object getName] ne "$scan_out_ports\[$bit\]"} { error "finish: scan chain from $name ends on [$object getName]" }
    puts $chain_file "chain $top_chains $name [$object getName] [llength $flops]"
    foreach flop $flops { puts $chain_file "  $flop" }
    incr top_chains
}
close $chain_file
puts "finish: $top_chains top scan chains traced"

# Hand-off constraints
# The functional mode as signed off, with the enable held low, the tree built and port budgets on the
# registers' mean arrival. The flow's false path from the free enable stays in the session and is written
# too, and it matches no path once the enable is constant.
set scan_en_free 0
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc $build/final.sdc
