// ============================================================================
// scan_shift_tb.sv : scan shift through every chain, top and tile
// ============================================================================

// ============================================================================
// Shift driver
// ============================================================================

// Applies one word of the stimulus file per cycle and prints scan_out as
// sampled just before each rising edge, so output line k pairs with input
// word k.
module scan_shift_driver #(
  parameter int CHAINS = 2
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 1 << 16;
  localparam int SETTLE     = 20;

  logic [CHAINS-1:0] stream [0:MAX_CYCLES-1];
  string             stimulus;
  int                cycles;

  initial begin
    clk     = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: +stimulus=FILE and +cycles=N are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("ERROR: %0d cycles, limit %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus, stream, 0, cycles - 1);

    // Clock low first, so that every clock gate latches its scan enable
    #(SETTLE);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("OUT %0d %b", cycle, scan_out);
      scan_in = stream[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $display("OUT %0d %b", cycles, scan_out);
    $display("END %0d", cycles);
    $finish;
  end

endmodule

// ============================================================================
// Tile
// ============================================================================

module scan_shift_tile_tb;

  logic        clk;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        rec_out_valid;
  logic [63:0] rec_out_data;

  scan_shift_driver #(.CHAINS(2)) driver (.*);

  neuron_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .rec_in_valid  (1'b0),
    .rec_in_data   (64'd0),
    .param_valid   (1'b0),
    .param_addr    (7'd0),
    .param_data    (32'd0),
    .rec_out_valid (rec_out_valid),
    .rec_out_data  (rec_out_data),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule

// ============================================================================
// Top level
// ============================================================================

module scan_shift_top_tb;

  logic        clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        row_ready;
  logic        spike_valid;
  logic [31:0] spike_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        axi_phase;

  scan_shift_driver #(.CHAINS(16)) driver (.*);

  neuron_engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .row_valid     (1'b0),
    .row_ready     (row_ready),
    .row_data      (64'd0),
    .row_last      (1'b0),
    .step_tick     (1'b0),
    .spike_valid   (spike_valid),
    .spike_ready   (1'b0),
    .spike_data    (spike_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_phase     (axi_phase),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
