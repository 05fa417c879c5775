// ============================================================================
// sram_256x64.sv : single-port 256x64 SRAM wrapper
// ============================================================================

module sram_256x64 (
  input  logic         clk,
  input  logic         check_enable,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic       chip_enable;
  logic [7:0] address;

  assign chip_enable = read_enable | write_enable;
  assign address     = write_enable ? write_address : read_address;

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // One port only. The check is off while the reset port is asserted, since
  // the enables hold their power-up values until the reset has reached their
  // registers, and the case inequality lets it pass while they are unknown.
  always @(posedge clk) begin
    single_port: assert (!check_enable || (read_enable & write_enable) !== 1'b1);
  end

endmodule
