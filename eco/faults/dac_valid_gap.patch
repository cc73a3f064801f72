deliberate test bug: the DAC port valid drops for one cycle after 6,000
samples back to back, and that sample is lost. The faults check of
signoff/dpd_eco.toml plants it in the patched RTL copy under
build/dpd_eco/src, and the full-rate run must fail on it. It never goes
into rtl/ or eco/rtl.patch.

--- a/build/dpd_eco/src/rtl/dpd_output.sv
+++ b/build/dpd_eco/src/rtl/dpd_output.sv
@@ -87,17 +87,21 @@
     end
   end
 
+  logic [12:0] run_length;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       valid_sum    <= 1'b0;
       valid_output <= 1'b0;
       dac_valid    <= 1'b0;
       clip         <= 1'b0;
+      run_length   <= '0;
     end else begin
       valid_sum    <= valid;
       valid_output <= valid_sum;
-      dac_valid    <= valid_output;
+      dac_valid    <= valid_output && (run_length != 13'd6000);
       clip         <= valid_sum && (limited != 2'b00);
+      run_length   <= valid_output ? run_length + 13'd1 : '0;
     end
   end
 
