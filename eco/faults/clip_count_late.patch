deliberate test bug: CLIP_COUNT counts a clipped sample one edge after
dac_valid rises for it, where the Interface gives a lag of 0. The faults
check of signoff/dpd_eco.toml plants it in the patched RTL copy under
build/dpd_eco/src, and the clip run must fail on it. It never goes into
rtl/ or eco/rtl.patch.

--- a/build/dpd_eco/src/rtl/dpd_core_ctrl.sv
+++ b/build/dpd_eco/src/rtl/dpd_core_ctrl.sv
@@ -299,12 +299,22 @@
   // Clipped output samples
   // --------------------------------------------------------------------------
   // A clear in the cycle of a clipped sample wins, and the sample is lost.
+  logic clip_late;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_late <= 1'b0;
+    end else begin
+      clip_late <= clip;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       clip_count <= '0;
     end else if (clip_clear) begin
       clip_count <= '0;
-    end else if (clip && (clip_count != 16'hffff)) begin
+    end else if (clip_late && (clip_count != 16'hffff)) begin
       clip_count <= clip_count + 16'd1;
     end
   end
