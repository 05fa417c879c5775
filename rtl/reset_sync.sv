// ============================================================================
// reset_sync.sv : reset synchroniser with timed assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic stable;
  logic hold_first;
  logic hold_second;

  // Two-stage synchroniser
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // Two plain stages make the assertion synchronous as well as the release,
  // so every register of the domain sees reset on the same edge.
  always_ff @(posedge clk) begin
    hold_first  <= stable;
    hold_second <= hold_first;
  end

  // Test bypass
  assign sync_rst_n = test_mode ? async_rst_n : hold_second;

endmodule
