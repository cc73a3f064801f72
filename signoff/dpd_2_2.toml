# ============================================================================
# dpd_2_2.toml : sign-off configuration of release 2.2, mended RTL
# ============================================================================
include = "signoff/dpd_1475.limits.toml"
design  = "build/dpd_2_2/design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "build/dpd_2_2/1_synth.v"
def   = "build/dpd_2_2/6_final.def"
gds   = "build/dpd_2_2/6_final.gds"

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
sdc  = ["constraints/dpd_1475_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_1475_shift.sdc"]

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
# Power
# ----------------------------------------------------------------------------
# The grade's activity is that of the full-rate workload, both bands valid
# every 4 cycles and a composite sample in every cycle.
[power]
workload = "test=fullrate,cases=cases"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
[[fault]]
name    = "fix_cluster_removed"
build   = "python3 tests/faults/remove_cluster.py build/dpd_2_2/6_final.def"
command = "make fix-check-spares CHECK_DEF=build/dpd_2_2/6_final.def"
says    = "FAIL  place"
needs   = ["build/dpd_2_2/6_final.def", "build/dpd_2_2/4_place.def"]

[[fault]]
name    = "fix_pin_moved"
build   = "python3 tests/faults/move_pin.py build/dpd_2_2/4_place.def"
command = "make fix-check-floorplan"
says    = "FAIL  frozen_pins"
needs   = ["build/dpd_2_2/4_place.def", "build/dpd_2_2/reports/1_synth_units.txt"]

[[fault]]
name    = "fix_scan_chain_cut"
build   = "python3 tests/faults/cut_chain.py build/dpd_2_2/6_final.v 0"
command = "make fix-scan-shift"
says    = "SCAN FAIL chain 0"
needs   = ["build/dpd_2_2/6_final.v", "build/dpd_2_2/reports/5_1_scan_chains.txt"]

[[fault]]
name    = "fix_view_pin_dropped"
build   = "python3 tests/faults/drop_view_pin.py build/dpd_2_2/views/dpd.lef"
command = "python3 scripts/check_views.py build/dpd_2_2/views build/dpd_2_2/6_final.def"
says    = "FAIL  lef_pins"
needs   = ["build/dpd_2_2/6_final.def", "build/dpd_2_2/views/dpd.lef", "build/dpd_2_2/views/dpd.gds",
           "build/dpd_2_2/views/dpd.v", "build/dpd_2_2/views/dpd.spef", "build/dpd_2_2/views/dpd_func.sdc",
           "build/dpd_2_2/views/dpd_shift.sdc", "build/dpd_2_2/views/dpd_vt_mix.txt",
           "build/dpd_2_2/views/dpd_ss.lib", "build/dpd_2_2/views/dpd_tt.lib", "build/dpd_2_2/views/dpd_ff.lib"]

[[fault]]
name    = "fix_overflow_added"
build   = "python3 tests/faults/add_overflow.py build/dpd_2_2/reports/5_3_grt_overflow.txt 40"
command = "make fix-grt-check"
says    = "FAIL grt_overflow"
needs   = ["build/dpd_2_2/reports/5_3_grt_overflow.txt"]

[[fault]]
name    = "fix_vt_mix_low"
build   = "python3 tests/faults/lower_vt.py build/dpd_2_2/6_final.def"
command = "python3 scripts/vt_mix.py build/dpd_2_2/6_final.def --check"
says    = "FAIL  SLVT"
needs   = ["build/dpd_2_2/6_final.def"]

# Each patch plants one of the faults that release 2.2 mends back into the
# patched RTL copy, and the bench must fail on it.
[[fault]]
patch = "fix/faults/im3_sum_17_bits.patch"
fails = "bench"

[[fault]]
patch = "fix/faults/nco_kept_while_disabled.patch"
fails = "bench"

[[fault]]
patch = "fix/faults/table_word_reloaded_in_reset.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
# The grade is a drop-in for release 1.1: the outline and every pin, with its
# layer, shape and order, stay as release 1.0 placed them.
[frozen]
start  = "build/dpd/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is a drop-in for releases 1.1 to 2.1, so chip integration keeps the block's slot, grid and routing to its pins"

# ----------------------------------------------------------------------------
# Hand-off views of release 2.2
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views_2_2/dpd.lef"
built     = "build/dpd_2_2/views/dpd.lef"

[[rebuilt]]
committed = "views_2_2/dpd_*.lib"
built     = "build/dpd_2_2/views/dpd_*.lib"

[[rebuilt]]
committed = "views_2_2/dpd_*.sdc"
built     = "build/dpd_2_2/views/dpd_*.sdc"

[[rebuilt]]
committed = "views_2_2/dpd_vt_mix.txt"
built     = "build/dpd_2_2/views/dpd_vt_mix.txt"
