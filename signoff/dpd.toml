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
