// ============================================================================
// spine_register.sv : mid-spine pipeline register bank
// ============================================================================

module spine_register #(
  parameter int FLAG_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [FLAG_WIDTH-1:0] flag_in,
  input  logic [DATA_WIDTH-1:0] data_in,
  output logic [FLAG_WIDTH-1:0] flag_out,
  output logic [DATA_WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_out <= '0;
    end else begin
      flag_out <= flag_in;
    end
  end

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
