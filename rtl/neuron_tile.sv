// ============================================================================
// neuron_tile.sv : two update lanes with their parameter sets
// ============================================================================

module neuron_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_in_valid,
  input  logic [63:0] rec_in_data,
  input  logic        param_valid,
  input  logic [6:0]  param_addr,
  input  logic [31:0] param_data,
  output logic        rec_out_valid,
  output logic [63:0] rec_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int LANES = 2;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        rst_q;
  logic        rec_valid_q;
  logic [63:0] rec_data_q;
  logic        param_valid_q;
  logic [6:0]  param_addr_q;
  logic [31:0] param_data_q;
  logic        rec_clk;
  logic        param_clk;

  // The registered pin is the synchronous reset of the whole tile
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rec_valid_q   <= 1'b0;
      param_valid_q <= 1'b0;
    end else begin
      rec_valid_q   <= rec_in_valid;
      param_valid_q <= param_valid;
    end
  end

  clock_gate u_rec_gate (
    .clk       (clk),
    .enable    (rec_in_valid),
    .scan_en   (scan_en),
    .gated_clk (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    rec_data_q <= rec_in_data;
  end

  clock_gate u_param_gate (
    .clk       (clk),
    .enable    (param_valid),
    .scan_en   (scan_en),
    .gated_clk (param_clk)
  );

  always_ff @(posedge param_clk) begin
    param_addr_q <= param_addr;
    param_data_q <= param_data;
  end

  // ==========================================================================
  // Record beats
  // ==========================================================================

  // A valid beat after a beat 0 is the record's beat 1
  logic second_beat_q;
  logic first_beat;

  assign first_beat = rec_valid_q & !second_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      second_beat_q <= 1'b0;
    end else begin
      second_beat_q <= first_beat;
    end
  end

  // ==========================================================================
  // Parameter sets and seeds
  // ==========================================================================

  logic [31:0]           parameters [4][9];
  logic [31:0]           seed_low_q;
  logic                  seed_write;
  logic                  seed_low_clk;

  param_store u_params (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (param_valid_q & !param_addr_q[6]),
    .set        (param_addr_q[5:4]),
    .word       (param_addr_q[3:0]),
    .data       (param_data_q),
    .parameters (parameters)
  );

  assign seed_write = param_valid_q & param_addr_q[6];

  clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (seed_write & !param_addr_q[0]),
    .scan_en   (scan_en),
    .gated_clk (seed_low_clk)
  );

  always_ff @(posedge seed_low_clk) begin
    seed_low_q <= param_data_q;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][63:0] lane_beat;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    neuron_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_q),
      .scan_en      (scan_en),
      .record_start (first_beat && rec_data_q[35] == 1'(lane)),
      .record_beat  (rec_data_q),
      .parameters   (parameters),
      .seed_load    (seed_write && param_addr_q[1] == 1'(lane) && param_addr_q[0]),
      .seed         ({param_data_q, seed_low_q}),
      .result_valid (lane_valid[lane]),
      .result_beat  (lane_beat[lane])
    );
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rec_out_valid <= 1'b0;
    end else begin
      rec_out_valid <= |lane_valid;
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (|lane_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // Records of the two lanes are 8 cycles apart, so their beats never meet
  always_ff @(posedge out_clk) begin
    rec_out_data <= lane_valid[0] ? lane_beat[0] : lane_beat[1];
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
