// ============================================================================
// trv_sched.sv : slot states and stage 1 issue
// ============================================================================

module trv_sched #(
  parameter  int NumSlots = 64,
  localparam int SlotBits = $clog2(NumSlots)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                enable,

  input  logic                ray_head_valid,
  input  logic [SlotBits-1:0] ray_head_slot,
  input  logic                ray_next_valid,
  input  logic [SlotBits-1:0] ray_next_slot,
  output logic                ray_load,

  input  logic                hit_check_valid,
  input  logic [7:0]          hit_check_slot,
  input  logic                hit_queue_full,
  output logic                hit_accept,
  input  logic                hit_head_valid,
  input  logic [SlotBits-1:0] hit_head_slot,
  output logic                hit_pop,

  input  logic                done_pop,
  input  logic [SlotBits-1:0] done_slot,

  input  logic                fill_pending,
  input  logic                fill_busy,

  input  logic                s15_valid,
  input  logic [SlotBits-1:0] s15_slot,
  input  logic                s15_wait,
  input  logic                s15_retire,
  input  logic                s15_new,

  output logic                issue_valid,
  output logic                issue_bubble,
  output logic                issue_reissue,
  output logic [SlotBits-1:0] issue_slot,
  output logic                issue_new,

  output logic                slots_busy,
  output logic                busy,
  output logic [8:0]          resident
);

  localparam int GroupSize = 16;
  localparam int PairSize  = GroupSize / 2;
  localparam int Groups    = NumSlots / GroupSize;
  localparam int GroupBits = $clog2(Groups);

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [NumSlots-1:0] occupied_q;
  logic [NumSlots-1:0] ready_q;
  logic [NumSlots-1:0] wait_q;
  logic [NumSlots-1:0] queued_q;
  logic [NumSlots-1:0] new_q;

  logic [NumSlots-1:0] grant;
  logic [NumSlots-1:0] load_sel;
  logic [NumSlots-1:0] issue_sel;
  logic [NumSlots-1:0] reissue_sel;
  logic [NumSlots-1:0] outcome_sel;
  logic [NumSlots-1:0] done_sel;
  logic [NumSlots-1:0] accept_sel;

  logic                issue_ready;
  logic [SlotBits-1:0] hit_slot;

  assign hit_slot  = hit_check_slot[SlotBits-1:0];
  assign issue_sel = grant & {NumSlots{issue_ready}};

  always_comb begin
    for (int s = 0; s < NumSlots; s++) begin
      load_sel[s]    = ray_load      && (ray_head_slot == SlotBits'(s));
      reissue_sel[s] = issue_reissue && (hit_head_slot == SlotBits'(s));
      outcome_sel[s] = s15_valid     && (s15_slot      == SlotBits'(s));
      done_sel[s]    = done_pop      && (done_slot     == SlotBits'(s));
      accept_sel[s]  = hit_accept    && (hit_slot      == SlotBits'(s));
    end
  end

  // A done word can leave in the cycle of its own stage 15, and then the slot empties.
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied_q <= '0;
      ready_q    <= '0;
      wait_q     <= '0;
      queued_q   <= '0;
      new_q      <= '0;
    end else begin
      occupied_q <= (occupied_q | load_sel) & ~done_sel;
      ready_q    <= (ready_q & ~issue_sel) | load_sel | (outcome_sel & {NumSlots{!s15_wait && !s15_retire}});
      wait_q     <= (wait_q & ~reissue_sel) | (outcome_sel & {NumSlots{s15_wait}});
      queued_q   <= (queued_q & ~reissue_sel) | accept_sel;
      new_q      <= (new_q & ~outcome_sel) | (outcome_sel & {NumSlots{s15_new}}) | load_sel;
    end
  end

  // ==========================================================================
  // Ray loads
  // ==========================================================================

  logic s2_read_q;
  logic s2_bank_q;
  logic load_req_q;
  logic load_bank_q;
  logic bank_read;
  logic hold_bank;
  logic even_allowed;
  logic odd_allowed;
  logic head_free;
  logic next_free;
  logic load_req_d;
  logic load_bank_d;

  // bank of the ray RAM read at stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_read_q <= 1'b0;
    end else begin
      s2_read_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_bank_q <= issue_slot[0];
  end

  assign bank_read    = s2_read_q && (s2_bank_q == load_bank_q);
  assign ray_load     = load_req_q && !bank_read;
  assign hold_bank    = load_req_q && bank_read;
  assign even_allowed = !(hold_bank && !load_bank_q);
  assign odd_allowed  = !(hold_bank && load_bank_q);

  // The request and its bank are registered to keep the slot lookup off the issue path.
  assign head_free = !occupied_q[ray_head_slot] || (done_pop && (done_slot == ray_head_slot));
  assign next_free = !occupied_q[ray_next_slot] || (done_pop && (done_slot == ray_next_slot));

  always_comb begin
    if (ray_load) begin
      load_req_d  = ray_next_valid && next_free && (ray_next_slot != ray_head_slot);
      load_bank_d = ray_next_slot[0];
    end else begin
      load_req_d  = ray_head_valid && head_free;
      load_bank_d = ray_head_slot[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_req_q <= 1'b0;
    end else begin
      load_req_q <= load_req_d;
    end
  end

  always_ff @(posedge clk) begin
    load_bank_q <= load_bank_d;
  end

  // ==========================================================================
  // Round robin over the ready set
  // ==========================================================================

  logic [SlotBits-1:0]  last_q;
  logic [GroupBits-1:0] last_group;
  logic [3:0]           last_member;
  logic [Groups-1:0]    last_group_onehot;
  logic [Groups-1:0]    group_later;
  logic [GroupSize-1:0] member_later;

  assign last_group  = last_q[SlotBits-1:4];
  assign last_member = last_q[3:0];

  always_comb begin
    for (int g = 0; g < Groups; g++) begin
      last_group_onehot[g] = last_group == GroupBits'(g);
      group_later[g]       = GroupBits'(g) > last_group;
    end
    for (int i = 0; i < GroupSize; i++) begin
      member_later[i] = 4'(i) > last_member;
    end
  end

  // Bit sets are split by parity, so the bank restriction is applied after the search.
  logic [PairSize-1:0]  even_bits [Groups+1];
  logic [PairSize-1:0]  odd_bits  [Groups+1];
  logic [GroupSize-1:0] tail_bits;

  always_comb begin
    tail_bits = ready_q[last_group*GroupSize +: GroupSize] & member_later;
    for (int g = 0; g <= Groups; g++) begin
      for (int j = 0; j < PairSize; j++) begin
        if (g < Groups) begin
          even_bits[g][j] = ready_q[g*GroupSize+2*j];
          odd_bits[g][j]  = ready_q[g*GroupSize+2*j+1];
        end else begin
          even_bits[g][j] = tail_bits[2*j];
          odd_bits[g][j]  = tail_bits[2*j+1];
        end
      end
    end
  end

  // first level, groups of 16 and the tail
  logic [Groups:0]      even_any;
  logic [Groups:0]      odd_any;
  logic [PairSize-1:0]  even_onehot [Groups+1];
  logic [PairSize-1:0]  odd_onehot  [Groups+1];
  logic [2:0]           even_first  [Groups+1];
  logic [2:0]           odd_first   [Groups+1];
  logic [Groups:0]      member_any;
  logic [Groups:0]      pick_even;
  logic [GroupSize-1:0] member_onehot [Groups+1];
  logic [3:0]           member_index  [Groups+1];
  logic [Groups:0]      member_new;
  logic [GroupSize-1:0] tail_new;

  always_comb begin
    for (int g = 0; g <= Groups; g++) begin
      even_onehot[g] = first_pair(even_bits[g]);
      odd_onehot[g]  = first_pair(odd_bits[g]);
      even_any[g]    = |even_bits[g];
      odd_any[g]     = |odd_bits[g];
      even_first[g]  = '0;
      odd_first[g]   = '0;
      for (int j = 0; j < PairSize; j++) begin
        if (even_onehot[g][j]) begin
          even_first[g] = 3'(j);
        end
        if (odd_onehot[g][j]) begin
          odd_first[g] = 3'(j);
        end
      end
    end

    for (int g = 0; g <= Groups; g++) begin
      member_any[g] = (even_allowed && even_any[g]) || (odd_allowed && odd_any[g]);
      pick_even[g]  = even_allowed && even_any[g] && !(odd_allowed && odd_any[g] && (odd_first[g] < even_first[g]));
      for (int j = 0; j < PairSize; j++) begin
        member_onehot[g][2*j]   = pick_even[g] && even_onehot[g][j];
        member_onehot[g][2*j+1] = !pick_even[g] && odd_onehot[g][j];
      end
      member_index[g] = pick_even[g] ? {even_first[g], 1'b0} : {odd_first[g], 1'b1};
    end

    // new-ray flag of each pick
    tail_new = new_q[last_group*GroupSize +: GroupSize];
    for (int g = 0; g <= Groups; g++) begin
      if (g < Groups) begin
        member_new[g] = |(member_onehot[g] & new_q[g*GroupSize +: GroupSize]);
      end else begin
        member_new[g] = |(member_onehot[g] & tail_new);
      end
    end
  end

  // The tail of the last group goes first, then the groups after it, then the lowest group.
  logic                 tail_any;
  logic [Groups-1:0]    group_any;
  logic [Groups-1:0]    later_any;
  logic [Groups-1:0]    group_pool;
  logic [Groups-1:0]    group_onehot;
  logic [GroupBits-1:0] group_index;
  logic [3:0]           picked_member;
  logic                 picked_new;
  logic                 rr_valid;
  logic [SlotBits-1:0]  rr_slot;
  logic                 rr_new;

  always_comb begin
    tail_any   = member_any[Groups];
    group_any  = member_any[Groups-1:0];
    later_any  = group_any & group_later;
    group_pool = (|later_any) ? later_any : group_any;

    group_onehot = first_group(group_pool);

    group_index   = '0;
    picked_member = '0;
    picked_new    = 1'b0;
    for (int g = 0; g < Groups; g++) begin
      if (group_onehot[g]) begin
        group_index = GroupBits'(g);
      end
      picked_member = picked_member | (member_index[g] & {4{group_onehot[g]}});
      picked_new    = picked_new || (member_new[g] && group_onehot[g]);
    end

    for (int g = 0; g < Groups; g++) begin
      for (int i = 0; i < GroupSize; i++) begin
        if (tail_any) begin
          grant[g*GroupSize+i] = last_group_onehot[g] && member_onehot[Groups][i];
        end else begin
          grant[g*GroupSize+i] = group_onehot[g] && member_onehot[g][i];
        end
      end
    end

    rr_valid = tail_any || (|group_any);
    rr_slot  = tail_any ? {last_group, member_index[Groups]} : {group_index, picked_member};
    rr_new   = tail_any ? member_new[Groups] : picked_new;
  end

  function automatic logic [PairSize-1:0] first_pair(input logic [PairSize-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int j = 0; j < PairSize; j++) begin
      first_pair[j] = bits[j] && !seen;
      seen          = seen || bits[j];
    end
  endfunction

  function automatic logic [Groups-1:0] first_group(input logic [Groups-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int g = 0; g < Groups; g++) begin
      first_group[g] = bits[g] && !seen;
      seen           = seen || bits[g];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= '1;
    end else if (issue_ready) begin
      last_q <= rr_slot;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [1:0] wake_q;
  logic       awake;
  logic       pass_allowed;
  logic       hit_allowed;

  assign awake        = (&wake_q) && !rst;
  assign pass_allowed = awake && enable && !fill_pending;
  assign hit_allowed  = hit_head_valid && (hit_head_slot[0] ? odd_allowed : even_allowed);

  assign issue_bubble  = awake && fill_pending;
  assign issue_reissue = pass_allowed && hit_allowed;
  assign issue_ready   = pass_allowed && !hit_allowed && rr_valid;
  assign issue_valid   = issue_reissue || issue_ready;
  assign issue_slot    = issue_reissue ? hit_head_slot : rr_slot;
  assign issue_new     = issue_ready && rr_new;
  assign hit_pop       = issue_reissue;

  // ==========================================================================
  // Hit return filter
  // ==========================================================================

  logic hit_in_range;

  assign hit_in_range = (hit_check_slot >> SlotBits) == '0;
  assign hit_accept   = hit_check_valid && hit_in_range && wait_q[hit_slot] && !queued_q[hit_slot] && !hit_queue_full;

  // ==========================================================================
  // Occupancy, busy and wake-up
  // ==========================================================================

  logic [8:0] resident_q;
  logic       slots_busy_d;
  logic       slots_busy_q;
  logic       busy_q;

  // The done pop follows ray_done_ready, so it is kept away from the count adder.
  assign slots_busy_d = ray_load || ((resident_q != '0) && !((resident_q == 9'd1) && done_pop));

  // STATUS.BUSY and the BASE check see the slots only, while the gates and
  // the wake-up also wait for outstanding fills.
  always_ff @(posedge clk) begin
    if (rst) begin
      resident_q   <= '0;
      slots_busy_q <= 1'b0;
      busy_q       <= 1'b0;
    end else begin
      resident_q   <= resident_q + 9'(ray_load) - 9'(done_pop);
      slots_busy_q <= slots_busy_d;
      busy_q       <= slots_busy_d || fill_busy;
    end
  end

  // The gate enables follow busy one cycle later, like wake_q[0]. A pass needs both
  // bits, so it never meets a closed gate at stage 2 when busy has just fallen.
  always_ff @(posedge clk) begin
    if (rst) begin
      wake_q <= '0;
    end else begin
      wake_q <= {wake_q[0], busy_q};
    end
  end

  assign slots_busy = slots_busy_q;
  assign busy       = busy_q;
  assign resident   = resident_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Flops start unknown, and the gated ones are reset only once their gate has
  // opened, so the checks wait for four cycles of reset.
  logic [2:0] reset_cycles_q;
  logic       checks_off;

  initial reset_cycles_q = '0;

  always_ff @(posedge clk) begin
    if (rst && (reset_cycles_q != 3'd4)) begin
      reset_cycles_q <= reset_cycles_q + 3'd1;
    end
  end

  assign checks_off = rst || (reset_cycles_q != 3'd4);

  a_hit_head: assert property (@(posedge clk) disable iff (checks_off)
    !hit_head_valid || (wait_q[hit_head_slot] && queued_q[hit_head_slot]));
  a_issue_ready: assert property (@(posedge clk) disable iff (checks_off) !issue_ready || ready_q[rr_slot]);
  a_busy: assert property (@(posedge clk) disable iff (checks_off) slots_busy_q == (resident_q != 9'd0));
  a_outcome: assert property (@(posedge clk) disable iff (checks_off)
    !s15_valid || (occupied_q[s15_slot] && !ready_q[s15_slot] && !wait_q[s15_slot]));

endmodule
