// ============================================================================
// multiplier_32x16.sv : pipelined product with rounding and saturation
// ============================================================================

module multiplier_32x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [31:0] multiplicand,
  input  logic [15:0] coefficient,
  input  logic        shift_twelve,
  output logic [31:0] product
);

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic operand_valid_q;
  logic tree_valid_q;
  logic sum_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      tree_valid_q    <= 1'b0;
      sum_valid_q     <= 1'b0;
    end else begin
      operand_valid_q <= issue;
      tree_valid_q    <= operand_valid_q;
      sum_valid_q     <= tree_valid_q;
    end
  end

  // ==========================================================================
  // Operand register
  // ==========================================================================

  logic [31:0] multiplicand_q;
  logic [15:0] coefficient_q;
  logic        operand_twelve_q;
  logic        operand_clk;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    multiplicand_q   <= multiplicand;
    coefficient_q    <= coefficient;
    operand_twelve_q <= shift_twelve;
  end

  // ==========================================================================
  // Radix-4 Booth rows and carry-save tree
  // ==========================================================================

  // Nine rows: eight Booth partial products and one row holding the negation
  // bits and the rounding half (2^11 or 2^3, on odd positions, so no clash).
  logic [47:0]      rows [9];
  logic [47:0]      extended;

  assign extended = 48'($signed(multiplicand_q));

  always_comb begin
    rows[8] = operand_twelve_q ? 48'd1 << 11 : 48'd1 << 3;
    for (int i = 0; i < 8; i++) begin
      logic low;
      logic middle;
      logic high;
      logic single;
      logic double;
      logic negative;
      logic [47:0] magnitude;
      low      = (i == 0) ? 1'b0 : coefficient_q[2 * i - 1];
      middle   = coefficient_q[2 * i];
      high     = coefficient_q[2 * i + 1];
      single   = middle ^ low;
      double   = (high & !middle & !low) | (!high & middle & low);
      negative = high & !(middle & low);
      if (single) begin
        magnitude = extended;
      end else if (double) begin
        magnitude = extended << 1;
      end else begin
        magnitude = '0;
      end
      rows[i] = (magnitude ^ {48{negative}}) << (2 * i);
      rows[8][2 * i] = negative;
    end
  end

  typedef struct packed {
    logic [47:0] sum;
    logic [47:0] carry;
  } pair_t;

  function automatic pair_t compress(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    pair_t out;
    out.sum   = a ^ b ^ c;
    out.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return out;
  endfunction

  pair_t level_a0;
  pair_t level_a1;
  pair_t level_a2;
  pair_t level_b0;
  pair_t level_b1;
  pair_t level_c0;
  pair_t level_d0;

  // 9 -> 6 -> 4 -> 3 -> 2
  assign level_a0 = compress(rows[0], rows[1], rows[2]);
  assign level_a1 = compress(rows[3], rows[4], rows[5]);
  assign level_a2 = compress(rows[6], rows[7], rows[8]);
  assign level_b0 = compress(level_a0.sum, level_a0.carry, level_a1.sum);
  assign level_b1 = compress(level_a1.carry, level_a2.sum, level_a2.carry);
  assign level_c0 = compress(level_b0.sum, level_b0.carry, level_b1.sum);
  assign level_d0 = compress(level_c0.sum, level_c0.carry, level_b1.carry);

  logic [47:0] tree_sum_q;
  logic [47:0] tree_carry_q;
  logic        tree_twelve_q;
  logic        tree_clk;

  clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (operand_valid_q),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_sum_q    <= level_d0.sum;
    tree_carry_q  <= level_d0.carry;
    tree_twelve_q <= operand_twelve_q;
  end

  // ==========================================================================
  // Carry-propagate add
  // ==========================================================================

  logic [47:0] sum_q;
  logic        sum_twelve_q;
  logic        sum_clk;

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (tree_valid_q),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q        <= tree_sum_q + tree_carry_q;
    sum_twelve_q <= tree_twelve_q;
  end

  // ==========================================================================
  // Round to nearest even and saturate
  // ==========================================================================

  // The half was added in the tree. A result with a zero fraction was a tie,
  // and clearing its lowest bit gives the even neighbour.
  logic [47:0] quotient;
  logic        tie;
  logic [31:0] saturated;

  assign quotient = sum_twelve_q ? 48'($signed(sum_q) >>> 12) : 48'($signed(sum_q) >>> 4);
  assign tie      = sum_twelve_q ? (sum_q[11:0] == '0) : (sum_q[3:0] == '0);

  always_comb begin
    if ($signed(quotient) > $signed(48'h7fff_ffff)) begin
      saturated = 32'h7fff_ffff;
    end else if ($signed(quotient) < -$signed(48'h8000_0000)) begin
      saturated = 32'h8000_0000;
    end else begin
      saturated = {quotient[31:1], quotient[0] & !tie};
    end
  end

  logic product_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (sum_valid_q),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= saturated;
  end

endmodule
