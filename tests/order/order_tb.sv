// ============================================================================
// order_tb.sv : order of concurrent host and tick requests
// ============================================================================

`timescale 1ns/1ps

module order_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_COMMAND   = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_STEP      = 12'h00C;
  localparam logic [11:0] ADDR_SEED_LO   = 12'h020;
  localparam logic [11:0] ADDR_SEED_HI   = 12'h024;
  localparam logic [11:0] ADDR_WIN_ADDR  = 12'h030;
  localparam logic [11:0] ADDR_WIN_DATA0 = 12'h040;
  localparam logic [11:0] ADDR_WIN_DATA1 = 12'h044;
  localparam logic [11:0] ADDR_WIN_DATA2 = 12'h048;
  localparam logic [11:0] ADDR_WIN_DATA3 = 12'h04C;

  localparam logic [31:0] IDENTITY = 32'h4E55_4501;
  localparam logic [31:0] APPLY    = 32'h0000_0001;
  localparam logic [31:0] RESEED   = 32'h0000_0002;

  localparam logic [31:0] PEAK_TOP    = 32'h7FFF_FFFF;
  localparam logic [31:0] PEAK_BOTTOM = 32'h8000_0000;

  localparam logic [63:0] SEED_MIX = 64'h9E37_79B9_7F4A_7C15;

  // Smallest draw u whose logarithm is at least -1.0 in s16.15. The
  // reference model gives log(12054) = -32770 and log(12055) = -32767.
  localparam int LOG_ONE_DRAW = 12055;

  // Read edge of record 0 after the start edge, and its spike latency
  localparam int FIRST_READ = 3;
  localparam int LATENCY    = 38;

  // Write completion of the second command after the first one, with a
  // master that offers each access in the cycle after the last response
  localparam int COMMAND_SPACING = 14;

  localparam int SYNC_CYCLES = 4;
  localparam int AXI_TIMEOUT = 400;
  localparam int PHASE_TIMEOUT = 6000;
  localparam int WATCHDOG_CYCLES = 120000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        axi_rst_n   = 1'b0;

  logic        row_valid   = 1'b0;
  logic        row_ready;
  logic [63:0] row_data    = '0;
  logic        row_last    = 1'b0;
  logic        step_tick   = 1'b0;

  logic        spike_valid;
  logic        spike_ready = 1'b1;
  logic [31:0] spike_data;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = 4'hF;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        axi_phase;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  neuron_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_data      (row_data),
    .row_last      (row_last),
    .step_tick     (step_tick),
    .spike_valid   (spike_valid),
    .spike_ready   (spike_ready),
    .spike_data    (spike_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_phase     (axi_phase),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  real    period_ns = 1.25;
  real    quarter_ns;
  string  test_name;
  longint edge_count = 0;
  int     errors     = 0;
  bit     started    = 1'b0;
  int     step_count = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (edge %0d)", test_name, message, edge_count);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ==========================================================================
  // Port samples
  // ==========================================================================

  // Outputs are sampled mid-cycle and used at the next rising edge
  logic        seen_axi_phase;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;
  logic        seen_spike_valid;
  logic [31:0] seen_spike_data;

  bit          word_shown      = 1'b0;
  longint      word_shown_edge = 0;

  always @(negedge clk) begin
    seen_axi_phase   = axi_phase;
    seen_awready     = s_axi_awready;
    seen_wready      = s_axi_wready;
    seen_bvalid      = s_axi_bvalid;
    seen_bresp       = s_axi_bresp;
    seen_arready     = s_axi_arready;
    seen_rvalid      = s_axi_rvalid;
    seen_rdata       = s_axi_rdata;
    seen_rresp       = s_axi_rresp;
    seen_spike_valid = spike_valid;
    seen_spike_data  = spike_data;
    if (started && spike_valid && !word_shown) begin
      word_shown      = 1'b1;
      word_shown_edge = edge_count;
    end
  end

  // ==========================================================================
  // Edge monitor
  // ==========================================================================

  bit          last_edge_axi = 1'b0;
  bit          aw_fire, w_fire, b_fire, ar_fire, r_fire;
  logic [1:0]  fire_bresp;
  logic [31:0] fire_rdata;
  logic [1:0]  fire_rresp;
  longint      tick_edge = -1;

  logic [31:0] spike_words [$];
  longint      spike_edges [$];

  always @(posedge clk) begin
    edge_count++;
    last_edge_axi = seen_axi_phase;

    aw_fire = 1'b0;
    w_fire  = 1'b0;
    b_fire  = 1'b0;
    ar_fire = 1'b0;
    r_fire  = 1'b0;
    if (last_edge_axi) begin
      aw_fire    = s_axi_awvalid && seen_awready;
      w_fire     = s_axi_wvalid && seen_wready;
      b_fire     = seen_bvalid && s_axi_bready;
      ar_fire    = s_axi_arvalid && seen_arready;
      r_fire     = seen_rvalid && s_axi_rready;
      fire_bresp = seen_bresp;
      fire_rdata = seen_rdata;
      fire_rresp = seen_rresp;
    end

    if (step_tick) tick_edge = edge_count;

    if (started && seen_spike_valid && spike_ready) begin
      spike_words.push_back(seen_spike_data);
      spike_edges.push_back(word_shown_edge);
      word_shown = 1'b0;
    end
  end

  // ==========================================================================
  // Cycle tasks
  // ==========================================================================

  task automatic next_cycle();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic next_axi_edge();
    do begin
      next_cycle();
    end while (!last_edge_axi);
  endtask

  task automatic axi_align();
    if (!(last_edge_axi && edge_count > 0)) next_axi_edge();
  endtask

  // Tick sampled at the given edge
  task automatic tick_at(input longint target);
    if (edge_count + 1 > target) begin
      fail($sformatf("tick for edge %0d comes too late", target));
      return;
    end
    while (edge_count + 1 < target) next_cycle();
    step_tick = 1'b1;
    next_cycle();
    step_tick = 1'b0;
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Edge at which both halves of the last write had been taken
  longint write_complete_edge = -1;
  longint write_answer_edge   = -1;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    int waited  = 0;
    response = 2'bxx;
    axi_align();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    forever begin
      next_axi_edge();
      if (b_fire) begin
        response          = fire_bresp;
        write_answer_edge = edge_count;
        break;
      end
      if (aw_fire) begin
        aw_done       = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done       = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if ((aw_fire || w_fire) && aw_done && w_done) write_complete_edge = edge_count;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h timed out", address));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    data     = 'x;
    response = 2'bxx;
    axi_align();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    forever begin
      next_axi_edge();
      if (r_fire) begin
        data     = fire_rdata;
        response = fire_rresp;
        break;
      end
      if (ar_fire) s_axi_arvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h timed out", address));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY) fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("%s: read of %03h answered %0d", what, address, response));
    else if (data !== expected) fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %03h answered %0d", address, response));
  endtask

  function automatic logic [11:0] stage_address(input int set_index, input int word);
    return 12'h100 + 12'(64 * set_index + 4 * word);
  endfunction

  function automatic logic [11:0] applied_address(input int set_index, input int word);
    return 12'h200 + 12'(64 * set_index + 4 * word);
  endfunction

  // Idle, no phase, no pending tick and no load due
  task automatic wait_idle();
    logic [31:0] status;
    int          polls = 0;
    forever begin
      read(ADDR_STATUS, status);
      if ((status & 32'h1F) == 32'h01) break;
      polls++;
      if (polls > 2000) begin
        fail($sformatf("engine not idle, STATUS %08h", status));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Scripted access
  // ==========================================================================

  // Each channel is offered from its own axi_clk cycle, cycle 0 being the
  // one in which the script starts. Readies are logged per cycle, and each
  // handshake under the cycle that it ends.
  localparam int SCRIPT_CYCLES = 96;

  typedef struct {
    int          aw_at;
    int          w_at;
    int          ar_at;
    int          rready_at;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [11:0] read_address;
  } script_t;

  typedef struct {
    int          aw_cycle;
    int          w_cycle;
    int          ar_cycle;
    int          r_cycle;
    int          b_cycle;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic [1:0]  bresp;
  } outcome_t;

  bit awready_log [SCRIPT_CYCLES];
  bit wready_log  [SCRIPT_CYCLES];
  bit arready_log [SCRIPT_CYCLES];

  task automatic run_script(input script_t script, output outcome_t outcome);
    int cycle = 0;
    outcome = '{aw_cycle: -1, w_cycle: -1, ar_cycle: -1, r_cycle: -1, b_cycle: -1,
                rdata: 'x, rresp: 2'bxx, bresp: 2'bxx};
    axi_align();
    s_axi_awaddr = script.write_address;
    s_axi_wdata  = script.write_data;
    s_axi_wstrb  = 4'hF;
    s_axi_araddr = script.read_address;
    while (outcome.b_cycle < 0 || outcome.r_cycle < 0) begin
      if (cycle >= SCRIPT_CYCLES) begin
        fail($sformatf("scripted access unfinished after %0d cycles", SCRIPT_CYCLES));
        break;
      end
      s_axi_awvalid = (outcome.aw_cycle < 0) && (cycle >= script.aw_at);
      s_axi_wvalid  = (outcome.w_cycle < 0) && (cycle >= script.w_at);
      s_axi_arvalid = (outcome.ar_cycle < 0) && (cycle >= script.ar_at);
      s_axi_rready  = (cycle >= script.rready_at);
      next_axi_edge();
      awready_log[cycle] = seen_awready;
      wready_log[cycle]  = seen_wready;
      arready_log[cycle] = seen_arready;
      if (aw_fire) outcome.aw_cycle = cycle;
      if (w_fire)  outcome.w_cycle  = cycle;
      if (ar_fire) outcome.ar_cycle = cycle;
      if (b_fire) begin
        outcome.b_cycle = cycle;
        outcome.bresp   = fire_bresp;
      end
      if (r_fire) begin
        outcome.r_cycle = cycle;
        outcome.rdata   = fire_rdata;
        outcome.rresp   = fire_rresp;
      end
      cycle++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
  endtask

  function automatic string ready_names(input int cycle);
    string names = "";
    if (awready_log[cycle]) names = {names, " awready"};
    if (wready_log[cycle])  names = {names, " wready"};
    if (arready_log[cycle]) names = {names, " arready"};
    return names;
  endfunction

  // Every ready 0 from the cycle after the read was taken until its response
  task automatic check_closed(input string label, input outcome_t outcome);
    if (outcome.ar_cycle < 0 || outcome.r_cycle < 0) return;
    for (int cycle = outcome.ar_cycle + 1; cycle <= outcome.r_cycle; cycle++) begin
      if (awready_log[cycle] || wready_log[cycle] || arready_log[cycle]) begin
        fail($sformatf("%s: cycle %0d:%s 1 while the read taken in cycle %0d is unanswered",
                       label, cycle, ready_names(cycle), outcome.ar_cycle));
        return;
      end
    end
  endtask

  // The ready of each write half stays 0 from its handshake to the response
  task automatic check_halves(input string label, input outcome_t outcome);
    if (outcome.b_cycle < 0) return;
    if (outcome.aw_cycle < 0 || outcome.w_cycle < 0) begin
      fail($sformatf("%s: write answered before both halves were taken", label));
      return;
    end
    if (outcome.b_cycle <= outcome.aw_cycle || outcome.b_cycle <= outcome.w_cycle)
      fail($sformatf("%s: write answered in cycle %0d, halves taken in cycles %0d and %0d",
                     label, outcome.b_cycle, outcome.aw_cycle, outcome.w_cycle));
    for (int cycle = outcome.aw_cycle + 1; cycle <= outcome.b_cycle; cycle++)
      if (awready_log[cycle]) fail($sformatf("%s: cycle %0d: awready 1 with the address held", label, cycle));
    for (int cycle = outcome.w_cycle + 1; cycle <= outcome.b_cycle; cycle++)
      if (wready_log[cycle]) fail($sformatf("%s: cycle %0d: wready 1 with the data held", label, cycle));
    if (outcome.bresp !== OKAY) fail($sformatf("%s: write answered %0d", label, outcome.bresp));
    if (outcome.r_cycle >= 0 && outcome.rresp !== OKAY) fail($sformatf("%s: read answered %0d", label, outcome.rresp));
  endtask

  // ==========================================================================
  // Memory window
  // ==========================================================================

  task automatic window_fill(input int first, input int count, input logic [127:0] word);
    write(ADDR_WIN_ADDR, 32'(first));
    write(ADDR_WIN_DATA0, word[31:0]);
    write(ADDR_WIN_DATA1, word[63:32]);
    write(ADDR_WIN_DATA2, word[95:64]);
    repeat (count) write(ADDR_WIN_DATA3, word[127:96]);
  endtask

  task automatic window_fetch(input int index, output logic [127:0] word);
    write(ADDR_WIN_ADDR, 32'(index));
    read(ADDR_WIN_DATA0, word[31:0]);
    read(ADDR_WIN_DATA1, word[63:32]);
    read(ADDR_WIN_DATA2, word[95:64]);
    read(ADDR_WIN_DATA3, word[127:96]);
  endtask

  function automatic logic [127:0] neuron_record(input int set_index);
    return {61'd0, 1'b0, 2'(set_index), 64'd0};
  endfunction

  function automatic logic [127:0] poisson_record(input int set_index);
    return {61'd0, 1'b1, 2'(set_index), 64'd0};
  endfunction

  // ==========================================================================
  // Phases on the spike port
  // ==========================================================================

  // Collects the words of the next step and checks them against the records
  // that must fire. Gives the edge of the end-of-step word, and that of the
  // word of record 0 if it fired.
  task automatic check_phase(input string label, input logic [1023:0] fires,
                             output longint first_edge, output longint end_edge);
    logic [31:0] words [$];
    logic [31:0] expected [$];
    longint      edges [$];
    int          waited = 0;
    int          ends   = -1;
    int          count;
    logic [19:0] step = 20'(step_count);
    first_edge = -1;
    end_edge   = -1;

    while (ends < 0) begin
      foreach (spike_words[k]) begin
        if (spike_words[k][31]) begin
          ends = k;
          break;
        end
      end
      if (ends >= 0) break;
      next_cycle();
      waited++;
      if (waited > PHASE_TIMEOUT) begin
        fail($sformatf("%s: no end-of-step word for step %0d", label, step_count));
        step_count++;
        return;
      end
    end
    for (int k = 0; k <= ends; k++) begin
      words.push_back(spike_words.pop_front());
      edges.push_back(spike_edges.pop_front());
    end
    step_count++;

    for (int n = 0; n < 1024; n++)
      if (fires[n]) expected.push_back({1'b0, step, 1'b0, 10'(n)});
    count = expected.size();
    expected.push_back({1'b1, step, 11'(count)});

    if (words[0] == {1'b0, step, 11'd0}) first_edge = edges[0];
    end_edge = edges[edges.size() - 1];
    if (words.size() != expected.size()) begin
      fail($sformatf("%s: step %0d sent %0d spike words, expected %0d", label, step,
                     words.size() - 1, count));
      return;
    end
    foreach (words[k]) begin
      if (words[k] !== expected[k]) begin
        fail($sformatf("%s: step %0d word %0d is %08h, expected %08h", label, step, k, words[k], expected[k]));
        return;
      end
    end
  endtask

  // Start edge of a phase from the spike word of record 0
  function automatic longint start_from_first(input longint first_edge);
    return first_edge - FIRST_READ - LATENCY;
  endfunction

  // ==========================================================================
  // Start-up
  // ==========================================================================

  task automatic startup();
    repeat (12) @(posedge clk);
    #(period_ns * 0.4);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    $asserton;
    repeat (SYNC_CYCLES + 1) @(posedge clk);
    started = 1'b1;
    next_cycle();
    wait_idle();
    expect_read(ADDR_ID, IDENTITY, "start-up");
    expect_read(ADDR_STEP, 32'd0, "start-up");
  endtask

  // ==========================================================================
  // Case: a read completes while a write waits for its other half
  // ==========================================================================

  task automatic read_during_write();
    script_t  script;
    outcome_t outcome;
    string    label;
    int       late = 12;

    for (int order = 0; order < 2; order++) begin
      label = order == 0 ? "data first" : "address first";
      script = '{aw_at: order == 0 ? late : 0, w_at: order == 0 ? 0 : late, ar_at: 1, rready_at: 0,
                 write_address: ADDR_SEED_LO, write_data: order == 0 ? 32'h1234_5678 : 32'h9ABC_DEF0,
                 read_address: ADDR_ID};
      run_script(script, outcome);

      // first half taken at once
      if (order == 0 && outcome.w_cycle != 0)
        fail($sformatf("%s: write data taken in cycle %0d, expected 0", label, outcome.w_cycle));
      if (order == 1 && outcome.aw_cycle != 0)
        fail($sformatf("%s: write address taken in cycle %0d, expected 0", label, outcome.aw_cycle));

      // read passes the half write
      if (!arready_log[1])
        fail($sformatf("%s: cycle 1: arready 0 while only one half of a write is held", label));
      if (outcome.ar_cycle != 1)
        fail($sformatf("%s: ID read taken in cycle %0d, expected 1", label, outcome.ar_cycle));
      if (outcome.r_cycle < 0 || outcome.r_cycle >= late)
        fail($sformatf("%s: ID read answered in cycle %0d, not before the other half came in cycle %0d",
                       label, outcome.r_cycle, late));
      if (outcome.rdata !== IDENTITY)
        fail($sformatf("%s: ID read gave %08h", label, outcome.rdata));
      check_closed(label, outcome);

      // other half taken when offered
      if (order == 0 && outcome.aw_cycle != late)
        fail($sformatf("%s: write address offered in cycle %0d taken in cycle %0d", label, late, outcome.aw_cycle));
      if (order == 1 && outcome.w_cycle != late)
        fail($sformatf("%s: write data offered in cycle %0d taken in cycle %0d", label, late, outcome.w_cycle));
      check_halves(label, outcome);

      expect_read(ADDR_SEED_LO, script.write_data, label);
    end
  endtask

  // ==========================================================================
  // Case: the missing half waits while a read is owed
  // ==========================================================================

  task automatic read_owed();
    script_t      script;
    outcome_t     outcome;
    string        label;
    logic [31:0]  old_value;
    logic [127:0] record_a;
    logic [127:0] record_b;
    logic [127:0] record;
    logic [31:0]  commit_word;
    int           base;

    // Register: data or address taken with the read
    for (int order = 0; order < 2; order++) begin
      label = order == 0 ? "data with read" : "address with read";
      read(ADDR_SEED_HI, old_value);
      if (order == 0 && old_value !== 32'd0) fail($sformatf("SEED_HI is %08h after reset", old_value));
      script = '{aw_at: order == 0 ? 6 : 0, w_at: order == 0 ? 0 : 6, ar_at: 0, rready_at: 20,
                 write_address: ADDR_SEED_HI, write_data: order == 0 ? 32'h0BAD_F00D : 32'hFEED_C0DE,
                 read_address: ADDR_SEED_HI};
      run_script(script, outcome);

      if (order == 0 && outcome.w_cycle != 0)
        fail($sformatf("%s: write data taken in cycle %0d, expected 0", label, outcome.w_cycle));
      if (order == 1 && outcome.aw_cycle != 0)
        fail($sformatf("%s: write address taken in cycle %0d, expected 0", label, outcome.aw_cycle));
      if (outcome.ar_cycle != 0)
        fail($sformatf("%s: read taken in cycle %0d, expected 0", label, outcome.ar_cycle));
      check_closed(label, outcome);
      if (order == 0 && outcome.aw_cycle <= outcome.r_cycle)
        fail($sformatf("%s: write address taken in cycle %0d, before the read response in cycle %0d",
                       label, outcome.aw_cycle, outcome.r_cycle));
      if (order == 1 && outcome.w_cycle <= outcome.r_cycle)
        fail($sformatf("%s: write data taken in cycle %0d, before the read response in cycle %0d",
                       label, outcome.w_cycle, outcome.r_cycle));
      if (outcome.rdata !== old_value)
        fail($sformatf("%s: SEED_HI read gave %08h, expected the old %08h", label, outcome.rdata, old_value));
      check_halves(label, outcome);
      expect_read(ADDR_SEED_HI, script.write_data, label);
    end

    // Window: commit data taken with a fetch, commit address later
    label    = "commit data with fetch";
    base     = 100;
    record_a = 128'hA3A3_0303_A2A2_0202_A1A1_0101_A0A0_0000;
    record_b = 128'hB3B3_0303_B2B2_0202_B1B1_0101_B0B0_0000;
    write(ADDR_WIN_ADDR, 32'(base));
    write(ADDR_WIN_DATA0, record_a[31:0]);
    write(ADDR_WIN_DATA1, record_a[63:32]);
    write(ADDR_WIN_DATA2, record_a[95:64]);
    write(ADDR_WIN_DATA3, record_a[127:96]);
    write(ADDR_WIN_DATA0, record_b[31:0]);
    write(ADDR_WIN_DATA1, record_b[63:32]);
    write(ADDR_WIN_DATA2, record_b[95:64]);
    write(ADDR_WIN_DATA3, record_b[127:96]);
    write(ADDR_WIN_ADDR, 32'(base));

    commit_word = 32'h5EED_0C0C;
    script = '{aw_at: 6, w_at: 0, ar_at: 0, rready_at: 20,
               write_address: ADDR_WIN_DATA3, write_data: commit_word, read_address: ADDR_WIN_DATA0};
    run_script(script, outcome);

    if (outcome.w_cycle != 0 || outcome.ar_cycle != 0)
      fail($sformatf("%s: data taken in cycle %0d and fetch in cycle %0d, expected both in 0",
                     label, outcome.w_cycle, outcome.ar_cycle));
    check_closed(label, outcome);
    if (outcome.aw_cycle <= outcome.r_cycle)
      fail($sformatf("%s: commit address taken in cycle %0d, before the fetch response in cycle %0d",
                     label, outcome.aw_cycle, outcome.r_cycle));
    if (outcome.rdata === record_b[31:0])
      fail($sformatf("%s: fetch gave %08h, the record at index %0d after the commit's increment",
                     label, outcome.rdata, base + 1));
    else if (outcome.rdata !== record_a[31:0])
      fail($sformatf("%s: fetch gave %08h, expected %08h", label, outcome.rdata, record_a[31:0]));
    check_halves(label, outcome);

    // commit of the fetched word with the new top, then the index steps
    expect_read(ADDR_WIN_ADDR, 32'(base + 1), label);
    expect_read(ADDR_WIN_DATA1, record_a[63:32], label);
    expect_read(ADDR_WIN_DATA2, record_a[95:64], label);
    window_fetch(base, record);
    if (record !== {commit_word, record_a[95:0]})
      fail($sformatf("%s: record %0d is %032h, expected %032h", label, base, record, {commit_word, record_a[95:0]}));
    window_fetch(base + 1, record);
    if (record !== record_b)
      fail($sformatf("%s: record %0d is %032h, expected %032h", label, base + 1, record, record_b));
  endtask

  // ==========================================================================
  // Case: a held APPLY or RESEED ahead of a later tick
  // ==========================================================================

  // The first command starts a load at edge E, the second completes at
  // C = E + 14 and is held by that load, and the tick is sampled at C + d.
  task automatic held_command(input string label, input logic [31:0] command, input int delay,
                              output longint complete_edge);
    longint first_edge;
    logic [1:0] response;
    bit         ticked = 1'b0;

    write(ADDR_COMMAND, APPLY);
    first_edge = write_complete_edge;

    if (command == APPLY) write(stage_address(2, 2), PEAK_BOTTOM);
    else write(ADDR_SEED_LO, seed_for(delay));

    write_complete_edge = -1;
    fork
      axi_write(ADDR_COMMAND, command, response);
      begin
        wait (write_complete_edge >= 0);
        tick_at(write_complete_edge + delay);
        ticked = 1'b1;
      end
    join
    complete_edge = write_complete_edge;

    if (response !== OKAY) fail($sformatf("%s: held command answered %0d", label, response));
    if (complete_edge - first_edge != COMMAND_SPACING)
      fail($sformatf("%s: held command completed at E+%0d, expected E+%0d", label,
                     complete_edge - first_edge, COMMAND_SPACING));
    if (!ticked || tick_edge - complete_edge != delay)
      fail($sformatf("%s: tick at C+%0d, expected C+%0d", label, tick_edge - complete_edge, delay));
    $display("note: %s: APPLY done at E=%0d, command done at C=E+%0d and answered at C+%0d, tick at C+%0d",
             label, first_edge, complete_edge - first_edge, write_answer_edge - complete_edge,
             tick_edge - complete_edge);
  endtask

  function automatic logic [31:0] seed_for(input int delay);
    return 32'h2468_ACE1 ^ (32'(delay) * 32'h0101_0101);
  endfunction

  // Every coefficient but V_peak is 0, so V stays 0 and V_peak alone
  // decides whether a neuron fires. Records 0 to 511 use set 2, which fires
  // only on the sets of the second APPLY, and the others use set 1, which
  // never fires.
  task automatic apply_held();
    int            delays [3] = '{3, 12, 24};
    string         label;
    logic [1023:0] fires;
    longint        complete_edge;
    longint        first_edge;
    longint        end_edge;

    write(stage_address(1, 2), PEAK_TOP);
    write(stage_address(2, 2), PEAK_TOP);
    write(ADDR_COMMAND, APPLY);
    wait_idle();
    window_fill(0, 512, neuron_record(2));
    window_fill(512, 512, neuron_record(1));

    fires = '0;
    fires[511:0] = '1;
    foreach (delays[trial]) begin
      label = $sformatf("APPLY held, tick at C+%0d", delays[trial]);
      write(stage_address(2, 2), PEAK_TOP);
      wait_idle();
      held_command(label, APPLY, delays[trial], complete_edge);
      check_phase(label, fires, first_edge, end_edge);
      if (first_edge >= 0)
        $display("note: %s: phase start at C+%0d, end-of-step word at C+%0d", label,
                 start_from_first(first_edge) - complete_edge, end_edge - complete_edge);
      else
        $display("note: %s: end-of-step word at C+%0d", label, end_edge - complete_edge);
      expect_read(applied_address(2, 2), PEAK_BOTTOM, label);
      wait_idle();
    end
    expect_read(ADDR_STEP, 32'(step_count), "apply_held");
  endtask

  // Records 0 to SOURCES-1 are Poisson sources of set 3 with T = 0 and a
  // mean interval of 2.0, so each fires in the first phase and draws once,
  // and fires again in the second phase only if its draw was at least 1/e.
  localparam int          SOURCES   = 64;
  localparam logic [31:0] SEED_HIGH = 32'h0051_D0E5;

  // Lane draws of the first phase after a reseed decide which sources fire
  // in the second one
  function automatic logic [1023:0] second_phase_fires(input logic [63:0] seed);
    logic [1023:0] fires = '0;
    logic [63:0]   state;
    int            draw;
    for (int lane = 0; lane < 16; lane++) begin
      state = seed ^ (SEED_MIX * 64'(lane + 1));
      if (state == '0) state = SEED_MIX;
      for (int k = 0; k < SOURCES / 16; k++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        draw = int'(state >> 49) + 1;
        fires[16 * k + lane] = (draw >= LOG_ONE_DRAW);
      end
    end
    return fires;
  endfunction

  task automatic reseed_held();
    int            delays [3] = '{3, 12, 24};
    string         label;
    logic [1023:0] all_sources;
    logic [1023:0] fires;
    longint        complete_edge;
    longint        first_edge;
    longint        end_edge;

    write(stage_address(1, 2), PEAK_TOP);
    write(stage_address(3, 8), 32'd32);
    write(ADDR_SEED_HI, SEED_HIGH);
    write(ADDR_COMMAND, APPLY);
    wait_idle();
    window_fill(SOURCES, 1024 - SOURCES, neuron_record(1));

    all_sources = '0;
    all_sources[SOURCES-1:0] = '1;
    foreach (delays[trial]) begin
      label = $sformatf("RESEED held, tick at C+%0d", delays[trial]);
      window_fill(0, SOURCES, poisson_record(3));
      wait_idle();
      held_command(label, RESEED, delays[trial], complete_edge);
      check_phase({label, ", first phase"}, all_sources, first_edge, end_edge);
      if (first_edge >= 0)
        $display("note: %s: phase start at C+%0d", label, start_from_first(first_edge) - complete_edge);

      fires = second_phase_fires({SEED_HIGH, seed_for(delays[trial])});
      $display("note: %s: %0d of %0d sources fire in the second phase", label, $countones(fires), SOURCES);
      tick_at(edge_count + 1);
      check_phase({label, ", second phase"}, fires, first_edge, end_edge);
      wait_idle();
    end
    expect_read(ADDR_STEP, 32'(step_count), "reseed_held");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    // The design's assertions judge it once the core reset has acted
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end

    fork
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, WATCHDOG_CYCLES);
        $finish;
      end
    join_none

    startup();
    case (test_name)
      "read_during_write": read_during_write();
      "read_owed":         read_owed();
      "apply_held":        apply_held();
      "reseed_held":       reseed_held();
      default:             fail("unknown test");
    endcase

    repeat (8) next_cycle();
    if (spike_words.size() != 0) fail($sformatf("%0d spike words nobody expected, first %08h",
                                                spike_words.size(), spike_words[0]));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
