deliberate test bug: a clipped sample at the edge of a clear is counted and the clear is lost.
The faults check of signoff/dpd_eco.toml plants it in the patched RTL copy
under build/dpd_eco/src, and the bench must fail on it. It never goes into
rtl/ or eco/rtl.patch.

--- a/build/dpd_eco/src/rtl/dpd_core_ctrl.sv
+++ b/build/dpd_eco/src/rtl/dpd_core_ctrl.sv
@@ -301,10 +301,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       clip_count <= '0;
-    end else if (clip_clear) begin
-      clip_count <= '0;
     end else if (clip && (clip_count != 16'hffff)) begin
       clip_count <= clip_count + 16'd1;
+    end else if (clip_clear) begin
+      clip_count <= '0;
     end
   end
 
