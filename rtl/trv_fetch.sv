// ============================================================================
// trv_fetch.sv : pointer, node cache and ray fetch, stages 2 to 4
// ============================================================================

module trv_fetch #(
  parameter  int NumSlots = 64,
  localparam int SlotBits = $clog2(NumSlots),
  localparam int BankBits = SlotBits - 1
) (
  input  logic                clk,
  input  logic                fetch_clk,
  input  logic                rst,
  input  logic [23:0]         base,
  input  logic                cache_flush,

  input  logic                issue_valid,
  input  logic                issue_bubble,
  input  logic                issue_reissue,
  input  logic [SlotBits-1:0] issue_slot,
  input  logic                issue_new,
  input  logic [31:0]         hit_head_t,
  input  logic                hit_head_hit,
  input  logic                hit_head_term,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]         ptr_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                node_ce,
  output logic                node_we,
  output logic [7:0]          node_addr,
  output logic [255:0]        node_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        node_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                tag_ce,
  output logic                tag_we,
  output logic [7:0]          tag_addr,
  output logic [31:0]         tag_wdata,
  input  logic [31:0]         tag_rdata,

  input  logic                ray_load,
  input  logic [255:0]        ray_load_data,
  output logic [1:0]          ray_ce,
  output logic [1:0]          ray_we,
  output logic [BankBits-1:0] ray_addr_0,
  output logic [BankBits-1:0] ray_addr_1,
  output logic [255:0]        ray_wdata,
  input  logic [255:0]        ray_rdata_0,
  input  logic [255:0]        ray_rdata_1,

  output logic                node_req_valid,
  input  logic                node_req_ready,
  output logic [23:0]         node_req_addr,
  input  logic                node_rsp_valid,
  output logic                node_rsp_ready,
  input  logic [279:0]        node_rsp_data,
  output logic                fill_pending,
  output logic                fill_busy,

  output logic                s4_valid,
  output logic [SlotBits-1:0] s4_slot,
  output logic                s4_new,
  output logic                s4_retire,
  output logic                s4_tag_hit,
  output logic [23:0]         s4_node,
  output logic [31:0]         s4_tmax,
  output logic                s4_hitseen,
  output logic [248:0]        s4_node_word,
  output logic [255:0]        s4_ray,

  output logic                count_miss,
  output logic                count_fill
);

  localparam logic [31:0] PosInf  = 32'h7f80_0000;
  localparam int          Entries = 8;

  logic                fill_write;
  logic [23:0]         fill_index_q;
  logic [279:0]        rsp_data_q;

  // ==========================================================================
  // Stage 2, pointer word and RAM addresses
  // ==========================================================================

  logic                s2_valid_q;
  logic                s2_bubble_q;
  logic [SlotBits-1:0] s2_slot_q;
  logic                s2_new_q;
  logic                s2_hit_q;
  logic                s2_term_q;
  logic [31:0]         s2_t_q;
  logic [23:0]         s2_node;
  logic [31:0]         s2_tmax;
  logic                s2_hitseen;
  logic [7:0]          s2_line;
  logic                s2_retire;

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      s2_valid_q  <= 1'b0;
      s2_bubble_q <= 1'b0;
    end else begin
      s2_valid_q  <= issue_valid;
      s2_bubble_q <= issue_bubble;
    end
  end

  always_ff @(posedge fetch_clk) begin
    s2_slot_q <= issue_slot;
    s2_new_q  <= issue_new;
    s2_hit_q  <= issue_reissue && hit_head_hit;
    s2_term_q <= issue_reissue && hit_head_term;
    s2_t_q    <= hit_head_t;
  end

  // a new ray has no pointer word yet
  assign s2_node    = s2_new_q ? 24'd0 : ptr_rdata[23:0];
  assign s2_tmax    = s2_new_q ? PosInf : ptr_rdata[55:24];
  assign s2_hitseen = s2_new_q ? 1'b0 : ptr_rdata[56];

  assign s2_line    = s2_bubble_q ? fill_index_q[7:0] : s2_node[7:0];
  assign s2_retire  = !s2_new_q && ((s2_node == 24'd0) || s2_term_q);

  // node and tag RAMs, written in the fill bubble
  assign node_ce    = s2_valid_q || fill_write;
  assign node_we    = fill_write;
  assign node_addr  = s2_line;
  assign node_wdata = rsp_data_q[255:0];
  assign tag_ce     = s2_valid_q || fill_write;
  assign tag_we     = fill_write;
  assign tag_addr   = s2_line;
  assign tag_wdata  = {16'd0, fill_index_q[23:8]};

  // ray RAM banks, shared with ray loads
  logic [SlotBits-1:0] load_slot;
  logic [1:0]          bank_read;
  logic [1:0]          bank_load;

  assign load_slot = ray_load_data[224 +: SlotBits];
  assign bank_read = {s2_valid_q && s2_slot_q[0], s2_valid_q && !s2_slot_q[0]};
  assign bank_load = {ray_load && load_slot[0], ray_load && !load_slot[0]};

  assign ray_ce     = bank_read | bank_load;
  assign ray_we     = bank_load;
  assign ray_addr_0 = bank_load[0] ? load_slot[SlotBits-1:1] : s2_slot_q[SlotBits-1:1];
  assign ray_addr_1 = bank_load[1] ? load_slot[SlotBits-1:1] : s2_slot_q[SlotBits-1:1];
  assign ray_wdata  = ray_load_data;

  // ==========================================================================
  // Cache valid bits
  // ==========================================================================

  logic [255:0] line_valid_q;
  logic         s2_line_valid;

  always_ff @(posedge clk) begin
    if (rst || cache_flush) begin
      line_valid_q <= '0;
    end else if (fill_write) begin
      line_valid_q[fill_index_q[7:0]] <= 1'b1;
    end
  end

  assign s2_line_valid = line_valid_q[s2_node[7:0]];

  // ==========================================================================
  // Stage 3, tag compare
  // ==========================================================================

  logic                s3_valid_q;
  logic [SlotBits-1:0] s3_slot_q;
  logic                s3_new_q;
  logic                s3_retire_q;
  logic                s3_hit_q;
  logic [31:0]         s3_t_q;
  logic [23:0]         s3_node_q;
  logic [31:0]         s3_tmax_q;
  logic                s3_hitseen_q;
  logic [23:0]         s3_address;
  logic                s3_line_valid_q;
  logic                s3_tag_hit;
  logic                s3_miss;

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge fetch_clk) begin
    s3_slot_q       <= s2_slot_q;
    s3_new_q        <= s2_new_q;
    s3_retire_q     <= s2_retire;
    s3_hit_q        <= s2_hit_q;
    s3_t_q          <= s2_t_q;
    s3_node_q       <= s2_node;
    s3_tmax_q       <= s2_tmax;
    s3_hitseen_q    <= s2_hitseen;
    s3_line_valid_q <= s2_line_valid;
  end

  // The node address is formed from a flop, to keep the adder off the pointer RAM output.
  assign s3_address = base + s3_node_q;
  assign s3_tag_hit = s3_line_valid_q && (tag_rdata == {16'd0, s3_node_q[23:8]});
  assign s3_miss    = s3_valid_q && !s3_tag_hit;
  assign count_miss = s3_miss;

  // ==========================================================================
  // Miss table
  // ==========================================================================

  logic [Entries-1:0] entry_valid_q;
  logic [23:0]        entry_address_q [Entries];
  logic [23:0]        entry_index_q   [Entries];
  logic [1:0]         entry_gen_q     [Entries];
  logic [1:0]         gen_q;

  logic [Entries-1:0] lookup_match;
  logic [2:0]         free_entry;
  logic               table_full;
  logic               alloc;
  logic [Entries-1:0] alloc_sel;
  logic [Entries-1:0] release_sel;
  logic [23:0]        base_q;
  logic               base_moved;
  logic               rebase_q;
  logic [2:0]         rebase_entry_q;
  logic [23:0]        rebase_index;
  logic [23:0]        rebase_address_q;
  logic [2:0]         rebase_target_q;
  logic               rebase_write_q;

  // Entries are looked up by index to keep the address adder off the allocation
  // path. After a base write, which is taken only while the tile is idle, the
  // index of each entry is made relative to the new base, one entry per cycle,
  // and nothing is allocated meanwhile.
  always_comb begin
    free_entry = '0;
    for (int e = Entries - 1; e >= 0; e--) begin
      lookup_match[e] = entry_valid_q[e] && (entry_index_q[e] == s3_node_q);
      if (!entry_valid_q[e]) begin
        free_entry = 3'(e);
      end
    end
    table_full = &entry_valid_q;
    alloc      = s3_miss && !(|lookup_match) && !table_full && !base_moved && !rebase_q && !rebase_write_q;
    for (int e = 0; e < Entries; e++) begin
      alloc_sel[e] = alloc && (free_entry == 3'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~release_sel) | alloc_sel;
    end
  end

  // The address is written a cycle after the entry, so the adder has a cycle to itself.
  logic               alloc_late_q;
  logic [2:0]         alloc_entry_q;
  logic [23:0]        alloc_address_q;
  logic [Entries-1:0] address_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_late_q <= 1'b0;
    end else begin
      alloc_late_q <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    alloc_entry_q   <= free_entry;
    alloc_address_q <= s3_address;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < Entries; e++) begin
      if (alloc_sel[e]) begin
        entry_gen_q[e] <= gen_q;
      end
      if (address_late[e]) begin
        entry_address_q[e] <= alloc_address_q;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      address_late[e] = alloc_late_q && (alloc_entry_q == 3'(e));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < Entries; e++) begin
      if (alloc_sel[e]) begin
        entry_index_q[e] <= s3_node_q;
      end else if (rebase_write_q && (rebase_target_q == 3'(e))) begin
        entry_index_q[e] <= rebase_index;
      end
    end
  end

  // base change walk
  assign base_moved   = base != base_q;
  assign rebase_index = rebase_address_q - base;

  always_ff @(posedge clk) begin
    if (rst) begin
      base_q         <= '0;
      rebase_q       <= 1'b0;
      rebase_entry_q <= '0;
      rebase_write_q <= 1'b0;
    end else begin
      base_q         <= base;
      rebase_write_q <= rebase_q;
      if (base_moved) begin
        rebase_q       <= 1'b1;
        rebase_entry_q <= '0;
      end else if (rebase_q) begin
        rebase_q       <= rebase_entry_q != 3'(Entries - 1);
        rebase_entry_q <= rebase_entry_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rebase_address_q <= entry_address_q[rebase_entry_q];
    rebase_target_q  <= rebase_entry_q;
  end

  // Invalidate and base writes move the generation on, so older fills are dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      gen_q <= '0;
    end else if (cache_flush) begin
      gen_q <= gen_q + 2'd1;
    end
  end

  // request queue, one word per entry at most
  logic req_full;

  trv_fifo #(
    .Width (24),
    .Depth (Entries)
  ) u_req_fifo (
    .clk        (clk),
    .rst        (rst),
    .push       (alloc_late_q),
    .push_data  (alloc_address_q),
    .pop        (node_req_valid && node_req_ready),
    .head_valid (node_req_valid),
    .head_data  (node_req_addr),
    .full       (req_full)
  );

  // ==========================================================================
  // Fill responses
  // ==========================================================================

  logic               rsp_full_q;
  logic               rsp_checked_q;
  logic               fill_pending_q;
  logic [2:0]         fill_entry_q;
  logic               rsp_take;
  logic               rsp_check;
  logic [Entries-1:0] rsp_match;
  logic [Entries-1:0] rsp_current;
  logic [2:0]         rsp_entry;
  logic               fill_current;
  logic [Entries-1:0] fill_sel;

  assign node_rsp_ready = !rsp_full_q && !rst;
  assign rsp_take       = node_rsp_valid && node_rsp_ready;
  assign rsp_check      = rsp_full_q && !rsp_checked_q;

  always_comb begin
    rsp_entry = '0;
    for (int e = 0; e < Entries; e++) begin
      rsp_match[e]   = entry_valid_q[e] && !address_late[e] && (entry_address_q[e] == rsp_data_q[279:256]);
      rsp_current[e] = rsp_match[e] && (entry_gen_q[e] == gen_q);
      if (rsp_match[e]) begin
        rsp_entry = 3'(e);
      end
    end
  end

  // fill write in the bubble
  assign fill_current = entry_gen_q[fill_entry_q] == gen_q;
  assign fill_write   = s2_bubble_q && fill_current && !cache_flush;
  assign count_fill   = fill_write;

  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      fill_sel[e]    = s2_bubble_q && (fill_entry_q == 3'(e));
      release_sel[e] = fill_sel[e] || (rsp_check && !(|rsp_current) && rsp_match[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_full_q     <= 1'b0;
      rsp_checked_q  <= 1'b0;
      fill_pending_q <= 1'b0;
    end else begin
      if (rsp_take) begin
        rsp_full_q    <= 1'b1;
        rsp_checked_q <= 1'b0;
      end else if (rsp_check) begin
        rsp_full_q    <= |rsp_current;
        rsp_checked_q <= 1'b1;
      end else if (s2_bubble_q) begin
        rsp_full_q    <= 1'b0;
      end
      if (rsp_check) begin
        fill_pending_q <= |rsp_current;
      end else if (issue_bubble) begin
        fill_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_take) begin
      rsp_data_q <= node_rsp_data;
    end
    if (rsp_check) begin
      fill_entry_q <= rsp_entry;
      fill_index_q <= entry_index_q[rsp_entry];
    end
  end

  assign fill_pending = fill_pending_q;
  assign fill_busy    = (|entry_valid_q) || rsp_full_q;

  // ==========================================================================
  // Stage 4, box operands and hit return minimum
  // ==========================================================================

  logic                s4_hit_q;
  logic [31:0]         s4_t_q;
  logic [31:0]         s4_tmax_q;
  logic                s4_hitseen_q;
  logic                t_nan;
  logic                t_below;

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid_q;
    end
  end

  always_ff @(posedge fetch_clk) begin
    s4_slot      <= s3_slot_q;
    s4_new       <= s3_new_q;
    s4_retire    <= s3_retire_q;
    s4_tag_hit   <= s3_tag_hit;
    s4_node      <= s3_node_q;
    s4_hit_q     <= s3_hit_q;
    s4_t_q       <= s3_t_q;
    s4_tmax_q    <= s3_tmax_q;
    s4_hitseen_q <= s3_hitseen_q;
    s4_node_word <= node_rdata[248:0];
    s4_ray       <= s3_slot_q[0] ? ray_rdata_1 : ray_rdata_0;
  end

  // A NaN t is ignored, and on a tie the old tmax is kept.
  assign t_nan   = (&s4_t_q[30:23]) && (|s4_t_q[22:0]);
  assign t_below = fp32_below(s4_t_q, s4_tmax_q);

  assign s4_tmax    = (s4_hit_q && !t_nan && t_below) ? s4_t_q : s4_tmax_q;
  assign s4_hitseen = s4_hitseen_q || s4_hit_q;

  function automatic logic fp32_below(input logic [31:0] a, input logic [31:0] b);
    logic both_zero;
    both_zero = (a[30:0] == 31'd0) && (b[30:0] == 31'd0);
    if (a[31] != b[31]) begin
      return a[31] && !both_zero;
    end else if (!a[31]) begin
      return a[30:0] < b[30:0];
    end else begin
      return a[30:0] > b[30:0];
    end
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_req_room: assert property (@(posedge clk) disable iff (rst) !(alloc_late_q && req_full));
  a_one_match: assert property (@(posedge clk) disable iff (rst) (rsp_match & (rsp_match - 1'b1)) == '0);

endmodule
