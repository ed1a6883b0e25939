# ----------------------------------------------------------------------------
# eco_measure.tcl : routed top's slack by end, one mode and corner
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/top/hard_blocks.tcl
set build  $::env(BUILD)
set mode   $::env(MODE)
set corner $::env(CORNER)

# Views and the routed netlist
foreach lib [kit_libs $corner] { read_liberty $lib }
read_liberty $::env(TILE_LIB)
read_verilog $build/route.v
link_design -no_black_boxes scilla_vsu

# Constraints on extracted wires
# The port budgets' reference register is looked up when the constraints are read, so the wires go first,
# and once more after the constraints, whose port loads are timed right only on wires read after them.
read_spef $build/route.spef
set ::clock_tree_built 1
read_sdc constraints/scilla_vsu_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/route.spef

# The budgets' reference of each clock, as sign-off takes it: a top register, or the bare edge of a clock
# that reaches only tiles
foreach clock [lsort [array names budget_reference]] {
    set words $budget_reference($clock)
    set at [lsearch $words -reference_pin]
    puts "eco_measure: $clock counts from [expr {$at < 0 ? {its bare edge} : [get_full_name [lindex $words $at+1]]}]"
}

# Ends within reach of an ECO
# Hold at every corner, as sign-off checks it, and setup at SS, each end once with its worst slack in ps.
# Setup is listed for every end up to the longest test period, since a port in test can take many hold
# buffers; hold ends that are not listed have more slack than the bound.
set sides [expr {$corner eq "SS" ? {min max} : {min}}]
file mkdir $build/eco
set out [open $build/eco/slack_${mode}_${corner}.tsv w]
foreach side $sides {
    set kind  [expr {$side eq "max" ? "setup" : "hold"}]
    set bound [expr {$side eq "max" ? 5000.0 : 100.0}]
    foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max $bound] {
        puts $out [format "%s\t%s\t%.2f" $kind [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
    }
}

# Hold buffers and their least delay at this corner
set side min
foreach cell [get_cells -quiet hold*] {
    set input  [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set delay 0.0
    foreach edge {rise fall} {
        set at_input  [get_property $input  arrival_${side}_$edge]
        set at_output [get_property $output arrival_${side}_$edge]
        if {[string is double -strict $at_input] && [string is double -strict $at_output]} {
            set delay [expr {max($delay, $at_output - $at_input)}]
        }
    }
    puts $out [format "buffer\t%s\t%.2f" [get_full_name $cell] $delay]
}
close $out
puts "eco_measure: $mode at $corner written"
