# ============================================================================
# vsu_tile.toml : sign-off configuration of the tile
# ============================================================================

include = "signoff/vsu_tile.limits.toml"
design  = "designs/vsu_tile.json"

[files]
synth = "build/vsu_tile/synth.v"
def   = "build/vsu_tile/final.def"
gds   = "build/vsu_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vsu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsu_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vsu_tile_capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets at the tile boundary (doc/plan.rst, section 6.2)
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["lane_*"]
input_pct  = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name      = ["east_rx_*", "west_rx_*", "ctl_*"]
input_pct = [0, 50]

[[timing.port]]
name       = ["east_tx_*", "west_tx_*", "done_*"]
output_pct = [0, 60]

[[timing.port]]
name      = ["rst_n"]
input_pct = [0, 30]

[[timing.port]]
name      = ["tile_id*"]
input_pct = [0, 5]

[[timing.port]]
name       = ["scan_*"]
modes      = ["shift", "capture"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
