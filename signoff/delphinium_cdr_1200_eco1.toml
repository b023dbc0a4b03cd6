# ==============================================================================
# delphinium_cdr_1200_eco1.toml
# Sign-off configuration of the 1.2 GHz grade after ECO 1 and ECO 2
# ==============================================================================

include = ["signoff/delphinium_cdr_1200_eco1.limits.toml", "signoff/delphinium_cdr.power.toml"]
design  = "design_1200_eco1.json"

# The level's build folder and final stage, the flow's ECO database 7_eco.
# It is laid out anew from synthesis in the released grade's outline, with the
# RTL of ECO 1 and ECO 2 (specification sections 12 and 15).
[vars]
build = "build/flow_1200_eco1"
final = "7_eco"

[files]
synth = "$build/1_synth.v"
def   = "$build/$final.def"
gds   = "$build/$final.gds"

# ------------------------------------------------------------------------------
# Released outline
# ------------------------------------------------------------------------------

# The released grade's final database is the start. The level keeps its
# ports, pins, pin order and outline, which are what the chip sees of it.
[frozen]
start  = "build/flow_1200/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the shipping function is laid out anew in the released grade's outline, with its pins"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "1200" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { SPEED_GRADE = "1200" }

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
vars = { SPEED_GRADE = "1200" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chain wiring, lockup latches and the TAP's scan muxes are added in the layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells SEQ from NONSEQ and BUSY from IDLE; the slave treats each pair alike, as AHB-Lite allows"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_toggle", "u_bridge.ack_toggle", "u_tap.request_q", "u_mbist_ctrl.taken_toggle"]
reason = "bridge request and acknowledge toggles, and the BIST request level and its taken toggle, each through a two-flop synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_mbist_ctrl.ack", "u_mbist_ctrl.snapshot_toggle"]
gated_by = ["u_tap.state"]
reason   = "BIST acknowledge level and status toggle into the TCK domain, each through a two-flop synchronizer that Test-Logic-Reset clears"

[[crossing]]
scheme = "reset"
from   = ["u_bridge.ahb_alive", "u_bridge.core_alive"]
reason = "each bridge half's reset state, carried to the other half by a two-flop synchronizer, holds that half in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_addr", "u_bridge.held_wdata", "u_bridge.held_write"]
reason = "the held access is taken in the core domain only after the synchronized request toggle has changed"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.result_rdata", "u_bridge.result_error"]
reason = "the held result is taken in the AHB domain only after the synchronized acknowledge toggle has changed"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.mask_q"]
reason = "the BIST macro mask is held while the request level is high and is taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.snapshot"]
reason = "the BIST status snapshot is held and taken in the TCK domain after its synchronized toggle"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage"]
modes  = ["func", "bist"]
reason = "core reset pin, through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ahb_hresetn"]
to     = ["u_ahb_reset.stage", "u_bridge.u_ahb_reset_sync.stage1"]
modes  = ["func", "bist"]
reason = "AHB reset pin, through its two-flop reset synchronizer, and through the bridge's two-flop synchronizer into the core domain, where an access whose request meets the assertion is dropped"

[[crossing]]
scheme = "reset"
from   = ["ahb_hresetn"]
to     = ["u_bridge.u_ahb_reset_sync.stage1"]
modes  = ["shift"]
reason = "in shift the tester times the AHB reset pin with ahb_hclk; it enters core_clk only through the bridge's two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
reason = "TRST clears the TAP controller, instruction register, BIST request and TDO flops asynchronously; the block requires TMS high while TRST rises, as IEEE 1149.1 provides, so each of them takes its cleared value again at the first TCK edge and the release needs no synchronizer"
