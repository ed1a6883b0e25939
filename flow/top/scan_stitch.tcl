# ----------------------------------------------------------------------------
# scan_stitch.tcl : top scan chains by clock tree and location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Top chain bits
# The tiles' chains take the low port bits, so the top's are the scan inputs that reach no tile.
set chain_bits {}
foreach port [get_ports $scan_in_ports*] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} continue
    regexp {\[(\d+)\]$} [$bterm getName] -> bit
    lappend chain_bits $bit
}
set chain_bits [lsort -integer $chain_bits]
set scan_chains [llength $chain_bits]
if {!$scan_chains} { error "scan stitch: no top scan input is free" }

# Scan flops by clock tree
# Timing-driven placement may have resized scan flops, so they are found by their scan input.
set fabric {}
foreach cell [all_registers -clock $scan_fabric_clock -cells] { dict set fabric [get_full_name $cell] 1 }
set width [expr {round($scan_column_width * $dbu)}]
lassign $scan_sync_stages sync_first sync_second

# Units in column serpentine order
# A synchronizer's two stages form one unit, first stage ahead, so that its first stage feeds only its
# second. Columns run west to east across the leg and the spine, alternately up and down.
set units {fabric {} core {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set name [$inst getName]
    if {[string first .$sync_second $name] >= 0} continue
    set members [list $inst]
    if {[string first .$sync_first $name] >= 0} {
        set partner [$block findInst [string map [list .$sync_first .$sync_second] $name]]
        if {$partner eq "NULL"} { error "scan stitch: $name has no second stage" }
        lappend members $partner
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $width}]
    set domain [expr {[dict exists $fabric [string map {\\ {}} $name]] ? "fabric" : "core"}]
    dict lappend units $domain [list $column [expr {$column % 2 ? -$y : $y}] $members]
}

# The fabric's units follow the first core unit, so that the chain's ends, which the core clock times,
# stay on core flops, and a lockup stage stands at each crossing.
set sorted {}
foreach domain {fabric core} {
    dict set sorted $domain [lmap unit [lsort -integer -index 0 [lsort -integer -index 1 [dict get $units $domain]]] {
        list $domain [lindex $unit 2]
    }]
}
set core_units [dict get $sorted core]
set ordered [concat [lrange $core_units 0 0] [dict get $sorted fabric] [lrange $core_units 1 end]]
set count 0
foreach unit $ordered { incr count [llength [lindex $unit 1]] }
set remaining $count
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

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $iterm connect $net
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

# Lockup stage
# A flop on the falling edge of the launching side's clock holds that side's last bit for half a cycle
# after its edge, so the other side's first flop cannot take the next one early, whatever the skew
# between the two trees.
# It does what a lockup latch does without adding a latch, which would slow the timing of the whole level.
proc lockup {block flop previous} {
    global scan_lockup_cell
    set stage_cell [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] scan_lockup_[$flop getName]]
    $stage_cell setLocation {*}[$flop getLocation]
    $stage_cell setPlacementStatus PLACED
    [$stage_cell findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$stage_cell findITerm D] connect $previous
    return $stage_cell
}

# Stitch
# The scan flop has only QN, so every chain inverts its data from one flop to the next. Chain sizes are
# even to one flop, and a synchronizer whose stages would be cut moves whole into the earlier chain.
set chain_file [open $build/scan_chains.txt w]
set next 0
set carried 0
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bit [lindex $chain_bits $chain]
    set size [expr {$count / $scan_chains + ($chain < $count % $scan_chains) - $carried}]
    if {$chain == $scan_chains - 1} { set size $remaining }
    set members {}
    set domain ""
    set previous [port_net $block "$scan_in_ports\[$bit\]"]
    while {$next < [llength $ordered] && [llength $members] < $size} {
        lassign [lindex $ordered $next] unit_domain flops
        incr next
        if {$domain ne "" && $domain ne $unit_domain} {
            set lockup_cell [lockup $block $last_flop $previous]
            set previous [output_net $block $lockup_cell Q]
            incr lockups
        }
        foreach flop $flops {
            [$flop findITerm SI] connect $previous
            set previous [output_net $block $flop QN]
            lappend members $flop
            set last_flop $flop
        }
        set domain $unit_domain
    }
    set carried [expr {max(0, [llength $members] - $size)}]
    incr remaining -[llength $members]

    # The source ties the scan output low until the chains exist: take the tie and its buffers away.
    set out_port [$block findBTerm "$scan_out_ports\[$bit\]"]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
        $out_port disconnect
        remove_unloaded $tied
    }
    $out_port connect $previous

    puts $chain_file "chain $chain $scan_in_ports\[$bit\] $scan_out_ports\[$bit\] [llength $members]"
    foreach flop $members { puts $chain_file "  [$flop getName]" }
    puts "scan stitch: chain $chain on bit $bit, [llength $members] flops"
}
close $chain_file
if {$next != [llength $ordered]} { error "scan stitch: [expr {[llength $ordered] - $next}] units left unstitched" }
puts "scan stitch: $scan_chains top chains, $lockups lockup stage"
