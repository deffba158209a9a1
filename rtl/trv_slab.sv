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

  // Adders, compares and increments hold an inner level in kept signals.
  // Without the keep attribute, synthesis folds them into ripple chains that
  // do not fit a stage.

  // Two Kogge-Stone levels, spans of span and twice span, on generate and
  // propagate bits packed as {generate, propagate}.
  function automatic logic [79:0] carry_levels(input logic [79:0] carry_bits, input int span);
    logic [39:0] generate_bits;
    logic [39:0] propagate_bits;

    {generate_bits, propagate_bits} = carry_bits;
    for (int step = span; step <= 2 * span; step = step * 2) begin
      for (int i = 39; i >= step; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - step]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - step];
      end
    end
    carry_levels = {generate_bits, propagate_bits};
  endfunction

  // magnitude compare of eight 4-bit groups, packed as {greater, equal}
  function automatic logic [15:0] compare_groups(input logic [31:0] a, input logic [31:0] b);
    logic [7:0] greater;
    logic [7:0] equal;

    for (int group = 0; group < 8; group++) begin
      greater[group] = 1'b0;
      equal[group]   = 1'b1;
      for (int i = 4 * group; i < 4 * group + 4; i++) begin
        greater[group] = (a[i] && !b[i]) || (a[i] == b[i] && greater[group]);
        equal[group]   = equal[group] && a[i] == b[i];
      end
    end
    compare_groups = {greater, equal};
  endfunction

  // a >= b from the groups of compare_groups(a, b)
  function automatic logic greater_equal(input logic [15:0] groups);
    logic [7:0] greater;
    logic [7:0] equal;

    {greater, equal} = groups;
    for (int span = 1; span < 8; span = span * 2) begin
      for (int i = 0; i < 8; i += 2 * span) begin
        greater[i + 2 * span - 1] = greater[i + 2 * span - 1] || (equal[i + 2 * span - 1] && greater[i + span - 1]);
        equal[i + 2 * span - 1]   = equal[i + 2 * span - 1] && equal[i + span - 1];
      end
    end
    greater_equal = greater[7] || equal[7];
  endfunction

  // all ones in each 4-bit group of a 15-bit value
  function automatic logic [3:0] group_ones(input logic [14:0] value);
    group_ones = {&value[14:12], &value[11:8], &value[7:4], &value[3:0]};
  endfunction

  // 15-bit increment, with the carry out in bit 15
  function automatic logic [15:0] increment(input logic [14:0] value, input logic [3:0] ones, input logic carry_in);
    logic carry;

    for (int i = 0; i < 15; i++) begin
      carry = carry_in;
      for (int group = 0; group < i / 4; group++) begin
        carry = carry && ones[group];
      end
      for (int position = 4 * (i / 4); position < i; position++) begin
        carry = carry && value[position];
      end
      increment[i] = value[i] ^ carry;
    end
    increment[15] = carry_in && &ones;
  endfunction

  // leading zeros as a tree of pairs, 26 for a zero value
  function automatic logic [4:0] leading_zeros(input logic [25:0] value);
    logic [31:0] found;
    logic [4:0]  count [32];

    found = {value, 6'b100000};
    for (int i = 0; i < 32; i++) begin
      count[i] = 5'd0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        count[i] = found[2 * i + 1] ? count[2 * i + 1] : count[2 * i] | 5'(1 << level);
        found[i] = found[2 * i + 1] | found[2 * i];
      end
    end
    leading_zeros = count[0];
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
  // Stage 5 : order the operands
  // ==========================================================================

  // operand classes
  logic [7:0] bound_exp;
  logic [7:0] origin_exp;
  logic       bound_zero;
  logic       origin_zero;
  logic       bound_inf;
  logic       origin_inf;
  logic       any_nan;

  assign bound_exp   = bound_q[30:23];
  assign origin_exp  = origin_q[30:23];
  assign bound_zero  = bound_exp == 8'd0;
  assign origin_zero = origin_exp == 8'd0;
  assign bound_inf   = &bound_exp && bound_q[22:0] == 23'd0;
  assign origin_inf  = &origin_exp && origin_q[22:0] == 23'd0;

  assign any_nan = (&bound_exp && bound_q[22:0] != 23'd0)
                || (&origin_exp && origin_q[22:0] != 23'd0)
                || (&invdir_q[30:23] && invdir_q[22:0] != 23'd0);

  // larger magnitude first
  (* keep *) logic [15:0] order_groups;
  logic                   bound_larger;
  logic [22:0]            major_frac;
  logic [22:0]            minor_frac;
  logic                   subtract;
  logic                   sum_sign;

  assign order_groups = compare_groups({1'b0, bound_q[30:0]}, {1'b0, origin_q[30:0]});
  assign bound_larger = greater_equal(order_groups);
  assign major_frac   = bound_larger ? bound_q[22:0] : origin_q[22:0];
  assign minor_frac   = bound_larger ? origin_q[22:0] : bound_q[22:0];
  assign subtract     = bound_q[31] == origin_q[31];
  assign sum_sign     = bound_larger ? bound_q[31] : ~origin_q[31];

  // The exponents alone give the larger exponent and the distance, so this
  // path does not wait for the full compare.
  logic       bound_ahead;
  logic [7:0] major_exp;
  logic [7:0] shift;

  assign bound_ahead = bound_exp >= origin_exp;
  assign major_exp   = bound_ahead ? bound_exp : origin_exp;
  assign shift       = bound_ahead ? bound_exp - origin_exp : origin_exp - bound_exp;

  // A zero minor operand enters as zero rather than with its fraction, which
  // keeps a flushed subnormal out of the window and the sticky.
  logic        minor_zero;
  logic [23:0] minor_sig;
  logic [4:0]  shift_window;

  assign minor_zero   = bound_zero || origin_zero;
  assign minor_sig    = minor_zero ? 24'd0 : {1'b1, minor_frac};
  assign shift_window = |shift[7:5] ? 5'd31 : shift[4:0];

  // stage 5 registers
  logic [22:0] major_frac_q;
  logic [7:0]  major_exp_q;
  logic [23:0] minor_sig_q;
  logic [4:0]  shift_q;
  logic        subtract_q;
  logic        sum_sign_q;
  logic        both_zero_q;
  logic        difference_inf_q;
  logic        outward_5_q;
  logic [31:0] invdir_5_q;

  always_ff @(posedge clk) begin
    major_frac_q     <= major_frac;
    major_exp_q      <= major_exp;
    minor_sig_q      <= minor_sig;
    shift_q          <= shift_window;
    subtract_q       <= subtract;
    sum_sign_q       <= sum_sign;
    both_zero_q      <= bound_zero && origin_zero;
    difference_inf_q <= bound_inf || origin_inf;
    outward_5_q      <= any_nan || (bound_inf && origin_inf && subtract);
    invdir_5_q       <= invdir_q;
  end

  // ==========================================================================
  // Stage 6 : align the smaller operand
  // ==========================================================================

  // The window keeps one bit below the major operand, and every bit shifted
  // past it is ORed into that bit. Truncation and inexactness at the 16-bit
  // result position are the same as for the exact difference.
  logic [23:0] lost_bits;
  logic        sticky;
  logic [24:0] aligned;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      lost_bits[i] = minor_sig_q[i] && shift_q > 5'(i + 1);
    end
  end

  assign sticky  = |lost_bits;
  assign aligned = ({minor_sig_q, 1'b0} >> shift_q) | {24'd0, sticky};

  // first level of the adder
  logic [25:0] sum_left;
  logic [25:0] sum_right;
  logic [25:0] sum_half;
  logic [25:0] sum_generate;

  assign sum_left     = {2'b01, major_frac_q, 1'b0};
  assign sum_right    = {subtract_q, aligned ^ {25{subtract_q}}};
  assign sum_half     = sum_left ^ sum_right;
  assign sum_generate = (sum_left & sum_right) | {25'd0, sum_half[0] && subtract_q};

  // stage 6 registers
  logic [25:0] sum_half_q;
  logic [25:0] sum_generate_q;
  logic [7:0]  major_exp_6_q;
  logic        major_top_q;
  logic        subtract_6_q;
  logic        sum_sign_6_q;
  logic        both_zero_6_q;
  logic        difference_inf_6_q;
  logic        outward_6_q;
  logic [31:0] invdir_6_q;

  always_ff @(posedge clk) begin
    sum_half_q         <= sum_half;
    sum_generate_q     <= sum_generate;
    major_exp_6_q      <= major_exp_q;
    major_top_q        <= major_exp_q == 8'd254;
    subtract_6_q       <= subtract_q;
    sum_sign_6_q       <= sum_sign_q;
    both_zero_6_q      <= both_zero_q;
    difference_inf_6_q <= difference_inf_q;
    outward_6_q        <= outward_5_q;
    invdir_6_q         <= invdir_5_q;
  end

  // ==========================================================================
  // Stage 7 : add and count leading zeros
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0]            sum_carry_middle;
  logic [79:0]            sum_carry_high;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic [25:0] sum_generate_middle;
  (* keep *) logic [25:0] sum_propagate_middle;
  logic [25:0]            sum;

  assign sum_carry_middle     = carry_levels(carry_levels({14'd0, sum_generate_q, 14'd0, sum_half_q}, 1), 4);
  assign sum_generate_middle  = sum_carry_middle[65:40];
  assign sum_propagate_middle = sum_carry_middle[25:0];
  assign sum_carry_high       = carry_levels({14'd0, sum_generate_middle, 14'd0, sum_propagate_middle}, 16);
  assign sum                  = sum_half_q ^ {sum_carry_high[64:40], subtract_6_q};

  // The exponent can pass 254 only when the larger operand has exponent 254
  // and the add carries out.
  logic difference_zero_7;
  logic difference_away_7;
  logic difference_over;

  assign difference_zero_7 = both_zero_6_q || sum == 26'd0;
  assign difference_away_7 = sum_sign_6_q ^ IsHigh;
  assign difference_over   = major_top_q && sum[25];

  // stage 7 registers
  logic [25:0] sum_q;
  logic [4:0]  zeros_q;
  logic [7:0]  major_exp_7_q;
  logic        difference_sign_q;
  logic        difference_zero_q;
  logic        difference_inf_7_q;
  logic        difference_max_q;
  logic        outward_7_q;
  logic [31:0] invdir_7_q;

  always_ff @(posedge clk) begin
    sum_q              <= sum;
    zeros_q            <= leading_zeros(sum);
    major_exp_7_q      <= major_exp_6_q;
    difference_sign_q  <= sum_sign_6_q && !difference_zero_7;
    difference_zero_q  <= difference_zero_7;
    difference_inf_7_q <= difference_inf_6_q || (difference_over && difference_away_7);
    difference_max_q   <= difference_over && !difference_away_7;
    outward_7_q        <= outward_6_q;
    invdir_7_q         <= invdir_6_q;
  end

  // ==========================================================================
  // Stage 8 : normalize the difference
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] normal;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] difference_frac;

  assign normal          = sum_q << zeros_q;
  assign difference_frac = normal[24:10];

  // The sticky is taken from the sum with a mask, so it does not wait for
  // the shift. Bit i lands below the result when i + zeros < 10.
  logic [9:0] below_bits;
  logic       difference_sticky;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      below_bits[i] = sum_q[i] && zeros_q < 5'(10 - i);
    end
  end

  assign difference_sticky = |below_bits;

  // The rounding increment of the difference enters the multiplier as one
  // more partial product (the multiplicand, weight one), so the rounded
  // significand is never formed. A carry out of the rounding shows up as a
  // product at or above two, which the product normalization absorbs.
  logic difference_up;

  assign difference_up = difference_sticky && (difference_sign_q ^ IsHigh);

  // the largest finite difference forces all ones
  logic [15:0] multiplier;

  assign multiplier = {1'b1, difference_frac} | {16{difference_max_q}};

  // stage 8 registers
  logic [15:0] multiplier_q;
  logic [15:0] multiplier_inverted_q;
  logic        difference_up_q;
  logic [9:0]  difference_exp_q;
  logic        difference_sign_8_q;
  logic        difference_zero_8_q;
  logic        difference_inf_8_q;
  logic        difference_max_8_q;
  logic        outward_8_q;
  logic [31:0] invdir_8_q;

  // The multiplier is held twice, the second copy inverted so that synthesis
  // does not merge the two. Each copy drives half of every partial product.
  always_ff @(posedge clk) begin
    multiplier_q          <= multiplier;
    multiplier_inverted_q <= ~multiplier;
    difference_up_q       <= difference_up;
    difference_exp_q      <= {2'd0, major_exp_7_q} + 10'd1 - {5'd0, zeros_q};
    difference_sign_8_q   <= difference_sign_q;
    difference_zero_8_q   <= difference_zero_q;
    difference_inf_8_q    <= difference_inf_7_q;
    difference_max_8_q    <= difference_max_q;
    outward_8_q           <= outward_7_q;
    invdir_8_q            <= invdir_7_q;
  end

  // ==========================================================================
  // Stage 9 : multiply
  // ==========================================================================

  // The multiplier stands in for the fraction, because the two differ only
  // for the largest finite difference, which never rounds up.
  logic difference_carry;
  logic difference_inf;
  logic difference_zero;

  assign difference_carry = difference_up_q && &multiplier_q[14:0];
  assign difference_inf   = difference_inf_8_q || (difference_exp_q == 10'd254 && difference_carry);
  assign difference_zero  = difference_zero_8_q || difference_exp_q[9] || (difference_exp_q == 10'd0 && !difference_carry);

  // operand classes
  logic invdir_zero;
  logic invdir_inf;
  logic lane_entry;
  logic outward;

  assign invdir_zero = invdir_8_q[30:23] == 8'd0;
  assign invdir_inf  = &invdir_8_q[30:23];
  assign lane_entry  = invdir_8_q[31] ^ !IsHigh;

  assign outward = outward_8_q
                || (difference_zero && invdir_inf)
                || (difference_inf && invdir_zero);

  // partial products
  logic [23:0] multiplicand;
  logic [39:0] partial [17];

  assign multiplicand = {1'b1, invdir_8_q[22:0]};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      partial[i] = 40'({multiplicand[23:12] & {12{!multiplier_inverted_q[i]}}, multiplicand[11:0] & {12{multiplier_q[i]}}}) << i;
    end
    partial[16] = difference_up_q ? 40'(multiplicand) : 40'd0;
  end

  // carry-save tree, 17 rows to 3 in five levels
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    compress = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [39:0] level_1 [12];
  logic [39:0] level_2 [8];
  logic [39:0] level_3 [6];
  logic [39:0] level_4 [4];
  logic [39:0] level_5 [3];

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
  end

  // stage 9 registers
  logic [39:0] product_rows_q [3];
  logic [9:0]  product_exp_9_q;
  logic        product_sign_9_q;
  logic        product_zero_9_q;
  logic        product_inf_9_q;
  logic        entry_9_q;

  always_ff @(posedge clk) begin
    product_rows_q   <= level_5;
    product_exp_9_q  <= (difference_max_8_q ? 10'd254 : difference_exp_q) + {2'd0, invdir_8_q[30:23]} - 10'd127;
    product_sign_9_q <= outward ? lane_entry : difference_sign_8_q ^ invdir_8_q[31];
    product_zero_9_q <= difference_zero || invdir_zero;
    product_inf_9_q  <= outward || difference_inf || invdir_inf;
    entry_9_q        <= lane_entry;
  end

  // ==========================================================================
  // Stage 10 : add the product rows
  // ==========================================================================

  // last level of the tree
  logic [39:0] product_sum;
  logic [39:0] product_carry;

  assign {product_carry, product_sum} = compress(product_rows_q[0], product_rows_q[1], product_rows_q[2]);

  // carry propagation
  logic [39:0]            product_half;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0]            product_carry_middle;
  logic [79:0]            product_carry_high;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic [39:0] product_generate_middle;
  (* keep *) logic [39:0] product_propagate_middle;
  logic [16:0]            product_top;

  assign product_half             = product_sum ^ product_carry;
  assign product_carry_middle     = carry_levels(carry_levels({product_sum & product_carry, product_half}, 1), 4);
  assign product_generate_middle  = product_carry_middle[79:40];
  assign product_propagate_middle = product_carry_middle[39:0];
  assign product_carry_high       = carry_levels({product_generate_middle, product_propagate_middle}, 16);
  assign product_top              = product_half[39:23] ^ product_carry_high[78:62];

  // The low 23 bits of the sum are zero exactly when every half sum equals
  // the OR of the bit pair below it. This needs no carry chain.
  logic [22:0] low_mismatch;
  logic        low_sticky;

  assign low_mismatch = product_half[22:0] ^ {product_sum[21:0] | product_carry[21:0], 1'b0};
  assign low_sticky   = |low_mismatch;

  // outward rounding, entry down and exit up
  logic product_away;

  assign product_away = !(entry_9_q ^ product_sign_9_q);

  // The exponent and the special values are settled here for each step the
  // normalization and the rounding can add to the exponent (0, 1 or 2), so
  // the last stage only selects.
  logic [9:0] stepped_exp [3];
  logic [7:0] step_field [3];
  logic [2:0] step_normal;
  logic [2:0] step_largest;

  always_comb begin
    for (int step = 0; step < 3; step++) begin
      logic negative;
      logic over;
      logic infinite;

      stepped_exp[step]  = product_exp_9_q + 10'(step);
      negative           = stepped_exp[step][9];
      over               = !negative && stepped_exp[step] >= 10'd255;
      infinite           = product_inf_9_q || (!product_zero_9_q && over && product_away);
      step_largest[step] = !product_inf_9_q && !product_zero_9_q && over && !product_away;
      step_normal[step]  = !product_inf_9_q && !product_zero_9_q && !negative && !over && stepped_exp[step] != 10'd0;

      if (infinite) begin
        step_field[step] = 8'hFF;
      end else if (step_largest[step]) begin
        step_field[step] = 8'hFE;
      end else if (step_normal[step]) begin
        step_field[step] = stepped_exp[step][7:0];
      end else begin
        step_field[step] = 8'h00;
      end
    end
  end

  // stage 10 registers
  logic [16:0] product_top_q;
  logic        round_low_q;
  logic        round_high_q;
  logic [7:0]  step_field_q [3];
  logic [2:0]  step_normal_q;
  logic [2:0]  step_largest_q;
  logic        product_sign_q;
  logic        entry_10_q;

  always_ff @(posedge clk) begin
    product_top_q  <= product_top;
    round_low_q    <= product_away && low_sticky;
    round_high_q   <= product_away && (low_sticky || product_top[0]);
    step_field_q   <= step_field;
    step_normal_q  <= step_normal;
    step_largest_q <= step_largest;
    product_sign_q <= product_sign_9_q;
    entry_10_q     <= entry_9_q;
  end

  // ==========================================================================
  // Stage 11 : normalize and round the product
  // ==========================================================================

  // Both normalizations are rounded at once, and the leading bit picks one.
  (* keep *) logic [3:0] low_group_ones;
  (* keep *) logic [3:0] high_group_ones;
  logic [15:0]           rounded_low;
  logic [15:0]           rounded_high;
  logic                  product_high;
  logic [14:0]           product_frac;
  logic                  round_carry;

  assign low_group_ones  = group_ones(product_top_q[14:0]);
  assign high_group_ones = group_ones(product_top_q[15:1]);
  assign rounded_low     = increment(product_top_q[14:0], low_group_ones, round_low_q);
  assign rounded_high    = increment(product_top_q[15:1], high_group_ones, round_high_q);
  assign product_high    = product_top_q[16];
  assign product_frac    = product_high ? rounded_high[14:0] : rounded_low[14:0];
  assign round_carry     = product_high ? rounded_high[15] : rounded_low[15];

  // exponent step, one-hot
  logic [2:0] step;

  assign step[0] = !product_high && !round_carry;
  assign step[1] = product_high ^ round_carry;
  assign step[2] = product_high && round_carry;

  logic [7:0] result_field;
  logic       result_normal;
  logic       result_largest;

  always_comb begin
    result_field   = 8'd0;
    result_normal  = 1'b0;
    result_largest = 1'b0;
    for (int i = 0; i < 3; i++) begin
      result_field   |= step_field_q[i] & {8{step[i]}};
      result_normal  |= step_normal_q[i] && step[i];
      result_largest |= step_largest_q[i] && step[i];
    end
  end

  always_ff @(posedge clk) begin
    result <= {product_sign_q, result_field, (product_frac & {15{result_normal}}) | {15{result_largest}}};
    entry  <= entry_10_q;
  end

endmodule
