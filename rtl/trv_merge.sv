// ============================================================================
// trv_merge.sv : interval merge of the six slab lanes
// ============================================================================

module trv_merge (
  input  logic         clk,
  input  logic [31:0]  tmin,
  input  logic [31:0]  tmax,
  input  logic [143:0] lane_result,
  input  logic [5:0]   lane_entry,
  output logic         box_hit,
  output logic [23:0]  tmax_up
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // The rounding increment and the compares hold their 4-bit group flags in
  // kept signals. Without the keep attribute, synthesis folds them into
  // ripple chains that do not fit a stage.

  // all ones in each 4-bit group of FP32 bits [30:8]
  function automatic logic [5:0] group_ones(input logic [22:0] value);
    group_ones = {&value[22:20], &value[19:16], &value[15:12], &value[11:8], &value[7:4], &value[3:0]};
  endfunction

  // FP32 to the lane format, NaN to the outward infinity
  function automatic logic [23:0] narrow(input logic [31:0] value, input logic up, input logic [5:0] ones);
    logic        carry_in;
    logic        carry;
    logic [22:0] rounded;

    carry_in = (up ^ value[31]) && value[7:0] != 8'd0;
    for (int i = 0; i < 23; i++) begin
      carry = carry_in;
      for (int group = 0; group < i / 4; group++) begin
        carry = carry && ones[group];
      end
      for (int position = 4 * (i / 4); position < i; position++) begin
        carry = carry && value[8 + position];
      end
      rounded[i] = value[8 + i] ^ carry;
    end

    if (&value[30:23] && value[22:0] != 23'd0) begin
      narrow = up ? 24'h7F8000 : 24'hFF8000;
    end else if (value[30:23] == 8'd0) begin
      narrow = {value[31], 23'd0};
    end else begin
      narrow = {value[31], rounded};
    end
  endfunction

  // magnitude compare of bits [22:0] in 4-bit groups, packed as
  // {greater, equal}
  function automatic logic [11:0] magnitude_groups(input logic [22:0] a, input logic [22:0] b);
    logic [23:0] a_magnitude;
    logic [23:0] b_magnitude;
    logic [5:0]  greater;
    logic [5:0]  equal;

    a_magnitude = {1'b0, a};
    b_magnitude = {1'b0, b};
    for (int group = 0; group < 6; group++) begin
      greater[group] = a_magnitude[4 * group +: 4] > b_magnitude[4 * group +: 4];
      equal[group]   = a_magnitude[4 * group +: 4] == b_magnitude[4 * group +: 4];
    end
    magnitude_groups = {greater, equal};
  endfunction

  // Signed a >= b from the sign and exponent bits [23:15] and the groups of
  // magnitude_groups(a, b). A value with exponent 0 counts as positive, so
  // -0 equals +0. Every zero from the lanes and from narrow() has a zero
  // fraction.
  function automatic logic at_least(input logic [23:15] a, input logic [23:15] b, input logic [11:0] groups);
    logic [5:0] greater;
    logic [5:0] equal;
    logic [2:0] pair_greater;
    logic [2:0] pair_equal;
    logic       a_greater;
    logic       a_equal;
    logic       a_negative;
    logic       b_negative;

    {greater, equal} = groups;
    for (int pair = 0; pair < 3; pair++) begin
      pair_greater[pair] = greater[2 * pair + 1] || (equal[2 * pair + 1] && greater[2 * pair]);
      pair_equal[pair]   = equal[2 * pair + 1] && equal[2 * pair];
    end
    a_greater = pair_greater[2] || (pair_equal[2] && (pair_greater[1] || (pair_equal[1] && pair_greater[0])));
    a_equal   = &pair_equal;

    a_negative = a[23] && a[22:15] != 8'd0;
    b_negative = b[23] && b[22:15] != 8'd0;
    at_least   = a_negative ? b_negative && !a_greater : b_negative || a_greater || a_equal;
  endfunction

  // ==========================================================================
  // Stages 4 to 11 : interval delay line
  // ==========================================================================

  logic [31:0] tmin_q;
  logic [31:0] tmax_q;

  always_ff @(posedge clk) begin
    tmin_q <= tmin;
    tmax_q <= tmax;
  end

  // Both bounds are narrowed in stage 5, so the seven later ranks carry
  // 24-bit values.
  (* keep *) logic [5:0] tmin_ones;
  (* keep *) logic [5:0] tmax_ones;
  logic [47:0]           interval_q [7];

  assign tmin_ones = group_ones(tmin_q[30:8]);
  assign tmax_ones = group_ones(tmax_q[30:8]);

  always_ff @(posedge clk) begin
    interval_q[0] <= {narrow(tmax_q, 1'b1, tmax_ones), narrow(tmin_q, 1'b0, tmin_ones)};
    for (int i = 1; i < 7; i++) begin
      interval_q[i] <= interval_q[i - 1];
    end
  end

  // ==========================================================================
  // Stage 12 : entry and exit pairs
  // ==========================================================================

  // entry and exit per axis, the entry flag of the low lane picks them
  logic [23:0] entry_time [4];
  logic [23:0] exit_time [4];

  always_comb begin
    entry_time[0] = interval_q[6][23:0];
    exit_time[0]  = interval_q[6][47:24];
    for (int axis = 0; axis < 3; axis++) begin
      if (lane_entry[2 * axis]) begin
        entry_time[axis + 1] = lane_result[48 * axis +: 24];
        exit_time[axis + 1]  = lane_result[48 * axis + 24 +: 24];
      end else begin
        entry_time[axis + 1] = lane_result[48 * axis + 24 +: 24];
        exit_time[axis + 1]  = lane_result[48 * axis +: 24];
      end
    end
  end

  // first level of the maximum and minimum
  (* keep *) logic [3:0][11:0] pair_groups;
  logic [23:0]                 entry_pair [2];
  logic [23:0]                 exit_pair [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pair_groups[i]     = magnitude_groups(entry_time[2 * i][22:0], entry_time[2 * i + 1][22:0]);
      pair_groups[i + 2] = magnitude_groups(exit_time[2 * i + 1][22:0], exit_time[2 * i][22:0]);

      if (at_least(entry_time[2 * i][23:15], entry_time[2 * i + 1][23:15], pair_groups[i])) begin
        entry_pair[i] = entry_time[2 * i];
      end else begin
        entry_pair[i] = entry_time[2 * i + 1];
      end

      if (at_least(exit_time[2 * i + 1][23:15], exit_time[2 * i][23:15], pair_groups[i + 2])) begin
        exit_pair[i] = exit_time[2 * i];
      end else begin
        exit_pair[i] = exit_time[2 * i + 1];
      end
    end
  end

  logic [23:0] entry_pair_q [2];
  logic [23:0] exit_pair_q [2];
  logic [23:0] tmax_12_q;

  always_ff @(posedge clk) begin
    entry_pair_q <= entry_pair;
    exit_pair_q  <= exit_pair;
    tmax_12_q    <= interval_q[6][47:24];
  end

  // ==========================================================================
  // Stage 13 : hit
  // ==========================================================================

  // Every entry pair is compared with every exit pair, which gives the hit
  // without forming the last maximum and minimum.
  (* keep *) logic [3:0][11:0] hit_groups;
  logic [3:0]                  hit_terms;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        hit_groups[2 * i + j] = magnitude_groups(exit_pair_q[j][22:0], entry_pair_q[i][22:0]);
        hit_terms[2 * i + j]  = at_least(exit_pair_q[j][23:15], entry_pair_q[i][23:15], hit_groups[2 * i + j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    box_hit <= &hit_terms;
    tmax_up <= tmax_12_q;
  end

endmodule
