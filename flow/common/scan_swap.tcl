# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to their scan twins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm $scan_enable_port]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable
}

# Swap
# The twin has two pins more, which a master swap refuses, so each flop is made anew under its own name with
# its D, CLK and QN nets. Its scan input stays open until the chains are stitched after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $kit_cell_name [$master getName] -> base vt]} continue
    if {![dict exists $kit_scan_swap $base]} {
        if {[$master isSequential]} { incr kept }
        continue
    }
    set twin [$db findMaster [regsub ^$base [$master getName] [dict get $kit_scan_swap $base]]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $enable
    incr swapped
}
puts "scan swap: $swapped flops became scan flops, $kept other sequential cells left"
