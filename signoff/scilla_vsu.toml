# ============================================================================
# scilla_vsu.toml : sign-off configuration of the top level
# ============================================================================

# The bump feeds of the top's grid are written by the grid stage (flow/top/pdn.tcl), and make ci checks that
# the committed copy equals a fresh one.
include  = ["signoff/scilla_vsu.limits.toml", "signoff/scilla_vsu_bumps.toml"]
design   = "design.json"
patience = 3

# The four pair clocks come from one tester at fixed phases, a quarter period apart in shift and together in
# capture, so the paths between them are timed and are no crossings.
related_clocks = [["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]]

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
# Inputs with no reader
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a sequential transfer is handled as a non-sequential one, so only htrans[1] tells a transfer from an idle or busy cycle"

[[allow]]
what   = "unread_input"
names  = [
    "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]",
    "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]",
    "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
    "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
    "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
    "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "the writable fields are CTRL[0] and ERROR[1:0], and a write to a counter clears it whatever its data"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_sync_reset.stage_first"]
reason = "the core reset is released through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.acknowledge_core", "u_ahb_regs.core_up", "u_ahb_regs.request_fabric",
          "u_ahb_regs.u_sync_core_up.stage_second"]
reason = "the request, acknowledge and core-up levels of the register handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.hold_index", "u_ahb_regs.hold_write", "u_ahb_regs.hold_wdata"]
reason = "the fabric holds an access's index, direction and data until the core acknowledges it, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.read_data_core"]
to     = ["u_ahb_regs.hrdata_q"]
reason = "the core holds a read value until the fabric takes it on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile_*.scan_in"]
reason = "scan data enters a flop only while scan_en is high, which the functional mode holds low"

# ----------------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------------

[[macro]]
name = "vsu_tile"
lef  = "build/vsu_tile/vsu_tile.lef"
gds  = "build/vsu_tile/final.gds"
lib  = { slow = "build/vsu_tile/vsu_tile_SS.lib", typical = "build/vsu_tile/vsu_tile_TT.lib", fast = "build/vsu_tile/vsu_tile_FF.lib" }
