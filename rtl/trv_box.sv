// ============================================================================
// trv_box.sv : six slab lanes and the interval merge
// ============================================================================

module trv_box (
  input  logic [5:0]   lane_clk,
  input  logic         merge_clk,
  input  logic [191:0] bounds,
  input  logic [95:0]  origin,
  input  logic [95:0]  invdir,
  input  logic [31:0]  tmin,
  input  logic [31:0]  tmax,
  output logic         box_hit,
  output logic [23:0]  tmax_up
);

  logic [143:0] lane_result;
  logic [5:0]   lane_entry;

  // ==========================================================================
  // Slab lanes
  // ==========================================================================

  trv_slab #(.IsHigh(1'b0)) u_lane0 (
    .clk    (lane_clk[0]),
    .bound  (bounds[31:0]),
    .origin (origin[31:0]),
    .invdir (invdir[31:0]),
    .result (lane_result[23:0]),
    .entry  (lane_entry[0])
  );

  trv_slab #(.IsHigh(1'b1)) u_lane1 (
    .clk    (lane_clk[1]),
    .bound  (bounds[63:32]),
    .origin (origin[31:0]),
    .invdir (invdir[31:0]),
    .result (lane_result[47:24]),
    .entry  (lane_entry[1])
  );

  trv_slab #(.IsHigh(1'b0)) u_lane2 (
    .clk    (lane_clk[2]),
    .bound  (bounds[95:64]),
    .origin (origin[63:32]),
    .invdir (invdir[63:32]),
    .result (lane_result[71:48]),
    .entry  (lane_entry[2])
  );

  trv_slab #(.IsHigh(1'b1)) u_lane3 (
    .clk    (lane_clk[3]),
    .bound  (bounds[127:96]),
    .origin (origin[63:32]),
    .invdir (invdir[63:32]),
    .result (lane_result[95:72]),
    .entry  (lane_entry[3])
  );

  trv_slab #(.IsHigh(1'b0)) u_lane4 (
    .clk    (lane_clk[4]),
    .bound  (bounds[159:128]),
    .origin (origin[95:64]),
    .invdir (invdir[95:64]),
    .result (lane_result[119:96]),
    .entry  (lane_entry[4])
  );

  trv_slab #(.IsHigh(1'b1)) u_lane5 (
    .clk    (lane_clk[5]),
    .bound  (bounds[191:160]),
    .origin (origin[95:64]),
    .invdir (invdir[95:64]),
    .result (lane_result[143:120]),
    .entry  (lane_entry[5])
  );

  // ==========================================================================
  // Merge
  // ==========================================================================

  trv_merge u_merge (
    .clk         (merge_clk),
    .tmin        (tmin),
    .tmax        (tmax),
    .lane_result (lane_result),
    .lane_entry  (lane_entry),
    .box_hit     (box_hit),
    .tmax_up     (tmax_up)
  );

endmodule
