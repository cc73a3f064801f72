diff --git a/rtl/dpd.sv b/rtl/dpd.sv
index 7d11eca..470b4b0 100644
--- a/rtl/dpd.sv
+++ b/rtl/dpd.sv
@@ -165,6 +165,7 @@ module dpd #(
   logic [15:0]  pair_count;
   logic [17:0]  obs_count;
   logic         obs_pending;
+  logic         output_clip;
 
   dpd_regs #(
     .NUM_TAPS        (NUM_TAPS)
@@ -259,6 +260,7 @@ module dpd #(
     .obs_count             (obs_count),
     .obs_pending           (obs_pending),
     .event_level           (event_level),
+    .clip                  (output_clip),
     .test_enable           (test_enable)
   );
 
@@ -565,7 +567,8 @@ module dpd #(
     .sum_q       (taps_sum_q),
     .carry_q     (taps_carry_q),
     .dac_data    (dac_data),
-    .dac_valid   (dac_valid)
+    .dac_valid   (dac_valid),
+    .clip        (output_clip)
   );
 
   // ==========================================================================
diff --git a/rtl/dpd_core_ctrl.sv b/rtl/dpd_core_ctrl.sv
index 487ab1b..44711f7 100644
--- a/rtl/dpd_core_ctrl.sv
+++ b/rtl/dpd_core_ctrl.sv
@@ -11,7 +11,7 @@ module dpd_core_ctrl #(
   input  logic         req_apb,
   input  logic [3:0]   req_cmd,
   input  logic [7:0]   req_addr,
-  // Only bits 10:0 of the command data are used.
+  // Only bits 11:0 of the command data are used.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]  req_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -62,6 +62,7 @@ module dpd_core_ctrl #(
   input  logic [17:0]  obs_count,
   input  logic         obs_pending,
   output logic [2:0]   event_level,
+  input  logic         clip,
   input  logic         test_enable
 );
 
@@ -77,6 +78,7 @@ module dpd_core_ctrl #(
   localparam logic [7:0] REG_PAIR_COUNT     = 8'h20;
   localparam logic [7:0] REG_OBS_COUNT      = 8'h24;
   localparam logic [7:0] REG_CAP_DATA       = 8'h28;
+  localparam logic [7:0] REG_CLIP_COUNT     = 8'h2C;
 
   localparam int         DRAIN_WIDTH        = (DRAIN_CYCLES < 1) ? 1 : $clog2(DRAIN_CYCLES + 1);
 
@@ -95,10 +97,12 @@ module dpd_core_ctrl #(
   logic                   command_waits;
   logic [3:0]             command;
   logic [7:0]             command_addr;
-  logic [10:0]            command_data;
+  logic [11:0]            command_data;
   logic [DRAIN_WIDTH-1:0] drain_count;
   logic [15:0]            apply_index_held;
   logic [31:0]            register_value;
+  logic                   clip_clear;
+  logic [15:0]            clip_count;
 
   // --------------------------------------------------------------------------
   // Request crossing
@@ -130,7 +134,7 @@ module dpd_core_ctrl #(
   always_ff @(posedge command_clk) begin
     command               <= req_cmd;
     command_addr          <= req_addr;
-    command_data          <= req_wdata[10:0];
+    command_data          <= req_wdata[11:0];
     capture_words         <= cfg_cap_words;
     live_band_enable_next <= cfg_band_enable;
     live_freq_a_next      <= cfg_freq_a;
