// ============================================================================
// command_bridge.sv : host commands and memory window on the core clock
// ============================================================================

module command_bridge (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  // Command channel from the register block
  input  logic         command_request,
  input  logic [1:0]   command_code,
  input  logic [1:0]   command_flags,
  input  logic         window_target,
  output logic         command_ack,
  output logic         command_error,
  output logic [127:0] window_read_data,

  // Core state
  input  logic         core_idle,
  input  logic         load_running,

  // Actions
  output logic         command_held,
  output logic         apply,
  output logic         reseed,
  output logic         clear_overrun,
  output logic         clear_row_error,
  output logic         window_accept,
  output logic         window_busy,

  // Window accesses
  output logic         state_read,
  output logic         state_write,
  output logic         current_read,
  output logic         current_write,
  input  logic [127:0] state_read_data,
  input  logic [127:0] current_read_data,

  input  logic         scan_en
);

  localparam logic [1:0] CODE_COMMAND = 2'd0;
  localparam logic [1:0] CODE_CLEAR   = 2'd1;
  localparam logic [1:0] CODE_FETCH   = 2'd2;
  localparam logic [1:0] CODE_COMMIT  = 2'd3;

  logic pending;
  logic is_window;
  logic command_done;
  logic window_refused;
  logic access;
  logic access_write;
  logic capture;
  logic capture_clock;
  logic finish;

  // ==========================================================================
  // Request decode
  // ==========================================================================

  // The register block sets the command fields and flips command_request in
  // one axi_clk cycle, then holds both until command_ack equals the request
  // again. The core flips command_ack in the cycle in which it writes its
  // response. Both ends compare levels, so neither the two core cycles that
  // an axi_clk register lasts nor a one-cycle core response can be missed.
  assign pending   = axi_rst_n && (command_request != command_ack) && !window_busy;
  assign is_window = (command_code == CODE_FETCH) || (command_code == CODE_COMMIT);

  // APPLY and RESEED wait while the core is in reset or a load is running
  assign command_done = pending && (command_code == CODE_COMMAND)
                     && core_rst_n && !load_running;

  // An APPLY or RESEED at the bridge, held or taking effect in this cycle,
  // keeps a phase from starting, as a due load does: it was served before
  // any tick that came after it.
  assign command_held = pending && (command_code == CODE_COMMAND);

  assign apply           = command_done && command_flags[0];
  assign reseed          = command_done && command_flags[1];
  assign clear_overrun   = pending && (command_code == CODE_CLEAR) && command_flags[0];
  assign clear_row_error = pending && (command_code == CODE_CLEAR) && command_flags[1];

  assign window_accept  = pending && is_window && core_rst_n && core_idle;
  assign window_refused = pending && is_window && !(core_rst_n && core_idle);

  // ==========================================================================
  // Window access
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n || !axi_rst_n) begin
      access  <= 1'b0;
      capture <= 1'b0;
    end else begin
      access  <= window_accept;
      capture <= access && !access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (window_accept) begin
      access_write <= (command_code == CODE_COMMIT);
    end
  end

  assign window_busy   = access || capture;
  assign state_read    = access && !access_write && !window_target;
  assign state_write   = access && access_write && !window_target;
  assign current_read  = access && !access_write && window_target;
  assign current_write = access && access_write && window_target;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    window_read_data <= window_target ? current_read_data : state_read_data;
  end

  // ==========================================================================
  // Acknowledge
  // ==========================================================================

  assign finish = command_done
               || (pending && (command_code == CODE_CLEAR))
               || window_refused
               || (access && access_write)
               || capture;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      command_ack   <= 1'b0;
      command_error <= 1'b0;
    end else if (finish) begin
      command_ack   <= !command_ack;
      command_error <= window_refused;
    end
  end

endmodule
