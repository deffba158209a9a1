// ============================================================================
// trv_tile_slots_tb.sv : trv_tile bench at a chosen slot count
// ============================================================================

`timescale 1ns/1ps

module trv_tile_slots_tb #(
  parameter int NumSlots = 256
);

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int MaxNodes    = 65536;
  localparam int MaxRays     = 4096;
  localparam int MaxExpect   = 32768;
  localparam int MaxAnswers  = 8192;
  localparam int SlotDepth   = 8;
  localparam int MaxRequests = 16;
  localparam int MaxHits     = 64;

  localparam int EventLeaf   = 1;
  localparam int EventDone   = 2;
  localparam int EventVisits = 3;

  localparam logic [11:0] RegCtrl    = 12'h000;
  localparam logic [11:0] RegBase    = 12'h008;
  localparam logic [11:0] RegStatus  = 12'h00C;
  localparam logic [11:0] RegCycles  = 12'h010;
  localparam logic [11:0] RegVisits  = 12'h014;
  localparam logic [11:0] RegPasses  = 12'h018;
  localparam logic [11:0] RegMisses  = 12'h01C;
  localparam logic [11:0] RegFills   = 12'h020;
  localparam logic [11:0] RegLeaves  = 12'h024;
  localparam logic [11:0] RegRetired = 12'h028;
  localparam logic [11:0] RegHits    = 12'h02C;
  localparam logic [11:0] RegDropped = 12'h030;
  localparam logic [11:0] RegId      = 12'h03C;

  localparam logic [31:0] IdValue = {16'h5452, 7'h0, 9'(NumSlots)};

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  // Halves of 444 and 445 ps keep the period at 889 ps on a 1 ps grid.
  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  initial begin
    #0.317;
    forever #1.25 hclk = ~hclk;
  end

  logic         ray_in_valid   = 1'b0;
  wire          ray_in_ready;
  logic [255:0] ray_in_data    = '0;
  wire          node_req_valid;
  logic         node_req_ready = 1'b0;
  wire  [23:0]  node_req_addr;
  logic         node_rsp_valid = 1'b0;
  wire          node_rsp_ready;
  logic [279:0] node_rsp_data  = '0;
  wire          leaf_valid;
  logic         leaf_ready     = 1'b0;
  wire  [63:0]  leaf_data;
  logic         hit_valid      = 1'b0;
  logic [47:0]  hit_data       = '0;
  wire          ray_done_valid;
  logic         ray_done_ready = 1'b0;
  wire  [31:0]  ray_done_data;
  logic         ahb_hsel       = 1'b0;
  logic [11:0]  ahb_haddr      = '0;
  logic [1:0]   ahb_htrans     = 2'b00;
  logic         ahb_hwrite     = 1'b0;
  logic [2:0]   ahb_hsize      = 3'd2;
  logic [31:0]  ahb_hwdata     = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [7:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

  trv_tile #(.NumSlots(NumSlots)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ray_in_valid   (ray_in_valid),
    .ray_in_ready   (ray_in_ready),
    .ray_in_data    (ray_in_data),
    .node_req_valid (node_req_valid),
    .node_req_ready (node_req_ready),
    .node_req_addr  (node_req_addr),
    .node_rsp_valid (node_rsp_valid),
    .node_rsp_ready (node_rsp_ready),
    .node_rsp_data  (node_rsp_data),
    .leaf_valid     (leaf_valid),
    .leaf_ready     (leaf_ready),
    .leaf_data      (leaf_data),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .ray_done_valid (ray_done_valid),
    .ray_done_ready (ray_done_ready),
    .ray_done_data  (ray_done_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]  meta      [6];
  logic [255:0] node_mem  [MaxNodes];
  logic [255:0] ray_mem   [MaxRays];
  logic [47:0]  answer_mem[MaxAnswers];
  logic [99:0]  expect_mem[MaxExpect];

  int          node_count, ray_count, expect_count, answer_count;
  logic [23:0] base;
  longint      visits_expected;
  int          leaves_expected;

  // per-ray event lists, leaves and done only
  int          event_kind   [MaxExpect];
  logic [63:0] event_payload[MaxExpect];
  int          event_next   [MaxExpect];
  int          ray_first    [MaxRays];
  int          ray_last     [MaxRays];
  int unsigned ray_tag_of   [MaxRays];
  int          tag_to_ray   [int unsigned];

  string       case_dir    = "tests/cases/random";
  int          seed        = 0;
  longint      cycle_limit = 0;

  // ==========================================================================
  // Run state
  // ==========================================================================

  longint cycle           = 0;
  bit     enabled         = 1'b0;
  int     rays_sent       = 0;
  int     rays_done       = 0;
  int     leaves_seen     = 0;
  int     hits_flagged    = 0;
  int     requests_seen   = 0;
  int     upper_leaves    = 0;
  int     upper_rays      = 0;
  int     resident[2]     = '{0, 0};
  longint shared_cycles   = 0;

  int     ray_cursor [MaxRays];
  bit     ray_retired[MaxRays];
  bit     ray_owed   [MaxRays];

  int     slot_queue[NumSlots][SlotDepth];
  int     slot_head [NumSlots];
  int     slot_fill [NumSlots];

  // node memory
  logic [23:0] request_addr[MaxRequests];
  longint      request_due [MaxRequests];
  int          request_fill   = 0;
  int          response_slot  = -1;
  bit          response_taken = 1'b0;

  // triangle unit
  logic [47:0] hit_word[MaxHits];
  longint      hit_due [MaxHits];
  int          hit_ray [MaxHits];
  int          hit_fill = 0;

  // ray generator
  longint ray_due   = 0;
  bit     ray_taken = 1'b0;

  // random streams
  logic [31:0] ray_random, memory_random, triangle_random;

  function automatic logic [31:0] step(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] seeded(input int salt);
    logic [31:0] value = 32'h9E37_79B9 * (seed + 1) ^ 32'(salt);
    return value == '0 ? 32'h1 : value;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $fatal(1);
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic bit readable(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string names[5] = '{"meta", "nodes", "rays", "answers", "expect"};
    int    kind, index;

    foreach (names[i]) begin
      if (!readable({case_dir, "/", names[i], ".hex"})) fail({"missing ", case_dir, "/", names[i], ".hex"});
    end

    foreach (node_mem[i]) node_mem[i] = '0;
    $readmemh({case_dir, "/meta.hex"}, meta);
    node_count      = meta[0];
    ray_count       = meta[1];
    base            = meta[2][23:0];
    expect_count    = meta[3];
    visits_expected = meta[4];
    answer_count    = meta[5];
    if (node_count > MaxNodes || ray_count > MaxRays || expect_count > MaxExpect || answer_count > MaxAnswers)
      fail("case too large for the bench");
    $readmemh({case_dir, "/nodes.hex"}, node_mem);
    $readmemh({case_dir, "/rays.hex"}, ray_mem);
    $readmemh({case_dir, "/answers.hex"}, answer_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);

    // tags
    for (int r = 0; r < ray_count; r++) begin
      ray_tag_of[r] = ray_mem[r][255:224];
      if (tag_to_ray.exists(ray_tag_of[r])) fail($sformatf("tag %0d repeats in the case", ray_tag_of[r]));
      tag_to_ray[ray_tag_of[r]] = r;
      ray_first[r]   = -1;
      ray_last[r]    = -1;
      ray_retired[r] = 1'b0;
      ray_owed[r]    = 1'b0;
      if (ray_tag_of[r] % NumSlots >= NumSlots / 2) upper_rays++;
    end

    // expected events per ray
    leaves_expected = 0;
    for (int e = 0; e < expect_count; e++) begin
      kind  = expect_mem[e][99:96];
      index = expect_mem[e][95:64];
      if (index >= ray_count) fail($sformatf("expect line %0d names ray %0d", e, index));
      event_kind[e]    = kind;
      event_payload[e] = expect_mem[e][63:0];
      event_next[e]    = -1;
      if (kind == EventVisits) continue;
      if (kind == EventLeaf) begin
        event_payload[e][7:0] = 8'(ray_tag_of[index] % NumSlots);
        leaves_expected++;
      end
      if (ray_last[index] < 0) ray_first[index] = e;
      else                     event_next[ray_last[index]] = e;
      ray_last[index] = e;
    end
    for (int r = 0; r < ray_count; r++) ray_cursor[r] = ray_first[r];
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Inputs change and outputs are sampled at the falling edge, so that a
  // sample sees the values that the next rising edge takes.
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    waits      = 0;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      waits++;
      if (waits > 64) fail($sformatf("bus access to 0x%03x never ends", address));
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    int waits;
    bus_access(1'b0, address, 32'h0, rdata, error, waits);
    if (error) fail($sformatf("read of 0x%03x got ERROR", address));
    if (address == RegId ? waits != 0 : waits < 3 || waits > 6)
      fail($sformatf("read of 0x%03x took %0d wait states", address, waits));
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bus_access(1'b1, address, wdata, rdata, error, waits);
    if (error) fail($sformatf("write of 0x%03x got ERROR", address));
    if (waits < 4 || waits > 6) fail($sformatf("write of 0x%03x took %0d wait states", address, waits));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    bus_read(address, rdata);
    if (rdata !== value) fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, rdata, value));
  endtask

  // ==========================================================================
  // Clock-domain agents
  // ==========================================================================

  function automatic int pick_gap();
    logic [31:0] draw = step(ray_random);
    if (draw[3:0] < 10) return 0;
    if (draw[3:0] < 14) return 1 + draw[9:8];
    return 8 + draw[15:10];
  endfunction

  function automatic int pick_latency();
    logic [31:0] draw = step(memory_random);
    if (draw[4:0] == 0) return 40 + draw[13:8];
    return 1 + draw[12:8] % 24;
  endfunction

  task automatic take_leaf();
    int          slot   = leaf_data[7:0];
    int          offset = leaf_data[39:16];
    int          ray, position;
    logic [63:0] wanted;
    logic [47:0] answer;

    if (slot >= NumSlots) fail($sformatf("leaf names slot %0d", slot));
    if (slot_fill[slot] == 0) fail($sformatf("leaf 0x%016x for empty slot %0d", leaf_data, slot));
    ray      = slot_queue[slot][slot_head[slot]];
    position = ray_cursor[ray];
    if (ray_owed[ray]) fail($sformatf("ray %0d sent a leaf before its hit return", ray));
    if (position < 0 || event_kind[position] != EventLeaf)
      fail($sformatf("ray %0d sent leaf 0x%016x, none expected", ray, leaf_data));
    wanted = event_payload[position];
    if (leaf_data !== wanted) fail($sformatf("ray %0d leaf 0x%016x, expected 0x%016x", ray, leaf_data, wanted));
    if (offset >= answer_count) fail($sformatf("leaf offset %0d has no answer", offset));
    ray_cursor[ray] = event_next[position];
    leaves_seen++;
    if (slot >= NumSlots / 2) upper_leaves++;

    // answer, possibly in this same cycle
    if (hit_fill == MaxHits) fail("hit list full");
    answer             = answer_mem[offset];
    hit_word[hit_fill] = {6'b0, answer[33], answer[32], answer[31:0], 8'(slot)};
    hit_due[hit_fill]  = cycle + step(triangle_random) % 24;
    hit_ray[hit_fill]  = ray;
    hit_fill++;
    ray_owed[ray] = 1'b1;
    if (answer[32]) hits_flagged++;
  endtask

  task automatic take_done();
    int unsigned tag = ray_done_data;
    int          ray, slot, position;

    if (!tag_to_ray.exists(tag)) fail($sformatf("done word for unknown tag %0d", tag));
    ray  = tag_to_ray[tag];
    slot = tag % NumSlots;
    if (ray_retired[ray]) fail($sformatf("ray %0d retired twice", ray));
    if (slot_fill[slot] == 0 || slot_queue[slot][slot_head[slot]] != ray)
      fail($sformatf("done for ray %0d, which does not hold slot %0d", ray, slot));
    if (ray_owed[ray]) fail($sformatf("ray %0d retired before its hit return", ray));
    position = ray_cursor[ray];
    if (position < 0 || event_kind[position] != EventDone)
      fail($sformatf("ray %0d retired early", ray));
    ray_cursor[ray]  = event_next[position];
    ray_retired[ray] = 1'b1;
    slot_head[slot]  = (slot_head[slot] + 1) % SlotDepth;
    slot_fill[slot]--;
    resident[slot >= NumSlots / 2]--;
    rays_done++;
  endtask

  always @(negedge clk) begin : agents
    int          chosen, slot;
    bit          older;
    logic [23:0] index;

    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d rays in, %0d done, %0d leaves, %0d requests and %0d hits open",
                     rays_sent, rays_done, leaves_seen, request_fill, hit_fill));

    if (enabled) begin

      if (resident[0] > 0 && resident[1] > 0) shared_cycles++;

      // Words taken at the last rising edge were booked when they were
      // offered, so only their valids fall here.
      if (ray_taken)      ray_in_valid   = 1'b0;
      if (response_taken) node_rsp_valid = 1'b0;
      ray_taken      = 1'b0;
      response_taken = 1'b0;

      // drive ray generator
      if (!ray_in_valid && rays_sent < ray_count && cycle >= ray_due) begin
        ray_in_valid = 1'b1;
        ray_in_data  = ray_mem[rays_sent];
      end

      // drive node memory
      node_req_ready = step(memory_random) % 8 != 0;
      if (response_slot < 0) begin
        for (int i = 0; i < request_fill && response_slot < 0; i++) begin
          older = 1'b0;
          for (int j = 0; j < i; j++) older |= request_addr[j] == request_addr[i];
          if (request_due[i] <= cycle && !older) response_slot = i;
        end
        if (response_slot >= 0) begin
          index          = request_addr[response_slot] - base;
          node_rsp_valid = 1'b1;
          node_rsp_data  = {request_addr[response_slot], node_mem[index]};
        end
      end

      // drive triangle unit readies
      leaf_ready     = step(triangle_random) % 8 < 6;
      ray_done_ready = step(triangle_random) % 8 < 6;

      // transfers at the next rising edge
      if (ray_in_valid && ray_in_ready) begin
        slot = ray_tag_of[rays_sent] % NumSlots;
        if (slot_fill[slot] == SlotDepth) fail("slot queue full");
        slot_queue[slot][(slot_head[slot] + slot_fill[slot]) % SlotDepth] = rays_sent;
        slot_fill[slot]++;
        resident[slot >= NumSlots / 2]++;
        rays_sent++;
        ray_taken = 1'b1;
        ray_due   = cycle + 1 + pick_gap();
      end

      if (node_req_valid && node_req_ready) begin
        index = node_req_addr - base;
        if (index >= node_count) fail($sformatf("node request 0x%06x outside the table", node_req_addr));
        for (int i = 0; i < request_fill; i++)
          if (request_addr[i] == node_req_addr) fail($sformatf("second request for 0x%06x", node_req_addr));
        if (request_fill == MaxRequests) fail("more node requests outstanding than the bench holds");
        request_addr[request_fill] = node_req_addr;
        request_due[request_fill]  = cycle + pick_latency();
        request_fill++;
        requests_seen++;
      end

      if (node_rsp_valid && node_rsp_ready) begin
        for (int i = response_slot; i < request_fill - 1; i++) begin
          request_addr[i] = request_addr[i+1];
          request_due[i]  = request_due[i+1];
        end
        request_fill--;
        response_slot  = -1;
        response_taken = 1'b1;
      end

      if (leaf_valid && leaf_ready) take_leaf();
      if (ray_done_valid && ray_done_ready) take_done();

      // hit return, earliest due first among the due ones
      chosen = -1;
      for (int i = 0; i < hit_fill && chosen < 0; i++) if (hit_due[i] <= cycle) chosen = i;
      hit_valid = chosen >= 0;
      if (chosen >= 0) begin
        hit_data                  = hit_word[chosen];
        ray_owed[hit_ray[chosen]] = 1'b0;
        for (int i = chosen; i < hit_fill - 1; i++) begin
          hit_word[i] = hit_word[i+1];
          hit_due[i]  = hit_due[i+1];
          hit_ray[i]  = hit_ray[i+1];
        end
        hit_fill--;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run
    logic [31:0] cycles, passes, misses, fills;

    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    ray_random      = seeded(1);
    memory_random   = seeded(2);
    triangle_random = seeded(3);
    foreach (slot_head[s]) begin
      slot_head[s] = 0;
      slot_fill[s] = 0;
    end
    load_case();
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) cycle_limit = 100000 + 40 * visits_expected;

    // resets, both long enough for the handshake to confirm inside them
    repeat (8) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;
    repeat (24) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    // Wait past the longest ERROR window, 26.9 ns after the synchronized
    // reset falls, since the fabric reset overlapped the main reset.
    repeat (20) @(posedge hclk);

    // registers
    expect_register(RegId, IdValue, "ID");
    bus_write(RegBase, 32'(base));
    expect_register(RegBase, 32'(base), "BASE");
    bus_write(RegCtrl, 32'h1);
    expect_register(RegCtrl, 32'h1, "CTRL");
    enabled = 1'b1;

    // traversal
    wait (rays_done == ray_count);
    wait (request_fill == 0 && hit_fill == 0 && !node_rsp_valid);
    repeat (64) @(posedge clk);

    // drained
    for (int r = 0; r < ray_count; r++)
      if (!ray_retired[r] || ray_cursor[r] >= 0) fail($sformatf("ray %0d has events left", r));
    if (leaf_valid || ray_done_valid || node_req_valid) fail("tile still offers words after the last ray");
    if (leaves_seen != leaves_expected) fail($sformatf("%0d leaves, expected %0d", leaves_seen, leaves_expected));

    // counters
    expect_register(RegStatus,  32'h0,                "STATUS");
    expect_register(RegVisits,  32'(visits_expected), "VISITS");
    expect_register(RegLeaves,  32'(leaves_expected), "LEAVES");
    expect_register(RegRetired, 32'(ray_count),       "RETIRED");
    expect_register(RegHits,    32'(hits_flagged),    "HITS");
    expect_register(RegDropped, 32'h0,                "DROPPED");
    bus_read(RegCycles, cycles);
    bus_read(RegPasses, passes);
    bus_read(RegMisses, misses);
    bus_read(RegFills,  fills);
    if (fills > requests_seen) fail($sformatf("FILLS %0d above %0d requests", fills, requests_seen));

    $display("slots %0d  case %s  seed %0d  rays %0d (%0d in upper slots)  leaves %0d (%0d upper)  visits %0d",
             NumSlots, case_dir, seed, ray_count, upper_rays, leaves_seen, upper_leaves, visits_expected);
    $display("cycles %0d enabled, %0d with both halves loaded  passes %0d  misses %0d  fills %0d of %0d requests",
             cycles, shared_cycles, passes, misses, fills, requests_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
