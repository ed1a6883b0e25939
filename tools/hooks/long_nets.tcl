# ----------------------------------------------------------------------------
# long_nets.tcl : layer range of the top's long nets
# ----------------------------------------------------------------------------

set_net_routing -layers $::long_layers {*}$::long_nets
