deliberate test bug: the count passes 0xFFFF and wraps to 0.
The faults check of signoff/dpd_eco.toml plants it in the patched RTL copy
under build/dpd_eco/src, and the bench must fail on it. It never goes into
rtl/ or eco/rtl.patch.

--- a/build/dpd_eco/src/rtl/dpd_core_ctrl.sv
+++ b/build/dpd_eco/src/rtl/dpd_core_ctrl.sv
@@ -303,7 +303,7 @@
       clip_count <= '0;
     end else if (clip_clear) begin
       clip_count <= '0;
-    end else if (clip && (clip_count != 16'hffff)) begin
+    end else if (clip) begin
       clip_count <= clip_count + 16'd1;
     end
   end
