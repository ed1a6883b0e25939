# ----------------------------------------------------------------------------
# hard_blocks.tcl : the top's hardened blocks for an OpenSTA session without the layout database
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival, which the top's
# SDC sources from the sign-off command). That lookup leaves out the clock pins of hardened blocks, which it
# finds as block masters in the layout database. OpenSTA alone has no database, so there it would count the
# tiles' clock pins among the registers, and a clock that reaches only tiles, such as shift_clk1 to
# shift_clk3 in test, would get a tile's clock pin as its reference instead of the bare clock edge. This
# file gives such a session the one block master of the top, the tile, in the form that the lookup asks of
# the database. A session that has the database keeps it.

if {[info commands ::ord::get_db] eq ""} {
    namespace eval ::ord {}
    namespace eval ::hard_blocks {
        variable masters {vsu_tile}
    }
    # One command a master, since the lookup calls each master as a command
    foreach name $::hard_blocks::masters {
        proc ::hard_blocks::master_$name {method} [format {
            switch -- $method {
                isBlock { return 1 }
                getName { return %s }
                default { error "hard_blocks: a block master has no method $method here" }
            }
        } [list $name]]
    }
    proc ::hard_blocks::library {method} {
        if {$method ne "getMasters"} { error "hard_blocks: a library has no method $method here" }
        return [lmap name $::hard_blocks::masters { string cat ::hard_blocks::master_ $name }]
    }
    proc ::hard_blocks::database {method} {
        if {$method ne "getLibs"} { error "hard_blocks: the database has no method $method here" }
        return [list ::hard_blocks::library]
    }
    proc ::ord::get_db {} { return ::hard_blocks::database }
}
