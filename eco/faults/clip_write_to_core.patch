deliberate test bug: a write to CLIP_COUNT is passed to the core as a read and ends without pslverr.
The faults check of signoff/dpd_eco.toml plants it in the patched RTL copy
under build/dpd_eco/src, and the bench must fail on it. It never goes into
rtl/ or eco/rtl.patch.

--- a/build/dpd_eco/src/rtl/dpd_regs.sv
+++ b/build/dpd_eco/src/rtl/dpd_regs.sv
@@ -202,9 +202,12 @@
         core_access = pwrite;
         core_cmd    = CMD_STATUS_CLEAR;
       end
-      ADDR_STATUS, ADDR_APPLY_INDEX, ADDR_CAPTURE_INDEX, ADDR_PAIR_COUNT, ADDR_OBS_COUNT, ADDR_CLIP_COUNT: begin
+      ADDR_STATUS, ADDR_APPLY_INDEX, ADDR_CAPTURE_INDEX, ADDR_PAIR_COUNT, ADDR_OBS_COUNT: begin
         core_access = !pwrite;
       end
+      ADDR_CLIP_COUNT: begin
+        core_access = 1'b1;
+      end
       ADDR_CAP_DATA: begin
         core_access = !pwrite;
         core_wdata  = 32'(cap_addr);
