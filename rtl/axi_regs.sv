// ============================================================================
// axi_regs.sv : AXI4-Lite register block
// ============================================================================

module axi_regs (
  input  logic              axi_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // AXI4-Lite slave
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [11:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  // Command channel to the core
  output logic              command_request,
  output logic [1:0]        command_code,
  output logic [1:0]        command_flags,
  input  logic              command_ack,
  input  logic              command_error,
  input  logic [127:0]      window_read_data,

  // Host registers
  output logic [35:0][31:0] staging,
  output logic [63:0]       seed,
  output logic              window_target,
  output logic [9:0]        window_index,
  output logic [127:0]      window_data,

  // Core values
  input  logic [35:0][31:0] applied,
  input  logic [31:0]       status,
  input  logic [19:0]       step,
  input  logic [15:0]       overruns,
  input  logic [15:0]       row_errors,
  input  logic [31:0]       spikes
);

  localparam logic [31:0] IDENTITY = 32'h4E55_4501;

  localparam logic [1:0] CODE_COMMAND = 2'd0;
  localparam logic [1:0] CODE_CLEAR   = 2'd1;
  localparam logic [1:0] CODE_FETCH   = 2'd2;
  localparam logic [1:0] CODE_COMMIT  = 2'd3;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_COMMAND    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_STEP       = 12'h00C;
  localparam logic [11:0] ADDR_OVERRUNS   = 12'h010;
  localparam logic [11:0] ADDR_ROW_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_SPIKES     = 12'h018;
  localparam logic [11:0] ADDR_SEED_LO    = 12'h020;
  localparam logic [11:0] ADDR_SEED_HI    = 12'h024;
  localparam logic [11:0] ADDR_WIN_ADDR   = 12'h030;
  localparam logic [11:0] ADDR_WIN_DATA0  = 12'h040;
  localparam logic [11:0] ADDR_WIN_DATA3  = 12'h04C;

  // Channel state
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;
  logic        waiting;
  logic        waiting_read;
  logic        command_finished;

  // Next state
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        waiting_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        busy_next;

  // Decode
  logic        serve_write;
  logic        serve_read;
  logic [11:0] write_word;
  logic [11:0] read_word;
  logic [31:0] strobe_mask;
  logic        write_command;
  logic        write_clear;
  logic        write_commit;
  logic        write_to_core;
  logic        read_fetch;
  logic        fetch_ok;
  logic        commit_ok;
  logic        index_step;
  logic        staging_hit;
  logic [5:0]  staging_slot;
  logic [31:0] read_value;
  logic [31:0] window_word_read;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign write_word  = {write_address[11:2], 2'b00};
  assign read_word   = {read_address[11:2], 2'b00};
  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}},
                        {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // A read is served while at most one half of a write is held; a write
  // whose halves are both held, and which became complete no later than the
  // read, is served first.
  assign serve_write = aw_held && w_held && !waiting && !s_axi_bvalid;
  assign serve_read  = ar_held && !(aw_held && w_held) && !waiting && !s_axi_rvalid;

  // Writes that need the core. APPLY and RESEED act whatever the strobes,
  // the STATUS flags only where their byte is strobed.
  assign write_command = (write_word == ADDR_COMMAND) && (write_data[1:0] != 2'b00);
  assign write_clear   = (write_word == ADDR_STATUS) && write_strobe[1] && (write_data[9:8] != 2'b00);
  assign write_commit  = (write_word == ADDR_WIN_DATA3);
  assign write_to_core = write_command || write_clear || write_commit;
  assign read_fetch    = (read_word == ADDR_WIN_DATA0);

  // Staging copy of set p word w at 0x100 + 0x40*p + 4*w
  assign staging_hit  = (write_address[11:8] == 4'h1) && (write_address[5:2] < 4'd9);
  assign staging_slot = 6'(write_address[7:6]) * 6'd9 + 6'(write_address[5:2]);

  // ==========================================================================
  // Command channel
  // ==========================================================================

  assign command_finished = waiting && (command_ack == command_request);
  assign fetch_ok         = command_finished && waiting_read && !command_error;
  assign commit_ok        = command_finished && !waiting_read && (command_code == CODE_COMMIT)
                         && !command_error;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      command_request <= 1'b0;
      waiting         <= 1'b0;
    end else begin
      if ((serve_write && write_to_core) || (serve_read && read_fetch)) begin
        command_request <= !command_request;
      end
      waiting <= waiting_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (serve_write && write_to_core) begin
      waiting_read <= 1'b0;
      if (write_command) begin
        command_code  <= CODE_COMMAND;
        command_flags <= write_data[1:0];
      end else if (write_clear) begin
        command_code  <= CODE_CLEAR;
        command_flags <= write_data[9:8];
      end else begin
        command_code  <= CODE_COMMIT;
        command_flags <= 2'b00;
      end
    end else if (serve_read && read_fetch) begin
      waiting_read  <= 1'b1;
      command_code  <= CODE_FETCH;
      command_flags <= 2'b00;
    end
  end

  // ==========================================================================
  // Channel handshakes
  // ==========================================================================

  always_comb begin
    aw_held_next = aw_held;
    w_held_next  = w_held;
    ar_held_next = ar_held;
    waiting_next = waiting;
    bvalid_next  = s_axi_bvalid && !s_axi_bready;
    rvalid_next  = s_axi_rvalid && !s_axi_rready;

    if (s_axi_awvalid && s_axi_awready) begin
      aw_held_next = 1'b1;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_held_next = 1'b1;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ar_held_next = 1'b1;
    end

    if (serve_write) begin
      if (write_to_core) begin
        waiting_next = 1'b1;
      end else begin
        aw_held_next = 1'b0;
        w_held_next  = 1'b0;
        bvalid_next  = 1'b1;
      end
    end

    if (serve_read) begin
      if (read_fetch) begin
        waiting_next = 1'b1;
      end else begin
        ar_held_next = 1'b0;
        rvalid_next  = 1'b1;
      end
    end

    if (command_finished) begin
      waiting_next = 1'b0;
      if (waiting_read) begin
        ar_held_next = 1'b0;
        rvalid_next  = 1'b1;
      end else begin
        aw_held_next = 1'b0;
        w_held_next  = 1'b0;
        bvalid_next  = 1'b1;
      end
    end

    busy_next = ar_held_next || waiting_next || bvalid_next || rvalid_next;
  end

  // One access at a time, in the order in which the accesses become
  // complete. Every ready is 0 while a read is held, a core access waits or a
  // response is owed; the address ready is also 0 once both halves of a
  // write are held. Otherwise the half of a write that is not held yet and
  // the read address are ready, so a read completes while a write waits for
  // its other half. A read taken in the same cycle as the last half of a
  // write is served after that write.
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      ar_held       <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      ar_held       <= ar_held_next;
      s_axi_bvalid  <= bvalid_next;
      s_axi_rvalid  <= rvalid_next;
      s_axi_awready <= !aw_held_next && !busy_next;
      s_axi_wready  <= !w_held_next && !busy_next;
      s_axi_arready <= !(aw_held_next && w_held_next) && !busy_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr;
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_bresp <= OKAY;
    end else if (serve_write && !write_to_core) begin
      s_axi_bresp <= OKAY;
    end else if (command_finished && !waiting_read) begin
      s_axi_bresp <= command_error ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_rresp <= OKAY;
    end else if (serve_read && !read_fetch) begin
      s_axi_rresp <= OKAY;
    end else if (command_finished && waiting_read) begin
      s_axi_rresp <= command_error ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (serve_read && !read_fetch) begin
      s_axi_rdata <= read_value;
    end else if (command_finished && waiting_read) begin
      s_axi_rdata <= command_error ? 32'd0 : window_read_data[31:0];
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  // Core values are read directly. Both clocks come from one root, so these
  // are single-cycle paths at the core clock period.

  assign window_word_read = window_data[32*read_word[3:2] +: 32];

  always_comb begin
    read_value = 32'd0;
    if (read_address[11:8] == 4'h1) begin
      if (read_address[5:2] < 4'd9) begin
        read_value = staging[6'(read_address[7:6]) * 6'd9 + 6'(read_address[5:2])];
      end
    end else if (read_address[11:8] == 4'h2) begin
      if (read_address[5:2] < 4'd9) begin
        read_value = applied[6'(read_address[7:6]) * 6'd9 + 6'(read_address[5:2])];
      end
    end else begin
      case (read_word)
        ADDR_ID:         read_value = IDENTITY;
        ADDR_STATUS:     read_value = status;
        ADDR_STEP:       read_value = {12'd0, step};
        ADDR_OVERRUNS:   read_value = {16'd0, overruns};
        ADDR_ROW_ERRORS: read_value = {16'd0, row_errors};
        ADDR_SPIKES:     read_value = spikes;
        ADDR_SEED_LO:    read_value = seed[31:0];
        ADDR_SEED_HI:    read_value = seed[63:32];
        ADDR_WIN_ADDR:   read_value = {19'd0, window_target, 2'b00, window_index};
        12'h044,
        12'h048,
        ADDR_WIN_DATA3:  read_value = window_word_read;
        default:         read_value = 32'd0;
      endcase
    end
  end

  // ==========================================================================
  // Window address
  // ==========================================================================

  // The index steps after a committed write and after every read of WIN_DATA3
  assign index_step = commit_ok || (serve_read && (read_word == ADDR_WIN_DATA3));

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      window_index  <= '0;
      window_target <= 1'b0;
    end else if (serve_write && (write_word == ADDR_WIN_ADDR)) begin
      if (write_strobe[0]) begin
        window_index[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        window_index[9:8] <= write_data[9:8];
        window_target     <= write_data[12];
      end
    end else if (index_step) begin
      window_index <= window_index + 10'd1;
    end
  end

  // ==========================================================================
  // Window data
  // ==========================================================================

  for (genvar word = 0; word < 4; word++) begin : g_window
    logic        hit;
    logic        word_clock;
    logic [31:0] value;

    assign hit = serve_write && (write_word == ADDR_WIN_DATA0 + 12'(4 * word));

    clock_gate u_gate (
      .clk       (axi_clk),
      .enable    (hit || fetch_ok || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else if (hit) begin
        value <= (write_data & strobe_mask) | (value & ~strobe_mask);
      end else begin
        value <= window_read_data[32*word +: 32];
      end
    end

    assign window_data[32*word +: 32] = value;
  end

  // ==========================================================================
  // Seed
  // ==========================================================================

  for (genvar half = 0; half < 2; half++) begin : g_seed
    logic        hit;
    logic        half_clock;
    logic [31:0] value;

    assign hit = serve_write && (write_word == ADDR_SEED_LO + 12'(4 * half));

    clock_gate u_gate (
      .clk       (axi_clk),
      .enable    (hit || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (half_clock)
    );

    always_ff @(posedge half_clock) begin
      if (!rst_n) begin
        value <= (half == 0) ? 32'd1 : 32'd0;
      end else begin
        value <= (write_data & strobe_mask) | (value & ~strobe_mask);
      end
    end

    assign seed[32*half +: 32] = value;
  end

  // ==========================================================================
  // Staging sets
  // ==========================================================================

  for (genvar slot = 0; slot < 36; slot++) begin : g_staging
    localparam logic [31:0] KEPT = (slot % 9 == 8) ? 32'h0000_FFFF : 32'hFFFF_FFFF;

    logic        hit;
    logic        slot_clock;
    logic [31:0] value;

    assign hit = serve_write && staging_hit && (staging_slot == 6'(slot));

    clock_gate u_gate (
      .clk       (axi_clk),
      .enable    (hit || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    // Word 8 holds only the 16-bit mean interval
    always_ff @(posedge slot_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= ((write_data & strobe_mask) | (value & ~strobe_mask)) & KEPT;
      end
    end

    assign staging[slot] = value;
  end

endmodule
