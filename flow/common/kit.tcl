# ----------------------------------------------------------------------------
# kit.tcl : ASAP7 views and cell choices for every level
# ----------------------------------------------------------------------------

set kit_dir  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set kit_lib  $kit_dir/lib/NLDM
set kit_lef  $kit_dir/lef

# Threshold flavours
# Synthesis and repair mix all three. SLVT must stay under 35% of the cells.
set kit_vts      {LVT RVT SLVT}
set kit_vt_tags  {LVT L RVT R SLVT SL}

# Libraries by corner
proc kit_libs {corner} {
    global kit_lib kit_vts
    set libs {}
    foreach vt $kit_vts {
        lappend libs $kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                     $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     $kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                     $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

set kit_tech_lef  $kit_lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach {vt tag} $kit_vt_tags {
    if {$vt in $kit_vts} { lappend kit_cell_lefs $kit_lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin. Scan flops come only from the scan swap, and layout may then size them.
set kit_dont_use_layout {
    *x1p*_ASAP7*  *xp*_ASAP7*
    DFFHQx4_*  DFFLQx4_*  DFFLQN*  DFFASRHQN*
    DHL*  DLL*
}
set kit_dont_use [concat $kit_dont_use_layout SDF*]

# Placement and power
set kit_site        asap7sc7p5t
set kit_row_height  0.270
set kit_tap         TAPCELL_ASAP7_75t_L
set kit_tap_pitch   25.0
set kit_tracks      $kit_dir/openRoad/make_tracks.tcl
set kit_rc          $kit_dir/setRC.tcl

# Scan twins
# The scan flop has only QN, like the plain flops that synthesis uses, so D, CLK and QN carry over.
set kit_scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Cell names: base name and threshold tag
set kit_cell_name {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$}
