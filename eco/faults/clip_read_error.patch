deliberate test bug: a read of CLIP_COUNT still ends with pslverr as an unmapped address.
The faults check of signoff/dpd_eco.toml plants it in the patched RTL copy
under build/dpd_eco/src, and the bench must fail on it. It never goes into
rtl/ or eco/rtl.patch.

--- a/build/dpd_eco/src/rtl/dpd_regs.sv
+++ b/build/dpd_eco/src/rtl/dpd_regs.sv
@@ -202,7 +202,7 @@
         core_access = pwrite;
         core_cmd    = CMD_STATUS_CLEAR;
       end
-      ADDR_STATUS, ADDR_APPLY_INDEX, ADDR_CAPTURE_INDEX, ADDR_PAIR_COUNT, ADDR_OBS_COUNT, ADDR_CLIP_COUNT: begin
+      ADDR_STATUS, ADDR_APPLY_INDEX, ADDR_CAPTURE_INDEX, ADDR_PAIR_COUNT, ADDR_OBS_COUNT: begin
         core_access = !pwrite;
       end
       ADDR_CAP_DATA: begin
