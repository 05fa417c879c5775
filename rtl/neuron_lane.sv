// ============================================================================
// neuron_lane.sv : scheduled AdEx and Poisson update datapath
// ============================================================================

// Step k of a record counts cycles from the one in which its beat 0 sits in the
// tile input register (k = 1). Multiplier issues are at k = 1, 2, 3, 4, 6, 25
// and accumulator adds at k = 1, 6, 7, 8, 10, 12, 29, all distinct modulo 20,
// so two records 20 cycles apart never share a unit. Records must therefore
// arrive a multiple of 20 cycles apart or at least 32 cycles apart.
module neuron_lane (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  record_start,
  input  logic [63:0]           record_beat,
  input  logic [31:0]           parameters [4][9],
  input  logic                  seed_load,
  input  logic [63:0]           seed,
  output logic                  result_valid,
  output logic [63:0]           result_beat
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [31:0] sat32(input logic [39:0] value);
    if ($signed(value) > $signed(40'h00_7fff_ffff)) begin
      return 32'h7fff_ffff;
    end else if ($signed(value) < $signed(40'hff_8000_0000)) begin
      return 32'h8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

  function automatic logic [39:0] extend(input logic [31:0] value);
    return 40'($signed(value));
  endfunction

  // ==========================================================================
  // Parameter fields
  // ==========================================================================

  localparam int E_L     = 0;
  localparam int V_T     = 1;
  localparam int V_PEAK  = 2;
  localparam int V_RESET = 3;
  localparam int B_INC   = 4;
  localparam int GAINS_A = 5;
  localparam int GAINS_B = 6;
  localparam int GAINS_C = 7;
  localparam int MEAN    = 8;

  // ==========================================================================
  // Record slots
  // ==========================================================================

  logic [1:0]       valid_q;
  logic [1:0][5:0]  age_q;
  logic [1:0]       poisson_q;
  logic [1:0][1:0]  set_q;
  logic [1:0]       fire_q;
  logic [1:0]       spike_q;
  logic             next_slot_q;
  logic [39:0]      acc_v_q [2];
  logic [39:0]      acc_w_q [2];

  logic [1:0]       beat_set;
  logic             beat_poisson;
  logic             beat_fire;

  assign beat_set     = record_beat[33:32];
  assign beat_poisson = record_beat[34];
  assign beat_fire    = ($signed(record_beat[31:0]) <= $signed(32'd32768));

  // Step decode per slot
  logic [1:0] at_2;
  logic [1:0] at_3;
  logic [1:0] at_4;
  logic [1:0] at_5;
  logic [1:0] at_6;
  logic [1:0] at_7;
  logic [1:0] at_8;
  logic [1:0] at_10;
  logic [1:0] at_11;
  logic [1:0] at_12;
  logic [1:0] at_25;
  logic [1:0] at_29;
  logic [1:0] at_30;
  logic [1:0] at_31;
  logic [1:0] at_32;
  logic [1:0] neuron;
  logic [1:0] active;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      neuron[s] = !poisson_q[s];
      active[s] = !poisson_q[s] | fire_q[s];
      at_2[s]   = valid_q[s] & (age_q[s] == 6'd2);
      at_3[s]   = valid_q[s] & (age_q[s] == 6'd3);
      at_4[s]   = valid_q[s] & (age_q[s] == 6'd4);
      at_5[s]   = valid_q[s] & (age_q[s] == 6'd5);
      at_6[s]   = valid_q[s] & (age_q[s] == 6'd6);
      at_7[s]   = valid_q[s] & (age_q[s] == 6'd7);
      at_8[s]   = valid_q[s] & (age_q[s] == 6'd8);
      at_10[s]  = valid_q[s] & (age_q[s] == 6'd10);
      at_11[s]  = valid_q[s] & (age_q[s] == 6'd11);
      at_12[s]  = valid_q[s] & (age_q[s] == 6'd12);
      at_25[s]  = valid_q[s] & (age_q[s] == 6'd25);
      at_29[s]  = valid_q[s] & (age_q[s] == 6'd29);
      at_30[s]  = valid_q[s] & (age_q[s] == 6'd30);
      at_31[s]  = valid_q[s] & (age_q[s] == 6'd31);
      at_32[s]  = valid_q[s] & (age_q[s] == 6'd32);
    end
  end

  // Threshold and reset
  logic        final_slot;
  logic [1:0]  final_set;
  logic [31:0] v_new;
  logic        spike_now;

  assign final_slot = at_30[1];
  assign final_set  = set_q[final_slot];
  assign v_new      = sat32(acc_v_q[final_slot]);
  assign spike_now  = ($signed(v_new) >= $signed(parameters[final_set][V_PEAK]));

  // Slot control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q     <= '0;
      age_q       <= '0;
      poisson_q   <= '0;
      set_q       <= '0;
      fire_q      <= '0;
      spike_q     <= '0;
      next_slot_q <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (record_start && next_slot_q == 1'(s)) begin
          valid_q[s]   <= 1'b1;
          age_q[s]     <= 6'd2;
          poisson_q[s] <= beat_poisson;
          set_q[s]     <= beat_set;
          fire_q[s]    <= beat_poisson & beat_fire;
          spike_q[s]   <= 1'b0;
        end else if (valid_q[s]) begin
          valid_q[s] <= !at_32[s];
          age_q[s]   <= age_q[s] + 6'd1;
          if (at_30[s]) begin
            spike_q[s] <= poisson_q[s] ? fire_q[s] : spike_now;
          end
        end
      end
      if (record_start) begin
        next_slot_q <= !next_slot_q;
      end
    end
  end

  // ==========================================================================
  // Multiplier issue
  // ==========================================================================

  logic        issue;
  logic        issue_slot;
  logic [1:0]  issue_set;
  logic [31:0] minuend;
  logic [31:0] subtrahend;
  logic [15:0] coefficient;
  logic        shift_twelve;
  logic [31:0] difference;
  logic [31:0] explog_result;
  logic [31:0] product;

  logic [1:0] issue_2;
  logic [1:0] issue_3;
  logic [1:0] issue_4;
  logic [1:0] issue_6;
  logic [1:0] issue_25;
  logic       issue_1;

  assign issue_1  = record_start & !beat_poisson;
  assign issue_2  = at_2 & neuron;
  assign issue_3  = at_3 & neuron;
  assign issue_4  = at_4 & neuron;
  assign issue_6  = at_6 & neuron;
  assign issue_25 = at_25 & active;

  assign issue      = issue_1 | (|(issue_2 | issue_3 | issue_4 | issue_6 | issue_25));
  assign issue_slot = issue_2[1] | issue_3[1] | issue_4[1] | issue_6[1] | issue_25[1];
  assign issue_set  = issue_1 ? beat_set : set_q[issue_slot];

  logic [31:0] issue_params [9];

  always_comb begin
    for (int word = 0; word < 9; word++) begin
      issue_params[word] = parameters[issue_set][word];
    end
  end

  // Operands: sub(V, V_T), sub(I, w), sub(E_L, V), sub(V, E_L), w, e or -g
  always_comb begin
    minuend      = '0;
    subtrahend   = '0;
    coefficient  = '0;
    shift_twelve = 1'b1;
    if (issue_1) begin
      minuend     = record_beat[31:0];
      subtrahend  = issue_params[V_T];
      coefficient = issue_params[GAINS_A][15:0];
    end else if (|issue_2) begin
      minuend     = record_beat[31:0];
      subtrahend  = record_beat[63:32];
      coefficient = issue_params[GAINS_B][31:16];
    end else if (|issue_3) begin
      minuend     = issue_params[E_L];
      subtrahend  = acc_v_q[issue_slot][31:0];
      coefficient = issue_params[GAINS_B][15:0];
    end else if (|issue_4) begin
      minuend     = acc_v_q[issue_slot][31:0];
      subtrahend  = issue_params[E_L];
      coefficient = issue_params[GAINS_C][15:0];
    end else if (|issue_6) begin
      minuend     = acc_w_q[issue_slot][31:0];
      coefficient = issue_params[GAINS_C][31:16];
    end else if (poisson_q[issue_slot]) begin
      subtrahend   = explog_result;
      coefficient  = issue_params[MEAN][15:0];
      shift_twelve = 1'b0;
    end else begin
      minuend     = explog_result;
      coefficient = issue_params[GAINS_A][31:16];
    end
  end

  assign difference = sat32(extend(minuend) - extend(subtrahend));

  multiplier_32x16 u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue        (issue),
    .multiplicand (difference),
    .coefficient  (coefficient),
    .shift_twelve (shift_twelve),
    .product      (product)
  );

  // ==========================================================================
  // Exponential and logarithm
  // ==========================================================================

  logic        explog_start;
  logic        explog_slot;
  logic        explog_log;
  logic [15:0] uniform;

  assign explog_start = |(at_5 & active);
  assign explog_slot  = at_5[1];
  assign explog_log   = poisson_q[explog_slot];

  explog_unit u_explog (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (explog_start),
    .log_mode (explog_log),
    .argument (explog_log ? {16'd0, uniform} : product),
    .result   (explog_result)
  );

  // ==========================================================================
  // Random source
  // ==========================================================================

  xorshift64 u_random (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (seed_load),
    .seed    (seed),
    .draw    (|(at_2 & poisson_q & fire_q)),
    .uniform (uniform)
  );

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  logic        add_slot;
  logic [39:0] add_a;
  logic [39:0] add_b;
  logic [39:0] add_sum;
  logic [1:0]  add_set;

  assign add_slot = at_6[1] | at_7[1] | at_8[1] | at_10[1] | at_12[1] | at_29[1];
  assign add_set  = set_q[add_slot];

  always_comb begin
    add_a = acc_v_q[add_slot];
    add_b = extend(product);
    if (record_start) begin
      add_a = extend(record_beat[31:0]);
      add_b = beat_poisson ? -40'sd32768 : '0;
    end else if (|(at_8 | at_10 | at_12)) begin
      add_a = acc_w_q[add_slot];
      if (|at_10) begin
        add_b = -extend(product);
      end else if (|at_12) begin
        add_b = extend(parameters[add_set][B_INC]);
      end
    end else if (|(at_29 & ~active)) begin
      add_b = '0;
    end
  end

  assign add_sum = add_a + add_b;

  // ==========================================================================
  // Slot data
  // ==========================================================================

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        start_here;
    logic [39:0] acc_v;
    logic [39:0] acc_w;
    logic [31:0] bonus;
    logic        acc_v_clk;
    logic        acc_w_clk;
    logic        bonus_clk;
    logic        reset_here;

    assign start_here = record_start & (next_slot_q == 1'(s));
    assign reset_here = at_30[s] & !poisson_q[s] & spike_now;

    clock_gate u_acc_v_gate (
      .clk       (clk),
      .enable    (start_here | ((at_6[s] | at_7[s]) & neuron[s]) | at_29[s] | at_30[s]),
      .scan_en   (scan_en),
      .gated_clk (acc_v_clk)
    );

    always_ff @(posedge acc_v_clk) begin
      if (start_here) begin
        acc_v <= extend(sat32(add_sum));
      end else if (at_30[s]) begin
        acc_v <= extend(reset_here ? parameters[set_q[s]][V_RESET] : v_new);
      end else begin
        acc_v <= add_sum;
      end
    end

    clock_gate u_acc_w_gate (
      .clk       (clk),
      .enable    (at_2[s] | ((at_8[s] | at_10[s] | at_11[s]) & neuron[s]) | reset_here),
      .scan_en   (scan_en),
      .gated_clk (acc_w_clk)
    );

    always_ff @(posedge acc_w_clk) begin
      if (at_2[s]) begin
        acc_w <= extend(record_beat[63:32]);
      end else if (at_11[s]) begin
        acc_w <= extend(sat32(acc_w));
      end else if (reset_here) begin
        acc_w <= extend(bonus);
      end else begin
        acc_w <= add_sum;
      end
    end

    clock_gate u_bonus_gate (
      .clk       (clk),
      .enable    (at_12[s] & neuron[s]),
      .scan_en   (scan_en),
      .gated_clk (bonus_clk)
    );

    always_ff @(posedge bonus_clk) begin
      bonus <= sat32(add_sum);
    end

    assign acc_v_q[s] = acc_v;
    assign acc_w_q[s] = acc_w;
  end

  // ==========================================================================
  // Result beats
  // ==========================================================================

  logic out_slot;

  assign out_slot     = at_31[1] | at_32[1];
  assign result_valid = |(at_31 | at_32);

  always_comb begin
    if (|at_31) begin
      result_beat = {28'd0, spike_q[out_slot], poisson_q[out_slot], set_q[out_slot], acc_v_q[out_slot][31:0]};
    end else begin
      result_beat = {acc_w_q[out_slot][31:0], 32'd0};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A record that arrives 21 to 31 cycles after the previous one of this lane
  // would meet it on the multiplier or the accumulator.
  always_ff @(posedge clk) begin
    if (rst_n && record_start) begin
      assert (!(valid_q[next_slot_q] || (valid_q[!next_slot_q] && age_q[!next_slot_q] != 6'd21)))
        else $error("neuron_lane: records closer than the schedule allows");
    end
  end

endmodule
