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

  // FP32 to the lane format, NaN to the outward infinity
  function automatic logic [23:0] narrow(input logic [31:0] value, input logic up);
    logic away;
    logic sticky;

    away   = up ^ value[31];
    sticky = value[7:0] != 8'd0;
    if (&value[30:23] && value[22:0] != 23'd0) begin
      narrow = up ? 24'h7F8000 : 24'hFF8000;
    end else if (value[30:23] == 8'd0) begin
      narrow = {value[31], 23'd0};
    end else begin
      narrow = {value[31], value[30:8] + {22'd0, away && sticky}};
    end
  endfunction

  // Sort key, ascending with the value and equal for -0 and +0. Every zero
  // from the lanes and from narrow() has a zero fraction, so the fraction of
  // a positive value is used as it is.
  function automatic logic [23:0] order_key(input logic [23:0] value);
    logic negative;

    negative  = value[23] && value[22:15] != 8'd0;
    order_key = {!negative, value[22:0] ^ {23{negative}}};
  endfunction

  // ==========================================================================
  // Stages 4 to 9 : interval delay line
  // ==========================================================================

  logic [31:0] tmin_q;
  logic [31:0] tmax_q;

  always_ff @(posedge clk) begin
    tmin_q <= tmin;
    tmax_q <= tmax;
  end

  // Both bounds are narrowed in stage 5, tmin straight to its sort key, so
  // the five later ranks carry 24-bit values.
  logic [47:0] interval_q [5];

  always_ff @(posedge clk) begin
    interval_q[0] <= {narrow(tmax_q, 1'b1), order_key(narrow(tmin_q, 1'b0))};
    for (int i = 1; i < 5; i++) begin
      interval_q[i] <= interval_q[i - 1];
    end
  end

  // ==========================================================================
  // Stage 10 : entry and exit keys
  // ==========================================================================

  // entry and exit keys per axis
  logic [23:0] entry_key [4];
  logic [23:0] exit_key [4];

  always_comb begin
    entry_key[0] = interval_q[4][23:0];
    exit_key[0]  = order_key(interval_q[4][47:24]);
    for (int axis = 0; axis < 3; axis++) begin
      if (lane_entry[2 * axis]) begin
        entry_key[axis + 1] = order_key(lane_result[48 * axis +: 24]);
        exit_key[axis + 1]  = order_key(lane_result[48 * axis + 24 +: 24]);
      end else begin
        entry_key[axis + 1] = order_key(lane_result[48 * axis + 24 +: 24]);
        exit_key[axis + 1]  = order_key(lane_result[48 * axis +: 24]);
      end
    end
  end

  // first level of the maximum and minimum
  logic [23:0] entry_pair [2];
  logic [23:0] exit_pair [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_pair[i] = entry_key[2 * i] > entry_key[2 * i + 1] ? entry_key[2 * i] : entry_key[2 * i + 1];
      exit_pair[i]  = exit_key[2 * i] < exit_key[2 * i + 1] ? exit_key[2 * i] : exit_key[2 * i + 1];
    end
  end

  logic [23:0] entry_pair_q [2];
  logic [23:0] exit_pair_q [2];
  logic [23:0] tmax_10_q;

  always_ff @(posedge clk) begin
    entry_pair_q <= entry_pair;
    exit_pair_q  <= exit_pair;
    tmax_10_q    <= interval_q[4][47:24];
  end

  // ==========================================================================
  // Stage 11 : second level and hit
  // ==========================================================================

  logic [23:0] entry_last;
  logic [23:0] exit_first;

  assign entry_last = entry_pair_q[0] > entry_pair_q[1] ? entry_pair_q[0] : entry_pair_q[1];
  assign exit_first = exit_pair_q[0] < exit_pair_q[1] ? exit_pair_q[0] : exit_pair_q[1];

  always_ff @(posedge clk) begin
    box_hit <= entry_last <= exit_first;
    tmax_up <= tmax_10_q;
  end

endmodule
