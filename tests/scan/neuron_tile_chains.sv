// ============================================================================
// neuron_tile_chains.sv : stand-in tile holding only its two scan chains
// ============================================================================

// Lengths and polarities come from the tile chain report through the
// TILE_CHAIN<n>_LENGTH and TILE_CHAIN<n>_INVERTED defines. Every other
// output is unknown, so nothing downstream can pass on a tile value.
module neuron_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_in_valid,
  input  logic [63:0] rec_in_data,
  input  logic        param_valid,
  input  logic [6:0]  param_addr,
  input  logic [31:0] param_data,
  output logic        rec_out_valid,
  output logic [63:0] rec_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int LENGTH0   = `TILE_CHAIN0_LENGTH;
  localparam int LENGTH1   = `TILE_CHAIN1_LENGTH;
  localparam bit INVERTED0 = `TILE_CHAIN0_INVERTED;
  localparam bit INVERTED1 = `TILE_CHAIN1_INVERTED;

  logic [LENGTH0:0] chain0;
  logic [LENGTH1:0] chain1;

  assign chain0[0] = scan_in[0];
  assign chain1[0] = scan_in[1];

  // Shift only under scan_en, as the SDFH flops do
  always @(posedge clk) begin
    chain0[LENGTH0:1] <= scan_en === 1'b1 ? chain0[LENGTH0-1:0] : 'x;
    chain1[LENGTH1:1] <= scan_en === 1'b1 ? chain1[LENGTH1-1:0] : 'x;
  end

  assign scan_out[0]   = chain0[LENGTH0] ^ INVERTED0;
  assign scan_out[1]   = chain1[LENGTH1] ^ INVERTED1;
  assign rec_out_valid = 1'bx;
  assign rec_out_data  = 'x;

endmodule
