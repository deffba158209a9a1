// ============================================================================
// trv_adv.sv : pass outcome and pointer write, stages 5 to 15
// ============================================================================

module trv_adv #(
  parameter  int NumSlots = 64,
  localparam int SlotBits = $clog2(NumSlots)
) (
  input  logic                adv_clk,
  input  logic                rst,

  input  logic                s4_valid,
  input  logic [SlotBits-1:0] s4_slot,
  input  logic                s4_new,
  input  logic                s4_retire,
  input  logic                s4_tag_hit,
  input  logic [23:0]         s4_node,
  input  logic [31:0]         s4_tmax,
  input  logic                s4_hitseen,
  input  logic [23:0]         s4_skip,
  input  logic                s4_leaf,
  input  logic [7:0]          s4_count,
  input  logic [23:0]         s4_offset,
  input  logic [31:0]         s4_tag,

  input  logic                box_hit,
  input  logic [23:0]         tmax_up,
  input  logic                leaf_credit,
  input  logic                done_credit,
  output logic                leaf_push,
  output logic [63:0]         leaf_word,
  output logic                done_push,
  output logic [31:0]         done_tag,

  output logic                s15_valid,
  output logic [SlotBits-1:0] s15_slot,
  output logic                s15_wait,
  output logic                s15_retire,
  output logic                s15_new,
  output logic [63:0]         ptr_wdata,

  output logic                count_visit,
  output logic                count_leaf,
  output logic                count_retire
);

  typedef struct packed {
    logic [SlotBits-1:0] slot;
    logic                is_new;
    logic                retire;
    logic                tag_hit;
    logic [23:0]         node;
    logic                node_last;
    logic [31:0]         tmax;
    logic                hitseen;
    logic [23:0]         skip;
    logic                skip_null;
    logic                leaf;
    logic [7:0]          count;
    logic [23:0]         offset;
    logic [31:0]         tag;
  } sideband_t;

  // stages 5 to 14
  localparam int Delay = 10;

  // ==========================================================================
  // Sideband delay line
  // ==========================================================================

  sideband_t            stage4;
  logic [Delay-1:0]     line_valid_q;
  sideband_t            line_q [Delay];

  assign stage4 = '{
    slot:      s4_slot,
    is_new:    s4_new,
    retire:    s4_retire,
    tag_hit:   s4_tag_hit,
    node:      s4_node,
    node_last: &s4_node,
    tmax:      s4_tmax,
    hitseen:   s4_hitseen,
    skip:      s4_skip,
    skip_null: s4_skip == 24'd0,
    leaf:      s4_leaf,
    count:     s4_count,
    offset:    s4_offset,
    tag:       s4_tag
  };

  always_ff @(posedge adv_clk) begin
    if (rst) begin
      line_valid_q <= '0;
    end else begin
      line_valid_q <= {line_valid_q[Delay-2:0], s4_valid};
    end
  end

  always_ff @(posedge adv_clk) begin
    line_q[0] <= stage4;
    for (int i = 1; i < Delay; i++) begin
      line_q[i] <= line_q[i-1];
    end
  end

  // ==========================================================================
  // Stage 14, pass outcome
  // ==========================================================================

  sideband_t   pass;
  logic        pass_valid;
  logic        descend;
  logic [23:0] next_node;
  logic        next_null;
  logic        leaf_hit;
  logic        want_leaf;
  logic        want_done;
  logic        advance;
  logic        visit;
  logic [23:0] written_node;

  assign pass       = line_q[Delay-1];
  assign pass_valid = line_valid_q[Delay-1];

  // next node, the null tests are made at stage 4
  assign descend   = box_hit && !pass.leaf;
  assign next_node = descend ? pass.node + 24'd1 : pass.skip;
  assign next_null = descend ? pass.node_last : pass.skip_null;
  assign leaf_hit  = box_hit && pass.leaf;

  // outcome rows in order
  assign want_done = pass.retire || (pass.tag_hit && !leaf_hit && next_null);
  assign want_leaf = !pass.retire && pass.tag_hit && leaf_hit;
  assign advance   = pass_valid && !pass.retire && pass.tag_hit && !leaf_hit && !next_null;

  assign done_push = pass_valid && want_done && done_credit;
  assign leaf_push = pass_valid && want_leaf && leaf_credit;
  assign visit     = advance || leaf_push || (done_push && !pass.retire);

  // Row 1 writes node 0 even when replayed for want of a done credit, so a
  // term return is not lost and the next pass retires the ray.
  always_comb begin
    if (pass.retire) begin
      written_node = 24'd0;
    end else if (leaf_push) begin
      written_node = pass.skip;
    end else if (advance) begin
      written_node = next_node;
    end else begin
      written_node = pass.node;
    end
  end

  assign leaf_word = {tmax_up, pass.offset, pass.count, 8'(pass.slot)};
  assign done_tag  = pass.tag;

  assign count_visit  = visit;
  assign count_leaf   = leaf_push;
  assign count_retire = done_push;

  // ==========================================================================
  // Stage 15, pointer write and slot update
  // ==========================================================================

  logic [56:0] word_q;

  always_ff @(posedge adv_clk) begin
    if (rst) begin
      s15_valid <= 1'b0;
    end else begin
      s15_valid <= pass_valid;
    end
  end

  // A new ray keeps its flag through replays until a pass visits the root.
  // Its replayed pass writes node 0, which would otherwise read as row 1.
  always_ff @(posedge adv_clk) begin
    s15_slot   <= pass.slot;
    s15_wait   <= leaf_push;
    s15_retire <= done_push;
    s15_new    <= pass.is_new && !visit;
    word_q     <= {pass.hitseen, pass.tmax, written_node};
  end

  assign ptr_wdata = {7'd0, word_q};

endmodule
