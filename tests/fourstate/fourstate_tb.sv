// ============================================================================
// fourstate_tb.sv : unknown outputs after reset, top and tile
// ============================================================================

// ============================================================================
// Top level
// ============================================================================

module fourstate_top_tb;

  localparam int RESET_CYCLES = 24;
  localparam int CHECK_FROM   = 16;
  localparam int RUN_CYCLES   = 400;
  localparam int READ_TIMEOUT = 40;
  localparam int PRINT_LIMIT  = 20;

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic        axi_rst_n     = 1'b1;
  logic        row_valid     = 1'b0;
  logic        row_ready;
  logic [63:0] row_data      = '0;
  logic        row_last      = 1'b0;
  logic        step_tick     = 1'b0;
  logic        spike_valid;
  logic        spike_ready   = 1'b1;
  logic [31:0] spike_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        axi_phase;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;

  neuron_engine dut (.*);

  always #5 clk = ~clk;

  // ==========================================================================
  // Output samples
  // ==========================================================================

  int cycle        = 0;
  int checked      = 0;
  int unknowns     = 0;
  int last_unknown = -1;
  int ready_cycle  = -1;
  bit checking     = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic judge(input string name, input logic [31:0] value, input bit control);
    if ($isunknown(value)) begin
      if (control) begin
        last_unknown = cycle;
      end
      if (checking) begin
        unknowns++;
        if (unknowns <= PRINT_LIMIT) begin
          $display("X %0d %s %0b", cycle, name, value);
        end
      end
    end
  endtask

  // Taken mid-cycle, once the outputs have settled after the rising edge
  always @(negedge clk) begin
    judge("row_ready",     32'(row_ready),     1'b1);
    judge("spike_valid",   32'(spike_valid),   1'b1);
    judge("axi_phase",     32'(axi_phase),     1'b1);
    judge("s_axi_awready", 32'(s_axi_awready), 1'b1);
    judge("s_axi_wready",  32'(s_axi_wready),  1'b1);
    judge("s_axi_bvalid",  32'(s_axi_bvalid),  1'b1);
    judge("s_axi_arready", 32'(s_axi_arready), 1'b1);
    judge("s_axi_rvalid",  32'(s_axi_rvalid),  1'b1);
    judge("scan_out",      32'(scan_out),      1'b1);
    if (spike_valid === 1'b1) begin
      judge("spike_data", spike_data, 1'b0);
    end
    if (s_axi_bvalid === 1'b1) begin
      judge("s_axi_bresp", 32'(s_axi_bresp), 1'b0);
    end
    if (s_axi_rvalid === 1'b1) begin
      judge("s_axi_rdata", s_axi_rdata, 1'b0);
      judge("s_axi_rresp", 32'(s_axi_rresp), 1'b0);
    end
    if (checking) begin
      checked++;
    end
    if (ready_cycle < 0 && row_ready === 1'b1) begin
      ready_cycle = cycle;
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  logic phase_seen;
  logic address_taken;
  logic data_taken;
  int   reads    = 0;
  int   timeouts = 0;

  // The handshake values just before the next AXI edge
  always @(negedge clk) begin
    phase_seen    = axi_phase;
    address_taken = s_axi_arvalid && s_axi_arready;
    data_taken    = s_axi_rvalid && s_axi_rready;
  end

  task automatic axi_edge();
    do begin
      @(posedge clk);
    end while (phase_seen !== 1'b1);
    #1;
  endtask

  task automatic register_read(input logic [11:0] address);
    int waited = 0;
    axi_edge();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    forever begin
      axi_edge();
      if (data_taken === 1'b1) begin
        reads++;
        break;
      end
      if (address_taken === 1'b1) begin
        s_axi_arvalid = 1'b0;
      end
      waited++;
      if (waited > READ_TIMEOUT) begin
        timeouts++;
        $display("TIMEOUT %0d read %03h", cycle, address);
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  localparam logic [155:0] SINGLE = {12'h04C, 12'h048, 12'h044, 12'h030, 12'h024, 12'h020, 12'h018,
                                          12'h014, 12'h010, 12'h00C, 12'h008, 12'h004, 12'h000};

  // Every register except WIN_DATA0, whose read fetches from the memories.
  // The first unanswered read ends the list, since the channel is then stuck.
  task automatic read_registers();
    for (int i = 0; i < 13 && timeouts == 0; i++) begin
      register_read(SINGLE[12*i +: 12]);
    end
    for (int block = 1; block <= 2; block++) begin
      for (int set = 0; set < 4; set++) begin
        for (int word = 0; word < 9 && timeouts == 0; word++) begin
          register_read(12'(256 * block + 64 * set + 4 * word));
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int release_cycle;

  initial begin
    // Both resets fall before the first edge, so the synchronisers take the
    // asynchronous assertion rather than a sampled low.
    #2;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;

    wait (cycle == CHECK_FROM);
    checking = 1'b1;
    wait (cycle == RESET_CYCLES);
    @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    release_cycle = cycle;

    // Reads run through the clear and the parameter copy
    repeat (8) @(posedge clk);
    read_registers();
    while (cycle < release_cycle + RUN_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    #1;

    $display("KNOWN %0d", last_unknown + 1);
    $display("READY %0d", ready_cycle);
    $display("READS %0d %0d", reads, timeouts);
    $display("END top %0d %0d %0d", checked, unknowns, cycle);
    $finish;
  end

endmodule

// ============================================================================
// Tile
// ============================================================================

module fourstate_tile_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_FROM   = 4;
  localparam int RUN_CYCLES   = 300;
  localparam int PRINT_LIMIT  = 20;

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        rec_in_valid = 1'b0;
  logic [63:0] rec_in_data  = '0;
  logic        param_valid  = 1'b0;
  logic [6:0]  param_addr   = '0;
  logic [31:0] param_data   = '0;
  logic        rec_out_valid;
  logic [63:0] rec_out_data;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [1:0]  scan_in      = '0;
  logic [1:0]  scan_out;

  neuron_tile dut (.*);

  always #5 clk = ~clk;

  // ==========================================================================
  // Output samples
  // ==========================================================================

  int cycle        = 0;
  int checked      = 0;
  int unknowns     = 0;
  int last_unknown = -1;
  bit checking     = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic judge(input string name, input logic [63:0] value, input bit control);
    if ($isunknown(value)) begin
      if (control) begin
        last_unknown = cycle;
      end
      if (checking) begin
        unknowns++;
        if (unknowns <= PRINT_LIMIT) begin
          $display("X %0d %s %0b", cycle, name, value);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    judge("rec_out_valid", 64'(rec_out_valid), 1'b1);
    judge("scan_out",      64'(scan_out),      1'b1);
    if (rec_out_valid === 1'b1) begin
      judge("rec_out_data", rec_out_data, 1'b0);
    end
    if (checking) begin
      checked++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    wait (cycle == CHECK_FROM);
    checking = 1'b1;
    wait (cycle == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;

    $display("KNOWN %0d", last_unknown + 1);
    $display("END tile %0d %0d %0d", checked, unknowns, cycle);
    $finish;
  end

endmodule