@@ -171,6 +175,7 @@ module dpd_core_ctrl #(
       REG_CAPTURE_INDEX: register_value = {16'd0, capture_index};
       REG_PAIR_COUNT:    register_value = {16'd0, pair_count};
       REG_OBS_COUNT:     register_value = {14'd0, obs_count};
+      REG_CLIP_COUNT:    register_value = {16'd0, clip_count};
       default:           register_value = '0;
     endcase
   end
@@ -198,6 +203,9 @@ module dpd_core_ctrl #(
     endcase
   end
 
+  // The response word and its error flag keep their values through a core
+  // reset. The APB side may already have seen the acknowledge and still take
+  // the word in the pclk cycles before it sees the reset.
   always_ff @(posedge clk) begin
     if (rst) begin
       state            <= IDLE;
@@ -207,16 +215,16 @@ module dpd_core_ctrl #(
       capture_start    <= 1'b0;
       capture_read     <= 1'b0;
       fifo_flags_clear <= '0;
+      clip_clear       <= 1'b0;
       drain_count      <= '0;
       apply_index_held <= '0;
       write_bank       <= 1'b1;
-      rsp_data         <= '0;
-      rsp_error        <= 1'b0;
     end else begin
       table_req        <= 1'b0;
       capture_start    <= 1'b0;
       capture_read     <= 1'b0;
       fifo_flags_clear <= '0;
+      clip_clear       <= 1'b0;
 
       if (respond) begin
         state     <= IDLE;
@@ -247,6 +255,7 @@ module dpd_core_ctrl #(
             end
             CMD_STATUS_CLEAR: begin
               fifo_flags_clear <= command_data[9:6];
+              clip_clear       <= command_data[11];
             end
             default: begin
               if (command_addr != REG_CAP_DATA) begin
@@ -286,6 +295,20 @@ module dpd_core_ctrl #(
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Clipped output samples
+  // --------------------------------------------------------------------------
+  // A clear in the cycle of a clipped sample wins, and the sample is lost.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_count <= '0;
+    end else if (clip_clear) begin
+      clip_count <= '0;
+    end else if (clip && (clip_count != 16'hffff)) begin
+      clip_count <= clip_count + 16'd1;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Event levels
   // --------------------------------------------------------------------------
diff --git a/rtl/dpd_output.sv b/rtl/dpd_output.sv
index 1a30010..6175310 100644
--- a/rtl/dpd_output.sv
+++ b/rtl/dpd_output.sv
@@ -16,7 +16,10 @@ module dpd_output (
 
   // DAC port
   output logic [31:0] dac_data,
-  output logic        dac_valid
+  output logic        dac_valid,
+
+  // clipped sample, one cycle ahead of dac_valid
+  output logic        clip
 );
 
   // ==========================================================================
@@ -36,6 +39,7 @@ module dpd_output (
   // ==========================================================================
 
   logic signed [25:0] rounded [2];
+  logic         [1:0] limited;
   logic        [15:0] output_r [2];
   logic               valid_output;
 
@@ -48,6 +52,8 @@ module dpd_output (
       .rounded (rounded[part])
     );
 
+    assign limited[part] = (rounded[part] > 26'sd32767) || (rounded[part] < -26'sd32768);
+
     always_ff @(posedge clk) begin
       if (rounded[part] > 26'sd32767) begin
         output_r[part] <= 16'h7fff;
@@ -86,10 +92,12 @@ module dpd_output (
       valid_sum    <= 1'b0;
       valid_output <= 1'b0;
       dac_valid    <= 1'b0;
+      clip         <= 1'b0;
     end else begin
       valid_sum    <= valid;
       valid_output <= valid_sum;
       dac_valid    <= valid_output;
+      clip         <= valid_sum && (limited != 2'b00);
     end
   end
 
diff --git a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
index ccf6914..bb5205d 100644
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -67,6 +67,7 @@ module dpd_regs #(
   localparam logic [11:0] ADDR_PAIR_COUNT    = 12'h120;
   localparam logic [11:0] ADDR_OBS_COUNT     = 12'h124;
   localparam logic [11:0] ADDR_CAP_DATA      = 12'h128;
+  localparam logic [11:0] ADDR_CLIP_COUNT    = 12'h12C;
 
   localparam logic [3:0]  CMD_APPLY          = 4'd1;
   localparam logic [3:0]  CMD_TABLE_WRITE    = 4'd2;
@@ -201,7 +202,7 @@ module dpd_regs #(
         core_access = pwrite;
         core_cmd    = CMD_STATUS_CLEAR;
       end
-      ADDR_STATUS, ADDR_APPLY_INDEX, ADDR_CAPTURE_INDEX, ADDR_PAIR_COUNT, ADDR_OBS_COUNT: begin
+      ADDR_STATUS, ADDR_APPLY_INDEX, ADDR_CAPTURE_INDEX, ADDR_PAIR_COUNT, ADDR_OBS_COUNT, ADDR_CLIP_COUNT: begin
         core_access = !pwrite;
       end
       ADDR_CAP_DATA: begin
