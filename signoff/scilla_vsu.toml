# ============================================================================
# scilla_vsu.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/scilla_vsu.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/scilla_vsu/synth.v"
def   = "build/scilla_vsu/final.def"
gds   = "build/scilla_vsu/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/scilla_vsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scilla_vsu_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/scilla_vsu_capture.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------

[[macro]]
name = "vsu_tile"
lef  = "build/vsu_tile/vsu_tile.lef"
lib  = { slow = "build/vsu_tile/vsu_tile_SS.lib", typical = "build/vsu_tile/vsu_tile_TT.lib", fast = "build/vsu_tile/vsu_tile_FF.lib" }
