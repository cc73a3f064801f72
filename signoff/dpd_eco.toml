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

# The count one edge late fails the clip run, where OBS_COUNT gives the
# read edge. The gap after 6,000 samples back to back fails the full-rate
# workload, the only run that reaches it.
[[fault]]
patch = "eco/faults/clip_count_late.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/dac_valid_gap.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
# The ECO starts from the release 1.0 final database. Ports, pin shapes,
# pin order, outline and every placed cell stay.
[frozen]
start = "build/dpd/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the patch removes the release cells that only fed the old logic of the changed endpoints; the list is written by make eco-except from the patch"
except = [
          "hold15053", "hold15311", "hold15352", "hold15396", "rebuffer2204", "rebuffer2206", "rebuffer2496",
          "remap9015", "remap9051", "u_core_ctrl._1486_", "u_core_ctrl._1489_", "u_core_ctrl._1490_",
          "u_core_ctrl._1491_", "u_core_ctrl._1492_", "u_core_ctrl._1493_", "u_core_ctrl._1494_",
          "u_core_ctrl._1715_", "u_core_ctrl._1716_", "u_core_ctrl._1717_", "u_core_ctrl._1718_",
          "u_core_ctrl._1719_", "u_core_ctrl._1720_", "u_core_ctrl._1721_", "u_core_ctrl._1722_",
          "u_core_ctrl._1723_", "u_core_ctrl._1724_", "u_core_ctrl._1725_", "u_core_ctrl._1726_",
          "u_core_ctrl._1727_", "u_core_ctrl._1728_", "u_core_ctrl._1729_", "u_core_ctrl._1730_",
          "u_core_ctrl._1731_", "u_core_ctrl._1732_", "u_core_ctrl._1733_", "u_core_ctrl._1734_",
          "u_core_ctrl._1735_", "u_core_ctrl._1736_", "u_core_ctrl._1737_", "u_core_ctrl._1738_",
          "u_core_ctrl._1739_", "u_core_ctrl._1740_", "u_core_ctrl._1741_", "u_core_ctrl._1742_",
          "u_core_ctrl._1743_", "u_core_ctrl._1744_", "u_core_ctrl._1745_", "u_core_ctrl._1746_",
          "u_core_ctrl._1758_", "u_core_ctrl._1770_", "u_core_ctrl._1771_", "u_core_ctrl._1772_",
          "u_core_ctrl._1773_", "u_core_ctrl._1774_", "u_core_ctrl._1775_", "u_core_ctrl._1776_",
          "u_core_ctrl._1792_", "u_core_ctrl._1793_", "u_core_ctrl._1794_", "u_core_ctrl._1795_",
          "u_core_ctrl._1796_", "u_core_ctrl._1797_", "u_core_ctrl._1798_", "u_core_ctrl._1799_",
          "u_core_ctrl._1800_", "u_core_ctrl._1844_", "u_core_ctrl._1845_", "u_core_ctrl._1846_",
          "u_core_ctrl._1847_", "u_core_ctrl._1848_", "u_core_ctrl._1849_", "u_core_ctrl._1850_",
          "u_core_ctrl._1851_", "u_core_ctrl._1852_", "u_core_ctrl._1853_", "u_core_ctrl._1854_",
          "u_core_ctrl._1855_", "u_core_ctrl._1856_", "u_core_ctrl._1857_", "u_core_ctrl._1858_",
          "u_core_ctrl._1859_", "u_core_ctrl._1860_", "u_regs._2434_", "u_regs._2435_", "u_regs._2437_",
          "u_regs._2438_", "u_regs._2439_", "u_regs._2441_", "u_regs._2442_", "u_regs._2443_",
          "u_regs._2572_", "u_regs._2578_", "u_regs._2579_", "u_regs._2580_", "u_regs._2590_",
          "u_regs._2591_", "u_regs._2592_", "u_regs._2593_", "u_regs._2594_", "u_regs._2595_",
          "u_regs._2596_", "u_regs._2597_", "u_regs._2598_", "u_regs._2599_", "u_regs._2600_",
          "u_regs._2610_", "u_regs._2620_", "u_regs._2631_"
]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# Derived in runs/eco_clip_count.rst from the change. The patch adds 380
# cells and its repair 131; the nets whose pins the patch and the repair
# change are 1,047, and global routing moves about as many neighbours. Each
# bound is the figure of the run eco_clip_count with 5% of room.
[[goal]]
figure = "cells_added"
max    = 537

[[goal]]
figure = "nets_rerouted"
max    = 2100

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views_1_1/dpd.lef"
built     = "build/dpd_eco/views/dpd.lef"

[[rebuilt]]
committed = "views_1_1/dpd_*.lib"
built     = "build/dpd_eco/views/dpd_*.lib"

[[rebuilt]]
committed = "views_1_1/dpd_*.sdc"
built     = "build/dpd_eco/views/dpd_*.sdc"

[[rebuilt]]
committed = "views_1_1/dpd_vt_mix.txt"
built     = "build/dpd_eco/views/dpd_vt_mix.txt"
