// ============================================================================
// param_store.sv : four parameter sets held in the tile
// ============================================================================

module param_store (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [1:0]            set,
  input  logic [3:0]            word,
  input  logic [31:0]           data,
  output logic [31:0]           parameters [4][9]
);

  // One clock gate per word, so a word loads only when it is written and
  // needs no hold multiplexer. The store has no reset because the top
  // writes all four sets after every core reset.
  for (genvar p = 0; p < 4; p++) begin : g_set
    for (genvar w = 0; w < 9; w++) begin : g_word
      logic word_clk;

      clock_gate u_word_gate (
        .clk       (clk),
        .enable    (write && set == 2'(p) && word == 4'(w)),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      if (w == 8) begin : g_half
        logic [15:0] value_q;

        always_ff @(posedge word_clk) begin
          value_q <= data[15:0];
        end

        // Upper half of the mean word is reserved
        assign parameters[p][w] = {16'd0, value_q};
      end else begin : g_full
        logic [31:0] value_q;

        always_ff @(posedge word_clk) begin
          value_q <= data;
        end

        assign parameters[p][w] = value_q;
      end
    end
  end

endmodule
