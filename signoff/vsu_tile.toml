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

# A link input changes no sooner than 4% of the core period (27.2 ps) after the mean clock arrival: it comes
# from the next tile's link register (clock to QN 25 ps at FF) through an inverter and the 8 um channel. The
# tx pins of every tile are held to the same floor in the functional mode.
[[timing.port]]
name      = ["east_rx_*", "west_rx_*"]
input_pct = [4, 50]

[[timing.port]]
name      = ["ctl_*"]
input_pct = [0, 50]

# A tx pin is driven by its link register through one inverter, so 70% of the period lies outside. The floor
# that the link inputs rely on holds in the functional mode; the shift clock keeps the general entry below.
[[timing.port]]
name       = ["east_tx_*", "west_tx_*"]
modes      = ["func"]
output_pct = [-4, 70]

[[timing.port]]
name       = ["east_tx_*", "west_tx_*"]
output_pct = [0, 70]

[[timing.port]]
name       = ["done_*"]
output_pct = [0, 60]

[[timing.port]]
name      = ["rst_n"]
input_pct = [0, 30]

[[timing.port]]
name      = ["tile_id*"]
input_pct = [0, 5]

[[timing.port]]
name       = ["scan_*"]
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

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ctl_desc[103]", "ctl_desc[104]"]
reason = "the element size picks the segment edge of odd slots, which at 64 lanes never differs from the even slot's, so synthesis drops it; it is read at 4 lanes per tile"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The tile is fed where the top's M7 straps cross its M6 straps: each rail's M7 straps stand 10.8 um apart,
# the two rails 5.4 um apart, over the tile's M6 straps at 5.4 um. Points lie on the M6 strap centres.
[power]
sources.VDD = [
    ["M6",   2.272,  1.977], ["M6",  13.072,  1.977], ["M6",  23.872,  1.977], ["M6",  34.672,  1.977], ["M6",  45.472,  1.977],
    ["M6",  56.272,  1.977], ["M6",  67.072,  1.977], ["M6",  77.872,  1.977], ["M6",  88.672,  1.977], ["M6",  99.472,  1.977],
    ["M6",   2.272,  7.377], ["M6",  13.072,  7.377], ["M6",  23.872,  7.377], ["M6",  34.672,  7.377], ["M6",  45.472,  7.377],
    ["M6",  56.272,  7.377], ["M6",  67.072,  7.377], ["M6",  77.872,  7.377], ["M6",  88.672,  7.377], ["M6",  99.472,  7.377],
    ["M6",   2.272, 12.777], ["M6",  13.072, 12.777], ["M6",  23.872, 12.777], ["M6",  34.672, 12.777], ["M6",  45.472, 12.777],
    ["M6",  56.272, 12.777], ["M6",  67.072, 12.777], ["M6",  77.872, 12.777], ["M6",  88.672, 12.777], ["M6",  99.472, 12.777],
    ["M6",   2.272, 18.177], ["M6",  13.072, 18.177], ["M6",  23.872, 18.177], ["M6",  34.672, 18.177], ["M6",  45.472, 18.177],
    ["M6",  56.272, 18.177], ["M6",  67.072, 18.177], ["M6",  77.872, 18.177], ["M6",  88.672, 18.177], ["M6",  99.472, 18.177],
    ["M6",   2.272, 23.577], ["M6",  13.072, 23.577], ["M6",  23.872, 23.577], ["M6",  34.672, 23.577], ["M6",  45.472, 23.577],
    ["M6",  56.272, 23.577], ["M6",  67.072, 23.577], ["M6",  77.872, 23.577], ["M6",  88.672, 23.577], ["M6",  99.472, 23.577],
    ["M6",   2.272, 28.977], ["M6",  13.072, 28.977], ["M6",  23.872, 28.977], ["M6",  34.672, 28.977], ["M6",  45.472, 28.977],
    ["M6",  56.272, 28.977], ["M6",  67.072, 28.977], ["M6",  77.872, 28.977], ["M6",  88.672, 28.977], ["M6",  99.472, 28.977],
    ["M6",   2.272, 34.377], ["M6",  13.072, 34.377], ["M6",  23.872, 34.377], ["M6",  34.672, 34.377], ["M6",  45.472, 34.377],
    ["M6",  56.272, 34.377], ["M6",  67.072, 34.377], ["M6",  77.872, 34.377], ["M6",  88.672, 34.377], ["M6",  99.472, 34.377],
    ["M6",   2.272, 39.777], ["M6",  13.072, 39.777], ["M6",  23.872, 39.777], ["M6",  34.672, 39.777], ["M6",  45.472, 39.777],
    ["M6",  56.272, 39.777], ["M6",  67.072, 39.777], ["M6",  77.872, 39.777], ["M6",  88.672, 39.777], ["M6",  99.472, 39.777],
    ["M6",   2.272, 45.177], ["M6",  13.072, 45.177], ["M6",  23.872, 45.177], ["M6",  34.672, 45.177], ["M6",  45.472, 45.177],
    ["M6",  56.272, 45.177], ["M6",  67.072, 45.177], ["M6",  77.872, 45.177], ["M6",  88.672, 45.177], ["M6",  99.472, 45.177],
    ["M6",   2.272, 50.577], ["M6",  13.072, 50.577], ["M6",  23.872, 50.577], ["M6",  34.672, 50.577], ["M6",  45.472, 50.577],
    ["M6",  56.272, 50.577], ["M6",  67.072, 50.577], ["M6",  77.872, 50.577], ["M6",  88.672, 50.577], ["M6",  99.472, 50.577],
    ["M6",   2.272, 55.977], ["M6",  13.072, 55.977], ["M6",  23.872, 55.977], ["M6",  34.672, 55.977], ["M6",  45.472, 55.977],
    ["M6",  56.272, 55.977], ["M6",  67.072, 55.977], ["M6",  77.872, 55.977], ["M6",  88.672, 55.977], ["M6",  99.472, 55.977],
    ["M6",   2.272, 61.377], ["M6",  13.072, 61.377], ["M6",  23.872, 61.377], ["M6",  34.672, 61.377], ["M6",  45.472, 61.377],
    ["M6",  56.272, 61.377], ["M6",  67.072, 61.377], ["M6",  77.872, 61.377], ["M6",  88.672, 61.377], ["M6",  99.472, 61.377],
    ["M6",   2.272, 66.777], ["M6",  13.072, 66.777], ["M6",  23.872, 66.777], ["M6",  34.672, 66.777], ["M6",  45.472, 66.777],
    ["M6",  56.272, 66.777], ["M6",  67.072, 66.777], ["M6",  77.872, 66.777], ["M6",  88.672, 66.777], ["M6",  99.472, 66.777],
    ["M6",   2.272, 72.177], ["M6",  13.072, 72.177], ["M6",  23.872, 72.177], ["M6",  34.672, 72.177], ["M6",  45.472, 72.177],
    ["M6",  56.272, 72.177], ["M6",  67.072, 72.177], ["M6",  77.872, 72.177], ["M6",  88.672, 72.177], ["M6",  99.472, 72.177],
    ["M6",   2.272, 77.577], ["M6",  13.072, 77.577], ["M6",  23.872, 77.577], ["M6",  34.672, 77.577], ["M6",  45.472, 77.577],
    ["M6",  56.272, 77.577], ["M6",  67.072, 77.577], ["M6",  77.872, 77.577], ["M6",  88.672, 77.577], ["M6",  99.472, 77.577],
    ["M6",   2.272, 82.977], ["M6",  13.072, 82.977], ["M6",  23.872, 82.977], ["M6",  34.672, 82.977], ["M6",  45.472, 82.977],
    ["M6",  56.272, 82.977], ["M6",  67.072, 82.977], ["M6",  77.872, 82.977], ["M6",  88.672, 82.977], ["M6",  99.472, 82.977],
    ["M6",   2.272, 88.377], ["M6",  13.072, 88.377], ["M6",  23.872, 88.377], ["M6",  34.672, 88.377], ["M6",  45.472, 88.377],
    ["M6",  56.272, 88.377], ["M6",  67.072, 88.377], ["M6",  77.872, 88.377], ["M6",  88.672, 88.377], ["M6",  99.472, 88.377],
    ["M6",   2.272, 93.777], ["M6",  13.072, 93.777], ["M6",  23.872, 93.777], ["M6",  34.672, 93.777], ["M6",  45.472, 93.777],
    ["M6",  56.272, 93.777], ["M6",  67.072, 93.777], ["M6",  77.872, 93.777], ["M6",  88.672, 93.777], ["M6",  99.472, 93.777],
    ["M6",   2.272, 99.177], ["M6",  13.072, 99.177], ["M6",  23.872, 99.177], ["M6",  34.672, 99.177], ["M6",  45.472, 99.177],
    ["M6",  56.272, 99.177], ["M6",  67.072, 99.177], ["M6",  77.872, 99.177], ["M6",  88.672, 99.177], ["M6",  99.472, 99.177],
]
sources.VSS = [
    ["M6",   7.672,  1.593], ["M6",  18.472,  1.593], ["M6",  29.272,  1.593], ["M6",  40.072,  1.593], ["M6",  50.872,  1.593],
    ["M6",  61.672,  1.593], ["M6",  72.472,  1.593], ["M6",  83.272,  1.593], ["M6",  94.072,  1.593], ["M6",   7.672,  6.993],
    ["M6",  18.472,  6.993], ["M6",  29.272,  6.993], ["M6",  40.072,  6.993], ["M6",  50.872,  6.993], ["M6",  61.672,  6.993],
    ["M6",  72.472,  6.993], ["M6",  83.272,  6.993], ["M6",  94.072,  6.993], ["M6",   7.672, 12.393], ["M6",  18.472, 12.393],
    ["M6",  29.272, 12.393], ["M6",  40.072, 12.393], ["M6",  50.872, 12.393], ["M6",  61.672, 12.393], ["M6",  72.472, 12.393],
    ["M6",  83.272, 12.393], ["M6",  94.072, 12.393], ["M6",   7.672, 17.793], ["M6",  18.472, 17.793], ["M6",  29.272, 17.793],
    ["M6",  40.072, 17.793], ["M6",  50.872, 17.793], ["M6",  61.672, 17.793], ["M6",  72.472, 17.793], ["M6",  83.272, 17.793],
    ["M6",  94.072, 17.793], ["M6",   7.672, 23.193], ["M6",  18.472, 23.193], ["M6",  29.272, 23.193], ["M6",  40.072, 23.193],
    ["M6",  50.872, 23.193], ["M6",  61.672, 23.193], ["M6",  72.472, 23.193], ["M6",  83.272, 23.193], ["M6",  94.072, 23.193],
    ["M6",   7.672, 28.593], ["M6",  18.472, 28.593], ["M6",  29.272, 28.593], ["M6",  40.072, 28.593], ["M6",  50.872, 28.593],
    ["M6",  61.672, 28.593], ["M6",  72.472, 28.593], ["M6",  83.272, 28.593], ["M6",  94.072, 28.593], ["M6",   7.672, 33.993],
    ["M6",  18.472, 33.993], ["M6",  29.272, 33.993], ["M6",  40.072, 33.993], ["M6",  50.872, 33.993], ["M6",  61.672, 33.993],
    ["M6",  72.472, 33.993], ["M6",  83.272, 33.993], ["M6",  94.072, 33.993], ["M6",   7.672, 39.393], ["M6",  18.472, 39.393],
    ["M6",  29.272, 39.393], ["M6",  40.072, 39.393], ["M6",  50.872, 39.393], ["M6",  61.672, 39.393], ["M6",  72.472, 39.393],
    ["M6",  83.272, 39.393], ["M6",  94.072, 39.393], ["M6",   7.672, 44.793], ["M6",  18.472, 44.793], ["M6",  29.272, 44.793],
    ["M6",  40.072, 44.793], ["M6",  50.872, 44.793], ["M6",  61.672, 44.793], ["M6",  72.472, 44.793], ["M6",  83.272, 44.793],
    ["M6",  94.072, 44.793], ["M6",   7.672, 50.193], ["M6",  18.472, 50.193], ["M6",  29.272, 50.193], ["M6",  40.072, 50.193],
    ["M6",  50.872, 50.193], ["M6",  61.672, 50.193], ["M6",  72.472, 50.193], ["M6",  83.272, 50.193], ["M6",  94.072, 50.193],
    ["M6",   7.672, 55.593], ["M6",  18.472, 55.593], ["M6",  29.272, 55.593], ["M6",  40.072, 55.593], ["M6",  50.872, 55.593],
    ["M6",  61.672, 55.593], ["M6",  72.472, 55.593], ["M6",  83.272, 55.593], ["M6",  94.072, 55.593], ["M6",   7.672, 60.993],
    ["M6",  18.472, 60.993], ["M6",  29.272, 60.993], ["M6",  40.072, 60.993], ["M6",  50.872, 60.993], ["M6",  61.672, 60.993],
    ["M6",  72.472, 60.993], ["M6",  83.272, 60.993], ["M6",  94.072, 60.993], ["M6",   7.672, 66.393], ["M6",  18.472, 66.393],
    ["M6",  29.272, 66.393], ["M6",  40.072, 66.393], ["M6",  50.872, 66.393], ["M6",  61.672, 66.393], ["M6",  72.472, 66.393],
    ["M6",  83.272, 66.393], ["M6",  94.072, 66.393], ["M6",   7.672, 71.793], ["M6",  18.472, 71.793], ["M6",  29.272, 71.793],
    ["M6",  40.072, 71.793], ["M6",  50.872, 71.793], ["M6",  61.672, 71.793], ["M6",  72.472, 71.793], ["M6",  83.272, 71.793],
    ["M6",  94.072, 71.793], ["M6",   7.672, 77.193], ["M6",  18.472, 77.193], ["M6",  29.272, 77.193], ["M6",  40.072, 77.193],
    ["M6",  50.872, 77.193], ["M6",  61.672, 77.193], ["M6",  72.472, 77.193], ["M6",  83.272, 77.193], ["M6",  94.072, 77.193],
    ["M6",   7.672, 82.593], ["M6",  18.472, 82.593], ["M6",  29.272, 82.593], ["M6",  40.072, 82.593], ["M6",  50.872, 82.593],
    ["M6",  61.672, 82.593], ["M6",  72.472, 82.593], ["M6",  83.272, 82.593], ["M6",  94.072, 82.593], ["M6",   7.672, 87.993],
    ["M6",  18.472, 87.993], ["M6",  29.272, 87.993], ["M6",  40.072, 87.993], ["M6",  50.872, 87.993], ["M6",  61.672, 87.993],
    ["M6",  72.472, 87.993], ["M6",  83.272, 87.993], ["M6",  94.072, 87.993], ["M6",   7.672, 93.393], ["M6",  18.472, 93.393],
    ["M6",  29.272, 93.393], ["M6",  40.072, 93.393], ["M6",  50.872, 93.393], ["M6",  61.672, 93.393], ["M6",  72.472, 93.393],
    ["M6",  83.272, 93.393], ["M6",  94.072, 93.393], ["M6",   7.672, 98.793], ["M6",  18.472, 98.793], ["M6",  29.272, 98.793],
    ["M6",  40.072, 98.793], ["M6",  50.872, 98.793], ["M6",  61.672, 98.793], ["M6",  72.472, 98.793], ["M6",  83.272, 98.793],
    ["M6",  94.072, 98.793],
]
