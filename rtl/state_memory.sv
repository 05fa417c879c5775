// ============================================================================
// state_memory.sv : four neuron record SRAMs
// ============================================================================

module state_memory (
  input  logic         clk,
  input  logic         check_enable,

  // Phase reads
  input  logic         phase_read_enable,
  input  logic [9:0]   phase_read_index,

  // Write-back from collection
  input  logic         writeback_enable,
  input  logic [9:0]   writeback_index,
  input  logic [127:0] writeback_data,

  // Memory window
  input  logic         window_read_enable,
  input  logic         window_write_enable,
  input  logic [9:0]   window_index,
  input  logic [127:0] window_write_data,

  output logic [127:0] read_data
);

  // Record n sits in u_state(n mod 4) at word (n div 4)
  logic [9:0]   read_index;
  logic [9:0]   write_index;
  logic [127:0] write_data;
  logic         any_read;
  logic         any_write;
  logic [1:0]   read_bank_q;
  logic [3:0]   bank_read;
  logic [3:0]   bank_write;
  logic [127:0] bank_data [4];

  // ==========================================================================
  // Requests
  // ==========================================================================

  assign any_read    = phase_read_enable || window_read_enable;
  assign any_write   = writeback_enable || window_write_enable;
  assign read_index  = window_read_enable ? window_index : phase_read_index;
  assign write_index = window_write_enable ? window_index : writeback_index;
  assign write_data  = window_write_enable ? window_write_data : writeback_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    assign bank_read[bank]  = any_read && (read_index[1:0] == 2'(bank));
    assign bank_write[bank] = any_write && (write_index[1:0] == 2'(bank));
  end

  always_ff @(posedge clk) begin
    if (any_read) begin
      read_bank_q <= read_index[1:0];
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  sram_256x128 u_state0 (
    .clk           (clk),
    .check_enable  (check_enable),
    .read_enable   (bank_read[0]),
    .read_address  (read_index[9:2]),
    .write_enable  (bank_write[0]),
    .write_address (write_index[9:2]),
    .write_data    (write_data),
    .read_data     (bank_data[0])
  );

  sram_256x128 u_state1 (
    .clk           (clk),
    .check_enable  (check_enable),
    .read_enable   (bank_read[1]),
    .read_address  (read_index[9:2]),
    .write_enable  (bank_write[1]),
    .write_address (write_index[9:2]),
    .write_data    (write_data),
    .read_data     (bank_data[1])
  );

  sram_256x128 u_state2 (
    .clk           (clk),
    .check_enable  (check_enable),
    .read_enable   (bank_read[2]),
    .read_address  (read_index[9:2]),
    .write_enable  (bank_write[2]),
    .write_address (write_index[9:2]),
    .write_data    (write_data),
    .read_data     (bank_data[2])
  );

  sram_256x128 u_state3 (
    .clk           (clk),
    .check_enable  (check_enable),
    .read_enable   (bank_read[3]),
    .read_address  (read_index[9:2]),
    .write_enable  (bank_write[3]),
    .write_address (write_index[9:2]),
    .write_data    (write_data),
    .read_data     (bank_data[3])
  );

  assign read_data = bank_data[read_bank_q];

endmodule
