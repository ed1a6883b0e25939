# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan flops in serpentine order
# Timing-driven placement may have resized scan flops, so they are found by their scan input.
# Bands of rows are walked from the north edge, where the scan ports are, alternating east and west.
set top_edge [[$block getCoreArea] yMax]
set band [expr {round($scan_band_height * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set row [expr {($top_edge - $y) / $band}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set flops [lmap flop $flops { lindex $flop 2 }]

# Balanced chains
# One chain for each scan input, so the count follows the level's SCAN_CHAINS parameter.
set scan_chains [llength [get_ports $scan_in_ports*]]
set count [llength $flops]
if {$count > $scan_chains * $scan_chain_limit} {
    error "scan stitch: $count flops need more than $scan_chains chains of $scan_chain_limit"
}

# Nets of a port and of a flop output
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan stitch: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {block flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$flop getName]_scan]
        $pin connect $net
    }
    return $net
}

# A net that nothing reads any longer goes, with the tie or buffer that drives it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} return
        set driver [$pin getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        if {![string match TIE* [[$driver getMaster] getName]] && ![string match BUF* [[$driver getMaster] getName]]} return
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unloaded $input }
}

# Stitch
# The scan flop has only QN, so every chain inverts its data from one flop to the next.
set chain_file [open $build/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set members [lrange $flops $first [expr {$first + $size - 1}]]
    incr first $size

    set previous [port_net $block "$scan_in_ports\[$chain\]"]
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop]
    }

    # The source ties the scan output low until the chains exist: take the tie and its buffers away.
    set out_port [$block findBTerm "$scan_out_ports\[$chain\]"]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
        $out_port disconnect
        remove_unloaded $tied
    }
    $out_port connect $previous

    puts $chain_file "chain $chain $scan_in_ports\[$chain\] $scan_out_ports\[$chain\] [llength $members]"
    foreach flop $members { puts $chain_file "  [$flop getName]" }
}
close $chain_file
puts "scan stitch: $count flops in $scan_chains chains of [expr {$count / $scan_chains}] to [expr {($count + $scan_chains - 1) / $scan_chains}]"
