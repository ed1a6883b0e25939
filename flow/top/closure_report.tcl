# ----------------------------------------------------------------------------
# closure_report.tcl : worst slack of each ring closure half
# ----------------------------------------------------------------------------

# The send half of a direction ends at its closure registers, the receive half at the end tile's link
# inputs. The two halves share two cycles, so their sum tells whether the closure fits, wherever its
# register stands.
proc closure_report {file {scene ""}} {
    global tile_master
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master} { lappend tiles [list [lindex [$inst getLocation] 0] [$inst getName]] }
    }
    set tiles [lsort -integer -index 0 $tiles]
    set west_tile [lindex $tiles 0 1]
    set east_tile [lindex $tiles end 1]
    set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]

    set report [open $file w]
    puts $report [format "%-10s %-8s %10s %10s %10s" direction field send receive sum]
    foreach {direction registers receiver} [list east u_ring_closure.east_out $west_tile/west_rx \
                                                 west u_ring_closure.west_out $east_tile/east_rx] {
        foreach field {data be hops wait} {
            set send_ends [get_pins -of_objects [get_cells -filter is_sequential ${registers}_${field}*] -filter "name==D"]
            set receive_ends [get_pins ${receiver}_${field}*]
            set slacks {}
            foreach ends [list $send_ends $receive_ends] {
                set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1 {*}$scene_option] 0]
                lappend slacks [expr {$path eq "" ? "nan" : [$path slack] * 1e12}]
            }
            lassign $slacks send receive
            puts $report [format "%-10s %-8s %10.1f %10.1f %10.1f" $direction $field $send $receive [expr {$send + $receive}]]
        }
    }
    close $report
}
