// ============================================================================
// neuron_engine_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module neuron_engine_tb;

  // ==========================================================================
  // Command set
  // ==========================================================================

  localparam int          COMMAND_DEPTH = 32768;
  localparam int          DATA_DEPTH    = 16384;
  localparam logic [31:0] CASE_MAGIC    = 32'h4E45_4231;

  localparam logic [7:0] OP_HEADER     = 8'h01;
  localparam logic [7:0] OP_RESET      = 8'h02;
  localparam logic [7:0] OP_WAIT       = 8'h03;
  localparam logic [7:0] OP_WAIT_PORT  = 8'h04;
  localparam logic [7:0] OP_MARK       = 8'h05;
  localparam logic [7:0] OP_AXI_WRITE  = 8'h10;
  localparam logic [7:0] OP_AXI_READ   = 8'h11;
  localparam logic [7:0] OP_AXI_BOTH   = 8'h12;
  localparam logic [7:0] OP_POLL       = 8'h13;
  localparam logic [7:0] OP_WIN_WRITE  = 8'h20;
  localparam logic [7:0] OP_WIN_READ   = 8'h21;
  localparam logic [7:0] OP_BRANCH     = 8'h22;
  localparam logic [7:0] OP_JUMP       = 8'h23;
  localparam logic [7:0] OP_ROW_BEAT   = 8'h30;
  localparam logic [7:0] OP_ROW_SYNC   = 8'h31;
  localparam logic [7:0] OP_ROW_HOLD   = 8'h32;
  localparam logic [7:0] OP_ROW_GAPS   = 8'h33;
  localparam logic [7:0] OP_TICK       = 8'h40;
  localparam logic [7:0] OP_SPIKE      = 8'h50;
  localparam logic [7:0] OP_SPIKE_WAIT = 8'h51;
  localparam logic [7:0] OP_SPIKE_DROP = 8'h52;
  localparam logic [7:0] OP_READY_MODE = 8'h53;
  localparam logic [7:0] OP_FIGURES    = 8'h60;
  localparam logic [7:0] OP_END        = 8'hFF;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_WIN_ADDR  = 12'h030;
  localparam logic [11:0] ADDR_WIN_DATA0 = 12'h040;

  // Read and write edges of the schedule, counted from the tick edge
  localparam int FIRST_READ    = 3;
  localparam int ROUND_CYCLES  = 20;
  localparam int LATENCY       = 38;
  localparam int LATENCY_LIMIT = 40;

  // Core reset: synchroniser plus two plain stages, then the current clear
  localparam int SYNC_CYCLES  = 4;
  localparam int CLEAR_CYCLES = 256;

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
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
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

  real         period_ns = 1.25;
  real         quarter_ns;
  string       test_name;
  longint      edge_count = 0;
  int          errors     = 0;
  bit          started    = 1'b0;

  logic [159:0] commands   [0:COMMAND_DEPTH-1];
  logic [127:0] data_words [0:DATA_DEPTH-1];
  int           pc;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (edge %0d, command %0d)", test_name, message, edge_count, pc);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ==========================================================================
  // Samples taken mid-cycle, used at the next rising edge
  // ==========================================================================

  logic        seen_row_ready;
  logic        seen_spike_valid;
  logic [31:0] seen_spike_data;
  logic        seen_axi_phase;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;

  always @(negedge clk) begin
    seen_row_ready   = row_ready;
    seen_spike_valid = spike_valid;
    seen_spike_data  = spike_data;
    seen_axi_phase   = axi_phase;
    seen_awready     = s_axi_awready;
    seen_wready      = s_axi_wready;
    seen_bvalid      = s_axi_bvalid;
    seen_bresp       = s_axi_bresp;
    seen_arready     = s_axi_arready;
    seen_rvalid      = s_axi_rvalid;
    seen_rdata       = s_axi_rdata;
    seen_rresp       = s_axi_rresp;
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // Cycles (clk) and AXI edges since each port last fell or rose
  longint core_low_cycles    = 0;
  longint core_high_cycles   = 0;
  longint axi_low_edges      = 0;
  longint axi_high_edges     = 0;
  longint since_both_low     = 1000;
  int     axi_reset_epoch    = 0;
  longint core_release_edge  = -1;
  longint ready_rise_edge    = -1;
  bit     waiting_ready_rise = 1'b0;

  // Edge classification, valid from posedge + quarter
  bit     last_edge_axi      = 1'b0;

  // ==========================================================================
  // Expected spike stream and timing figures
  // ==========================================================================

  logic [31:0] expected_spikes [$];
  bit          word_shown      = 1'b0;
  longint      word_first_edge = 0;
  logic [31:0] word_shown_data = '0;

  bit          measuring         = 1'b0;
  bit          measuring_allfire = 1'b0;
  longint      measure_tick_edge = 0;
  bit          measure_follow_on = 1'b0;
  longint      follow_on_edge    = 0;
  int          latency_min       = 1 << 30;
  int          latency_max       = -1;
  int          latency_count     = 0;
  int          lane_latency [16];
  bit          lane_seen    [16];
  longint      allfire_first_edge = -1;
  longint      allfire_last_edge  = -1;
  int          allfire_first_index = -1;
  int          allfire_last_index  = -1;
  real         cycles_per_round    = -1.0;
  real         overhead_total      = 0.0;
  int          overhead_steps      = 0;

  longint      last_tick_edge = -1;

  // Edge at which the last ticked phase would have been ticked from idle:
  // the tick edge plus the start delay that the case gives for it
  longint      phase_edge     = -1;

  // ==========================================================================
  // Row stream
  // ==========================================================================

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        with_tick;
    logic [15:0] gap;
  } row_beat_t;

  row_beat_t   row_queue [$];
  longint      beats_pushed    = 0;
  longint      beats_accepted  = 0;
  bit          row_presenting  = 1'b0;
  bit          row_taken       = 1'b0;
  bit          row_hold        = 1'b0;
  bit          row_flush       = 1'b0;
  int          row_gap_chance  = 0;
  int          row_gap_count   = 0;
  bit          row_tick_driven = 1'b0;

  // ==========================================================================
  // AXI handshake results at the last AXI edge
  // ==========================================================================

  bit          aw_fire, w_fire, b_fire, ar_fire, r_fire;
  logic [1:0]  fire_bresp;
  logic [31:0] fire_rdata;
  logic [1:0]  fire_rresp;
  bit          axi_tick_driven = 1'b0;
  bit          write_outstanding = 1'b0;
  bit          read_outstanding  = 1'b0;

  // ==========================================================================
  // Edge monitor
  // ==========================================================================

  always @(posedge clk) begin
    edge_count++;

    // reset ages
    if (!rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_high_cycles++;
      if (core_high_cycles == 1) begin
        core_low_cycles   = 0;
        core_release_edge = edge_count;
      end
    end
    if (!rst_n && !axi_rst_n) begin
      since_both_low = 0;
    end else begin
      since_both_low++;
    end

    last_edge_axi = seen_axi_phase;
    if (last_edge_axi) begin
      if (!axi_rst_n) begin
        axi_low_edges++;
        axi_high_edges = 0;
      end else begin
        axi_high_edges++;
        if (axi_high_edges == 1) axi_low_edges = 0;
      end
    end

    // tick sampled at this edge
    if (step_tick) begin
      last_tick_edge = edge_count;
    end

    // row port
    if (started && rst_n && waiting_ready_rise && seen_row_ready) begin
      ready_rise_edge    = edge_count - 1;
      waiting_ready_rise = 1'b0;
      if (ready_rise_edge - core_release_edge < CLEAR_CYCLES)
        fail($sformatf("row_ready rose %0d cycles after reset release, before the current clear",
                       ready_rise_edge - core_release_edge));
    end
    if (started && seen_row_ready && core_in_reset_window()) fail("row_ready high while the core is in reset");
    row_taken = row_valid && seen_row_ready;
    if (row_taken) begin
      beats_accepted++;
      if (started && core_in_reset_window()) fail("row beat accepted while the core is in reset");
    end

    // AXI handshakes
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
      if (started && axi_in_reset_window() && (aw_fire || w_fire || b_fire || ar_fire || r_fire))
        fail("AXI handshake completed while the register block is in reset");
      if (started && !axi_reset_acting() && ((b_fire && !write_outstanding) || (r_fire && !read_outstanding)))
        fail("AXI response with no access outstanding");
    end

    // spike port
    spike_edge();
  end

  function automatic bit core_in_reset_window();
    return (!rst_n && core_low_cycles >= SYNC_CYCLES) || (rst_n && core_high_cycles <= SYNC_CYCLES && core_release_edge > 0)
           || (rst_n && waiting_ready_rise);
  endfunction

  // Between the port falling and the synchronised reset taking effect
  function automatic bit axi_reset_acting();
    return !axi_rst_n && axi_low_edges < SYNC_CYCLES;
  endfunction

  function automatic bit axi_in_reset_window();
    return (!axi_rst_n && axi_low_edges >= SYNC_CYCLES) || (axi_rst_n && axi_high_edges <= SYNC_CYCLES && axi_reset_epoch > 0);
  endfunction

  // ==========================================================================
  // Spike port checks
  // ==========================================================================

  // Word shown for the first time: record the edge that starts its cycle.
  always @(negedge clk) begin
    if (!rst_n || core_high_cycles <= SYNC_CYCLES + 1) word_shown = 1'b0;
    if (started) begin
      if (word_shown && (!spike_valid || spike_data !== word_shown_data))
        fail($sformatf("spike word %08h withdrawn or changed before it was taken", word_shown_data));
      if (spike_valid && !word_shown) begin
        word_shown      = 1'b1;
        word_first_edge = edge_count;
        word_shown_data = spike_data;
      end
      if (spike_valid && (!rst_n && core_low_cycles >= SYNC_CYCLES))
        fail("spike_valid high while the core is in reset");
    end
  end

  task automatic spike_edge();
    logic [31:0] word;
    logic [31:0] expected;
    int          index;
    int          lane;
    int          latency;
    longint      read_edge;
    if (!started) return;
    if (!rst_n && core_low_cycles >= SYNC_CYCLES) begin
      word_shown = 1'b0;
      return;
    end
    if (!(seen_spike_valid && spike_ready)) return;
    word       = seen_spike_data;
    word_shown = 1'b0;
    if (expected_spikes.size() == 0) begin
      fail($sformatf("unexpected spike word %08h", word));
      return;
    end
    expected = expected_spikes.pop_front();
    if (word !== expected) begin
      fail($sformatf("spike word %08h, expected %08h", word, expected));
      return;
    end
    if (!measuring) return;

    // end-of-step word closes a measured step
    if (word[31]) begin
      overhead_total += real'(word_first_edge - measure_tick_edge - 64 * ROUND_CYCLES);
      overhead_steps++;
      if (measuring_allfire) begin
        if (allfire_first_index != 0 || allfire_last_index != 1023)
          fail("all-fire step did not fire records 0 and 1023");
        else
          cycles_per_round = real'(allfire_last_edge - allfire_first_edge - 15) / 63.0;
      end
      measuring         = 1'b0;
      measuring_allfire = 1'b0;
      // a pending tick starts the next phase at the edge the case gave
      if (measure_follow_on) begin
        measuring         = 1'b1;
        measure_follow_on = 1'b0;
        measure_tick_edge = follow_on_edge;
      end
      return;
    end

    index     = int'(word[9:0]);
    lane      = index % 16;
    read_edge = measure_tick_edge + FIRST_READ + ROUND_CYCLES * (index / 16) + (index % 16);
    latency   = int'(word_first_edge - read_edge);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    latency_count++;
    if (!lane_seen[lane]) begin
      lane_seen[lane]    = 1'b1;
      lane_latency[lane] = latency;
    end else if (lane_latency[lane] != latency) begin
      fail($sformatf("lane %0d latency %0d for record %0d, earlier %0d", lane, latency, index, lane_latency[lane]));
    end
    if (latency != LATENCY)
      fail($sformatf("record %0d read-to-spike latency %0d cycles, expected %0d", index, latency, LATENCY));
    if (measuring_allfire) begin
      if (allfire_first_index < 0) begin
        allfire_first_index = index;
        allfire_first_edge  = word_first_edge;
      end
      allfire_last_index = index;
      allfire_last_edge  = word_first_edge;
    end
  endtask

  // ==========================================================================
  // Clock divider check
  // ==========================================================================

  // axi_phase must alternate in every cycle except while both resets are
  // asserted, when the divider is held, and a few cycles after that.
  logic last_phase_sample;
  always @(negedge clk) begin
    if (started && since_both_low > SYNC_CYCLES + 2) begin
      if (axi_phase === last_phase_sample)
        fail("axi_phase did not toggle");
    end
    last_phase_sample = axi_phase;
  end

  // ==========================================================================
  // Spike ready driver
  // ==========================================================================

  int ready_chance     = 256;
  int ready_burst_low  = 0;
  int ready_burst_left = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(quarter_ns);
      if (ready_burst_left > 0) begin
        ready_burst_left--;
        spike_ready = 1'b0;
      end else if (ready_chance >= 256) begin
        spike_ready = 1'b1;
      end else begin
        spike_ready = ($urandom_range(255) < ready_chance);
        if (ready_burst_low > 0 && $urandom_range(255) == 0) ready_burst_left = ready_burst_low;
      end
    end
  end

  // ==========================================================================
  // Row driver
  // ==========================================================================

  row_beat_t current_beat;

  initial begin
    forever begin
      @(posedge clk);
      #(quarter_ns);
      if (row_tick_driven) begin
        step_tick       = 1'b0;
        row_tick_driven = 1'b0;
        if (!row_taken) fail("row beat presented with a tick was not accepted in that cycle");
      end
      if (row_presenting && row_taken) begin
        row_presenting = 1'b0;
        row_valid      = 1'b0;
      end
      if (row_flush) begin
        beats_pushed = beats_accepted;
        row_queue.delete();
        row_presenting = 1'b0;
        row_valid      = 1'b0;
        row_flush      = 1'b0;
      end
      if (!row_presenting && !row_hold && row_queue.size() > 0) begin
        if (row_gap_count < int'(row_queue[0].gap)) begin
          row_gap_count++;
        end else if (row_gap_chance > 0 && $urandom_range(255) < row_gap_chance) begin
          row_valid = 1'b0;
        end else if (row_queue[0].with_tick && !row_ready) begin
          row_valid = 1'b0;
        end else begin
          current_beat   = row_queue.pop_front();
          row_gap_count  = 0;
          row_data       = current_beat.data;
          row_last       = current_beat.last;
          row_valid      = 1'b1;
          row_presenting = 1'b1;
          if (current_beat.with_tick) begin
            step_tick       = 1'b1;
            row_tick_driven = 1'b1;
          end
        end
      end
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

  // Start an access at once when just past an AXI edge, else at the next one
  task automatic axi_align();
    if (!(last_edge_axi && edge_count > 0)) next_axi_edge();
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  localparam int AXI_TIMEOUT = 4000;

  // An access taken before an AXI reset, or just after the port fell, loses
  // its response once the synchronised reset has acted.
  function automatic bit lost_to_reset(input int epoch);
    return epoch != axi_reset_epoch || (!axi_rst_n && axi_low_edges >= SYNC_CYCLES);
  endfunction

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input bit tick_at_handshake, input bit release_rows,
                           output logic [1:0] resp, output bit aborted);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    int epoch   = axi_reset_epoch;
    int waited  = 0;
    aborted = 1'b0;
    resp    = 2'bxx;
    axi_align();
    s_axi_awaddr  = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    write_outstanding = 1'b1;
    forever begin
      next_cycle();
      if (axi_tick_driven) begin
        step_tick       = 1'b0;
        axi_tick_driven = 1'b0;
      end
      if (last_edge_axi) begin
        if (b_fire) begin
          if (!(aw_done && w_done)) fail("write response before the address and data were taken");
          resp = fire_bresp;
          break;
        end
        if (aw_fire || w_fire) epoch = axi_reset_epoch;
        if (aw_fire) begin
          aw_done       = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (w_fire) begin
          w_done       = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        if ((aw_fire || w_fire) && release_rows) row_hold = 1'b0;
        if ((aw_done || w_done) && lost_to_reset(epoch)) begin
          aborted = 1'b1;
          break;
        end
      end else if (tick_at_handshake && axi_phase && !aw_done && s_axi_awready && s_axi_wready) begin
        // next edge is an AXI edge at which the write is taken
        step_tick       = 1'b1;
        axi_tick_driven = 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %03h timed out", addr));
        aborted = 1'b1;
        break;
      end
    end
    s_axi_awvalid     = 1'b0;
    s_axi_wvalid      = 1'b0;
    write_outstanding = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit aborted);
    bit ar_done = 1'b0;
    int epoch   = axi_reset_epoch;
    int waited  = 0;
    aborted = 1'b0;
    data    = 'x;
    resp    = 2'bxx;
    axi_align();
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    read_outstanding = 1'b1;
    forever begin
      next_axi_edge();
      waited++;
      if (r_fire) begin
        if (!ar_done) fail("read data before the address was taken");
        data = fire_rdata;
        resp = fire_rresp;
        break;
      end
      if (ar_fire) begin
        ar_done       = 1'b1;
        s_axi_arvalid = 1'b0;
        epoch         = axi_reset_epoch;
      end
      if (ar_done && lost_to_reset(epoch)) begin
        aborted = 1'b1;
        break;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %03h timed out", addr));
        aborted = 1'b1;
        break;
      end
    end
    s_axi_arvalid    = 1'b0;
    read_outstanding = 1'b0;
  endtask

  // Write and read presented together. The read returns the value after the
  // write unless the block takes the read at an earlier edge.
  task automatic axi_both(input logic [11:0] waddr, input logic [31:0] wdata, input logic [11:0] raddr,
                          output logic [1:0] bresp, output logic [31:0] rdata, output logic [1:0] rresp,
                          output bit read_first);
    bit     aw_done = 1'b0;
    bit     w_done  = 1'b0;
    bit     ar_done = 1'b0;
    bit     b_done  = 1'b0;
    bit     r_done  = 1'b0;
    longint write_edge = -1;
    longint read_edge  = -1;
    int     waited     = 0;
    axi_align();
    s_axi_awaddr  = waddr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = wdata;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_araddr  = raddr;
    s_axi_arvalid = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    write_outstanding = 1'b1;
    read_outstanding  = 1'b1;
    while (!(b_done && r_done)) begin
      next_axi_edge();
      waited++;
      if (b_fire) begin
        b_done = 1'b1;
        bresp  = fire_bresp;
      end
      if (r_fire) begin
        r_done = 1'b1;
        rdata  = fire_rdata;
        rresp  = fire_rresp;
      end
      if (aw_fire) begin
        aw_done       = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done       = 1'b1;
        s_axi_wvalid = 1'b0;
        write_edge   = edge_count;
      end
      if (ar_fire) begin
        ar_done       = 1'b1;
        s_axi_arvalid = 1'b0;
        read_edge     = edge_count;
      end
      if (waited > AXI_TIMEOUT) begin
        fail("simultaneous AXI write and read timed out");
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding  = 1'b0;
    read_first = (read_edge < write_edge);
  endtask

  // ==========================================================================
  // Memory window
  // ==========================================================================

  logic [1:0] last_window_resp = OKAY;

  // Last values written to WIN_DATA0..2, so that a word equal to the one
  // before it is not written again. Any other write or an AXI reset clears it.
  logic [31:0] window_shadow [3];
  bit          window_shadow_valid [3] = '{1'b0, 1'b0, 1'b0};

  task automatic check_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input logic [1:0] expected, input bit free, output logic [1:0] resp);
    bit aborted;
    axi_write(addr, data, strb, 1'b0, 1'b0, resp, aborted);
    if (aborted) fail($sformatf("AXI write to %03h lost", addr));
    else if (!free && resp !== expected) fail($sformatf("write to %03h answered %0d, expected %0d", addr, resp, expected));
  endtask

  int axi_epoch_seen = -1;

  task automatic window_write(input logic [159:0] command);
    logic [31:0]  start   = command[127:96];
    int           count   = int'(command[95:64]);
    int           base    = int'(command[63:32]);
    logic [1:0]   expect_resp = command[133:132];
    bit           free    = command[134];
    logic [127:0] word;
    logic [1:0]   resp;
    check_write(ADDR_WIN_ADDR, start, 4'hF, OKAY, 1'b0, resp);
    for (int k = 0; k < count; k++) begin
      word = data_words[base + k];
      for (int j = 0; j < 3; j++) begin
        if (!(window_shadow_valid[j] && window_shadow[j] == word[32*j +: 32]) || axi_epoch_seen != axi_reset_epoch) begin
          check_write(ADDR_WIN_DATA0 + 12'(4 * j), word[32*j +: 32], 4'hF, OKAY, 1'b0, resp);
          window_shadow[j]       = word[32*j +: 32];
          window_shadow_valid[j] = 1'b1;
        end
      end
      axi_epoch_seen = axi_reset_epoch;
      check_write(ADDR_WIN_DATA0 + 12'hC, word[127:96], 4'hF, expect_resp, free, resp);
      last_window_resp = resp;
    end
  endtask

  // In the prefix mode every word must match either its new or its old value,
  // and no new value may follow an old one (write-back runs in index order).
  task automatic window_read(input logic [159:0] command);
    logic [31:0]  start       = command[127:96];
    int           count       = int'(command[95:64]);
    int           base        = int'(command[63:32]);
    int           other       = int'(command[31:0]);
    logic [1:0]   expect_resp = command[133:132];
    bit           free        = command[134];
    bit           prefix      = command[135];
    logic [127:0] word;
    logic [127:0] expected;
    logic [127:0] older;
    logic [31:0]  part;
    logic [1:0]   resp;
    logic [1:0]   fetch_resp;
    bit           aborted;
    bit           seen_old = 1'b0;
    int           updated  = 0;
    check_write(ADDR_WIN_ADDR, start, 4'hF, OKAY, 1'b0, resp);
    for (int k = 0; k < count; k++) begin
      for (int j = 0; j < 4; j++) begin
        axi_read(ADDR_WIN_DATA0 + 12'(4 * j), part, resp, aborted);
        if (aborted) fail("window read lost");
        if (j == 0) fetch_resp = resp;
        else if (resp !== OKAY) fail($sformatf("WIN_DATA%0d read answered %0d", j, resp));
        word[32*j +: 32] = part;
      end
      last_window_resp = fetch_resp;
      if (!free && fetch_resp !== expect_resp) begin
        fail($sformatf("window fetch at %0d answered %0d, expected %0d", start + k, fetch_resp, expect_resp));
        continue;
      end
      if (fetch_resp !== OKAY) continue;
      expected = data_words[base + k];
      if (!prefix) begin
        if (word !== expected)
          fail($sformatf("window word %03h (target %0d) is %032h, expected %032h",
                         (start[9:0] + k) % 1024, start[12], word, expected));
      end else begin
        older = data_words[other + k];
        if (word === expected && word !== older) begin
          if (seen_old) fail($sformatf("record %0d was written back after an older record was not", start[9:0] + k));
          updated++;
        end else if (word === older) begin
          if (word !== expected) seen_old = 1'b1;
        end else begin
          fail($sformatf("record %0d is %032h, neither the updated %032h nor the old %032h",
                         start[9:0] + k, word, expected, older));
        end
      end
    end
    if (prefix) $display("note: %0d records were written back before the reset", updated);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic drive_reset(input bit core, input bit axi, input int width);
    #(period_ns * 0.15);
    if (core) begin
      rst_n              = 1'b0;
      row_flush          = 1'b1;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
      axi_reset_epoch++;
    end
    repeat (width) @(posedge clk);
    #(period_ns * 0.4);
    if (core) begin
      rst_n              = 1'b1;
      waiting_ready_rise = 1'b1;
      // The design's assertions judge it once the core reset has acted
      $asserton;
    end
    if (axi) axi_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Ticks
  // ==========================================================================

  task automatic drive_tick(input logic [159:0] command);
    bit     measure    = command[128];
    bit     allfire    = command[129];
    bit     at_offset  = command[130];
    bit     at_ready   = command[131];
    bit     follow_on  = command[132];
    bit     from_start = command[133];
    longint offset     = longint'(command[127:96]);
    longint delay      = longint'(command[95:64]);
    longint base_edge  = from_start ? phase_edge : last_tick_edge;
    int     waited     = 0;
    if (at_offset) begin
      // tick to be sampled at edge base_edge + offset
      if (edge_count + 1 > base_edge + offset) begin
        fail($sformatf("tick offset %0d already passed", offset));
        return;
      end
      while (edge_count + 1 < base_edge + offset) next_cycle();
    end
    if (at_ready) begin
      while (!(row_ready && core_high_cycles > 0)) begin
        next_cycle();
        waited++;
        if (waited > 100000) begin
          fail("row_ready did not rise after reset");
          return;
        end
      end
    end
    step_tick = 1'b1;
    next_cycle();
    step_tick = 1'b0;
    phase_edge = last_tick_edge + delay;

    // A follow-on phase is measured from the end-of-step word of the phase
    // before it, or at once if that word has already gone.
    if (follow_on && measuring) begin
      measure_follow_on = 1'b1;
      follow_on_edge    = phase_edge;
    end else if (follow_on) begin
      measure = 1'b1;
    end
    if (measure) begin
      if (spike_port_busy()) fail("measured tick with the spike port busy");
      measuring         = 1'b1;
      measuring_allfire = allfire;
      measure_tick_edge = phase_edge;
      allfire_first_index = -1;
      allfire_last_index  = -1;
    end
  endtask

  function automatic bit spike_port_busy();
    return measuring || word_shown || !spike_ready;
  endfunction

  // First cycle with row_ready high after a core reset
  task automatic wait_ready_rise();
    int waited = 0;
    while (!rst_n || waiting_ready_rise) begin
      next_cycle();
      waited++;
      if (waited > 100000) begin
        fail("row_ready did not rise after reset");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Command interpreter
  // ==========================================================================

  task automatic run_commands();
    logic [159:0] command;
    logic [7:0]   op;
    logic [23:0]  flags;
    logic [31:0]  a, b, c, d;
    logic [31:0]  data;
    logic [1:0]   resp;
    logic [1:0]   resp_read;
    bit           aborted;
    bit           read_first;
    logic [31:0]  value_before;
    int           waited;
    row_beat_t    beat;
    pc = 0;
    forever begin
      command = commands[pc];
      op      = command[159:152];
      flags   = command[151:128];
      a       = command[127:96];
      b       = command[95:64];
      c       = command[63:32];
      d       = command[31:0];
      pc++;
      case (op)
        OP_HEADER: ;

        OP_RESET: begin
          if (flags[2]) begin
            fork
              automatic int  delay_cycles = int'(a);
              automatic int  width_cycles = int'(b);
              automatic bit  core_domain  = flags[0];
              automatic bit  axi_domain   = flags[1];
              begin
                repeat (delay_cycles) @(posedge clk);
                drive_reset(core_domain, axi_domain, width_cycles);
              end
            join_none
          end else begin
            drive_reset(flags[0], flags[1], int'(b));
            next_cycle();
          end
        end

        OP_WAIT: repeat (a) next_cycle();

        OP_WAIT_PORT: begin
          waited = 0;
          while ((a[1] ? axi_rst_n : rst_n) !== a[0]) begin
            next_cycle();
            waited++;
            if (waited > 100000) begin
              fail("reset port did not change");
              break;
            end
          end
        end

        OP_MARK: begin
          if (a == 0) $display("FIGURE power_start_ns %0.3f", $realtime);
          else $display("FIGURE power_end_ns %0.3f", $realtime);
        end

        OP_AXI_WRITE: begin
          if (flags[10]) begin
            while (edge_count < last_tick_edge + longint'(c)) next_cycle();
          end
          if (flags[11]) wait_ready_rise();
          if (flags[9]) row_hold = 1'b1;
          if (a[11:0] >= ADDR_WIN_DATA0 && a[11:0] < ADDR_WIN_DATA0 + 12'hC)
            window_shadow_valid[(a[11:0] - ADDR_WIN_DATA0) >> 2] = 1'b0;
          axi_write(a[11:0], b, flags[3:0], flags[8], flags[9], resp, aborted);
          if (aborted) begin
            if (!flags[7]) fail($sformatf("AXI write to %03h lost", a[11:0]));
          end else if (!flags[6] && resp !== flags[5:4]) begin
            fail($sformatf("write to %03h answered %0d, expected %0d", a[11:0], resp, flags[5:4]));
          end
          if (a[11:0] == ADDR_WIN_DATA0 + 12'hC) last_window_resp = resp;
        end

        OP_AXI_READ: begin
          if (flags[11]) wait_ready_rise();
          axi_read(a[11:0], data, resp, aborted);
          if (aborted) begin
            if (!flags[7]) fail($sformatf("AXI read of %03h lost", a[11:0]));
          end else begin
            if (!flags[6] && resp !== flags[5:4])
              fail($sformatf("read of %03h answered %0d, expected %0d", a[11:0], resp, flags[5:4]));
            if (resp === OKAY && ((data ^ b) & c) != 0)
              fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", a[11:0], data, b, c));
          end
          if (a[11:0] == ADDR_WIN_DATA0) last_window_resp = resp;
        end

        OP_AXI_BOTH: begin
          axi_read(c[11:0], value_before, resp_read, aborted);
          axi_both(a[11:0], b, c[11:0], resp, data, resp_read, read_first);
          if (resp !== OKAY || resp_read !== OKAY) fail("simultaneous write and read not answered OKAY");
          if (!read_first && data !== d)
            fail($sformatf("read with write of %03h gave %08h, expected %08h", c[11:0], data, d));
          if (read_first && data !== value_before)
            fail($sformatf("read taken before write of %03h gave %08h, expected %08h", c[11:0], data, value_before));
        end

        OP_POLL: begin
          waited = 0;
          forever begin
            axi_read(a[11:0], data, resp, aborted);
            if (!aborted && resp === OKAY && (data & b) == c) break;
            waited++;
            if (waited > int'(d)) begin
              fail($sformatf("register %03h stayed at %08h, waiting for %08h under mask %08h", a[11:0], data, c, b));
              break;
            end
          end
        end

        OP_WIN_WRITE: window_write(command);

        OP_WIN_READ: window_read(command);

        OP_BRANCH: pc = (last_window_resp === OKAY) ? int'(a) : int'(b);

        OP_JUMP: pc = int'(a);

        OP_ROW_BEAT: begin
          beat.data      = {b, c};
          beat.last      = flags[0];
          beat.with_tick = flags[1];
          beat.gap       = a[15:0];
          row_queue.push_back(beat);
          beats_pushed++;
        end

        OP_ROW_SYNC: begin
          waited = 0;
          while (row_queue.size() > 0 || row_presenting) begin
            next_cycle();
            waited++;
            if (waited > 200000) begin
              fail($sformatf("row beats stalled, %0d of %0d accepted", beats_accepted, beats_pushed));
              break;
            end
          end
        end

        OP_ROW_HOLD: row_hold = flags[0];

        OP_ROW_GAPS: row_gap_chance = int'(a);

        OP_TICK: drive_tick(command);

        OP_SPIKE: expected_spikes.push_back(a);

        OP_SPIKE_WAIT: begin
          waited = 0;
          while (expected_spikes.size() > 0) begin
            next_cycle();
            waited++;
            if (waited > int'(d)) begin
              fail($sformatf("%0d spike words missing, next %08h", expected_spikes.size(), expected_spikes[0]));
              expected_spikes.delete();
              break;
            end
          end
        end

        OP_SPIKE_DROP: begin
          $display("note: %0d spike words of the abandoned phase dropped", expected_spikes.size());
          expected_spikes.delete();
          measuring = 1'b0;
        end

        OP_READY_MODE: begin
          ready_chance    = int'(a);
          ready_burst_low = int'(b);
        end

        OP_FIGURES: print_figures();

        OP_END: return;

        default: begin
          fail($sformatf("unknown command %02h", op));
          return;
        end
      endcase
    end
  endtask

  task automatic print_figures();
    if (latency_count == 0) begin
      fail("no measured spikes for latency_cycles");
      return;
    end
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d over the limit %0d", latency_max, LATENCY_LIMIT));
    if (latency_min != latency_max) fail($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
    for (int lane = 0; lane < 16; lane++)
      if (!lane_seen[lane]) fail($sformatf("no measured spike on lane %0d", lane));
    if (cycles_per_round < 0.0) fail("no all-fire step measured for cycles_per_round");
    else if (cycles_per_round != 20.0) fail($sformatf("cycles_per_round %0.2f, expected 20", cycles_per_round));
    $display("FIGURE cycles_per_round %0.2f", cycles_per_round);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (overhead_steps > 0) $display("FIGURE step_overhead_cycles %0.1f", overhead_total / overhead_steps);
    $display("note: %0d spikes measured over %0d steps", latency_count, overhead_steps);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string command_file;
  string data_file;
  longint watchdog_cycles;

  initial begin
    // From a random start a lane's state is random until the core reset
    // reaches it, and its schedule assertion then fires on records that
    // never came (sign-off's gate simulation of run P7). The design's
    // assertions are held off until the first core reset is released, as
    // its outputs are.
    $assertoff;
    for (int k = 0; k < COMMAND_DEPTH; k++) commands[k] = '0;
    for (int k = 0; k < DATA_DEPTH; k++) data_words[k] = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    command_file = {"tests/cases/", test_name, "_commands.hex"};
    data_file    = {"tests/cases/", test_name, "_data.hex"};
    $readmemh(command_file, commands);
    $readmemh(data_file, data_words);
    if (commands[0][159:152] != OP_HEADER || commands[0][127:96] != CASE_MAGIC) begin
      $display("BENCH FAIL %s: cannot read %s", test_name, command_file);
      $finish;
    end
    if (data_words[0] != {CASE_MAGIC, 32'h0, commands[0][95:64], 32'h0}) begin
      $display("BENCH FAIL %s: cannot read %s or it does not match the commands", test_name, data_file);
      $finish;
    end
    if (commands[int'(commands[0][63:32]) - 1][159:152] != OP_END) begin
      $display("BENCH FAIL %s: %s is truncated", test_name, command_file);
      $finish;
    end
    watchdog_cycles = longint'(commands[0][31:0]);

    fork
      begin
        repeat (watchdog_cycles) @(posedge clk);
        $display("BENCH FAIL %s: watchdog after %0d cycles at command %0d", test_name, watchdog_cycles, pc);
        $finish;
      end
    join_none

    // Both resets from time zero; outputs are judged only once they have
    // acted, which takes the synchroniser's stages and one more edge for the
    // registers that they reset.
    repeat (SYNC_CYCLES + 1) @(posedge clk);
    started = 1'b1;
    run_commands();

    if (expected_spikes.size() != 0) fail($sformatf("%0d expected spike words never came", expected_spikes.size()));
    if (beats_accepted != beats_pushed) fail($sformatf("%0d of %0d row beats accepted", beats_accepted, beats_pushed));
    repeat (4) next_cycle();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
