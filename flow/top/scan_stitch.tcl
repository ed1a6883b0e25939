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

# Units
# A synchronizer's two stages form one unit, first stage ahead, so that its first stage feeds only its
# second.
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
    set domain [expr {[dict exists $fabric [string map {\\ {}} $name]] ? "fabric" : "core"}]
    dict lappend units $domain [list $x $y $members]
}

# Chains as loops
# Every scan port stands on the leg's west edge, so each chain starts and ends in the west. The core
# units are cut into one band a chain by height, each band holding its chain's share of the flops. A
# chain runs east through the lower half of its band and back west through the upper half, in columns
# that alternate up and down. Chained one after the other across the whole row, the last chain ended
# at the row's east end, and its output crossed the die through 70 buffers (run top-h14).

# Serpentine order of units in columns: west to east, or east to west
proc column_order {units width east} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set column [expr {$x / $width}]
        set rank [expr {$east ? $column : -$column}]
        lappend keyed [list $rank [expr {$column % 2 ? -$y : $y}] $unit]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set fabric_units [column_order [dict get $units fabric] $width 1]
set fabric_count 0
foreach unit $fabric_units { incr fabric_count [llength [lindex $unit 2]] }
set count $fabric_count
foreach unit [dict get $units core] { incr count [llength [lindex $unit 2]] }
if {$count > $scan_chains * $scan_chain_limit} {
    error "scan stitch: $count flops need more than $scan_chains chains of $scan_chain_limit"
}

set bands {}
set band {}
set band_size 0
set chain 0
foreach unit [lsort -integer -index 1 [lsort -integer -index 0 [dict get $units core]]] {
    set target [expr {$count / $scan_chains + ($chain < $count % $scan_chains) - ($chain == 0 ? $fabric_count : 0)}]
    if {$band_size >= $target && $chain < $scan_chains - 1} {
        lappend bands $band
        set band {}
        set band_size 0
        incr chain
    }
    lappend band $unit
    incr band_size [llength [lindex $unit 2]]
}
lappend bands $band
if {[llength $bands] != $scan_chains} { error "scan stitch: [llength $bands] bands for $scan_chains chains" }

set chain_units {}
set chain 0
foreach band $bands {
    set half [expr {[llength $band] / 2}]
    set lower [lrange $band 0 [expr {$half - 1}]]
    set upper [lrange $band $half end]
    set loop [concat [column_order $lower $width 1] [column_order $upper $width 0]]
    set ordered [lmap unit $loop { list core [lindex $unit 2] }]
    # The fabric's units follow the chain's first core unit, so that the chain's ends, which the core
    # clock times, stay on core flops, and a lockup stage stands at each crossing.
    if {$chain == 0 && [llength $fabric_units]} {
        set ordered [concat [lrange $ordered 0 0] [lmap unit $fabric_units { list fabric [lindex $unit 2] }] \
            [lrange $ordered 1 end]]
    }
    lappend chain_units $ordered
    incr chain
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
# The scan flop has only QN, so every chain inverts its data from one flop to the next.
set chain_file [open $build/scan_chains.txt w]
set lockups 0
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bit [lindex $chain_bits $chain]
    set members {}
    set domain ""
    set previous [port_net $block "$scan_in_ports\[$bit\]"]
    foreach unit [lindex $chain_units $chain] {
        lassign $unit unit_domain flops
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
    incr stitched [llength $members]

    # The source ties the scan output low until the chains exist: take the tie and its buffers away.
    set out_port [$block findBTerm "$scan_out_ports\[$bit\]"]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
        $out_port disconnect
        remove_unloaded $tied
    }
    $out_port connect $previous

    lassign [$last_flop getLocation] end_x end_y
    puts $chain_file "chain $chain $scan_in_ports\[$bit\] $scan_out_ports\[$bit\] [llength $members]"
    foreach flop $members { puts $chain_file "  [$flop getName]" }
    puts [format "scan stitch: chain %d on bit %d, %d flops, last at (%.1f, %.1f)" $chain $bit [llength $members] \
        [expr {$end_x / double($dbu)}] [expr {$end_y / double($dbu)}]]
}
close $chain_file
if {$stitched != $count} { error "scan stitch: [expr {$count - $stitched}] flops left unstitched" }

# Scan hops from the closure registers
# A closure register's QN also drives its half of the closure, whose nets are kept from repair once their
# repeaters stand. Where the next flop of its chain stands further off than a hop, the chain leaves the
# register through a buffer beside it, so that the closure does not carry the chain's wire: a 29 um hop
# from one of them gave it 158 ps from clock to output at global route (run top-h16).
set hop_buffers 0
set chain_file [open $build/scan_chains.txt]
set previous ""
foreach line [split [read $chain_file] "\n"] {
    if {[string match "chain *" $line]} { set previous ""; continue }
    set name [string trim $line]
    if {$name eq ""} continue
    set flop [$block findInst $name]
    if {$previous ne "" && [string match $scan_hop_pattern [$previous getName]]} {
        lassign [$previous getLocation] from_x from_y
        lassign [$flop getLocation] to_x to_y
        set hop [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
        if {$hop > $scan_hop_length} {
            insert_buffer -buffer_cell $scan_hop_cell -load_pins [get_pins [string map {\\ {}} $name]/SI] \
                -location [list [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}]] \
                -buffer_name scan_hop -net_name scan_hop
            incr hop_buffers
        }
    }
    set previous $flop
}
close $chain_file
puts "scan stitch: $hop_buffers scan hops from closure registers start with a buffer"
puts "scan stitch: $scan_chains top chains, $lockups lockup stage"
