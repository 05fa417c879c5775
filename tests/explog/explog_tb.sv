// ============================================================================
// explog_tb.sv : drives the exp/log unit from a vector file
// ============================================================================

module explog_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        log_mode = 1'b0;
  logic [31:0] argument = '0;
  logic [31:0] result;
  logic [32:0] vectors [0:1048575];
  integer      count;

  explog_unit dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .start    (start),
    .log_mode (log_mode),
    .argument (argument),
    .result   (result)
  );

  always #5 clk = ~clk;

  // One operation every 30 cycles; the result register holds from cycle 21
  initial begin
    $readmemh("vectors.hex", vectors);
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count given");
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      log_mode = vectors[i][32];
      argument = vectors[i][31:0];
      start    = 1'b1;
      @(negedge clk);
      start    = 1'b0;
      repeat (27) @(negedge clk);
      $display("R %0d %08x", i, result);
    end
    $finish;
  end

endmodule
