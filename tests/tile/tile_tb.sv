// ============================================================================
// tile_tb.sv : cycle-exact testbench of neuron_tile
// ============================================================================

module tile_tb;

  localparam int MAX_CYCLES = 16384;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        rec_in_valid;
  logic [63:0] rec_in_data;
  logic        param_valid;
  logic [6:0]  param_addr;
  logic [31:0] param_data;
  logic        rec_out_valid;
  logic [63:0] rec_out_data;
  logic [1:0]  scan_out;

  neuron_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_in_valid  (rec_in_valid),
    .rec_in_data   (rec_in_data),
    .param_valid   (param_valid),
    .param_addr    (param_addr),
    .param_data    (param_data),
    .rec_out_valid (rec_out_valid),
    .rec_out_data  (rec_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  always #5 clk = !clk;

  // Stimulus line: {rst_n, rec_in_valid, rec_in_data, param_valid, param_addr, param_data}
  // Expected line: {rec_out_valid, rec_out_data}
  logic [107:0] stimulus [MAX_CYCLES];
  logic [67:0]  expected [MAX_CYCLES];
  int           cycles;
  int           errors;
  int           beats;
  string        directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "TILE FAIL no +vectors directory");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "TILE FAIL no or bad +cycles");
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, cycles - 1);

    errors = 0;
    beats  = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Outputs of this cycle, then inputs for the next edge
      if (rst_n === 1'b1 && cycle > 2) begin
        if (rec_out_valid !== expected[cycle][64]) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: rec_out_valid %b, expected %b", cycle, rec_out_valid, expected[cycle][64]);
          end
        end else if (expected[cycle][64] && rec_out_data !== expected[cycle][63:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: rec_out_data %h, expected %h", cycle, rec_out_data, expected[cycle][63:0]);
          end
        end else if (expected[cycle][64]) begin
          beats++;
        end
      end
      if (scan_out !== 2'b00) begin
        errors++;
      end

      {rst_n, rec_in_valid, rec_in_data, param_valid, param_addr, param_data} = stimulus[cycle][105:0];
    end

    $display("tile bench: %0d cycles, %0d result beats matched, %0d errors", cycles, beats, errors);
    if (errors == 0) begin
      $display("TILE PASS");
    end else begin
      $display("TILE FAIL");
    end
    $finish;
  end

endmodule
