// ============================================================================
// row_accumulator.sv : saturating row accumulation into next-step currents
// ============================================================================

module row_accumulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run_enable,

  // Step boundary while a tick is pending
  input  logic         tick_pending,
  input  logic [10:0]  boundary,
  output logic [10:0]  beats_done,

  // Row FIFO
  output logic         fifo_read_request,
  input  logic         fifo_read_grant,
  input  logic [63:0]  fifo_read_data,

  // Next-step current memory
  output logic         current_read_enable,
  output logic         current_write_enable,
  output logic [7:0]   current_address,
  output logic [127:0] current_write_data,
  input  logic [127:0] current_read_data
);

  logic        expect_header;
  logic        read_cooldown;
  logic [10:0] beats_read;
  logic        at_boundary;
  logic        data_valid;
  logic        data_is_header;
  logic [63:0] beat;
  logic        header_valid;
  logic [7:0]  word_pointer;
  logic [8:0]  remaining;
  logic        weight_grant;

  // ==========================================================================
  // FIFO reads, one every second cycle
  // ==========================================================================

  assign at_boundary       = tick_pending && (beats_read == boundary);
  assign fifo_read_request = run_enable && !read_cooldown && !at_boundary;
  assign weight_grant      = fifo_read_grant && !expect_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cooldown <= 1'b0;
      data_valid    <= 1'b0;
      beats_read    <= '0;
    end else begin
      read_cooldown <= fifo_read_grant;
      data_valid    <= fifo_read_grant;
      if (fifo_read_grant) begin
        beats_read <= beats_read + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read_grant) begin
      data_is_header <= expect_header;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      beat <= fifo_read_data;
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  // A header is on the FIFO output in the cycle after its read. The cooldown
  // keeps that cycle free of reads, so its fields are loaded there.
  assign header_valid = data_valid && data_is_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      word_pointer  <= '0;
      remaining     <= '0;
    end else if (fifo_read_grant && expect_header) begin
      expect_header <= 1'b0;
    end else if (header_valid) begin
      word_pointer  <= fifo_read_data[7:0];
      remaining     <= {1'b0, fifo_read_data[15:8]} + 9'd1;
    end else if (weight_grant) begin
      expect_header <= (remaining == 9'd1);
      word_pointer  <= word_pointer + 8'd1;
      remaining     <= remaining - 9'd1;
    end
  end

  // ==========================================================================
  // Read, add and write back
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_read_enable  <= 1'b0;
      current_write_enable <= 1'b0;
    end else begin
      current_read_enable  <= weight_grant;
      current_write_enable <= current_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_grant) begin
      current_address <= word_pointer;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic signed [31:0] current;
    logic signed [31:0] weight;
    logic signed [32:0] sum;

    assign current = current_read_data[32*slot +: 32];
    assign weight  = 32'(signed'(beat[16*slot +: 16])) <<< 3;
    assign sum     = 33'(current) + 33'(weight);

    always_comb begin
      if (sum > 33'sh0_7FFF_FFFF) begin
        current_write_data[32*slot +: 32] = 32'h7FFF_FFFF;
      end else if (sum < -33'sh0_8000_0000) begin
        current_write_data[32*slot +: 32] = 32'h8000_0000;
      end else begin
        current_write_data[32*slot +: 32] = sum[31:0];
      end
    end
  end

  // ==========================================================================
  // Completed beats
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_done <= '0;
    end else if (header_valid || current_write_enable) begin
      beats_done <= beats_done + 11'd1;
    end
  end

endmodule
