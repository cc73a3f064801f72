# ============================================================================
# dpd.toml : sign-off configuration of the dpd block
# ============================================================================
include = "signoff/dpd.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/dpd/1_synth.v"
def   = "build/dpd/6_final.def"
gds   = "build/dpd/6_final.gds"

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
# Faults
# ----------------------------------------------------------------------------
[[fault]]
name    = "band_pin_east"
build   = "python3 tests/faults/move_pin.py build/dpd/4_place.def"
command = "make check-floorplan"
says    = "FAIL  pin_sides"
needs   = ["build/dpd/1_synth.v", "build/dpd/2_floorplan.odb", "build/dpd/3_pdn.odb",
           "build/dpd/4_place.odb", "build/dpd/4_place.def"]

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/cut_chain.py build/dpd/6_final.v 0"
command = "make scan-shift"
says    = "SCAN FAIL chain 0"
needs   = ["build/dpd/6_final.v", "build/dpd/reports/5_1_scan_chains.txt"]

[[fault]]
name    = "view_pin_dropped"
build   = "python3 tests/faults/drop_view_pin.py build/dpd/views/dpd.lef"
command = "python3 scripts/check_views.py build/dpd/views build/dpd/6_final.def"
says    = "FAIL  lef_pins"
needs   = ["build/dpd/6_final.def", "build/dpd/views/dpd.lef", "build/dpd/views/dpd.gds",
           "build/dpd/views/dpd.v", "build/dpd/views/dpd.spef", "build/dpd/views/dpd_func.sdc",
           "build/dpd/views/dpd_shift.sdc", "build/dpd/views/dpd_vt_mix.txt",
           "build/dpd/views/dpd_ss.lib", "build/dpd/views/dpd_tt.lib", "build/dpd/views/dpd_ff.lib"]

[[fault]]
name    = "view_keepout_covered"
build   = "python3 tests/faults/cover_keepout.py build/dpd/views/dpd.lef"
command = "python3 scripts/check_views.py build/dpd/views build/dpd/6_final.def"
says    = "FAIL  lef_keepout"
needs   = ["build/dpd/6_final.def", "build/dpd/views/dpd.lef", "build/dpd/views/dpd.gds",
           "build/dpd/views/dpd.v", "build/dpd/views/dpd.spef", "build/dpd/views/dpd_func.sdc",
           "build/dpd/views/dpd_shift.sdc", "build/dpd/views/dpd_vt_mix.txt",
           "build/dpd/views/dpd_ss.lib", "build/dpd/views/dpd_tt.lib", "build/dpd/views/dpd_ff.lib"]

[[fault]]
name    = "grt_overflow_added"
build   = "python3 tests/faults/add_overflow.py build/dpd/reports/5_3_grt_overflow.txt"
command = "make grt-check"
says    = "FAIL grt_overflow"
needs   = ["build/dpd/reports/5_3_grt_overflow.txt"]

[[fault]]
name    = "vt_mix_low"
build   = "python3 tests/faults/lower_vt.py build/dpd/6_final.def"
command = "python3 scripts/vt_mix.py build/dpd/6_final.def --check"
says    = "FAIL  SLVT"
needs   = ["build/dpd/6_final.def"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/dpd.lef"
built     = "build/dpd/views/dpd.lef"

[[rebuilt]]
committed = "views/dpd_*.lib"
built     = "build/dpd/views/dpd_*.lib"

[[rebuilt]]
committed = "views/dpd_*.sdc"
built     = "build/dpd/views/dpd_*.sdc"

[[rebuilt]]
committed = "views/dpd_vt_mix.txt"
built     = "build/dpd/views/dpd_vt_mix.txt"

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
