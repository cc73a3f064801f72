// ============================================================================
// dpd_compressor.sv : carry-save reduction of many words to a few
// ============================================================================

module dpd_compressor #(
  parameter int INPUTS  = 4,
  parameter int OUTPUTS = 2,
  parameter int WIDTH   = 40
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  operands,
  output logic [OUTPUTS-1:0][WIDTH-1:0] result
);

  // the words of result add up to the sum of operands modulo 2^WIDTH

  // ==========================================================================
  // Layer sizes
  // ==========================================================================

  function automatic int words_after(input int layers);
    int words;
    words = INPUTS;
    for (int layer = 0; layer < layers; layer++) begin
      words = (words / 3) * 2 + words % 3;
    end
    return words;
  endfunction

  function automatic int layers_needed();
    int words;
    int layers;
    words  = INPUTS;
    layers = 0;
    while (words > OUTPUTS) begin
      words  = (words / 3) * 2 + words % 3;
      layers = layers + 1;
    end
    return layers;
  endfunction

  localparam int LAYERS = layers_needed();
  localparam int LEFT   = words_after(LAYERS);

  logic [INPUTS-1:0][WIDTH-1:0] level [LAYERS+1];

  assign level[0] = operands;

  // ==========================================================================
  // Wallace layers of 3:2 counters
  // ==========================================================================

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    localparam int WORDS    = words_after(layer);
    localparam int COUNTERS = WORDS / 3;
    localparam int PASSED   = WORDS % 3;
    localparam int NEXT     = COUNTERS * 2 + PASSED;

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
      dpd_csa_3to2 #(
        .WIDTH (WIDTH)
      ) u_counter (
        .a     (level[layer][3*index]),
        .b     (level[layer][3*index+1]),
        .c     (level[layer][3*index+2]),
        .sum   (level[layer+1][2*index]),
        .carry (level[layer+1][2*index+1])
      );
    end

    for (genvar index = 0; index < PASSED; index++) begin : g_pass
      assign level[layer+1][2*COUNTERS+index] = level[layer][3*COUNTERS+index];
    end

    for (genvar index = NEXT; index < INPUTS; index++) begin : g_unused
      assign level[layer+1][index] = '0;
    end
  end

  // ==========================================================================
  // Result words
  // ==========================================================================

  for (genvar index = 0; index < OUTPUTS; index++) begin : g_result
    if (index < LEFT) begin : g_word
      assign result[index] = level[LAYERS][index];
    end else begin : g_zero
      assign result[index] = '0;
    end
  end

endmodule
