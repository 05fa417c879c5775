// ============================================================================
// explog_unit.sv : shift-and-add exponential and logarithm
// ============================================================================

module explog_unit
  import explog_constants_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        log_mode,
  input  logic [31:0] argument,
  output logic [31:0] result
);

  // ==========================================================================
  // Carry-save and late carry adders
  // ==========================================================================

  typedef struct packed {
    logic [41:0] sum;
    logic [41:0] carry;
  } wide_t;

  function automatic wide_t compress(input logic [41:0] a, input logic [41:0] b, input logic [41:0] c);
    wide_t out;
    out.sum   = a ^ b ^ c;
    out.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return out;
  endfunction

  function automatic wide_t compress_four(input logic [41:0] a, input logic [41:0] b, input logic [41:0] c,
                                          input logic [41:0] d);
    wide_t first;
    first = compress(a, b, c);
    return compress(first.sum, first.carry, d);
  endfunction

  function automatic wide_t compress_five(input logic [41:0] a, input logic [41:0] b, input logic [41:0] c,
                                          input logic [41:0] d, input logic [41:0] e);
    wide_t first;
    wide_t second;
    first  = compress(a, b, c);
    second = compress(first.sum, first.carry, d);
    return compress(second.sum, second.carry, e);
  endfunction

  // A late carry-in flips the sum along the run of propagating low bits, so it
  // joins after the adder instead of entering its carry chain.
  function automatic logic [41:0] late_carry_add(input logic [41:0] a, input logic [41:0] b, input logic carry_in);
    logic [42:0] propagate;
    logic [41:0] run;
    propagate = {1'b0, a ^ b};
    run       = 42'((propagate ^ (propagate + 43'd1)) >> 1);
    return (a + b) ^ ({run[40:0], 1'b1} & {42{carry_in}});
  endfunction

  // Digit classes: P for t >= 2, N for t < -2
  function automatic logic class_p(input logic [4:0] top);
    return !top[4] & (top[3:1] != 3'b000);
  endfunction

  function automatic logic class_n(input logic [4:0] top);
    return top[4] & (top[3:0] <= 4'b1101);
  endfunction

  // Digit class of the top five bits of sum + carry. Both outcomes of the
  // carry into bit 34 are decoded early and the carry picks one.
  function automatic logic [1:0] top_class(input wide_t pair);
    logic [34:0] low_sum;
    logic [4:0]  top_low;
    logic [4:0]  top_high;
    low_sum  = {1'b0, pair.sum[33:0]} + {1'b0, pair.carry[33:0]};
    top_low  = pair.sum[38:34] + pair.carry[38:34];
    top_high = top_low + 5'd1;
    if (low_sum[34]) begin
      return {class_p(top_high), class_n(top_high)};
    end else begin
      return {class_p(top_low), class_n(top_low)};
    end
  endfunction

  // Sum of a carry-save pair plus a late bit of weight 2
  function automatic logic [38:0] late_add(input wide_t pair, input logic late);
    logic [41:0] upper;
    upper = late_carry_add({1'b0, pair.sum[41:1]}, {1'b0, pair.carry[41:1]}, late);
    return {upper[37:0], pair.sum[0]};
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        reduce_valid_q;
  logic        iterate_valid_q;
  logic        trail_valid_q;
  logic        final_valid_q;
  logic [3:0]  pair_q;
  logic [3:0]  trail_pair_q;
  logic        last_pair;

  assign last_pair = (pair_q == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_valid_q  <= 1'b0;
      iterate_valid_q <= 1'b0;
      trail_valid_q   <= 1'b0;
      final_valid_q   <= 1'b0;
      pair_q          <= '0;
      trail_pair_q    <= '0;
    end else begin
      reduce_valid_q  <= start;
      iterate_valid_q <= reduce_valid_q | (iterate_valid_q & !last_pair);
      trail_valid_q   <= iterate_valid_q;
      final_valid_q   <= trail_valid_q & (trail_pair_q == 4'd15);
      pair_q          <= iterate_valid_q ? pair_q + 4'd1 : 4'd0;
      trail_pair_q    <= pair_q;
    end
  end

  // ==========================================================================
  // Range reduction, first cycle
  // ==========================================================================

  // Exponent k from the argument by threshold compare
  logic [31:1] at_least;
  logic [31:0] shift_exp;

  always_comb begin
    for (int j = 1; j < 32; j++) begin
      at_least[j] = ($signed(argument) >= $signed(shift_threshold(6'(j))));
    end
  end

  // one-hot of s - 5 = 16 - k, where k = SHIFT_MIN + j
  always_comb begin
    shift_exp = '0;
    shift_exp[31] = !at_least[1];
    for (int j = 1; j < 31; j++) begin
      shift_exp[31 - j] = at_least[j] & !at_least[j + 1];
    end
    shift_exp[0] = at_least[31];
  end

  logic [31:0] clamped;

  always_comb begin
    if ($signed(argument) < ARG_MIN) begin
      clamped = ARG_MIN;
    end else if ($signed(argument) > ARG_MAX) begin
      clamped = ARG_MAX;
    end else begin
      clamped = argument;
    end
  end

  // Leading one, moved up one place when the next bit is set
  logic [30:0] leading;
  logic [31:0] position;
  logic [31:0] shift_log;
  logic        nonpositive;

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      leading[i] = argument[i] & ~|(argument[30:0] >> (i + 1));
    end
  end

  always_comb begin
    position[0] = leading[0];
    position[1] = leading[1] & !argument[0];
    for (int i = 2; i < 31; i++) begin
      position[i] = (leading[i] & !argument[i - 1]) | (leading[i - 1] & argument[i - 2]);
    end
    position[31] = leading[30] & argument[29];
  end

  // one-hot of s - 5 where s = 36 - position
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shift_log[31 - i] = position[i];
    end
  end

  assign nonpositive = argument[31] | (argument == '0);

  logic        mode_q;
  logic [31:0] operand_q;
  logic [31:0] shift_q;
  logic        nonpositive_q;
  logic        reduce_clk;

  clock_gate u_reduce_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    mode_q        <= log_mode;
    operand_q     <= log_mode ? argument : clamped;
    shift_q       <= log_mode ? shift_log : shift_exp;
    nonpositive_q <= log_mode & nonpositive;
  end

  // ==========================================================================
  // Range reduction, second cycle
  // ==========================================================================

  logic [41:0] scaled_ln2;
  logic [38:0] normalized;
  logic [38:0] start_exp;
  logic [38:0] start_log;

  always_comb begin
    scaled_ln2 = '0;
    normalized = '0;
    for (int i = 0; i < 32; i++) begin
      scaled_ln2 |= {42{shift_q[i]}} & ln2_multiple(5'(i));
      normalized |= {39{shift_q[i]}} & (39'(operand_q) << (i + 5));
    end
  end

  // W = 2 * ((a << 21) - k * ln2) and U = 2 * (m - 1)
  assign start_exp = (39'($signed(operand_q)) << 22) - (scaled_ln2[38:0] << 1);
  assign start_log = (normalized << 1) - (39'd1 << 37);

  // ==========================================================================
  // Digit recurrence, two iterations a cycle
  // ==========================================================================

  logic [38:0] z_q;
  logic [15:0] fast_select_q;
  logic [15:0] trail_select_q;
  logic [38:0] z_next;

  // Shift controls are registered one-hot, one cycle ahead of use. The fast
  // selects stay zero in exp mode, which removes the U terms.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_select_q  <= '0;
      trail_select_q <= '0;
    end else begin
      if (reduce_valid_q) begin
        fast_select_q <= {15'd0, mode_q};
      end else begin
        fast_select_q <= {fast_select_q[14:0], 1'b0};
      end
      trail_select_q <= iterate_valid_q ? (16'd1 << pair_q) : '0;
    end
  end

  // U >> n and U >> 2n
  logic [38:0] high;
  logic [38:0] quarter;
  logic [38:0] low_mask;
  logic [38:0] top_bit;

  always_comb begin
    high     = '0;
    quarter  = '0;
    low_mask = '0;
    top_bit  = '0;
    for (int i = 0; i < 16; i++) begin
      high     |= {39{fast_select_q[i]}} & 39'($signed(z_q) >>> (2 * i + 1));
      quarter  |= {39{fast_select_q[i]}} & 39'($signed(z_q) >>> (4 * i + 2));
      low_mask |= {39{fast_select_q[i]}} & ((39'd1 << (2 * i + 1)) - 39'd1);
      top_bit  |= {39{fast_select_q[i]}} & (39'd1 << (2 * i));
    end
  end

  // Carry and borrow of the low n bits, needed for (U + d * (U >> n)) >> n.
  // Both are read at bit n of the sums. With no shift selected (exp mode)
  // both must be 0, because the generated constants of the pp and pn
  // candidates already hold the exp-mode value of the late bit.
  logic [32:0] low_sum;
  logic [32:0] low_difference;
  logic        carry_up;
  logic        borrow_down;

  assign low_sum        = {1'b0, z_q[31:0] & low_mask[31:0]} + {1'b0, high[31:0] & low_mask[31:0]};
  assign low_difference = {1'b0, z_q[31:0] & low_mask[31:0]} + {1'b0, ~high[31:0] & low_mask[31:0]} + 33'd1;
  assign carry_up       = |(low_sum[31:1] & top_bit[30:0]);
  assign borrow_down    = (|top_bit[30:0]) & !(|(low_difference[31:1] & top_bit[30:0]));

  // First digit
  logic first_p;
  logic first_n;

  // d = -1 is not allowed at n = 1 of the logarithm
  assign first_p = class_p(z_q[38:34]) & !fast_select_q[0];
  assign first_n = class_n(z_q[38:34]);

  // Operands. U terms are zero in exp mode. Inverted operands and the late
  // carry bit are corrected inside the generated constants.
  logic [4:0]  rom_index;
  logic [41:0] twice_z;
  logic [41:0] four_z;
  logic [41:0] twice_high;
  logic [41:0] four_high;
  logic [41:0] twice_quarter;

  assign rom_index     = {mode_q, pair_q};
  assign twice_z       = {3'b000, z_q[37:0], 1'b0};
  assign four_z        = {3'b000, z_q[36:0], 2'b00};
  assign twice_high    = {3'b000, high[37:0], 1'b0};
  assign four_high     = {3'b000, high[36:0], 2'b00};
  assign twice_quarter = {3'b000, quarter[37:0], 1'b0};

  // Second digit for each first digit, from the top bits of 2 * W or 2 * U
  wide_t       half_p;
  wide_t       half_n;
  logic [1:0]  half_p_class;
  logic [1:0]  half_n_class;
  logic        second_zp;
  logic        second_zn;
  logic        second_pp;
  logic        second_pn;
  logic        second_np;
  logic        second_nn;

  assign half_p     = compress(twice_z, ~twice_high, 42'(first_const_p(rom_index)));
  assign half_n     = compress(twice_z, twice_high, 42'(first_const_n(rom_index)));
  assign half_p_class = top_class(half_p);
  assign half_n_class = top_class(half_n);

  assign second_zp = class_p(z_q[37:33]);
  assign second_zn = class_n(z_q[37:33]);
  assign second_pp = half_p_class[1];
  assign second_pn = half_p_class[0];
  assign second_np = half_n_class[1];
  assign second_nn = half_n_class[0];

  // Candidates for all nine digit pairs
  wide_t       tree_zp;
  wide_t       tree_zn;
  wide_t       tree_pz;
  wide_t       tree_nz;
  wide_t       tree_pp;
  wide_t       tree_pn;
  wide_t       tree_np;
  wide_t       tree_nn;
  logic [38:0] cand_zz;
  logic [38:0] cand_zp;
  logic [38:0] cand_zn;
  logic [38:0] cand_pz;
  logic [38:0] cand_nz;
  logic [38:0] cand_pp;
  logic [38:0] cand_pn;
  logic [38:0] cand_np;
  logic [38:0] cand_nn;

  assign tree_zp = compress(four_z, ~twice_high, 42'(fast_const_zp(rom_index)));
  assign tree_zn = compress(four_z, twice_high, 42'(fast_const_zn(rom_index)));
  assign tree_pz = compress(four_z, ~four_high, 42'(fast_const_pz(rom_index)));
  assign tree_nz = compress(four_z, four_high, 42'(fast_const_nz(rom_index)));
  assign tree_pp = compress_five(four_z, ~four_high, ~twice_high, twice_quarter, 42'(fast_const_pp(rom_index)));
  assign tree_pn = compress_four(four_z, ~twice_high, ~twice_quarter, 42'(fast_const_pn(rom_index)));
  assign tree_np = compress_four(four_z, twice_high, ~twice_quarter, 42'(fast_const_np(rom_index)));
  assign tree_nn = compress_five(four_z, four_high, twice_high, twice_quarter, 42'(fast_const_nn(rom_index)));

  // The carry and borrow bits arrive late, so they enter each adder as its
  // carry-in at bit 1 (bit 0 of every tree output is exact without them).
  assign cand_zz = four_z[38:0];
  assign cand_zp = 39'(tree_zp.sum + tree_zp.carry);
  assign cand_zn = 39'(tree_zn.sum + tree_zn.carry);
  assign cand_pz = 39'(tree_pz.sum + tree_pz.carry);
  assign cand_nz = 39'(tree_nz.sum + tree_nz.carry);
  assign cand_pp = late_add(tree_pp, borrow_down);
  assign cand_pn = late_add(tree_pn, !borrow_down);
  assign cand_np = late_add(tree_np, !carry_up);
  assign cand_nn = late_add(tree_nn, carry_up);

  // Select within each group by its own second digit, then by the first
  logic [38:0] group_z;
  logic [38:0] group_p;
  logic [38:0] group_n;
  logic        second_p;
  logic        second_n;

  assign group_z = second_zp ? cand_zp : (second_zn ? cand_zn : cand_zz);
  assign group_p = second_pp ? cand_pp : (second_pn ? cand_pn : cand_pz);
  assign group_n = second_np ? cand_np : (second_nn ? cand_nn : cand_nz);

  always_comb begin
    if (first_p) begin
      z_next   = group_p;
      second_p = second_pp;
      second_n = second_pn;
    end else if (first_n) begin
      z_next   = group_n;
      second_p = second_np;
      second_n = second_nn;
    end else begin
      z_next   = group_z;
      second_p = second_zp;
      second_n = second_zn;
    end
  end

  logic z_clk;

  clock_gate u_recurrence_gate (
    .clk       (clk),
    .enable    (reduce_valid_q | iterate_valid_q),
    .scan_en   (scan_en),
    .gated_clk (z_clk)
  );

  always_ff @(posedge z_clk) begin
    if (reduce_valid_q) begin
      z_q <= mode_q ? start_log : start_exp;
    end else begin
      z_q <= z_next;
    end
  end

  // ==========================================================================
  // Trailing update of E (exp) or L (log)
  // ==========================================================================

  logic        odd_p_q;
  logic        odd_n_q;
  logic        even_p_q;
  logic        even_n_q;
  logic        digit_clk;

  clock_gate u_digit_gate (
    .clk       (clk),
    .enable    (iterate_valid_q),
    .scan_en   (scan_en),
    .gated_clk (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    odd_p_q  <= first_p;
    odd_n_q  <= first_n;
    even_p_q <= second_p;
    even_n_q <= second_n;
  end

  // E'' = E + d1 (E >> n) + d2 ((E >> n+1) + d1 (E >> 2n+1) + d1 c), where c
  // is the carry (d1 = +1) or borrow (d1 = -1) between the low n+1 bits of E
  // and of E >> n. This is exact for the truncating two-step update.
  logic [41:0] y_q;
  logic [41:0] y_high;
  logic [41:0] y_next;
  logic [41:0] y_far;
  logic [41:0] y_mask;

  always_comb begin
    y_high = '0;
    y_next = '0;
    y_far  = '0;
    y_mask = '0;
    for (int i = 0; i < 16; i++) begin
      y_high |= {42{trail_select_q[i]}} & 42'($signed(y_q) >>> (2 * i + 1));
      y_next |= {42{trail_select_q[i]}} & 42'($signed(y_q) >>> (2 * i + 2));
      y_far  |= {42{trail_select_q[i]}} & 42'($signed(y_q) >>> (4 * i + 3));
      y_mask |= {42{trail_select_q[i]}} & ((42'd1 << (2 * i + 2)) - 42'd1);
    end
  end

  logic [41:0] y_top;
  logic [42:0] y_sum;
  logic [42:0] y_difference;
  logic        y_carry;
  logic        y_borrow;

  assign y_top        = y_mask & ~(y_mask >> 1);
  assign y_sum        = {1'b0, y_q & y_mask} + {1'b0, y_high & y_mask};
  assign y_difference = {1'b0, y_q & y_mask} + {1'b0, ~y_high & y_mask} + 43'd1;
  assign y_carry      = |(y_sum[42:1] & y_top);
  assign y_borrow     = !(|(y_difference[42:1] & y_top));

  // Terms with their signs; every inverted term is completed by the constant
  logic        odd_neg;
  logic        even_neg;
  logic        cross_pos;
  logic        cross_neg;
  logic [41:0] term_odd;
  logic [41:0] term_even;
  logic [41:0] term_cross;
  logic [41:0] term_ones;
  logic        term_late;

  assign odd_neg   = odd_n_q;
  assign even_neg  = even_n_q;
  assign cross_pos = (odd_p_q & even_p_q) | (odd_n_q & even_n_q);
  assign cross_neg = (odd_p_q & even_n_q) | (odd_n_q & even_p_q);

  always_comb begin
    if (mode_q) begin
      term_odd   = odd_p_q ? log_odd_p(trail_pair_q) : (odd_n_q ? log_odd_n(trail_pair_q) : '0);
      term_even  = even_p_q ? log_even_p(trail_pair_q) : (even_n_q ? log_even_n(trail_pair_q) : '0);
      term_cross = '0;
      term_ones  = '0;
      term_late  = 1'b0;
    end else begin
      term_odd   = (odd_p_q | odd_n_q) ? (y_high ^ {42{odd_neg}}) : '0;
      term_even  = (even_p_q | even_n_q) ? (y_next ^ {42{even_neg}}) : '0;
      term_cross = (cross_pos | cross_neg) ? (y_far ^ {42{cross_neg}}) : '0;
      term_ones  = 42'(odd_neg) + 42'(even_neg);
      if (odd_p_q) begin
        term_late = even_p_q ? y_carry : (even_n_q ? !y_carry : 1'b0);
      end else if (odd_n_q) begin
        term_late = even_p_q ? !y_borrow : (even_n_q ? y_borrow : 1'b0);
      end else begin
        term_late = 1'b0;
      end
    end
  end

  wide_t       y_tree;
  logic [41:0] y_even;

  assign y_tree = compress_five(y_q, term_odd, term_even, term_cross, term_ones);
  assign y_even = late_carry_add(y_tree.sum, y_tree.carry, term_late);

  logic y_clk;

  clock_gate u_trail_gate (
    .clk       (clk),
    .enable    (reduce_valid_q | trail_valid_q),
    .scan_en   (scan_en),
    .gated_clk (y_clk)
  );

  always_ff @(posedge y_clk) begin
    if (reduce_valid_q) begin
      y_q <= mode_q ? scaled_ln2 : (42'd1 << 36);
    end else begin
      y_q <= y_even;
    end
  end

  // ==========================================================================
  // Scale by 2^-s, round to nearest even, saturate
  // ==========================================================================

  // Shift first, then round from the guard bit and the bits below it
  logic [31:0] final_select;
  logic [41:0] quotient;
  logic        guard;
  logic        sticky;
  logic [41:0] below_guard;
  logic        round_up;
  logic [41:0] rounded;
  logic [31:0] saturated;

  assign final_select = mode_q ? 32'd1 << 16 : shift_q;

  always_comb begin
    quotient    = '0;
    guard       = 1'b0;
    below_guard = '0;
    for (int i = 0; i < 32; i++) begin
      quotient    |= {42{final_select[i]}} & 42'($signed(y_q) >>> (i + 5));
      guard       |= final_select[i] & y_q[i + 4];
      below_guard |= {42{final_select[i]}} & ((42'd1 << (i + 4)) - 42'd1);
    end
  end

  assign sticky   = |(y_q & below_guard);
  assign round_up = guard & (sticky | quotient[0]);
  assign rounded  = quotient + 42'(round_up);

  always_comb begin
    if (nonpositive_q) begin
      saturated = 32'h8000_0000;
    end else if ($signed(rounded) > $signed(42'h7fff_ffff)) begin
      saturated = 32'h7fff_ffff;
    end else if ($signed(rounded) < -$signed(42'h8000_0000)) begin
      saturated = 32'h8000_0000;
    end else begin
      saturated = rounded[31:0];
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (final_valid_q),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= saturated;
  end

endmodule
