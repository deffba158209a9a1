// ============================================================================
// trv_queues.sv : ray skid buffer, hit, leaf and done queues
// ============================================================================

module trv_queues #(
  parameter  int NumSlots = 64,
  localparam int SlotBits = $clog2(NumSlots)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                enable,

  input  logic                ray_in_valid,
  output logic                ray_in_ready,
  input  logic [255:0]        ray_in_data,
  output logic                ray_head_valid,
  output logic [255:0]        ray_head_data,
  output logic                ray_next_valid,
  output logic [SlotBits-1:0] ray_next_slot,
  input  logic                ray_load,

  input  logic                hit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]         hit_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                hit_check_valid,
  output logic [7:0]          hit_check_slot,
  input  logic                hit_accept,
  output logic                hit_queue_full,
  output logic                hit_head_valid,
  output logic [SlotBits-1:0] hit_head_slot,
  output logic [31:0]         hit_head_t,
  output logic                hit_head_hit,
  output logic                hit_head_term,
  input  logic                hit_pop,

  input  logic                leaf_push,
  input  logic [63:0]         leaf_word,
  output logic                leaf_valid,
  input  logic                leaf_ready,
  output logic [63:0]         leaf_data,
  output logic                leaf_credit,

  input  logic                done_push,
  input  logic [31:0]         done_tag,
  output logic                ray_done_valid,
  input  logic                ray_done_ready,
  output logic [31:0]         ray_done_data,
  output logic                done_pop,
  output logic [SlotBits-1:0] done_slot,
  output logic                done_credit,

  output logic                count_hit,
  output logic                count_drop
);

  localparam int HitBits = SlotBits + 34;

  // ==========================================================================
  // Ray skid buffer
  // ==========================================================================

  // Two entries used in turn. A load moves only the read pointer, because the
  // load decision comes late from the scheduler and a shift would fan it out
  // to all 512 data flops.
  logic [1:0]   skid_valid_q;
  logic [255:0] skid_data_q [2];
  logic         skid_read_q;
  logic         skid_write_q;
  logic         ray_push;

  assign ray_in_ready = !(skid_valid_q[0] && skid_valid_q[1]) && enable && !rst;
  assign ray_push     = ray_in_valid && ray_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= '0;
      skid_read_q  <= 1'b0;
      skid_write_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (ray_push && (skid_write_q == 1'(i))) begin
          skid_valid_q[i] <= 1'b1;
        end else if (ray_load && (skid_read_q == 1'(i))) begin
          skid_valid_q[i] <= 1'b0;
        end
      end
      skid_read_q  <= skid_read_q ^ ray_load;
      skid_write_q <= skid_write_q ^ ray_push;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (ray_push && (skid_write_q == 1'(i))) begin
        skid_data_q[i] <= ray_in_data;
      end
    end
  end

  assign ray_head_valid = skid_valid_q[skid_read_q];
  assign ray_head_data  = skid_data_q[skid_read_q];
  assign ray_next_valid = skid_valid_q[!skid_read_q];
  assign ray_next_slot  = skid_data_q[!skid_read_q][224 +: SlotBits];

  // ==========================================================================
  // Hit returns
  // ==========================================================================

  logic                hit_port_valid_q;
  logic [41:0]         hit_port_q;
  logic [HitBits-1:0]  hit_entry;
  logic [HitBits-1:0]  hit_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_port_valid_q <= 1'b0;
    end else begin
      hit_port_valid_q <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_port_q <= hit_data[41:0];
  end

  assign hit_check_valid = hit_port_valid_q;
  assign hit_check_slot  = hit_port_q[7:0];
  assign hit_entry       = {hit_port_q[41:8], hit_port_q[SlotBits-1:0]};

  trv_fifo #(
    .Width (HitBits),
    .Depth (16)
  ) u_hit_fifo (
    .clk        (clk),
    .rst        (rst),
    .push       (hit_accept),
    .push_data  (hit_entry),
    .pop        (hit_pop),
    .head_valid (hit_head_valid),
    .head_data  (hit_head),
    .full       (hit_queue_full)
  );

  assign hit_head_slot = hit_head[SlotBits-1:0];
  assign hit_head_t    = hit_head[SlotBits +: 32];
  assign hit_head_hit  = hit_head[SlotBits+32];
  assign hit_head_term = hit_head[SlotBits+33];

  assign count_hit  = hit_accept && hit_port_q[40];
  assign count_drop = hit_port_valid_q && !hit_accept;

  // ==========================================================================
  // Leaf queue
  // ==========================================================================

  logic        leaf_head_valid;
  logic [63:0] leaf_head_data;
  logic        leaf_full;
  logic [4:0]  leaf_credits_q;
  logic        leaf_out_valid_q;
  logic [63:0] leaf_out_q;
  logic        leaf_take;
  logic        leaf_load;

  trv_fifo #(
    .Width    (64),
    .Depth    (16),
    .Circular (1'b1)
  ) u_leaf_fifo (
    .clk        (clk),
    .rst        (rst),
    .push       (leaf_push),
    .push_data  (leaf_word),
    .pop        (leaf_load),
    .head_valid (leaf_head_valid),
    .head_data  (leaf_head_data),
    .full       (leaf_full)
  );

  // Port register. The read mux alone took the whole 440 ps output budget, so
  // the port is driven from a flop; the queue then holds 17 words for 16 credits.
  assign leaf_take = leaf_out_valid_q && leaf_ready;
  assign leaf_load = leaf_head_valid && (!leaf_out_valid_q || leaf_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_out_valid_q <= 1'b0;
    end else if (leaf_load) begin
      leaf_out_valid_q <= 1'b1;
    end else if (leaf_take) begin
      leaf_out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_load) begin
      leaf_out_q <= leaf_head_data;
    end
  end

  assign leaf_valid = leaf_out_valid_q && !rst;
  assign leaf_data  = leaf_out_q;

  // A leaf credit comes back when the hit return for that leaf is reissued.
  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_credits_q <= 5'd16;
    end else begin
      leaf_credits_q <= leaf_credits_q - 5'(leaf_push) + 5'(hit_pop);
    end
  end

  assign leaf_credit = leaf_credits_q != '0;

  // ==========================================================================
  // Done queue
  // ==========================================================================

  logic       done_head_valid;
  logic       done_full;
  logic [4:0] done_credits_q;

  trv_fifo #(
    .Width    (32),
    .Depth    (16),
    .Circular (1'b1)
  ) u_done_fifo (
    .clk        (clk),
    .rst        (rst),
    .push       (done_push),
    .push_data  (done_tag),
    .pop        (done_pop),
    .head_valid (done_head_valid),
    .head_data  (ray_done_data),
    .full       (done_full)
  );

  assign ray_done_valid = done_head_valid && !rst;
  assign done_pop       = ray_done_valid && ray_done_ready;
  assign done_slot      = ray_done_data[SlotBits-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_credits_q <= 5'd16;
    end else begin
      done_credits_q <= done_credits_q - 5'(done_push) + 5'(done_pop);
    end
  end

  assign done_credit = done_credits_q != '0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Flops start unknown, so the checks wait for four cycles of reset.
  logic [2:0] reset_cycles_q;
  logic       checks_off;

  initial reset_cycles_q = '0;

  always_ff @(posedge clk) begin
    if (rst && (reset_cycles_q != 3'd4)) begin
      reset_cycles_q <= reset_cycles_q + 3'd1;
    end
  end

  assign checks_off = rst || (reset_cycles_q != 3'd4);

  a_leaf_room: assert property (@(posedge clk) disable iff (checks_off) !(leaf_push && leaf_full));
  a_done_room: assert property (@(posedge clk) disable iff (checks_off) !(done_push && done_full));

endmodule
