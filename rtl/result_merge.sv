// ============================================================================
// result_merge.sv : tile result beats onto the two result buses
// ============================================================================

module result_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       tile_valid,
  input  logic [7:0][63:0] tile_data,
  output logic             first_valid,
  output logic [35:0]      first_beat,
  output logic [31:0]      second_beat
);

  // A tile sends its two beats back to back and its records are at least
  // eight cycles apart, so a valid cycle after an idle one is beat 0.
  logic [7:0] valid_before;
  logic [7:0] is_first;
  logic [7:0] is_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_before <= '0;
    end else begin
      valid_before <= tile_valid;
    end
  end

  assign is_first  = tile_valid & ~valid_before;
  assign is_second = tile_valid & valid_before;

  logic [35:0] first_part  [8];
  logic [31:0] second_part [8];

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    assign first_part[tile]  = tile_data[tile][35:0] & {36{is_first[tile]}};
    assign second_part[tile] = tile_data[tile][63:32] & {32{is_second[tile]}};
  end

  always_comb begin
    first_beat  = '0;
    second_beat = '0;
    for (int tile = 0; tile < 8; tile++) begin
      first_beat  = first_beat | first_part[tile];
      second_beat = second_beat | second_part[tile];
    end
  end

  assign first_valid = |is_first;

endmodule
