// ============================================================================
// dispatch.sv : record beats from the memories to the spine
// ============================================================================

module dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Read stage of the sequencer, one cycle before the SRAM read edge
  input  logic         read_enable,
  input  logic [9:0]   read_index,

  // SRAM outputs, valid in the cycle after the read edge
  input  logic [127:0] state_data,
  input  logic [127:0] current_data,

  // Beat 0 of a record and beat 1 of the record before it
  output logic         first_valid,
  output logic [2:0]   first_tile,
  output logic [35:0]  first_beat,
  output logic         second_valid,
  output logic [2:0]   second_tile,
  output logic [63:0]  second_beat
);

  logic         fetch_valid;
  logic [9:0]   fetch_index;
  logic         output_valid;
  logic [9:0]   output_index;
  logic [66:0]  record;
  logic         current_load;
  logic         current_clock;
  logic [127:0] current_word;
  logic [31:0]  current;
  logic [63:0]  dispatch_second;
  logic [2:0]   dispatch_tile;

  // ==========================================================================
  // Read edge
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= read_index;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      output_index <= fetch_index;
      record       <= state_data[66:0];
    end
  end

  // The current word is read with the first record of each group of four
  // and serves all four, so it is held until the next group.
  assign current_load = fetch_valid && (fetch_index[1:0] == 2'd0);

  clock_gate u_current_gate (
    .clk       (clk),
    .enable    (current_load),
    .scan_en   (scan_en),
    .gated_clk (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_word <= current_data;
  end

  assign current = current_word[32*output_index[1:0] +: 32];

  // ==========================================================================
  // Dispatch register
  // ==========================================================================

  // Lane L = n mod 16 sits in tile L mod 8 as lane L div 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_valid) begin
      first_tile      <= output_index[2:0];
      first_beat      <= {output_index[3], record[66], record[65:64], record[31:0]};
      dispatch_second <= {record[63:32], current};
      dispatch_tile   <= output_index[2:0];
    end
  end

  // ==========================================================================
  // Beat 1 delay
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_tile <= dispatch_tile;
      second_beat <= dispatch_second;
    end
  end

endmodule
