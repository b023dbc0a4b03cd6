# ==============================================================================
# delphinium_cdr_compact.toml
# Sign-off configuration of Delphinium-CDR in the compact outline
# ==============================================================================

include = ["signoff/delphinium_cdr_compact.limits.toml", "signoff/delphinium_cdr_compact.power.toml"]

# The level ships the RTL of ECO 1 and ECO 2 (the released RTL with
# eco/eco1_rtl.patch and eco/eco2_rtl.patch, in build/eco2/rtl), at the
# released grade's clock, so it shares the ECO level's design description.
design  = "design_eco1.json"

# The level's build folder (make OUTLINE=compact) and final stage, the flow's
# ECO database 7_eco. It is a layout of its own, from synthesis on, in the
# outline of flow/outlines.tcl; specification section 13.
[vars]
build = "build/flow_compact"
final = "7_eco"

[files]
synth = "$build/1_synth.v"
def   = "$build/$final.def"
gds   = "$build/$final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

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
