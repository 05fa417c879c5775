// ============================================================================
// clock_divider.sv : register-bus clock at half the core rate
// ============================================================================

module clock_divider (
  input  logic clk,
  input  logic core_rst_n,
  input  logic axi_rst_core_n,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_phase
);

  logic divider;

  // The divider runs through a reset of either domain alone. While both are
  // in reset it holds the gate open, because the register block needs clock
  // edges to take its own synchronous reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n && !axi_rst_core_n) begin
      divider <= 1'b1;
    end else begin
      divider <= !divider;
    end
  end

  assign axi_phase = divider;

  clock_gate u_axi_gate (
    .clk       (clk),
    .enable    (divider),
    .scan_en   (scan_en),
    .gated_clk (axi_clk)
  );

endmodule
