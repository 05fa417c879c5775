// ============================================================================
// xorshift64.sv : 64-bit xorshift uniform source
// ============================================================================

module xorshift64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [63:0] seed,
  input  logic        draw,
  output logic [15:0] uniform
);

  // Any nonzero value will do after reset, the seed load follows every reset
  localparam logic [63:0] RESET_STATE = 64'h9e37_79b9_7f4a_7c15;

  logic [63:0] state_q;
  logic [63:0] step_a;
  logic [63:0] step_b;
  logic [63:0] step_c;
  logic        state_clk;

  // Shifts 13, 7, 17
  assign step_a = state_q ^ (state_q << 13);
  assign step_b = step_a ^ (step_a >> 7);
  assign step_c = step_b ^ (step_b << 17);

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (!rst_n | load | draw),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state_q <= RESET_STATE;
    end else if (load) begin
      state_q <= seed;
    end else begin
      state_q <= step_c;
    end
  end

  // Draw value in [1, 32768], taken from the state after the draw
  assign uniform = {1'b0, state_q[63:49]} + 16'd1;

endmodule
