// ============================================================================
// row_port.sv : synaptic row port and row framing check
// ============================================================================

module row_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_done,

  // West port
  input  logic        row_valid,
  output logic        row_ready,
  input  logic [63:0] row_data,
  input  logic        row_last,

  // Beats to the row FIFO
  output logic        beat_valid,
  output logic [63:0] beat_data,
  input  logic        beat_read,

  // Row accounting for the sequencer
  output logic [10:0] beat_total,
  output logic [8:0]  beats_owed,
  output logic        fifo_empty,

  // Row errors
  input  logic        clear_row_error,
  output logic        row_error,
  output logic [15:0] row_errors
);

  localparam int FIFO_DEPTH = 512;

  logic        accept;
  logic        beat_last;
  logic [9:0]  reserved;
  logic [9:0]  reserved_base;
  logic [9:0]  reserved_next;
  logic [8:0]  remaining;
  logic        row_bad;
  logic [10:0] beat_count;
  logic        is_header;
  logic [8:0]  header_count;
  logic        last_expected;
  logic        mismatch;
  logic        row_end;
  logic        row_failed;

  // ==========================================================================
  // Port registers and ready
  // ==========================================================================

  assign accept = row_valid && row_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= row_data;
    beat_last <= row_last;
  end

  // Beats accepted and not yet read back out of the FIFO. Both sums are formed
  // before the port valid arrives so that it only drives the final select.
  assign reserved_base = reserved - 10'(beat_read);
  assign reserved_next = accept ? reserved_base + 10'd1 : reserved_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved  <= '0;
      row_ready <= 1'b0;
    end else begin
      reserved  <= reserved_next;
      row_ready <= clear_done && (32'(reserved_next) < FIFO_DEPTH);
    end
  end

  assign fifo_empty = (reserved == '0);

  // ==========================================================================
  // Framing by the header count
  // ==========================================================================

  assign is_header     = (remaining == '0);
  assign header_count  = {1'b0, beat_data[15:8]} + 9'd1;
  assign last_expected = !is_header && (remaining == 9'd1);
  assign mismatch      = beat_valid && (beat_last != last_expected);
  assign row_end       = beat_valid && last_expected;
  assign row_failed    = row_end && (row_bad || mismatch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining  <= '0;
      row_bad    <= 1'b0;
      beat_count <= '0;
    end else if (beat_valid) begin
      remaining  <= is_header ? header_count : remaining - 9'd1;
      row_bad    <= is_header ? mismatch : (row_bad || mismatch);
      beat_count <= beat_count + 11'd1;
    end
  end

  // Totals including the beat in the port register this cycle
  assign beat_total = beat_count + 11'(beat_valid);

  always_comb begin
    if (!beat_valid) begin
      beats_owed = remaining;
    end else if (is_header) begin
      beats_owed = header_count;
    end else begin
      beats_owed = remaining - 9'd1;
    end
  end

  // ==========================================================================
  // Row error count and flag
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_errors <= '0;
      row_error  <= 1'b0;
    end else begin
      if (row_failed && (row_errors != 16'hFFFF)) begin
        row_errors <= row_errors + 16'd1;
      end
      if (row_failed) begin
        row_error <= 1'b1;
      end else if (clear_row_error) begin
        row_error <= 1'b0;
      end
    end
  end

endmodule
