// ============================================================================
// param_loader.sv : applied parameter sets and tile loads
// ============================================================================

module param_loader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Host commands
  input  logic             apply,
  input  logic             reseed,
  input  logic [35:0][31:0] staging,
  input  logic [63:0]      seed,
  output logic [35:0][31:0] applied,

  // Scheduling
  input  logic             tiles_idle,
  output logic             load_busy,
  output logic             load_running,

  // Parameter bus to the tiles
  output logic [7:0]       param_valid,
  output logic [6:0]       param_addr,
  output logic [31:0]      param_data
);

  localparam logic [63:0] GOLDEN = 64'h9E37_79B9_7F4A_7C15;

  typedef enum logic [1:0] {
    IDLE,
    PARAMS,
    SEEDS
  } stage_t;

  stage_t           stage;
  logic             param_due;
  logic             seed_due;
  logic             seeds_after;
  logic             start;
  logic [5:0]       position;
  logic [1:0]       set_index;
  logic [3:0]       word_index;
  logic             applied_clock;
  logic             seed_clock;
  logic [63:0]      seed_value;
  logic [15:0][63:0] lane_keys;
  logic [3:0]       lane;
  logic [63:0]      lane_seed;
  logic [63:0]      lane_state;

  // ==========================================================================
  // Applied sets and seed
  // ==========================================================================

  // A core reset clears the applied sets and takes the host seed, and both
  // are then sent to every tile.
  clock_gate u_applied_gate (
    .clk       (clk),
    .enable    (apply || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (applied_clock)
  );

  for (genvar word = 0; word < 36; word++) begin : g_applied
    localparam logic [31:0] KEPT = (word % 9 == 8) ? 32'h0000_FFFF : 32'hFFFF_FFFF;

    logic [31:0] value;

    always_ff @(posedge applied_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= staging[word] & KEPT;
      end
    end

    assign applied[word] = value;
  end

  clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (reseed || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    seed_value <= seed;
  end

  // ==========================================================================
  // Load requests
  // ==========================================================================

  assign start        = (param_due || seed_due) && tiles_idle && (stage == IDLE);
  assign load_busy    = param_due || seed_due || (stage != IDLE);
  assign load_running = start || (stage != IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_due <= 1'b1;
      seed_due  <= 1'b1;
    end else begin
      param_due <= apply || (param_due && !start);
      seed_due  <= reseed || (seed_due && !start);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage       <= IDLE;
      seeds_after <= 1'b0;
      position    <= '0;
      set_index   <= '0;
      word_index  <= '0;
    end else begin
      case (stage)
        IDLE: begin
          position   <= '0;
          set_index  <= '0;
          word_index <= '0;
          if (start && param_due) begin
            stage <= PARAMS;
          end else if (start) begin
            stage <= SEEDS;
          end
          seeds_after <= param_due && seed_due;
        end

        PARAMS: begin
          position <= position + 6'd1;
          if (word_index == 4'd8) begin
            word_index <= '0;
            set_index  <= set_index + 2'd1;
          end else begin
            word_index <= word_index + 4'd1;
          end
          if ((position == 6'd35) && seeds_after) begin
            stage    <= SEEDS;
            position <= '0;
          end else if (position == 6'd35) begin
            stage <= IDLE;
          end
        end

        SEEDS: begin
          position <= position + 6'd1;
          if (position == 6'd31) begin
            stage <= IDLE;
          end
        end

        default: begin
          stage <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Lane seeds
  // ==========================================================================

  // Lane L starts from SEED ^ (GOLDEN * (L + 1)), with GOLDEN in place of a
  // zero state, which the generator would never leave.
  for (genvar key = 0; key < 16; key++) begin : g_key
    assign lane_keys[key] = GOLDEN * 64'(key + 1);
  end

  assign lane       = position[4:1];
  assign lane_state = seed_value ^ lane_keys[lane];
  assign lane_seed  = (lane_state == '0) ? GOLDEN : lane_state;

  // ==========================================================================
  // Bus register
  // ==========================================================================

  // Parameter words go to every tile, seeds to the tile of their lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_valid <= '0;
    end else begin
      case (stage)
        PARAMS:  param_valid <= 8'hFF;
        SEEDS:   param_valid <= 8'(1) << lane[2:0];
        default: param_valid <= '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stage == SEEDS) begin
      param_addr <= {1'b1, 4'd0, lane[3], position[0]};
      param_data <= position[0] ? lane_seed[63:32] : lane_seed[31:0];
    end else begin
      param_addr <= {1'b0, set_index, word_index};
      param_data <= applied[position];
    end
  end

endmodule
