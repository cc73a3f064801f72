// ============================================================================
// dpd_capture.sv : capture trigger, sample packing and read port
// ============================================================================

module dpd_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        start,
  input  logic [7:0]  words,
  input  logic [15:0] obs_delay,
  input  logic        pair_pop,
  input  logic [15:0] pair_index,
  input  logic [1:0]  pair_band_enable,
  input  logic [31:0] ref_a,
  input  logic [31:0] ref_b,
  input  logic        dec_valid_a,
  input  logic [31:0] dec_a,
  input  logic        dec_valid_b,
  input  logic [31:0] dec_b,
  input  logic [15:0] dec_index_a,
  input  logic [15:0] dec_index_b,
  output logic        running,
  output logic [3:0]  done,
  output logic [15:0] index,
  input  logic        read,
  input  logic [10:0] read_addr,
  output logic        read_done,
  output logic [31:0] read_data
);

  // Memory 2b holds the reference of band b, memory 2b+1 its observation.
  logic        start_held;
  logic        pop_held;
  logic [1:0]  dec_valid_held;
  logic [15:0] pair_index_held;
  logic [1:0]  band_enable_held;
  logic [15:0] obs_start_held;
  logic [31:0] ref_held [2];
  logic [31:0] dec_held [2];
  logic [15:0] dec_index_held [2];

  logic        begin_capture;
  logic        armed;
  logic        trigger;
  logic        finish_all;
  logic [1:0]  waiting;
  logic [3:0]  active;
  logic [15:0] obs_start;
  logic [15:0] obs_start_now;
  logic [7:0]  last_word;

  logic [3:0]  sample_valid;
  logic [31:0] sample [4];
  logic [3:0]  first;
  logic [3:0]  store;
  logic [3:0]  last;

  logic [3:0]  mem_enable;
  logic [3:0]  mem_write;
  logic [7:0]  mem_address [4];
  logic [63:0] mem_write_data [4];
  logic [63:0] mem_read_data [4];

  logic        read_stage;
  logic [1:0]  read_memory;
  logic        read_half;

  assign running       = armed | (|waiting) | (|active);
  assign begin_capture = start_held && !running;

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------
  logic input_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_held     <= 1'b0;
      pop_held       <= 1'b0;
      dec_valid_held <= '0;
    end else begin
      start_held     <= start;
      pop_held       <= pair_pop;
      dec_valid_held <= {dec_valid_b, dec_valid_a};
    end
  end

  dpd_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (rst | start | start_held | running),
    .test_enable (test_enable),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    pair_index_held   <= pair_index;
    band_enable_held  <= pair_band_enable;
    obs_start_held    <= pair_index + obs_delay;
    ref_held[0]       <= ref_a;
    ref_held[1]       <= ref_b;
    dec_held[0]       <= dec_a;
    dec_held[1]       <= dec_b;
    dec_index_held[0] <= dec_index_a;
    dec_index_held[1] <= dec_index_b;
  end

  // --------------------------------------------------------------------------
  // Trigger
  // --------------------------------------------------------------------------
  // The first pair popped after the start names P_t. With both bands
  // disabled no pair ever pops, so the capture ends at once.
  assign trigger       = armed && pop_held && (band_enable_held != 2'b00);
  assign finish_all    = armed && (band_enable_held == 2'b00);
  assign obs_start_now = trigger ? obs_start_held : obs_start;

  logic trigger_clk;

  dpd_clock_gate u_gate_trigger (
    .clk         (clk),
    .enable      (rst | begin_capture | trigger),
    .test_enable (test_enable),
    .gclk        (trigger_clk)
  );

  always_ff @(posedge trigger_clk) begin
    if (rst) begin
      index     <= '0;
      obs_start <= '0;
      last_word <= '0;
    end else if (trigger) begin
      index     <= pair_index_held;
      obs_start <= obs_start_now;
    end else begin
      last_word <= words - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (begin_capture) begin
      armed <= 1'b1;
    end else if (trigger || finish_all) begin
      armed <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  for (genvar band = 0; band < 2; band++) begin : g_band
    assign sample_valid[2 * band]     = pop_held;
    assign sample_valid[2 * band + 1] = dec_valid_held[band];
    assign sample[2 * band]           = ref_held[band];
    assign sample[2 * band + 1]       = dec_held[band];
    assign first[2 * band]            = trigger && band_enable_held[band];
    assign first[2 * band + 1]        = (waiting[band] || first[2 * band]) && (dec_index_held[band] == obs_start_now);

    always_ff @(posedge clk) begin
      if (rst || begin_capture) begin
        waiting[band] <= 1'b0;
      end else if (store[2 * band + 1]) begin
        waiting[band] <= 1'b0;
      end else if (first[2 * band]) begin
        waiting[band] <= 1'b1;
      end
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    logic        memory_clk;
    logic [8:0]  count;
    logic [31:0] even_sample;

    assign store[memory] = sample_valid[memory] && (active[memory] || first[memory]);
    assign last[memory]  = store[memory] && count[0] && (count[8:1] == last_word);

    // A band disabled at the trigger has both memories marked done.
    always_ff @(posedge clk) begin
      if (rst) begin
        active[memory] <= 1'b0;
        done[memory]   <= 1'b0;
      end else if (begin_capture) begin
        active[memory] <= 1'b0;
        done[memory]   <= 1'b0;
      end else if (finish_all || (trigger && !band_enable_held[memory / 2])) begin
        done[memory]   <= 1'b1;
      end else if (last[memory]) begin
        active[memory] <= 1'b0;
        done[memory]   <= 1'b1;
      end else if (store[memory]) begin
        active[memory] <= 1'b1;
      end
    end

    // Sample count and the held even sample of each word
    dpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | begin_capture | store[memory]),
      .test_enable (test_enable),
      .gclk        (memory_clk)
    );

    always_ff @(posedge memory_clk) begin
      if (rst || !store[memory]) begin
        count <= '0;
      end else begin
        count <= count + 9'd1;
      end
    end

    always_ff @(posedge memory_clk) begin
      if (store[memory] && !count[0]) begin
        even_sample <= sample[memory];
      end
    end

    // Writes take the pins first; reads come only while no capture runs.
    assign mem_write[memory]      = store[memory] && count[0];
    assign mem_enable[memory]     = mem_write[memory] || (read && (read_addr[10:9] == 2'(memory)));
    assign mem_address[memory]    = mem_write[memory] ? count[8:1] : read_addr[8:1];
    assign mem_write_data[memory] = {sample[memory], even_sample};
  end

  dpd_sram_capture u_mem0 (
    .clk        (clk),
    .enable     (mem_enable[0]),
    .write      (mem_write[0]),
    .address    (mem_address[0]),
    .write_data (mem_write_data[0]),
    .read_data  (mem_read_data[0])
  );

  dpd_sram_capture u_mem1 (
    .clk        (clk),
    .enable     (mem_enable[1]),
    .write      (mem_write[1]),
    .address    (mem_address[1]),
    .write_data (mem_write_data[1]),
    .read_data  (mem_read_data[1])
  );

  dpd_sram_capture u_mem2 (
    .clk        (clk),
    .enable     (mem_enable[2]),
    .write      (mem_write[2]),
    .address    (mem_address[2]),
    .write_data (mem_write_data[2]),
    .read_data  (mem_read_data[2])
  );

  dpd_sram_capture u_mem3 (
    .clk        (clk),
    .enable     (mem_enable[3]),
    .write      (mem_write[3]),
    .address    (mem_address[3]),
    .write_data (mem_write_data[3]),
    .read_data  (mem_read_data[3])
  );

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  // Macro read data is undefined after a cycle without a read, so the
  // register loads only in the cycle after one.
  logic read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage  <= 1'b0;
      read_done   <= 1'b0;
      read_memory <= '0;
      read_half   <= 1'b0;
    end else begin
      read_stage  <= read;
      read_done   <= read_stage;
      read_memory <= read_addr[10:9];
      read_half   <= read_addr[0];
    end
  end

  dpd_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (rst | read_stage),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_data <= '0;
    end else if (read_half) begin
      read_data <= mem_read_data[read_memory][63:32];
    end else begin
      read_data <= mem_read_data[read_memory][31:0];
    end
  end

endmodule
