// ============================================================================
// trv_slab.sv : one slab lane of the box tester
// ============================================================================

module trv_slab #(
  parameter bit IsHigh = 1'b0
) (
  input  logic        clk,
  input  logic [31:0] bound,
  input  logic [31:0] origin,
  input  logic [31:0] invdir,
  output logic [23:0] result,
  output logic        entry
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Kogge-Stone adder. It is written out because the generic adder mapping
  // gave a slower carry path in the full box.
  function automatic logic [39:0] fast_add(input logic [39:0] a, input logic [39:0] b, input logic carry_in);
    logic [39:0] generate_bits;
    logic [39:0] propagate_bits;
    logic [39:0] half_sum;

    half_sum         = a ^ b;
    generate_bits    = a & b;
    propagate_bits   = half_sum;
    generate_bits[0] = generate_bits[0] | (half_sum[0] & carry_in);
    for (int span = 1; span < 40; span = span * 2) begin
      for (int i = 39; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    fast_add = half_sum ^ {generate_bits[38:0], carry_in};
  endfunction

  // ==========================================================================
  // Stage 4 : operand registers
  // ==========================================================================

  logic [31:0] bound_q;
  logic [31:0] origin_q;
  logic [31:0] invdir_q;

  always_ff @(posedge clk) begin
    bound_q  <= bound;
    origin_q <= origin;
    invdir_q <= invdir;
  end

  // ==========================================================================
  // Stage 5 : order and align the operands
  // ==========================================================================

  // operand classes
  logic [7:0] bound_exp;
  logic [7:0] origin_exp;
  logic       bound_inf;
  logic       origin_inf;
  logic       any_nan;

  assign bound_exp  = bound_q[30:23];
  assign origin_exp = origin_q[30:23];
  assign bound_inf  = &bound_exp && bound_q[22:0] == 23'd0;
  assign origin_inf = &origin_exp && origin_q[22:0] == 23'd0;

  assign any_nan = (&bound_exp && bound_q[22:0] != 23'd0)
                || (&origin_exp && origin_q[22:0] != 23'd0)
                || (&invdir_q[30:23] && invdir_q[22:0] != 23'd0);

  // larger magnitude first
  logic        bound_larger;
  logic [30:0] major;
  logic [30:0] minor;
  logic        major_zero;
  logic        minor_zero;
  logic [7:0]  shift;
  logic        subtract;
  logic        sum_sign;

  assign bound_larger = bound_q[30:0] >= origin_q[30:0];
  assign major        = bound_larger ? bound_q[30:0] : origin_q[30:0];
  assign minor        = bound_larger ? origin_q[30:0] : bound_q[30:0];
  assign major_zero   = major[30:23] == 8'd0;
  assign minor_zero   = minor[30:23] == 8'd0;
  assign shift        = bound_larger ? bound_exp - origin_exp : origin_exp - bound_exp;
  assign subtract     = bound_q[31] == origin_q[31];
  assign sum_sign     = bound_larger ? bound_q[31] : ~origin_q[31];

  // A zero minor operand is shifted out entirely rather than masked, which
  // keeps the fraction of a flushed subnormal out of the window and the sticky.
  logic [4:0]  shift_window;
  logic [23:0] minor_sig;
  logic [23:0] lost_bits;
  logic        sticky;
  logic [24:0] aligned;

  assign shift_window = (|shift[7:5] || minor_zero) ? 5'd31 : shift[4:0];
  assign minor_sig    = {1'b1, minor[22:0]};

  // The window keeps one bit below the major operand, and every bit shifted
  // past it is ORed into that bit. Truncation and inexactness at the 16-bit
  // result position are the same as for the exact difference.
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      lost_bits[i] = minor_sig[i] && shift > 8'(i + 1);
    end
  end

  assign sticky  = |lost_bits && !minor_zero;
  assign aligned = ({minor_sig, 1'b0} >> shift_window) | {24'd0, sticky};

  // stage 5 registers
  logic [22:0] major_frac_q;
  logic [24:0] addend_q;
  logic [7:0]  major_exp_q;
  logic        subtract_q;
  logic        sum_sign_q;
  logic        both_zero_q;
  logic        difference_inf_q;
  logic        outward_5_q;
  logic [31:0] invdir_5_q;

  always_ff @(posedge clk) begin
    major_frac_q     <= major[22:0];
    addend_q         <= aligned ^ {25{subtract}};
    major_exp_q      <= major[30:23];
    subtract_q       <= subtract;
    sum_sign_q       <= sum_sign;
    both_zero_q      <= major_zero;
    difference_inf_q <= bound_inf || origin_inf;
    outward_5_q      <= any_nan || (bound_inf && origin_inf && subtract);
    invdir_5_q       <= invdir_q;
  end

  // ==========================================================================
  // Stage 6 : add and normalize the difference
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] sum_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0] sum;

  assign sum_wide = fast_add({14'd0, 2'b01, major_frac_q, 1'b0}, {14'd0, subtract_q, addend_q}, subtract_q);
  assign sum      = sum_wide[25:0];

  // Only the coarse steps of the leading-one shift are done here. The steps
  // by two and one are left to stage 7, which has room before its partial
  // products.
  logic [25:0] coarse;
  logic [2:0]  coarse_zeros;

  always_comb begin
    coarse       = sum;
    coarse_zeros = 3'd0;
    if (coarse[25:10] == 16'd0) begin
      coarse          = coarse << 16;
      coarse_zeros[2] = 1'b1;
    end
    if (coarse[25:18] == 8'd0) begin
      coarse          = coarse << 8;
      coarse_zeros[1] = 1'b1;
    end
    if (coarse[25:22] == 4'd0) begin
      coarse          = coarse << 4;
      coarse_zeros[0] = 1'b1;
    end
  end

  // The exponent can pass 254 only when the larger operand has exponent 254
  // and the add carries out, which is known long before the shift settles.
  logic difference_zero_6;
  logic difference_away_6;
  logic difference_over;

  assign difference_zero_6 = both_zero_q || sum == 26'd0;
  assign difference_away_6 = sum_sign_q ^ IsHigh;
  assign difference_over   = major_exp_q == 8'd254 && sum[25];

  // stage 6 registers
  logic [25:0] coarse_q;
  logic [2:0]  coarse_zeros_q;
  logic [7:0]  difference_major_exp_q;
  logic        difference_sign_q;
  logic        difference_zero_q;
  logic        difference_inf_6_q;
  logic        difference_max_q;
  logic        outward_6_q;
  logic [31:0] invdir_6_q;

  always_ff @(posedge clk) begin
    coarse_q               <= coarse;
    coarse_zeros_q         <= coarse_zeros;
    difference_major_exp_q <= major_exp_q;
    difference_sign_q      <= sum_sign_q && !difference_zero_6;
    difference_zero_q      <= difference_zero_6;
    difference_inf_6_q     <= difference_inf_q || (difference_over && difference_away_6);
    difference_max_q       <= difference_over && !difference_away_6;
    outward_6_q            <= outward_5_q;
    invdir_6_q             <= invdir_5_q;
  end

  // ==========================================================================
  // Stage 7 : round the difference and multiply
  // ==========================================================================

  // fine leading-one shift
  logic [25:0] normal;
  logic [1:0]  fine_zeros;

  always_comb begin
    normal     = coarse_q;
    fine_zeros = 2'd0;
    if (normal[25:24] == 2'd0) begin
      normal        = normal << 2;
      fine_zeros[1] = 1'b1;
    end
    if (!normal[25]) begin
      normal        = normal << 1;
      fine_zeros[0] = 1'b1;
    end
  end

  logic [14:0] difference_frac;
  logic        difference_sticky;
  logic [9:0]  difference_exp;

  assign difference_frac   = normal[24:10];
  assign difference_sticky = normal[9:0] != 10'd0;
  assign difference_exp    = {2'd0, difference_major_exp_q} + 10'd1 - {5'd0, coarse_zeros_q, fine_zeros};

  // The rounding increment of the difference enters the multiplier as one
  // more partial product (the multiplicand, weight one), so the rounded
  // significand is never formed. A carry out of the rounding shows up as a
  // product at or above two, which the product normalization absorbs.
  logic difference_away;
  logic difference_up;
  logic difference_carry;
  logic difference_inf;
  logic difference_zero;

  assign difference_away  = difference_sign_q ^ IsHigh;
  assign difference_up    = difference_sticky && difference_away;
  assign difference_carry = difference_up && &difference_frac;
  assign difference_inf   = difference_inf_6_q || (difference_exp == 10'd254 && difference_carry);
  assign difference_zero  = difference_zero_q || difference_exp[9] || (difference_exp == 10'd0 && !difference_carry);

  // operand classes
  logic invdir_zero;
  logic invdir_inf;
  logic lane_entry;
  logic outward;

  assign invdir_zero = invdir_6_q[30:23] == 8'd0;
  assign invdir_inf  = &invdir_6_q[30:23];
  assign lane_entry  = invdir_6_q[31] ^ !IsHigh;

  assign outward = outward_6_q
                || (difference_zero && invdir_inf)
                || (difference_inf && invdir_zero);

  // partial products, the largest finite difference forces all ones
  logic [15:0] multiplier;
  logic [23:0] multiplicand;
  logic [39:0] partial [17];

  assign multiplier   = {1'b1, difference_frac} | {16{difference_max_q}};
  assign multiplicand = {1'b1, invdir_6_q[22:0]};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      partial[i] = multiplier[i] ? 40'(multiplicand) << i : 40'd0;
    end
    partial[16] = difference_up ? 40'(multiplicand) : 40'd0;
  end

  // carry-save tree, 17 rows to 2 in six levels
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [39:0] level_1 [12];
  logic [39:0] level_2 [8];
  logic [39:0] level_3 [6];
  logic [39:0] level_4 [4];
  logic [39:0] level_5 [3];
  logic [39:0] level_6 [2];

  // the late increment row joins at the second level
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      {level_1[2 * i + 1], level_1[2 * i]} = compress(partial[3 * i], partial[3 * i + 1], partial[3 * i + 2]);
    end
    level_1[10] = partial[15];
    level_1[11] = partial[16];

    for (int i = 0; i < 4; i++) begin
      {level_2[2 * i + 1], level_2[2 * i]} = compress(level_1[3 * i], level_1[3 * i + 1], level_1[3 * i + 2]);
    end

    for (int i = 0; i < 2; i++) begin
      {level_3[2 * i + 1], level_3[2 * i]} = compress(level_2[3 * i], level_2[3 * i + 1], level_2[3 * i + 2]);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];

    for (int i = 0; i < 2; i++) begin
      {level_4[2 * i + 1], level_4[2 * i]} = compress(level_3[3 * i], level_3[3 * i + 1], level_3[3 * i + 2]);
    end

    {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];

    {level_6[1], level_6[0]} = compress(level_5[0], level_5[1], level_5[2]);
  end

  // stage 7 registers
  logic [39:0] product_sum_q;
  logic [39:0] product_carry_q;
  logic [9:0]  product_exp_7_q;
  logic        product_sign_7_q;
  logic        product_zero_7_q;
  logic        product_inf_7_q;
  logic        entry_7_q;

  always_ff @(posedge clk) begin
    product_sum_q    <= level_6[0];
    product_carry_q  <= level_6[1];
    product_exp_7_q  <= (difference_max_q ? 10'd254 : difference_exp) + {2'd0, invdir_6_q[30:23]} - 10'd127;
    product_sign_7_q <= outward ? lane_entry : difference_sign_q ^ invdir_6_q[31];
    product_zero_7_q <= difference_zero || invdir_zero;
    product_inf_7_q  <= outward || difference_inf || invdir_inf;
    entry_7_q        <= lane_entry;
  end

  // ==========================================================================
  // Stage 8 : product carry propagation
  // ==========================================================================

  logic [39:0] product;

  assign product = fast_add(product_sum_q, product_carry_q, 1'b0);

  // product normalization
  logic        product_high;
  logic        product_low_sticky;
  logic [14:0] product_frac_8;
  logic        product_sticky_8;
  logic [9:0]  product_exp_8;

  assign product_high       = product[39];
  assign product_low_sticky = product[22:0] != 23'd0;
  assign product_frac_8     = product_high ? product[38:24] : product[37:23];
  assign product_sticky_8   = product_low_sticky || (product_high && product[23]);
  assign product_exp_8      = product_high ? product_exp_7_q + 10'd1 : product_exp_7_q;

  // stage 8 registers
  logic [14:0] product_frac_q;
  logic        product_sticky_q;
  logic [9:0]  product_exp_q;
  logic        product_sign_q;
  logic        product_zero_q;
  logic        product_inf_q;
  logic        entry_8_q;

  always_ff @(posedge clk) begin
    product_frac_q   <= product_frac_8;
    product_sticky_q <= product_sticky_8;
    product_exp_q    <= product_exp_8;
    product_sign_q   <= product_sign_7_q;
    product_zero_q   <= product_zero_7_q;
    product_inf_q    <= product_inf_7_q;
    entry_8_q        <= entry_7_q;
  end

  // ==========================================================================
  // Stage 9 : round the product
  // ==========================================================================

  // outward rounding, entry down and exit up
  logic        product_away;
  logic [15:0] product_frac;
  logic [9:0]  product_exp;

  assign product_away = !(entry_8_q ^ product_sign_q);
  assign product_frac = {1'b0, product_frac_q} + {15'd0, product_away && product_sticky_q};
  assign product_exp  = product_exp_q + {9'd0, product_frac[15]};

  // special values, overflow and flush
  logic [23:0] lane_result;

  always_comb begin
    if (product_inf_q) begin
      lane_result = {product_sign_q, 8'hFF, 15'd0};
    end else if (product_zero_q) begin
      lane_result = {product_sign_q, 23'd0};
    end else if (product_exp[9]) begin
      lane_result = {product_sign_q, 23'd0};
    end else if (product_exp >= 10'd255) begin
      lane_result = product_away ? {product_sign_q, 8'hFF, 15'd0} : {product_sign_q, 8'hFE, 15'h7FFF};
    end else if (product_exp == 10'd0) begin
      lane_result = {product_sign_q, 23'd0};
    end else begin
      lane_result = {product_sign_q, product_exp[7:0], product_frac[14:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= lane_result;
    entry  <= entry_8_q;
  end

endmodule
