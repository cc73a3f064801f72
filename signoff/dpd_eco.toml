# ============================================================================
# dpd_eco.toml : sign-off configuration of release 1.1, the ECO
# ============================================================================
include = "signoff/dpd.limits.toml"
design  = "build/dpd_eco/design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/dpd_eco/1_synth.v"
def   = "build/dpd_eco/6_final.def"
gds   = "build/dpd_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and 32 chains are stitched by location after placement, each from scan_in[i] to scan_out[i]"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "each asynchronous reset enters a two-flop synchronizer in both clock domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_request.req*", "u_core_ctrl.u_handshake.ack*", "u_core_ctrl.event_level*"]
reason = "four-phase request and acknowledge, and the core's event levels for the interrupt"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.req_cmd*", "u_regs.req_addr*", "u_regs.req_wdata*", "u_regs.cfg_*", "u_regs.g_table_word*"]
reason = "command, configuration and table word are held while the request is high and loaded in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_ctrl.rsp_data*", "u_core_ctrl.rsp_error*", "u_core_ctrl.table_wdata*"]
reason = "response data are held while the acknowledge is high and loaded in the APB domain on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each patch plants a fault of the counter or of its address in the patched
# RTL copy, and the clip run or the case checks must fail on it.
[[fault]]
patch = "eco/faults/clip_count_wraps.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clip_clear_loses.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clip_read_error.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clip_write_to_core.patch"
fails = "bench"
