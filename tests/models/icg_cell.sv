// ============================================================================
// icg_cell.sv : simulation model of the kit clock gate
// ============================================================================

// Used only by the project's own simulations; sign-off brings its own model
// of every kit cell from the Liberty files.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
