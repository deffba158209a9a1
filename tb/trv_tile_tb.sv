// ============================================================================
// trv_tile_tb.sv : self-checking top-level testbench of trv_tile
// ============================================================================

`timescale 1ns/1ps

module trv_tile_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int NumSlots     = 64;
  localparam int SlotBits     = $clog2(NumSlots);
  localparam int LeafCredits  = 16;
  localparam int DoneCredits  = 16;
  localparam int MissEntries  = 8;
  localparam int Banks        = 2;
  localparam int MaxNodes     = 16384;
  localparam int MaxRays      = 4096;
  localparam int MaxExpect    = 32768;
  localparam int MaxAnswers   = 8192;
  localparam int MaxSched     = 8192;
  localparam int MaxPending   = 64;
  localparam int MaxAnswerQ   = 64;
  localparam int MaxCommands  = 4096;

  localparam logic [31:0] IdValue = {16'h5452, 7'h0, 9'(NumSlots)};

  localparam logic [11:0] RegCtrl    = 12'h000;
  localparam logic [11:0] RegCmd     = 12'h004;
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

  localparam logic [1:0] TransIdle   = 2'b00;
  localparam logic [1:0] TransBusy   = 2'b01;
  localparam logic [1:0] TransNonseq = 2'b10;
  localparam logic [1:0] TransSeq    = 2'b11;

  // command status
  localparam int CmdQueued     = 0;
  localparam int CmdAddress    = 1;
  localparam int CmdData       = 2;
  localparam int CmdOkay       = 3;
  localparam int CmdError      = 4;
  localparam int CmdAbandoned  = 5;
  localparam int CmdNoTransfer = 6;

  // ray instance state
  localparam int RayWaiting = 0;
  localparam int RayActive  = 1;
  localparam int RayDone    = 2;
  localparam int RayLost    = 3;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  real period_ns = 0.889;
  int  clk_high_ps;
  int  clk_low_ps;

  // A test can lengthen one clk cycle by clk_hold, as it can an hclk cycle by hclk_hold below.
  realtime clk_hold = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
      if (clk_hold > 0.0) begin
        #(clk_hold);
        clk_hold = 0.0;
      end
    end
  end

  // The SDC bounds every crossing path by one clk period.
  localparam realtime CrossingDelay = 0.889;

  // hclk starts at an odd offset so that its edges drift across those of clk
  real         hclk_phase_ns  = 0.317;
  real         hclk_jitter_ns = 0.0;
  realtime     hclk_hold      = 0.0;
  logic [31:0] rng_jitter     = 32'h2545_F491;

  // A cycle can be lengthened, at random by up to +hclk_jitter_ns and once by hclk_hold at a
  // test's request. The period never falls below 2.5 ns, so every path still meets its timing.
  initial begin : hclk_source
    int jitter_seed;
    jitter_seed = 0;
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    void'($value$plusargs("hclk_jitter_ns=%f", hclk_jitter_ns));
    void'($value$plusargs("seed=%d", jitter_seed));
    rng_jitter = rng_jitter ^ (32'(jitter_seed) * 32'h9E37_79B9);
    if (rng_jitter == 0) rng_jitter = 32'h1;
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
      if (hclk_jitter_ns > 0.0) begin
        rng_jitter = xorshift(rng_jitter);
        #(hclk_jitter_ns * real'(rng_jitter % 32'd1001) / 1000.0);
      end
      if (hclk_hold > 0.0) begin
        #(hclk_hold);
        hclk_hold = 0.0;
      end
    end
  end

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  int      pulse_clk_cycles  = 0;
  int      pulse_hclk_cycles = 0;
  realtime pulse_fall        = 0.0;
  realtime pulse_rise        = 0.0;

  // rst_n low from the next falling clk edge, over exactly the given number of rising ones
  initial forever begin
    wait (pulse_clk_cycles > 0);
    @(negedge clk) rst_n = 1'b0;
    pulse_fall = $realtime;
    repeat (pulse_clk_cycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    pulse_rise = $realtime;
    pulse_clk_cycles = 0;
  end

  // hresetn low at once, over exactly the given number of rising hclk edges
  initial forever begin
    wait (pulse_hclk_cycles > 0);
    hresetn = 1'b0;
    pulse_fall = $realtime;
    repeat (pulse_hclk_cycles) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;
    pulse_rise = $realtime;
    pulse_hclk_cycles = 0;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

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
  logic [1:0]   ahb_htrans     = TransIdle;
  logic         ahb_hwrite     = 1'b0;
  logic [2:0]   ahb_hsize      = 3'd2;
  logic [31:0]  ahb_hwdata     = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
  wire  [7:0]   scan_out;

  // another slave's wait states, when the bench asks for them
  logic hready_block = 1'b0;
  assign ahb_hready = hready_block ? 1'b0 : ahb_hreadyout;

  trv_tile dut (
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name = "";
  logic        trace     = 1'b0;
  logic        failed    = 1'b0;
  longint      cycle     = 0;
  logic [31:0] rng_clk   = 32'h1234_5679;
  logic [31:0] rng_hclk  = 32'h0BAD_F00D;
  logic [31:0] rng_seq   = 32'h7654_3211;

  task automatic fail(input string text);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0.3f ns] error: %s", $realtime, text);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next = value;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic logic [31:0] rand_clk();
    rng_clk = xorshift(rng_clk);
    return rng_clk;
  endfunction

  function automatic logic [31:0] rand_hclk();
    rng_hclk = xorshift(rng_hclk);
    return rng_hclk;
  endfunction

  function automatic logic [31:0] rand_seq();
    rng_seq = xorshift(rng_seq);
    return rng_seq;
  endfunction

  function automatic int clk_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(rand_clk() % 32'(high - low + 1));
  endfunction

  function automatic logic clk_chance(input int percent);
    if (percent >= 100) return 1'b1;
    return int'(rand_clk() % 32'd100) < percent;
  endfunction

  function automatic int seq_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(rand_seq() % 32'(high - low + 1));
  endfunction

  function automatic logic [255:0] junk256();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) value[word*32 +: 32] = rand_clk();
    return value;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [255:0] node_mem     [Banks * MaxNodes];
  logic [255:0] ray_mem      [Banks * MaxRays];
  logic [47:0]  answer_mem   [Banks * MaxAnswers];
  logic [99:0]  expect_mem   [Banks * MaxExpect];
  int           ray_first    [Banks * MaxRays];
  int           ray_leaves   [Banks * MaxRays];
  int           ray_visits   [Banks * MaxRays];
  int           case_nodes   [Banks];
  int           case_rays    [Banks];
  int           case_lines   [Banks];
  int           case_visits  [Banks];
  int           case_answers [Banks];
  logic [23:0]  case_base    [Banks];
  string        case_name    [Banks];

  logic [31:0]  meta_stage   [6];
  logic [255:0] wide_stage   [MaxNodes];
  logic [47:0]  answer_stage [MaxAnswers];
  logic [99:0]  expect_stage [MaxExpect];

  task automatic require_file(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot open ", path});
    else $fclose(handle);
  endtask

  task automatic read_case(input int bank, input string name);
    string dir = {"tests/cases/", name, "/"};
    int    nodes, rays, lines, answers, pointer, leaves, total;

    // meta
    require_file({dir, "meta.hex"});
    for (int i = 0; i < 6; i++) meta_stage[i] = '1;
    $readmemh({dir, "meta.hex"}, meta_stage);
    if (meta_stage[5] === '1) fail({dir, "meta.hex has fewer than six lines"});
    nodes   = int'(meta_stage[0]);
    rays    = int'(meta_stage[1]);
    lines   = int'(meta_stage[3]);
    answers = int'(meta_stage[5]);
    if (nodes < 1 || nodes > MaxNodes || rays < 1 || rays > MaxRays || lines < 2 * rays || lines > MaxExpect ||
        answers > MaxAnswers || meta_stage[2] > 32'h00FF_FFFF)
      fail($sformatf("%smeta.hex out of range: %0d nodes, %0d rays, %0d lines, %0d answers",
                     dir, nodes, rays, lines, answers));
    case_name[bank]    = name;
    case_nodes[bank]   = nodes;
    case_rays[bank]    = rays;
    case_base[bank]    = meta_stage[2][23:0];
    case_lines[bank]   = lines;
    case_visits[bank]  = int'(meta_stage[4]);
    case_answers[bank] = answers;

    // nodes
    require_file({dir, "nodes.hex"});
    for (int i = 0; i < nodes - 1; i++) wide_stage[i] = '0;
    wide_stage[nodes - 1] = '1;
    $readmemh({dir, "nodes.hex"}, wide_stage, 0, nodes - 1);
    if (wide_stage[nodes - 1] === '1) fail({dir, "nodes.hex is shorter than meta.hex says"});
    for (int i = 0; i < nodes; i++) node_mem[bank * MaxNodes + i] = wide_stage[i];

    // rays
    require_file({dir, "rays.hex"});
    wide_stage[rays - 1] = '1;
    $readmemh({dir, "rays.hex"}, wide_stage, 0, rays - 1);
    if (wide_stage[rays - 1] === '1) fail({dir, "rays.hex is shorter than meta.hex says"});
    for (int i = 0; i < rays; i++) ray_mem[bank * MaxRays + i] = wide_stage[i];

    // answers
    if (answers > 0) begin
      require_file({dir, "answers.hex"});
      answer_stage[answers - 1] = '1;
      $readmemh({dir, "answers.hex"}, answer_stage, 0, answers - 1);
      if (answer_stage[answers - 1] === '1) fail({dir, "answers.hex is shorter than meta.hex says"});
      for (int i = 0; i < answers; i++) answer_mem[bank * MaxAnswers + i] = answer_stage[i];
    end

    // expected events, grouped by ray
    require_file({dir, "expect.hex"});
    expect_stage[lines - 1] = '1;
    $readmemh({dir, "expect.hex"}, expect_stage, 0, lines - 1);
    if (expect_stage[lines - 1] === '1) fail({dir, "expect.hex is shorter than meta.hex says"});
    for (int i = 0; i < lines; i++) expect_mem[bank * MaxExpect + i] = expect_stage[i];
    pointer = 0;
    total   = 0;
    for (int ray = 0; ray < rays && !failed; ray++) begin
      logic [31:0] tag = case_tag(bank, ray);
      leaves = 0;
      ray_first[bank * MaxRays + ray] = pointer;
      while (pointer < lines && expect_stage[pointer][99:96] == 4'd1 && expect_stage[pointer][95:64] == 32'(ray)) begin
        if (expect_stage[pointer][7:0] != 8'(tag[SlotBits-1:0]))
          fail($sformatf("%sexpect.hex line %0d: leaf slot differs from the ray's tag", dir, pointer + 1));
        leaves++;
        pointer++;
      end
      if (pointer + 1 >= lines || expect_stage[pointer][99:96] != 4'd2 || expect_stage[pointer][95:64] != 32'(ray) ||
          expect_stage[pointer + 1][99:96] != 4'd3 || expect_stage[pointer + 1][95:64] != 32'(ray))
        fail($sformatf("%sexpect.hex line %0d: ray %0d does not end with its done and visit lines", dir, pointer + 1, ray));
      if (expect_stage[pointer][63:0] != {32'h0, tag})
        fail($sformatf("%sexpect.hex line %0d: done word differs from the tag in rays.hex", dir, pointer + 1));
      ray_leaves[bank * MaxRays + ray] = leaves;
      ray_visits[bank * MaxRays + ray] = int'(expect_stage[pointer + 1][31:0]);
      total += int'(expect_stage[pointer + 1][31:0]);
      pointer += 2;
    end
    if (pointer != lines) fail($sformatf("%sexpect.hex has %0d lines after the last ray", dir, lines - pointer));
    if (total != case_visits[bank])
      fail($sformatf("%s: visit lines sum to %0d, meta.hex says %0d", name, total, case_visits[bank]));
    note($sformatf("case %s: %0d nodes, %0d rays, base %06h, %0d visits, %0d answers",
                   name, nodes, rays, case_base[bank], case_visits[bank], answers));
  endtask

  function automatic logic [255:0] case_ray(input int bank, input int ray);
    return ray_mem[bank * MaxRays + ray];
  endfunction

  function automatic logic [31:0] case_tag(input int bank, input int ray);
    logic [255:0] word = ray_mem[bank * MaxRays + ray];
    return word[255:224];
  endfunction

  function automatic logic [255:0] case_node(input int bank, input int index);
    return node_mem[bank * MaxNodes + index];
  endfunction

  // ==========================================================================
  // Schedule and scoreboard
  // ==========================================================================

  int          sched_bank  [MaxSched];
  int          sched_ray   [MaxSched];
  logic [31:0] sched_tag   [MaxSched];
  int          sched_delay [MaxSched];
  int          ray_state   [MaxSched];
  int          ray_pointer [MaxSched];
  int          ray_order   [MaxSched];
  longint      ray_done_at [MaxSched];
  int          sched_count = 0;
  int          src_pos     = 0;
  logic        src_offering = 1'b0;

  int          slot_queue  [NumSlots][4];
  int          slot_count  [NumSlots];
  logic        leaf_waiting [NumSlots];

  int          lost_list   [MaxSched];
  int          lost_count  = 0;

  int          rays_accepted = 0;
  int          rays_done     = 0;
  int          rays_lost     = 0;

  // what the counters should read, kept from the ports
  int          shadow_leaves;
  int          shadow_dones;
  int          shadow_hitflags;
  int          shadow_dropped;
  int          shadow_fills;
  int          shadow_hold_drops;
  int          shadow_requests;
  int          shadow_visits;
  int          outstanding_leaves = 0;
  int          outstanding_max    = 0;

  longint      last_progress     = 0;
  longint      last_request_cycle = 0;
  longint      last_done_cycle   = 0;
  longint      last_accept_cycle = 0;
  int          fabric_rays       = 0;
  int          fabric_leaves     = 0;
  int          fabric_dones      = 0;

  function automatic int rays_active();
    return rays_accepted - rays_done - rays_lost;
  endfunction

  task automatic schedule_ray(input int bank, input int ray, input logic [31:0] tag, input int delay);
    if (sched_count >= MaxSched) fail("schedule is full");
    sched_bank[sched_count]  = bank;
    sched_ray[sched_count]   = ray;
    sched_tag[sched_count]   = tag;
    sched_delay[sched_count] = delay;
    ray_state[sched_count]   = RayWaiting;
    sched_count++;
  endtask

  task automatic schedule_case(input int bank, input int first, input int count, input int delay_max);
    for (int ray = first; ray < first + count && ray < case_rays[bank]; ray++)
      schedule_ray(bank, ray, case_tag(bank, ray), seq_range(0, delay_max));
  endtask

  task automatic zero_shadows();
    shadow_leaves     = 0;
    shadow_dones      = 0;
    shadow_hitflags   = 0;
    shadow_dropped    = 0;
    shadow_fills      = 0;
    shadow_hold_drops = 0;
    shadow_requests   = 0;
    shadow_visits     = 0;
    outstanding_max   = outstanding_leaves;
  endtask

  // ==========================================================================
  // Agent settings
  // ==========================================================================

  int   leaf_ready_pct = 100;
  int   done_ready_pct = 100;
  int   req_ready_pct  = 100;
  logic leaf_hold      = 1'b0;
  logic done_hold      = 1'b0;
  logic req_hold       = 1'b0;
  int   l1_lat_min     = 8;
  int   l1_lat_max     = 8;
  logic l1_in_order    = 1'b1;
  logic l1_hold_new    = 1'b0;
  logic l1_hold_on_term = 1'b0;
  logic tri_hold_term  = 1'b0;
  logic tri_hold_new   = 1'b0;
  int   tri_lat_min    = 20;
  int   tri_lat_max    = 20;
  logic junk_on        = 1'b0;
  logic src_go         = 1'b0;
  logic src_serial     = 1'b0;
  int   progress_limit = 4000;
  int   enable_known   = 0;
  logic ctrl_racing    = 1'b0;

  // ==========================================================================
  // L1 model state
  // ==========================================================================

  logic         pend_valid    [MaxPending];
  logic [23:0]  pend_addr     [MaxPending];
  logic [255:0] pend_node     [MaxPending];
  longint       pend_due      [MaxPending];
  longint       pend_seq      [MaxPending];
  int           pend_epoch    [MaxPending];
  logic         pend_held     [MaxPending];
  logic         pend_injected [MaxPending];
  logic         pend_oldgen   [MaxPending];
  longint       pend_asked    [MaxPending];
  int           pend_count    = 0;
  int           pend_present  = -1;
  int           pend_forced   = -1;
  longint       pend_next_seq = 0;
  int           epoch         = 0;

  logic         region_on     [2];
  int           region_bank   [2];
  logic [23:0]  region_base   [2];
  logic         first_req_armed = 1'b0;
  logic [23:0]  first_req_addr  = '0;
  int           rsp_count       = 0;
  logic [23:0]  watch_addr      = '1;
  int           watch_requests  = 0;
  logic [23:0]  rsp_last_addr   = '0;

  // Cycles from a response's take until node_rsp_ready is seen high again. An answer dropped
  // at the compare frees the register after 2, and one that runs its fill bubble after 4 or more.
  longint       rsp_taken_cycle = 0;
  logic         rsp_holding     = 1'b0;
  int           rsp_hold_cycles = 0;

  // The two latest distinct addresses answered on each line, with the time of their last answer.
  // Addresses share a line when their low 8 bits are equal, because base is fixed between clears.
  logic         line_known [256][2];
  logic [23:0]  line_addr  [256][2];
  realtime      line_time  [256][2];

  // A pass that reads a line just before its fill still finds the miss entry at
  // stage 3, so a tree that fits the cache without conflicts asks for each node once.
  logic         refetch_check   = 1'b0;
  logic         requested [logic [23:0]];

  // requests in the order taken, while logging is on
  logic         request_logging = 1'b0;
  logic [23:0]  request_log [$];

  function automatic int pending_current();
    int count = 0;
    for (int i = 0; i < MaxPending; i++)
      if (pend_valid[i] && !pend_injected[i] && pend_epoch[i] == epoch) count++;
    return count;
  endfunction

  function automatic int pending_held();
    int count = 0;
    for (int i = 0; i < MaxPending; i++)
      if (pend_valid[i] && pend_held[i]) count++;
    return count;
  endfunction

  // another address of this line was answered since the cache was last cleared
  function automatic logic line_shared(input logic [23:0] addr);
    int line = int'(addr[7:0]);
    return (line_known[line][0] && line_addr[line][0] != addr) || line_known[line][1];
  endfunction

  task automatic line_answered(input logic [23:0] addr);
    int line = int'(addr[7:0]);
    if (!line_known[line][0] || line_addr[line][0] != addr) begin
      line_known[line][1] = line_known[line][0];
      line_addr[line][1]  = line_addr[line][0];
      line_time[line][1]  = line_time[line][0];
    end
    line_known[line][0] = 1'b1;
    line_addr[line][0]  = addr;
    line_time[line][0]  = $realtime;
  endtask

  // forget answers taken before the given time
  task automatic lines_clear(input realtime limit);
    for (int line = 0; line < 256; line++)
      for (int k = 0; k < 2; k++)
        if (line_known[line][k] && line_time[line][k] < limit) line_known[line][k] = 1'b0;
  endtask

  task automatic l1_release();
    for (int i = 0; i < MaxPending; i++) pend_held[i] = 1'b0;
  endtask

  // every answer not yet at the port waits until released
  task automatic l1_hold_all();
    for (int i = 0; i < MaxPending; i++) if (pend_valid[i] && i != pend_present) pend_held[i] = 1'b1;
    l1_hold_new = 1'b1;
  endtask

  // one held answer goes to the port next, ahead of the others
  task automatic l1_present(input int index);
    pend_held[index] = 1'b0;
    pend_forced      = index;
  endtask

  function automatic int held_index();
    for (int i = 0; i < MaxPending; i++) if (pend_valid[i] && pend_held[i]) return i;
    return -1;
  endfunction

  // a current request, not at the port, for another node than the root
  function automatic int stale_candidate(input logic [23:0] root);
    for (int i = 0; i < MaxPending; i++)
      if (pend_valid[i] && !pend_injected[i] && pend_epoch[i] == epoch && i != pend_present && pend_addr[i] != root)
        return i;
    return -1;
  endfunction

  task automatic region_set(input int which, input int bank, input logic [23:0] base);
    region_on[which]   = 1'b1;
    region_bank[which] = bank;
    region_base[which] = base;
  endtask

  task automatic arm_refetch_check();
    requested.delete();
    refetch_check = 1'b1;
    for (int which = 0; which < 2; which++)
      if (region_on[which] && case_nodes[region_bank[which]] > 256) refetch_check = 1'b0;
  endtask

  // an unrequested response, answered by the L1 as if it were a late one
  task automatic l1_inject(input logic [23:0] addr);
    for (int i = 0; i < MaxPending; i++)
      if (!pend_valid[i]) begin
        pend_valid[i] = 1'b1;
        pend_addr[i]  = addr;
        pend_node[i]  = {rand_seq(), rand_seq(), rand_seq(), rand_seq(), rand_seq(), rand_seq(), rand_seq(), rand_seq()};
        pend_due[i]   = cycle;
        pend_seq[i]   = pend_next_seq;
        pend_next_seq = pend_next_seq + 1;
        pend_epoch[i] = epoch;
        pend_held[i]  = 1'b0;
        pend_injected[i] = 1'b1;
        pend_oldgen[i]   = 1'b1;
        pend_count++;
        return;
      end
    fail("L1 model: no room for an injected response");
  endtask

  function automatic int requests_for(input logic [23:0] addr);
    int count = 0;
    foreach (request_log[i]) if (request_log[i] == addr) count++;
    return count;
  endfunction

  // The held answer for addr, or a repeat of it that no request asked for, goes to the port
  // next. Returns once the tile has taken it and had time to write it.
  task automatic l1_answer(input logic [23:0] addr, input logic repeat_answer, input string what);
    int     taken = rsp_count;
    int     index = -1;
    longint start = cycle;
    if (repeat_answer) begin
      l1_inject(addr);
    end else begin
      for (int i = 0; i < MaxPending; i++)
        if (pend_valid[i] && !pend_injected[i] && pend_addr[i] == addr) index = i;
      if (index < 0) fail($sformatf("%s: no answer for %06h waits in the L1", what, addr));
      l1_present(index);
    end
    while (rsp_count == taken) begin
      @(posedge clk);
      if (cycle - start > 200) fail($sformatf("%s: answer for %06h not taken", what, addr));
    end
    if (rsp_last_addr != addr) fail($sformatf("%s: answer for %06h taken in place of %06h", what, rsp_last_addr, addr));
    repeat (12) @(posedge clk);
  endtask

  // ==========================================================================
  // Triangle unit model state
  // ==========================================================================

  logic         tri_valid    [MaxAnswerQ];
  longint       tri_due      [MaxAnswerQ];
  longint       tri_seq      [MaxAnswerQ];
  logic [47:0]  tri_word     [MaxAnswerQ];
  int           tri_epoch    [MaxAnswerQ];
  logic         tri_spurious [MaxAnswerQ];
  logic         tri_held     [MaxAnswerQ];
  int           tri_reset    [MaxAnswerQ];
  int           tri_count    = 0;
  longint       tri_next_seq = 0;
  logic         hit_spurious = 1'b0;
  int           hit_epoch    = 0;
  int           rst_assertions = 0;
  logic         hold_final   [NumSlots];

  task automatic tri_push(input logic [47:0] word, input int latency, input logic spurious, input logic held = 1'b0);
    for (int i = 0; i < MaxAnswerQ; i++)
      if (!tri_valid[i]) begin
        tri_valid[i]    = 1'b1;
        tri_held[i]     = held;
        tri_due[i]      = cycle + latency;
        tri_seq[i]      = tri_next_seq;
        tri_next_seq    = tri_next_seq + 1;
        tri_word[i]     = word;
        tri_epoch[i]    = epoch;
        tri_spurious[i] = spurious;
        tri_reset[i]    = rst_assertions;
        tri_count++;
        return;
      end
    fail("triangle model: answer queue is full");
  endtask

  function automatic int tri_held_count();
    int count = 0;
    for (int i = 0; i < MaxAnswerQ; i++) if (tri_valid[i] && tri_held[i]) count++;
    return count;
  endfunction

  task automatic tri_release();
    for (int i = 0; i < MaxAnswerQ; i++)
      if (tri_valid[i] && tri_held[i]) begin
        tri_held[i] = 1'b0;
        tri_due[i]  = cycle + 3 * i;
      end
  endtask

  // ==========================================================================
  // clk domain agents
  // ==========================================================================

  int          rst_low_edges  = 0;
  int          rst_high_edges = 0;
  logic        clk_judge      = 1'b0;
  logic        prev_rst_n     = 1'b0;
  logic        prev_leaf_valid = 1'b0, prev_leaf_ready = 1'b0;
  logic [63:0] prev_leaf_data  = '0;
  logic        prev_done_valid = 1'b0, prev_done_ready = 1'b0;
  logic [31:0] prev_done_data  = '0;
  logic        prev_req_valid  = 1'b0, prev_req_ready = 1'b0;
  logic [23:0] prev_req_addr   = '0;

  task automatic main_reset_flush();
    for (int slot = 0; slot < NumSlots; slot++) begin
      for (int k = 0; k < slot_count[slot]; k++) begin
        ray_state[slot_queue[slot][k]] = RayLost;
        lost_list[lost_count] = slot_queue[slot][k];
        lost_count = lost_count + 1;
        rays_lost++;
      end
      slot_count[slot]   = 0;
      leaf_waiting[slot] = 1'b0;
    end
    epoch = epoch + 1;
    outstanding_leaves = 0;
    enable_known       = ctrl_racing ? 2 : 0;
    refetch_check      = 1'b0;
    first_req_armed    = 1'b0;
    lines_clear($realtime);
    zero_shadows();
  endtask

  task automatic accept_ray();
    int          index = src_pos;
    logic [31:0] tag   = sched_tag[index];
    int          slot  = int'(tag[SlotBits-1:0]);
    int          oldest;
    if (slot_count[slot] >= 4) fail($sformatf("slot %0d has four rays accepted and not retired", slot));
    ray_state[index]   = RayActive;
    ray_pointer[index] = ray_first[sched_bank[index] * MaxRays + sched_ray[index]];
    ray_order[index]   = rays_accepted;
    slot_queue[slot][slot_count[slot]] = index;
    slot_count[slot] = slot_count[slot] + 1;
    rays_accepted++;
    last_accept_cycle = cycle;
    if (!hresetn) fabric_rays++;

    // the skid buffer holds every ray from the first one whose slot is still occupied
    oldest = rays_accepted;
    for (int s = 0; s < NumSlots; s++)
      if (slot_count[s] > 1 && ray_order[slot_queue[s][1]] < oldest) oldest = ray_order[slot_queue[s][1]];
    if (rays_accepted - oldest > 2)
      fail($sformatf("%0d rays accepted behind a ray whose slot is occupied, the skid buffer holds two",
                     rays_accepted - oldest));
    src_pos++;
  endtask

  task automatic take_leaf(input logic [63:0] word);
    int          slot = int'(word[7:0]);
    int          index, bank, offset;
    logic [99:0] line;
    logic [47:0] answer;
    logic        last;
    if (int'(word[7:0]) >= NumSlots) begin
      fail($sformatf("leaf %016h names slot %0d, beyond %0d slots", word, slot, NumSlots));
      return;
    end
    if (slot_count[slot] == 0) begin
      fail($sformatf("leaf %016h for slot %0d, which holds no ray", word, slot));
      return;
    end
    index = slot_queue[slot][0];
    bank  = sched_bank[index];
    line  = expect_mem[bank * MaxExpect + ray_pointer[index]];
    if (line[99:96] != 4'd1) begin
      fail($sformatf("%s ray %0d (slot %0d): leaf %016h seen, expected its done word next",
                     case_name[bank], sched_ray[index], slot, word));
      return;
    end
    if (word[63:8] != line[63:8] || word[7:0] != 8'(sched_tag[index][SlotBits-1:0])) begin
      fail($sformatf("%s ray %0d (slot %0d) leaf %0d: seen %016h, expected %016h",
                     case_name[bank], sched_ray[index], slot,
                     ray_pointer[index] - ray_first[bank * MaxRays + sched_ray[index]],
                     word, {line[63:8], 8'(sched_tag[index][SlotBits-1:0])}));
      return;
    end
    ray_pointer[index]++;
    last = expect_mem[bank * MaxExpect + ray_pointer[index]][99:96] == 4'd2;
    if (leaf_waiting[slot]) fail($sformatf("slot %0d sent a leaf before the hit return of its last one", slot));
    leaf_waiting[slot] = 1'b1;
    outstanding_leaves++;
    if (outstanding_leaves > outstanding_max) outstanding_max = outstanding_leaves;
    if (outstanding_leaves > LeafCredits)
      fail($sformatf("%0d leaves are waiting for hit returns, the credits allow %0d", outstanding_leaves, LeafCredits));
    shadow_leaves++;
    if (!hresetn) fabric_leaves++;

    // answer
    offset = int'(word[39:16]);
    if (offset >= case_answers[bank]) begin
      fail($sformatf("leaf %016h: offset %0d has no answer in case %s", word, offset, case_name[bank]));
      return;
    end
    answer = answer_mem[bank * MaxAnswers + offset];
    tri_push({junk_on ? 6'(rand_clk()) : 6'b0, answer[33:32], answer[31:0], word[7:0]},
             clk_range(tri_lat_min, tri_lat_max), 1'b0,
             tri_hold_new || (tri_hold_term && answer[33]) || (hold_final[slot] && last));
    if (l1_hold_on_term && answer[33]) l1_hold_new = 1'b1;
  endtask

  task automatic take_done(input logic [31:0] tag);
    int          slot = int'(tag[SlotBits-1:0]);
    int          index, bank;
    logic [99:0] line;
    if (slot_count[slot] == 0) begin
      fail($sformatf("done word %08h for slot %0d, which holds no ray", tag, slot));
      return;
    end
    index = slot_queue[slot][0];
    bank  = sched_bank[index];
    line  = expect_mem[bank * MaxExpect + ray_pointer[index]];
    if (tag != sched_tag[index]) begin
      fail($sformatf("done word %08h, slot %0d holds %s ray %0d with tag %08h",
                     tag, slot, case_name[bank], sched_ray[index], sched_tag[index]));
      return;
    end
    if (line[99:96] != 4'd2) begin
      fail($sformatf("%s ray %0d (slot %0d) retired before leaf %0d, expected %016h",
                     case_name[bank], sched_ray[index], slot,
                     ray_pointer[index] - ray_first[bank * MaxRays + sched_ray[index]], line[63:0]));
      return;
    end
    if (leaf_waiting[slot]) fail($sformatf("slot %0d retired while its leaf waits for a hit return", slot));
    ray_pointer[index] += 2;
    ray_state[index] = RayDone;
    ray_done_at[index] = cycle;
    for (int k = 1; k < slot_count[slot]; k++) slot_queue[slot][k - 1] = slot_queue[slot][k];
    slot_count[slot]--;
    rays_done++;
    shadow_dones++;
    shadow_visits += ray_visits[bank * MaxRays + sched_ray[index]];
    last_done_cycle = cycle;
    if (!hresetn) fabric_dones++;
  endtask

  task automatic take_request(input logic [23:0] addr);
    int           slot = -1;
    int           current = 0;
    logic [255:0] node;
    logic         found = 1'b0;
    for (int i = 0; i < MaxPending; i++) begin
      if (!pend_valid[i]) begin
        if (slot < 0) slot = i;
      end else if (!pend_injected[i] && pend_epoch[i] == epoch) begin
        current++;
        if (pend_addr[i] == addr)
          fail($sformatf("second fill request for %06h while the first is outstanding", addr));
      end
    end
    if (current >= MissEntries)
      fail($sformatf("fill request for %06h with %0d fills outstanding, the miss table has %0d entries",
                     addr, current, MissEntries));
    if (slot < 0) begin
      fail("L1 model: too many responses pending");
      return;
    end
    if (refetch_check) begin
      if (requested.exists(addr)) fail($sformatf("second fill request for %06h, filled and not invalidated since", addr));
      requested[addr] = 1'b1;
    end
    if (request_logging) request_log.push_back(addr);
    if (first_req_armed && addr != first_req_addr)
      fail($sformatf("first fill request after the cache was cleared is %06h, expected the root at %06h",
                     addr, first_req_addr));
    first_req_armed = 1'b0;

    // look up the node tables that the L1 holds
    for (int which = 0; which < 2; which++) begin
      logic [23:0] index = addr - region_base[which];
      if (!found && region_on[which] && int'(index) < case_nodes[region_bank[which]]) begin
        node  = case_node(region_bank[which], int'(index));
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("fill request for %06h, outside the node table", addr));
      return;
    end
    if (junk_on) node[255:249] = 7'(rand_clk());

    pend_valid[slot] = 1'b1;
    pend_addr[slot]  = addr;
    pend_node[slot]  = node;
    pend_due[slot]   = cycle + clk_range(l1_lat_min, l1_lat_max);
    pend_seq[slot]   = pend_next_seq;
    pend_next_seq    = pend_next_seq + 1;
    pend_epoch[slot] = epoch;
    pend_held[slot]  = l1_hold_new;
    pend_injected[slot] = 1'b0;
    pend_oldgen[slot]   = 1'b0;
    pend_asked[slot]    = cycle;
    pend_count++;
    shadow_requests++;
    if (addr == watch_addr) watch_requests++;
    last_request_cycle = cycle;
  endtask

  function automatic int l1_pick();
    int best = -1;
    for (int i = 0; i < MaxPending; i++) begin
      if (!pend_valid[i] || pend_held[i]) continue;
      if (l1_in_order) begin
        if (best < 0 || pend_seq[i] < pend_seq[best]) best = i;
      end else if (pend_due[i] <= cycle) begin
        if (best < 0 || pend_due[i] < pend_due[best] || (pend_due[i] == pend_due[best] && pend_seq[i] < pend_seq[best]))
          best = i;
      end
    end
    if (best >= 0 && pend_due[best] > cycle) best = -1;
    return best;
  endfunction

  function automatic int tri_pick();
    int best = -1;
    for (int i = 0; i < MaxAnswerQ; i++)
      if (tri_valid[i] && !tri_held[i] && tri_due[i] <= cycle)
        if (best < 0 || tri_due[i] < tri_due[best] || (tri_due[i] == tri_due[best] && tri_seq[i] < tri_seq[best]))
          best = i;
    return best;
  endfunction

  always @(posedge clk) begin : agents
    logic ray_taken, leaf_taken, done_taken, req_taken, rsp_taken;
    logic may_offer;
    int   pick;

    cycle = cycle + 1;

    // reset of the main domain
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_high_edges++;
      rst_low_edges = 0;
    end
    if (rst_low_edges == 1) rst_assertions++;
    if (rst_low_edges == 8) begin
      clk_judge = 1'b1;
      main_reset_flush();
    end

    // The triangle unit is reset by rst_n too, so it drops every leaf it holds.
    if (!rst_n)
      for (int i = 0; i < MaxAnswerQ; i++)
        if (tri_valid[i] && !tri_spurious[i]) begin
          tri_valid[i] = 1'b0;
          tri_count--;
        end
    if (rst_low_edges >= 8 && (ray_in_ready || node_rsp_ready || leaf_valid || ray_done_valid || node_req_valid))
      fail($sformatf("while rst_n is low: ray_in_ready %b node_rsp_ready %b leaf_valid %b ray_done_valid %b node_req_valid %b",
                     ray_in_ready, node_rsp_ready, leaf_valid, ray_done_valid, node_req_valid));

    // senders hold valid and data until the transfer
    if (clk_judge && rst_n && prev_rst_n) begin
      if (prev_leaf_valid && !prev_leaf_ready && (!leaf_valid || leaf_data != prev_leaf_data))
        fail($sformatf("leaf %016h withdrawn or changed before leaf_ready", prev_leaf_data));
      if (prev_done_valid && !prev_done_ready && (!ray_done_valid || ray_done_data != prev_done_data))
        fail($sformatf("done word %08h withdrawn or changed before ray_done_ready", prev_done_data));
      if (prev_req_valid && !prev_req_ready && (!node_req_valid || node_req_addr != prev_req_addr))
        fail($sformatf("fill request %06h withdrawn or changed before node_req_ready", prev_req_addr));
    end
    if (clk_judge && enable_known == 0 && ray_in_ready)
      fail("ray_in_ready is high while ENABLE is 0");

    // transfers
    ray_taken  = clk_judge && ray_in_valid && ray_in_ready;
    leaf_taken = clk_judge && rst_n && leaf_valid && leaf_ready;
    done_taken = clk_judge && ray_done_valid && ray_done_ready;
    req_taken  = clk_judge && node_req_valid && node_req_ready;
    rsp_taken  = clk_judge && node_rsp_valid && node_rsp_ready;
    if (trace) begin
      if (ray_taken) note($sformatf("ray %08h in", ray_in_data[255:224]));
      if (leaf_taken) note($sformatf("leaf %016h", leaf_data));
      if (done_taken) note($sformatf("done %08h", ray_done_data));
      if (req_taken) note($sformatf("request %06h", node_req_addr));
      if (rsp_taken) note($sformatf("response %06h", node_rsp_data[279:256]));
      if (hit_valid && clk_judge) note($sformatf("hit return %012h", hit_data));
    end
    // at most one request per address is unanswered
    if (clk_judge && node_req_valid)
      for (int i = 0; i < MaxPending; i++)
        if (pend_valid[i] && !pend_injected[i] && pend_epoch[i] == epoch && pend_addr[i] == node_req_addr)
          fail($sformatf("node_req offers %06h, whose request of cycle %0d is not answered yet",
                         node_req_addr, pend_asked[i]));

    if (ray_taken) accept_ray();
    if (leaf_taken) take_leaf(leaf_data);
    if (done_taken) take_done(ray_done_data);
    if (req_taken) take_request(node_req_addr);
    if (rsp_holding && node_rsp_ready) begin
      rsp_hold_cycles = int'(cycle - rsp_taken_cycle);
      rsp_holding     = 1'b0;
    end
    if (rsp_taken) begin
      rsp_taken_cycle = cycle;
      rsp_holding     = 1'b1;
      rsp_count++;
      rsp_last_addr = node_rsp_data[279:256];
      if (!pend_oldgen[pend_present] && pend_epoch[pend_present] == epoch) begin
        shadow_fills++;
        if (line_shared(rsp_last_addr)) shadow_hold_drops++;
      end
      // An old-generation answer taken just before the clear acts may still be written and hold its line.
      line_answered(rsp_last_addr);
      pend_valid[pend_present] = 1'b0;
      pend_count--;
      pend_present = -1;
    end
    if (hit_valid && clk_judge) begin
      if (hit_spurious) begin
        if (rst_n && rst_high_edges > 3) shadow_dropped++;
      end else if (hit_epoch == epoch) begin
        outstanding_leaves--;
        leaf_waiting[hit_data[SlotBits-1:0]] = 1'b0;
        if (hit_data[40]) shadow_hitflags++;
      end
    end
    if (ray_taken || leaf_taken || done_taken || req_taken || rsp_taken) last_progress = cycle;
    if (progress_limit > 0 && (rays_active() > 0 || src_offering) && cycle - last_progress > progress_limit)
      fail($sformatf("no transfer on any port for %0d cycles with %0d rays in the tile", progress_limit, rays_active()));

    // ray source
    if (ray_taken) src_offering = 1'b0;
    if (!src_offering && src_go && clk_judge && src_pos < sched_count) begin
      if (src_serial) may_offer = rays_active() == 0 && cycle >= last_done_cycle + sched_delay[src_pos];
      else            may_offer = cycle >= last_accept_cycle + sched_delay[src_pos];
      if (may_offer) begin
        src_offering = 1'b1;
        ray_in_data <= {sched_tag[src_pos], 224'(case_ray(sched_bank[src_pos], sched_ray[src_pos]))};
      end
    end
    if (!src_offering) ray_in_data <= junk_on ? junk256() : '0;
    ray_in_valid <= src_offering;

    // L1
    node_req_ready <= !req_hold && clk_chance(req_ready_pct);
    if (pend_present < 0 && pend_forced >= 0 && pend_valid[pend_forced]) pend_present = pend_forced;
    else if (pend_present < 0) pend_present = l1_pick();
    if (pend_present >= 0 && pend_present == pend_forced) pend_forced = -1;
    if (pend_present >= 0) begin
      node_rsp_valid <= 1'b1;
      node_rsp_data  <= {pend_addr[pend_present], pend_node[pend_present]};
    end else begin
      node_rsp_valid <= 1'b0;
      node_rsp_data  <= junk_on ? {24'(rand_clk()), junk256()} : '0;
    end

    // triangle unit
    pick = tri_pick();
    if (pick >= 0 && !tri_spurious[pick] && tri_reset[pick] != rst_assertions)
      fail($sformatf("triangle model returns %012h for a leaf taken before the last rst_n", tri_word[pick]));
    if (pick >= 0) begin
      hit_valid    <= 1'b1;
      hit_data     <= tri_word[pick];
      hit_spurious  = tri_spurious[pick];
      hit_epoch     = tri_epoch[pick];
      tri_valid[pick] = 1'b0;
      tri_count--;
    end else begin
      hit_valid <= 1'b0;
      hit_data  <= junk_on ? {16'(rand_clk()), rand_clk()} : '0;
    end

    // sinks
    leaf_ready     <= !leaf_hold && rst_n && clk_chance(leaf_ready_pct);
    ray_done_ready <= !done_hold && clk_chance(done_ready_pct);

    prev_rst_n      = rst_n;
    prev_leaf_valid = leaf_valid;
    prev_leaf_ready = leaf_ready;
    prev_leaf_data  = leaf_data;
    prev_done_valid = ray_done_valid;
    prev_done_ready = ray_done_ready;
    prev_done_data  = ray_done_data;
    prev_req_valid  = node_req_valid;
    prev_req_ready  = node_req_ready;
    prev_req_addr   = node_req_addr;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic [11:0] cmd_addr   [MaxCommands];
  logic        cmd_write  [MaxCommands];
  logic [2:0]  cmd_size   [MaxCommands];
  logic [1:0]  cmd_trans  [MaxCommands];
  logic        cmd_sel    [MaxCommands];
  logic        cmd_pipe   [MaxCommands];
  int          cmd_hold   [MaxCommands];
  logic [31:0] cmd_wdata  [MaxCommands];
  logic [31:0] cmd_rdata  [MaxCommands];
  int          cmd_status [MaxCommands];
  logic        cmd_made   [MaxCommands];
  realtime     cmd_start  [MaxCommands];
  realtime     cmd_end    [MaxCommands];
  int          cmd_count  = 0;
  int          cmd_issue  = 0;
  int          addr_index = -1;
  int          data_index = -1;
  logic        error_first = 1'b0;
  int          data_waits  = 0;
  int          hold_left   = 0;
  int          hrst_low_edges  = 0;
  int          hrst_high_edges = 0;
  logic        ahb_judge   = 1'b0;

  task automatic ahb_idle_drive();
    ahb_htrans <= TransIdle;
    if (junk_on) begin
      ahb_hsel   <= 1'(rand_hclk());
      ahb_haddr  <= 12'(rand_hclk());
      ahb_hwrite <= 1'(rand_hclk());
      ahb_hsize  <= 3'(rand_hclk());
    end else begin
      ahb_hsel   <= 1'b0;
      ahb_haddr  <= '0;
      ahb_hwrite <= 1'b0;
      ahb_hsize  <= 3'd2;
    end
  endtask

  always @(posedge hclk) begin : ahb_master
    logic bus_ready;

    if (!hresetn) begin
      hrst_low_edges++;
      hrst_high_edges = 0;
      if (hrst_low_edges >= 4) ahb_judge = 1'b1;

      // The slave's synchronizer may take an assertion near an edge one edge late.
      if (hrst_low_edges >= 5 && !ahb_hreadyout) fail("ahb_hreadyout is low while hresetn is asserted");

      // An address phase on the bus at the first edge in reset may still be taken by the slave,
      // whose own synchronizer has not yet seen the reset, so its write data is driven as usual.
      if (hrst_low_edges == 1 && addr_index >= 0 && ahb_hready && cmd_sel[addr_index] && cmd_trans[addr_index][1]) begin
        cmd_made[addr_index]  = 1'b1;
        cmd_start[addr_index] = $realtime;
        if (cmd_write[addr_index]) ahb_hwdata <= cmd_wdata[addr_index];
      end

      // the master is reset too, so every access in progress is abandoned
      if (addr_index >= 0) cmd_status[addr_index] = CmdAbandoned;
      if (data_index >= 0) cmd_status[data_index] = CmdAbandoned;
      for (int i = cmd_issue; i < cmd_count; i++) cmd_status[i] = CmdAbandoned;
      if (addr_index >= 0) cmd_end[addr_index] = $realtime;
      if (data_index >= 0) cmd_end[data_index] = $realtime;
      for (int i = cmd_issue; i < cmd_count; i++) cmd_end[i] = $realtime;
      cmd_issue = cmd_count;
      addr_index = -1;
      data_index = -1;
      hold_left  = 0;
      hready_block <= 1'b0;

      // ahb_hwdata is left alone, because the slave may still capture a write's data until it is in reset
      ahb_idle_drive();
    end else begin
      hrst_low_edges = 0;
      hrst_high_edges++;
      bus_ready = ahb_hready;

      // data phase
      if (data_index >= 0) begin
        if (ahb_hreadyout) begin
          if (ahb_hresp && !error_first) fail($sformatf("ERROR response to %03h without its first cycle", cmd_addr[data_index]));
          if (!ahb_hresp && error_first) fail($sformatf("first ERROR cycle for %03h followed by OKAY", cmd_addr[data_index]));
          cmd_rdata[data_index]  = ahb_hrdata;
          cmd_status[data_index] = ahb_hresp ? CmdError : CmdOkay;
          cmd_end[data_index]    = $realtime;
          // The clk side acts somewhere inside the access, so only answers taken before it began are forgotten.
          if (!ahb_hresp && cmd_write[data_index] &&
              (cmd_addr[data_index] == RegBase || (cmd_addr[data_index] == RegCmd && cmd_wdata[data_index][0])))
            lines_clear(cmd_start[data_index]);
          data_index = -1;
        end else begin
          if (error_first) fail($sformatf("first ERROR cycle for %03h not followed by the second", cmd_addr[data_index]));
          error_first = ahb_hresp;
          data_waits++;
          if (data_waits > 200) fail($sformatf("access to %03h held for 200 hclk cycles", cmd_addr[data_index]));
        end
      end else if (ahb_judge && hrst_high_edges > 3 && (!ahb_hreadyout || ahb_hresp)) begin
        fail($sformatf("slave shows hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
      end

      // address phase taken
      if (bus_ready && addr_index >= 0) begin
        if (cmd_sel[addr_index] && cmd_trans[addr_index][1]) begin
          data_index  = addr_index;
          error_first = 1'b0;
          data_waits  = 0;
          cmd_status[data_index] = CmdData;
          cmd_made[data_index]   = 1'b1;
          cmd_start[data_index]  = $realtime;
          ahb_hwdata <= cmd_write[data_index] ? cmd_wdata[data_index] : (junk_on ? rand_hclk() : 32'h0);
        end else begin
          cmd_status[addr_index] = CmdNoTransfer;
          cmd_end[addr_index]    = $realtime;
        end
        addr_index = -1;
      end else if (data_index < 0 && addr_index < 0 && junk_on) begin
        ahb_hwdata <= rand_hclk();
      end

      // another slave's wait states
      if (hold_left > 0) begin
        hold_left--;
        if (hold_left == 0) hready_block <= 1'b0;
      end

      // next address phase, once the slave is out of reset
      if (hrst_high_edges >= 2 && addr_index < 0 && cmd_issue < cmd_count && (data_index < 0 || cmd_pipe[cmd_issue])) begin
        addr_index = cmd_issue;
        cmd_issue  = cmd_issue + 1;
        cmd_status[addr_index] = CmdAddress;
        ahb_hsel   <= cmd_sel[addr_index];
        ahb_haddr  <= cmd_addr[addr_index];
        ahb_htrans <= cmd_trans[addr_index];
        ahb_hwrite <= cmd_write[addr_index];
        ahb_hsize  <= cmd_size[addr_index];
        if (cmd_hold[addr_index] > 0) begin
          hold_left = cmd_hold[addr_index];
          hready_block <= 1'b1;
        end
      end else if (addr_index < 0) begin
        ahb_idle_drive();
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic ahb_push(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, input logic [1:0] trans, input logic sel,
                          input logic pipe, input int hold, output int index);
    if (cmd_count >= MaxCommands) fail("AHB command list is full");
    if (write && (addr == RegBase || (addr == RegCmd && wdata[0]))) refetch_check = 1'b0;
    index = cmd_count;
    cmd_addr[index]   = addr;
    cmd_write[index]  = write;
    cmd_wdata[index]  = wdata;
    cmd_size[index]   = size;
    cmd_trans[index]  = trans;
    cmd_sel[index]    = sel;
    cmd_pipe[index]   = pipe;
    cmd_hold[index]   = hold;
    cmd_status[index] = CmdQueued;
    cmd_rdata[index]  = '0;
    cmd_made[index]   = 1'b0;
    cmd_start[index]  = 0.0;
    cmd_end[index]    = 0.0;
    cmd_count++;
  endtask

  task automatic ahb_wait(input int index);
    while (cmd_status[index] < CmdOkay) @(posedge hclk);
  endtask

  task automatic ahb_wait_bounded(input int index, input string what);
    longint start = cycle;
    while (cmd_status[index] < CmdOkay) begin
      @(posedge hclk);
      if (cycle - start > 4000) fail($sformatf("%s: access to %s never completed", what, reg_name(cmd_addr[index])));
    end
  endtask

  task automatic ahb_do(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                        output logic [31:0] rdata, output int status);
    int index;
    ahb_push(write, addr, wdata, size, TransNonseq, 1'b1, 1'b0, 0, index);
    ahb_wait(index);
    rdata  = cmd_rdata[index];
    status = cmd_status[index];
  endtask

  function automatic string reg_name(input logic [11:0] addr);
    case (addr)
      RegCtrl:    return "CTRL";
      RegCmd:     return "CMD";
      RegBase:    return "BASE";
      RegStatus:  return "STATUS";
      RegCycles:  return "CYCLES";
      RegVisits:  return "VISITS";
      RegPasses:  return "PASSES";
      RegMisses:  return "MISSES";
      RegFills:   return "FILLS";
      RegLeaves:  return "LEAVES";
      RegRetired: return "RETIRED";
      RegHits:    return "HITS";
      RegDropped: return "DROPPED";
      RegId:      return "ID";
      default:    return $sformatf("%03h", addr);
    endcase
  endfunction

  // what an access must end with
  localparam int ExpectOkay  = 1;
  localparam int ExpectValue = 2;
  localparam int ExpectError = 3;

  task automatic judge_access(input logic write, input logic [11:0] addr, input logic [2:0] size,
                                       input int expect_kind, input logic [31:0] value,
                                       input logic [31:0] rdata, input int status);
    string what = $sformatf("%s of %s with hsize %0d", write ? "write" : "read", reg_name(addr), size);
    if ((expect_kind == ExpectOkay || expect_kind == ExpectValue) && status != CmdOkay)
      fail($sformatf("%s got %s, expected OKAY", what, status == CmdError ? "ERROR" : "no response"));
    if (expect_kind == ExpectError && status != CmdError)
      fail($sformatf("%s got %s, expected ERROR", what, status == CmdOkay ? "OKAY" : "no response"));
    if (expect_kind == ExpectValue && rdata != value)
      fail($sformatf("%s reads %08h, expected %08h", reg_name(addr), rdata, value));
  endtask

  // ==========================================================================
  // Sequencer steps
  // ==========================================================================

  // Every step runs in one server process, so that its code is compiled once
  // and not again at each place a test uses it.
  localparam int StepAccess    = 1;
  localparam int StepEnable    = 2;
  localparam int StepPowerOn   = 3;
  localparam int StepResetRegs = 4;
  localparam int StepSetup     = 5;
  localparam int StepWaitRays  = 6;
  localparam int StepQuiet     = 7;
  localparam int StepCounters  = 8;
  localparam int StepFrozen    = 9;
  localparam int StepResident  = 10;
  localparam int StepCycles    = 11;
  localparam int StepLoad      = 12;
  localparam int StepPass      = 13;

  int          step_code;
  int          step_arg [4];
  string       step_text;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_data;
  logic [2:0]  access_size;
  int          access_expect;
  logic [31:0] step_rdata;
  int          step_status;
  int          step_posted = 0;
  int          step_served = 0;

  task automatic step(input int code, input int arg0 = 0, input int arg1 = 0);
    step_code   = code;
    step_arg[0] = arg0;
    step_arg[1] = arg1;
    step_posted = step_posted + 1;
    wait (step_served == step_posted);
  endtask

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                        input logic [2:0] size, input int expect_kind);
    access_write  = write;
    access_addr   = addr;
    access_data   = data;
    access_size   = size;
    access_expect = expect_kind;
    step(StepAccess);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    access(1'b0, addr, '0, 3'd2, ExpectOkay);
    data = step_rdata;
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected);
    access(1'b0, addr, expected, 3'd2, ExpectValue);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    access(1'b1, addr, data, 3'd2, ExpectOkay);
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
    access(write, addr, data, size, ExpectError);
  endtask

  task automatic set_enable(input logic on);
    step(StepEnable, int'(on));
  endtask

  task automatic power_on();
    step(StepPowerOn);
  endtask

  task automatic check_reset_values();
    step(StepResetRegs);
  endtask

  task automatic tile_setup(input logic [23:0] base);
    step(StepSetup, int'(base));
  endtask

  task automatic wait_rays(input int limit);
    step(StepWaitRays, limit);
  endtask

  task automatic wait_quiet(input int limit);
    step(StepQuiet, limit);
  endtask

  task automatic check_counters(input logic exact_fills, input logic bound_passes);
    step(StepCounters, int'(exact_fills), int'(bound_passes));
  endtask

  task automatic check_counters_frozen(input int wait_cycles);
    step(StepFrozen, wait_cycles);
  endtask

  task automatic check_status_resident();
    step(StepResident);
  endtask

  task automatic check_cycles_over(input int length);
    step(StepCycles, length);
  endtask

  task automatic load_case(input int bank, input string name);
    step_text = name;
    step(StepLoad, bank);
  endtask

  task automatic finish_pass();
    step(StepPass);
  endtask

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_wait(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic defaults();
    leaf_ready_pct  = 100;
    done_ready_pct  = 100;
    req_ready_pct   = 100;
    leaf_hold       = 1'b0;
    done_hold       = 1'b0;
    req_hold        = 1'b0;
    l1_lat_min      = 8;
    l1_lat_max      = 8;
    l1_in_order     = 1'b1;
    l1_hold_new     = 1'b0;
    l1_hold_on_term = 1'b0;
    tri_lat_min     = 20;
    tri_lat_max     = 20;
    tri_hold_term   = 1'b0;
    tri_hold_new    = 1'b0;
    junk_on         = 1'b0;
    src_serial      = 1'b0;
    progress_limit  = 4000;
    for (int slot = 0; slot < NumSlots; slot++) hold_final[slot] = 1'b0;
  endtask

  // ==========================================================================
  // Step server
  // ==========================================================================

  logic [11:0] counter_regs [9] = '{RegCycles, RegVisits, RegPasses, RegMisses, RegFills,
                                    RegLeaves, RegRetired, RegHits, RegDropped};
  logic [31:0] counter_values [9];

  // the one place that reads a register for the server's own steps
  task automatic serve_read(input logic [11:0] addr, output logic [31:0] data);
    int status;
    ahb_do(1'b0, addr, '0, 3'd2, data, status);
    judge_access(1'b0, addr, 3'd2, ExpectOkay, '0, data, status);
  endtask

  task automatic serve_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int          status;
    ahb_do(1'b1, addr, data, 3'd2, unused, status);
    judge_access(1'b1, addr, 3'd2, ExpectOkay, '0, unused, status);
  endtask

  task automatic serve_counters();
    for (int i = 0; i < 9; i++) serve_read(counter_regs[i], counter_values[i]);
  endtask

  task automatic serve_status(input logic [31:0] expected);
    logic [31:0] status;
    serve_read(RegStatus, status);
    if (status != expected) fail($sformatf("STATUS reads %08h, expected %08h with %0d rays in the tile", status, expected, rays_active()));
  endtask

  initial begin : step_server
    logic [31:0] value, earlier, visits, passes, misses, fills;
    longint      start, first_at;
    int          limit;

    forever begin
      wait (step_served != step_posted);
      case (step_code)

        StepAccess: begin
          ahb_do(access_write, access_addr, access_data, access_size, step_rdata, step_status);
          judge_access(access_write, access_addr, access_size, access_expect, access_data, step_rdata, step_status);
        end

        StepEnable: begin
          enable_known = 2;
          serve_write(RegCtrl, 32'(step_arg[0]));
          enable_known = step_arg[0];
        end

        StepPowerOn: begin
          rst_n   = 1'b0;
          hresetn = 1'b0;
          repeat (30) @(posedge clk);
          @(negedge hclk) hresetn = 1'b1;
          repeat (7) @(posedge clk);
          @(negedge clk) rst_n = 1'b1;
          repeat (8) @(posedge hclk);
          if (!clk_judge || !ahb_judge) fail("reset did not act");
        end

        StepResetRegs: begin
          serve_read(RegCtrl, value);
          if (value != 0) fail($sformatf("CTRL reads %08h after reset", value));
          serve_read(RegBase, value);
          if (value != 0) fail($sformatf("BASE reads %08h after reset", value));
          serve_status(32'h0);
          serve_counters();
          for (int i = 0; i < 9; i++)
            if (counter_values[i] != 0) fail($sformatf("%s reads %0d after reset", reg_name(counter_regs[i]), counter_values[i]));
          serve_read(RegId, value);
          if (value != IdValue) fail($sformatf("ID reads %08h, expected %08h", value, IdValue));
        end

        StepSetup: begin
          serve_read(RegId, value);
          if (value != IdValue) fail($sformatf("ID reads %08h, expected %08h", value, IdValue));
          serve_write(RegBase, 32'(step_arg[0]));
          serve_read(RegBase, value);
          if (value != 32'(step_arg[0])) fail($sformatf("BASE reads %08h after a write of %08h", value, step_arg[0]));
          serve_write(RegCmd, 32'h3);
          zero_shadows();
          arm_refetch_check();
          enable_known = 2;
          serve_write(RegCtrl, 32'h1);
          enable_known = 1;
        end

        StepWaitRays, StepQuiet: begin
          limit = step_arg[0];
          start = cycle;
          while (src_pos < sched_count || rays_active() > 0) begin
            @(posedge clk);
            if (cycle - start > limit)
              fail($sformatf("rays not finished after %0d cycles: %0d of %0d offered, %0d in the tile",
                             limit, src_pos, sched_count, rays_active()));
          end
          if (step_code == StepQuiet) begin
            start = cycle;
            while (pend_count > pending_held() || tri_count > 0 || leaf_valid || ray_done_valid || node_req_valid) begin
              @(posedge clk);
              if (cycle - start > 2000) fail("tile did not settle after its rays retired");
            end
            repeat (40) @(posedge clk);
            serve_status(32'h0);
          end
        end

        StepCounters: begin
          serve_counters();
          visits = counter_values[1];
          passes = counter_values[2];
          misses = counter_values[3];
          fills  = counter_values[4];
          if (visits != 32'(shadow_visits)) fail($sformatf("VISITS reads %0d, the rays retired made %0d visits", visits, shadow_visits));
          if (counter_values[5] != 32'(shadow_leaves)) fail($sformatf("LEAVES reads %0d, %0d leaves were sent", counter_values[5], shadow_leaves));
          if (counter_values[6] != 32'(shadow_dones)) fail($sformatf("RETIRED reads %0d, %0d rays retired", counter_values[6], shadow_dones));
          if (counter_values[7] != 32'(shadow_hitflags)) fail($sformatf("HITS reads %0d, %0d hit returns had the hit flag", counter_values[7], shadow_hitflags));
          if (counter_values[8] != 32'(shadow_dropped)) fail($sformatf("DROPPED reads %0d, %0d hit returns had no leaf", counter_values[8], shadow_dropped));
          if (fills > 32'(shadow_fills))
            fail($sformatf("FILLS reads %0d, above the %0d responses for the current cache", fills, shadow_fills));
          if (step_arg[0] != 0 && fills < 32'(shadow_fills - shadow_hold_drops))
            fail($sformatf("FILLS reads %0d, %0d responses were for the current cache and at most %0d met a fill hold",
                           fills, shadow_fills, shadow_hold_drops));
          if (misses < 32'(shadow_requests)) fail($sformatf("MISSES reads %0d below the %0d fill requests", misses, shadow_requests));
          if (passes < visits + misses) fail($sformatf("PASSES %0d is below VISITS %0d plus MISSES %0d", passes, visits, misses));
          if (step_arg[1] != 0 && outstanding_max <= LeafCredits / 2 && passes > visits + misses + 32'(shadow_dones))
            fail($sformatf("PASSES %0d exceeds VISITS %0d, MISSES %0d and one pass per retired ray", passes, visits, misses));
          note($sformatf("counters: VISITS %0d PASSES %0d MISSES %0d FILLS %0d of %0d (%0d may meet a hold) LEAVES %0d RETIRED %0d HITS %0d DROPPED %0d",
                         visits, passes, misses, fills, shadow_fills, shadow_hold_drops, shadow_leaves, shadow_dones,
                         shadow_hitflags, shadow_dropped));
        end

        StepFrozen: begin
          logic [31:0] first_values [9];
          serve_counters();
          first_values = counter_values;
          repeat (step_arg[0]) @(posedge clk);
          serve_counters();
          for (int i = 0; i < 9; i++)
            if (counter_values[i] != first_values[i])
              fail($sformatf("%s moved from %0d to %0d while the tile was stopped",
                             reg_name(counter_regs[i]), first_values[i], counter_values[i]));
        end

        // rays still waiting in the skid buffer are not resident
        StepResident: begin
          limit = 0;
          for (int slot = 0; slot < NumSlots; slot++) if (slot_count[slot] > 0) limit++;
          serve_status({7'h0, 9'(limit), 15'h0, limit != 0});
        end

        // CYCLES against the bench's own count, each read at the end of its access
        StepCycles: begin
          serve_read(RegCycles, earlier);
          first_at = cycle;
          repeat (step_arg[0]) @(posedge clk);
          serve_read(RegCycles, value);
          if (longint'(value - earlier) < cycle - first_at - 16 || longint'(value - earlier) > cycle - first_at + 16)
            fail($sformatf("CYCLES advanced %0d over %0d clk cycles with ENABLE set", value - earlier, cycle - first_at));
        end

        StepLoad:
          read_case(step_arg[0], step_text);

        // a failure earlier in this time step has already ended the run
        StepPass: begin
          if (leaf_valid || ray_done_valid) fail("a leaf or done word is left at the end");
          if (!failed) begin
            $display("FIGURE cycles %0d", cycle);
            note($sformatf("test %s done, %0d rays retired", test_name, rays_done));
            $display("BENCH PASS");
            $finish;
          end
        end

        default: fail($sformatf("unknown sequencer step %0d", step_code));
      endcase
      step_served = step_posted;
    end
  end
  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_directed();
    load_case(0, "directed");
    load_case(1, "edge");
    power_on();
    check_reset_values();
    defaults();
    region_set(0, 0, case_base[0]);
    tile_setup(case_base[0]);

    // cold cache, every ready high
    schedule_case(0, 0, case_rays[0], 0);
    src_go = 1'b1;
    wait_quiet(100000);
    if (shadow_visits != case_visits[0]) fail("directed: visits differ from meta.hex");
    check_counters(1'b1, 1'b1);

    // warm cache needs no fill
    reg_write(RegCmd, 32'h2);
    zero_shadows();
    schedule_case(0, 0, case_rays[0], 0);
    wait_quiet(100000);
    if (shadow_requests != 0) fail($sformatf("warm cache: %0d fill requests", shadow_requests));
    reg_check(RegMisses, 32'h0);
    reg_check(RegFills, 32'h0);
    check_counters(1'b1, 1'b1);

    // stalls, fills out of order
    reg_write(RegCmd, 32'h3);
    zero_shadows();
    junk_on        = 1'b1;
    l1_in_order    = 1'b0;
    l1_lat_min     = 1;
    l1_lat_max     = 50;
    req_ready_pct  = 60;
    leaf_ready_pct = 60;
    done_ready_pct = 60;
    tri_lat_min    = 1;
    tri_lat_max    = 40;
    schedule_case(0, 0, case_rays[0], 4);
    wait_quiet(100000);
    check_counters(1'b1, 1'b0);

    // pairs of rays decided by the last bit of one lane
    set_enable(1'b0);
    defaults();
    region_on[0] = 1'b0;
    region_set(1, 1, case_base[1]);
    tile_setup(case_base[1]);
    schedule_case(1, 0, case_rays[1], 0);
    wait_quiet(200000);
    if (shadow_visits != case_visits[1]) fail("directed: edge visits differ from meta.hex");
    check_counters(1'b1, 1'b1);
    finish_pass();
  endtask

  task automatic test_random();
    load_case(0, "random");
    power_on();
    defaults();
    region_set(0, 0, case_base[0]);
    tile_setup(case_base[0]);
    junk_on        = 1'b1;
    l1_in_order    = 1'b0;
    l1_lat_min     = 4;
    l1_lat_max     = 120;
    req_ready_pct  = 75;
    leaf_ready_pct = 80;
    done_ready_pct = 80;
    tri_lat_min    = 1;
    tri_lat_max    = 50;
    schedule_case(0, 0, case_rays[0], 3);
    src_go = 1'b1;
    wait_quiet(400000);
    if (shadow_visits != case_visits[0]) fail("random: visits differ from meta.hex");
    check_counters(1'b1, 1'b0);
    finish_pass();
  endtask

  task automatic test_stalls();
    int     term_list [32];
    int     other_list [32];
    int     terms, others, first, finished, null_ray, chosen, held;
    longint start, released;
    load_case(0, "random");
    load_case(1, "directed");
    power_on();
    defaults();
    region_set(0, 0, case_base[0]);
    tile_setup(case_base[0]);
    junk_on        = 1'b1;
    l1_in_order    = 1'b0;
    l1_lat_min     = 2;
    l1_lat_max     = 40;
    req_ready_pct  = 50;
    leaf_ready_pct = 50;
    done_ready_pct = 50;
    tri_lat_min    = 1;
    tri_lat_max    = 30;
    schedule_case(0, 0, case_rays[0], 0);
    schedule_case(0, 0, case_rays[0], 0);
    src_go = 1'b1;

    // long stalls under full load
    clk_wait(800);
    if (rays_active() < 64) note($sformatf("stalls: only %0d rays resident", rays_active()));
    leaf_hold = 1'b1;
    clk_wait(1000);
    leaf_hold = 1'b0;
    clk_wait(300);
    done_hold = 1'b1;
    clk_wait(1000);
    done_hold = 1'b0;
    clk_wait(300);
    leaf_hold = 1'b1;
    done_hold = 1'b1;
    clk_wait(1000);
    leaf_hold = 1'b0;
    done_hold = 1'b0;
    req_hold  = 1'b1;
    clk_wait(400);
    req_hold  = 1'b0;
    if (src_pos >= sched_count) note("stalls: every ray was offered before the stalls ended");

    wait_quiet(400000);
    if (shadow_visits != 2 * case_visits[0]) fail("stalls: visits differ from meta.hex");
    check_counters(1'b1, 1'b0);

    // term returns and null skips while every done credit is taken (TermReplayWritesNull)
    set_enable(1'b0);
    region_on[0] = 1'b0;
    region_set(1, 1, case_base[1]);
    tile_setup(case_base[1]);
    defaults();
    terms  = 0;
    others = 0;
    for (int ray = 0; ray < case_rays[1]; ray++)
      if (ends_on_term(1, ray)) begin
        term_list[terms] = ray;
        terms++;
      end else begin
        other_list[others] = ray;
        others++;
      end
    if (terms == 0 || others == 0) fail("stalls: the directed case needs rays with and without a term return");
    null_ray = find_null_skip_ray(1);
    if (null_ray < 0) fail("stalls: no directed ray ends on a leaf with a null skip");
    done_hold      = 1'b1;
    tri_hold_term  = 1'b1;
    progress_limit = 0;
    first = sched_count;
    held  = 0;
    for (int slot = 0; slot < NumSlots; slot++) begin
      if (slot % 8 == 0) chosen = term_list[(slot / 8) % terms];
      else if (slot % 8 == 4) chosen = null_ray;
      else chosen = other_list[slot % others];
      hold_final[slot] = slot % 8 == 4;
      if (slot % 4 == 0) held++;
      schedule_ray(1, chosen, (rand_seq() << SlotBits) | 32'(slot), 0);
    end

    // every other ray has sent its leaves and wants a done credit
    start = cycle;
    do begin
      @(posedge clk);
      finished = 0;
      for (int i = first; i < sched_count; i++)
        if (ray_state[i] == RayActive && !leaf_waiting[i - first] &&
            expect_mem[sched_bank[i] * MaxExpect + ray_pointer[i]][99:96] == 4'd2)
          finished++;
      if (cycle - start > 20000)
        fail($sformatf("stalls: %0d final returns held and %0d rays at their end, expected %0d and %0d",
                       tri_held_count(), finished, held, NumSlots - held));
    end while (tri_held_count() < held || finished < NumSlots - held);
    clk_wait(500);
    if (!ray_done_valid) fail("stalls: no done word offered while every ray waits to retire");
    reg_check(RegRetired, 32'(DoneCredits));

    // the held returns meet a done queue that is full
    tri_release();
    clk_wait(600);
    if (tri_count != 0) fail("stalls: held hit returns not sent");
    reg_check(RegRetired, 32'(DoneCredits));
    released       = cycle;
    done_hold      = 1'b0;
    progress_limit = 4000;
    wait_quiet(100000);
    for (int slot = 0; slot < NumSlots; slot += 4)
      if (ray_state[first + slot] != RayDone || ray_done_at[first + slot] <= released)
        fail($sformatf("stalls: slot %0d, whose last return came with no done credit, did not retire after ray_done_ready rose",
                       slot));
    check_counters(1'b1, 1'b0);
    finish_pass();
  endtask

  task automatic test_thrash();
    logic [23:0] base = 24'hFFFA00;
    load_case(0, "thrash");
    load_case(1, "conflict");
    power_on();
    defaults();
    region_set(0, 0, base);
    tile_setup(base);
    l1_in_order    = 1'b0;
    l1_lat_min     = 4;
    l1_lat_max     = 60;
    req_ready_pct  = 70;
    junk_on        = 1'b1;
    schedule_case(0, 0, case_rays[0], 0);
    src_go = 1'b1;
    wait_quiet(600000);
    if (shadow_visits != case_visits[0]) fail("thrash: visits differ from meta.hex");
    check_counters(1'b1, 1'b0);
    conflict_round();
    for (int first = 0; first < MissEntries; first++) held_line_round(first, first, 0);
    held_line_round(MissEntries, MissEntries - 1, case_rays[1] - MissEntries - 1);
    held_line_round(MissEntries + 1, MissEntries - 1, case_rays[1] - MissEntries - 1);
    finish_pass();
  endtask

  // Every ray of the conflict case ends on a node of its own, and all those nodes share one
  // cache line. A fill hold lasts at most one round of the issue order and lets one ray visit
  // its node, so each ray gets two rounds of all slots, plus a fill and a bubble, to retire.
  task automatic conflict_round();
    int     limit = NumSlots * (2 * (NumSlots + 16) + 20 + 8);
    int     done_before, responses_before;
    longint start;
    set_enable(1'b0);
    defaults();
    region_on[0] = 1'b0;
    region_set(1, 1, case_base[1]);
    tile_setup(case_base[1]);
    l1_lat_min = 20;
    l1_lat_max = 20;
    first_req_addr   = case_base[1];
    first_req_armed  = 1'b1;
    done_before      = rays_done;
    responses_before = rsp_count;
    schedule_case(1, 0, case_rays[1], 0);
    start = cycle;
    while (src_pos < sched_count || rays_active() > 0) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("thrash: %0d of %0d rays on one cache line retired in %0d cycles, %0d leaves, %0d fill requests, %0d responses",
                       rays_done - done_before, case_rays[1], limit, shadow_leaves, shadow_requests,
                       rsp_count - responses_before));
    end
    note($sformatf("conflict: %0d rays on one cache line retired in %0d cycles with %0d fill requests",
                   case_rays[1], cycle - start, shadow_requests));
    wait_quiet(10000);
    if (shadow_visits != case_visits[1]) fail("thrash: conflict visits differ from meta.hex");
    check_counters(1'b1, 1'b0);
  endtask

  // Rays are taken seven slots apart, so that the crowd lies between the first nine in the issue order.
  function automatic int crowd_ray(input int round, input int k);
    return (round * (MissEntries + 1) + 7 * k) % case_rays[1];
  endfunction

  // On the warm upper tree, nine conflict rays miss only their far nodes, which share one line.
  // Every answer is held, so the miss table fills in request order. With the tile stopped, the
  // answer of request first holds the line for a ray that has not read it, and a repeat of that
  // answer and the answer of another request must both be dropped. With a crowd, the other
  // answers stay held and the crowd takes the one entry that frees in turn, so no node may be
  // asked for twice.
  task automatic held_line_round(input int round, input int first, input int crowd);
    int          other, rays, mark, repeated;
    logic [23:0] kept, dropped;
    logic [31:0] fills_before, fills_after, visits_before, visits_after;
    longint      start;
    string       what = $sformatf("thrash: held line, request %0d", first);
    other = first == 0 ? 1 : 0;
    rays  = MissEntries + 1 + crowd;
    if (rays > case_rays[1] || case_rays[1] > NumSlots || case_rays[1] % 7 == 0)
      fail($sformatf("%s: %0d rays of %0d in %0d slots", what, rays, case_rays[1], NumSlots));
    l1_hold_new = 1'b1;
    request_log.delete();
    request_logging = 1'b1;
    for (int k = 0; k <= MissEntries; k++) schedule_ray(1, crowd_ray(round, k), case_tag(1, crowd_ray(round, k)), 0);

    // miss table full of far nodes
    start = cycle;
    while (request_log.size() < MissEntries) begin
      @(posedge clk);
      if (cycle - start > 5000) fail($sformatf("%s: %0d fill requests, expected %0d", what, request_log.size(), MissEntries));
    end
    for (int k = MissEntries + 1; k < rays; k++) schedule_ray(1, crowd_ray(round, k), case_tag(1, crowd_ray(round, k)), 0);
    start = cycle;
    while (src_pos < sched_count) begin
      @(posedge clk);
      if (cycle - start > 5000) fail($sformatf("%s: rays not taken behind a full miss table", what));
    end

    // every ray replays once VISITS stands still
    start = cycle;
    reg_read(RegVisits, visits_after);
    do begin
      visits_before = visits_after;
      clk_wait(300);
      reg_read(RegVisits, visits_after);
      if (cycle - start > 20000) fail($sformatf("%s: rays still visit nodes behind a full miss table", what));
    end while (visits_after != visits_before);
    if (request_log.size() != MissEntries)
      fail($sformatf("%s: %0d fill requests with every answer held, expected %0d", what, request_log.size(), MissEntries));
    foreach (request_log[i])
      if (request_log[i][7:0] != request_log[0][7:0])
        fail($sformatf("%s: request for %06h is not on the line of the far nodes", what, request_log[i]));
    kept    = request_log[first];
    dropped = request_log[other];

    // line held while the tile is stopped
    set_enable(1'b0);
    clk_wait(30);
    reg_read(RegFills, fills_before);
    l1_answer(kept, 1'b0, what);
    l1_answer(kept, 1'b1, what);
    if (crowd == 0) l1_answer(dropped, 1'b0, what);
    reg_read(RegFills, fills_after);
    if (fills_after - fills_before != 1)
      fail($sformatf("%s: FILLS rose by %0d for the answer of %06h and a repeat of it%s, expected 1",
                     what, fills_after - fills_before, kept,
                     crowd == 0 ? $sformatf(" and the answer of %06h", dropped) : ""));
    l1_hold_new = 1'b0;

    // one entry shared by the crowd
    if (crowd > 0) begin
      l1_lat_min = 2;
      l1_lat_max = 2;
      mark = request_log.size();
      set_enable(1'b1);
      clk_wait(800);
      repeated = -1;
      for (int i = mark; i < request_log.size(); i++)
        for (int j = mark; j < i; j++)
          if (request_log[j] == request_log[i] && repeated < 0) repeated = i;
      if (repeated >= 0)
        fail($sformatf("%s: %06h requested twice while one entry was free and no other entry held its line",
                       what, request_log[repeated]));
      if (request_log.size() - mark < 4)
        fail($sformatf("%s: %0d fill requests from %0d rays behind a full miss table", what,
                       request_log.size() - mark, crowd));
      l1_lat_min = 20;
      l1_lat_max = 20;
    end

    l1_release();
    if (crowd == 0) set_enable(1'b1);
    wait_quiet(100000);
    request_logging = 1'b0;
    if (requests_for(kept) != 1)
      fail($sformatf("%s: %06h requested %0d times, its line was held until its ray read it",
                     what, kept, requests_for(kept)));
    if (crowd == 0 && requests_for(dropped) < 2)
      fail($sformatf("%s: %06h requested %0d times, expected again after its answer was dropped",
                     what, dropped, requests_for(dropped)));
    check_counters(1'b1, 1'b0);
  endtask

  task automatic run_with_invalidates(input int period);
    while (src_pos < sched_count || rays_active() > 0) begin
      clk_wait(period);
      reg_write(RegCmd, 32'h1);
    end
  endtask

  // A ray retires on a reissue that misses the invalidated root, so the root's fill is written
  // with no hold. New rays replay on the root meanwhile, and the one issued just before the fill
  // bubble reads the old line. It must not ask for the root again.
  task automatic root_fill_after_retire(input int bank);
    logic [23:0] root = case_base[bank];
    logic [31:0] tag;
    int          null_ray, slot, first;
    longint      start;
    null_ray = find_null_skip_ray(bank);
    if (null_ray < 0) fail("hits: no directed ray ends on a leaf with a null skip");
    tag  = case_tag(bank, null_ray);
    slot = int'(tag[SlotBits-1:0]);
    hold_final[slot] = 1'b1;
    schedule_ray(bank, null_ray, case_tag(bank, null_ray), 0);
    start = cycle;
    while (tri_held_count() == 0) begin
      @(posedge clk);
      if (cycle - start > 5000) fail($sformatf("hits: ray %0d sent no last leaf", null_ray));
    end
    hold_final[slot] = 1'b0;
    clk_wait(40);
    if (pend_count != 0) fail($sformatf("hits: %0d fills outstanding before the invalidate", pend_count));

    // cold root, reissue retires the ray
    set_enable(1'b0);
    reg_write(RegCmd, 32'h1);
    arm_refetch_check();
    if (!refetch_check) fail("hits: the directed case does not fit the cache");
    request_log.delete();
    request_logging = 1'b1;
    l1_hold_new = 1'b1;
    set_enable(1'b1);
    tri_release();
    start = cycle;
    while (rays_active() > 0 || request_log.size() == 0) begin
      @(posedge clk);
      if (cycle - start > 2000) fail($sformatf("hits: ray %0d did not retire on its reissue", null_ray));
    end
    clk_wait(40);
    if (request_log.size() != 1 || request_log[0] != root)
      fail($sformatf("hits: %0d fill requests after ray %0d retired on the root, expected one for %06h",
                     request_log.size(), null_ray, root));

    // new rays wait on the root fill
    first = sched_count;
    for (int ray = 0; ray < case_rays[bank]; ray++)
      if (ray != null_ray) schedule_ray(bank, ray, case_tag(bank, ray), 0);
    start = cycle;
    while (src_pos < sched_count) begin
      @(posedge clk);
      if (cycle - start > 2000) fail("hits: new rays not taken while the root fill was held");
    end
    clk_wait(100);
    if (rays_active() != sched_count - first || request_log.size() != 1)
      fail($sformatf("hits: %0d rays resident and %0d fill requests while the root fill was held, expected %0d and 1",
                     rays_active(), request_log.size(), sched_count - first));
    l1_hold_new = 1'b0;
    l1_release();
    wait_quiet(100000);
    request_logging = 1'b0;
    if (requests_for(root) != 1)
      fail($sformatf("hits: root %06h requested %0d times after one invalidate", root, requests_for(root)));
    check_counters(1'b1, 1'b0);
  endtask

  task automatic test_hits();
    longint start;
    load_case(0, "directed");
    load_case(1, "random");
    power_on();
    defaults();
    region_set(0, 0, case_base[0]);
    tile_setup(case_base[0]);

    // new rays replay their first pass until the root is filled (KeepNewFlagOnReplay)
    first_req_addr  = case_base[0];
    first_req_armed = 1'b1;
    l1_hold_new     = 1'b1;
    schedule_case(0, 0, case_rays[0], 0);
    src_go = 1'b1;
    start  = cycle;
    while (src_pos < sched_count || src_offering) begin
      @(posedge clk);
      if (cycle - start > 5000) fail("hits: rays not taken while the root fill was held");
    end
    clk_wait(300);
    if (rays_done != 0 || shadow_leaves != 0 || first_req_armed || pending_held() != 1)
      fail($sformatf("hits: %0d rays retired, %0d leaves sent, %0d fills held before the root arrived, expected 0, 0, 1",
                     rays_done, shadow_leaves, pending_held()));
    l1_hold_new = 1'b0;
    l1_release();
    wait_quiet(100000);
    if (shadow_visits != case_visits[0]) fail("hits: visits after a held root differ from meta.hex");
    check_counters(1'b1, 1'b0);
    root_fill_after_retire(0);
    reg_write(RegCmd, 32'h3);
    zero_shadows();

    // hit returns out of order, onto nodes that invalidates keep missing
    junk_on     = 1'b1;
    l1_in_order = 1'b0;
    l1_lat_min  = 20;
    l1_lat_max  = 90;
    tri_lat_min = 1;
    tri_lat_max = 80;
    schedule_case(0, 0, case_rays[0], 2);
    schedule_case(0, 0, case_rays[0], 2);
    src_go = 1'b1;
    run_with_invalidates(60);
    wait_quiet(200000);
    if (shadow_visits != 2 * case_visits[0]) fail("hits: directed visits differ from meta.hex");
    check_counters(1'b0, 1'b0);

    // second tree, cold, with invalidates in traffic
    set_enable(1'b0);
    region_on[0] = 1'b0;
    region_set(1, 1, case_base[1]);
    tile_setup(case_base[1]);
    schedule_case(1, 0, 200, 0);
    run_with_invalidates(150);
    wait_quiet(400000);
    check_counters(1'b0, 1'b0);
    finish_pass();
  endtask

  task automatic test_reuse();
    load_case(0, "random");
    load_case(1, "directed");
    power_on();
    defaults();
    region_set(0, 0, case_base[0]);
    tile_setup(case_base[0]);
    junk_on = 1'b1;

    // eight slots shared by 64 rays, tag bits above the slot number vary
    for (int ray = 0; ray < 64; ray++)
      schedule_ray(0, ray, {25'(rand_seq()), 7'(ray % 8)}, 0);
    src_go = 1'b1;
    wait_quiet(200000);
    check_counters(1'b1, 1'b0);

    // every ray in one slot
    set_enable(1'b0);
    region_on[0] = 1'b0;
    region_set(1, 1, case_base[1]);
    tile_setup(case_base[1]);
    done_ready_pct = 70;
    for (int ray = 0; ray < case_rays[1]; ray++)
      schedule_ray(1, ray, {25'(rand_seq()), 7'd127}, 0);
    wait_quiet(200000);
    if (shadow_visits != case_visits[1]) fail("reuse: directed visits differ from meta.hex");
    check_counters(1'b1, 1'b0);

    // every slot refilled as its done word leaves
    set_enable(1'b0);
    region_on[1] = 1'b0;
    region_set(0, 0, case_base[0]);
    tile_setup(case_base[0]);
    done_ready_pct = 60;
    schedule_case(0, 0, case_rays[0], 0);
    wait_quiet(400000);
    if (shadow_visits != case_visits[0]) fail("reuse: random visits differ from meta.hex");
    check_counters(1'b1, 1'b0);
    finish_pass();
  endtask

  function automatic logic ends_on_term(input int bank, input int ray);
    int          leaves = ray_leaves[bank * MaxRays + ray];
    logic [99:0] line;
    int          offset;
    if (leaves == 0) return 1'b0;
    line   = expect_mem[bank * MaxExpect + ray_first[bank * MaxRays + ray] + leaves - 1];
    offset = int'(line[39:16]);
    return offset < case_answers[bank] && answer_mem[bank * MaxAnswers + offset][33];
  endfunction

  // a ray whose last leaf has a null skip, so that its reissue reads the root
  function automatic int find_null_skip_ray(input int bank);
    for (int ray = 0; ray < case_rays[bank]; ray++) begin
      int           leaves = ray_leaves[bank * MaxRays + ray];
      logic [99:0]  line;
      logic [255:0] node;
      int           owners, nulls;
      if (leaves == 0) continue;
      line   = expect_mem[bank * MaxExpect + ray_first[bank * MaxRays + ray] + leaves - 1];
      owners = 0;
      nulls  = 0;
      for (int i = 0; i < case_nodes[bank]; i++) begin
        node = case_node(bank, i);
        if (node[216] && node[248:225] == line[39:16]) begin
          owners++;
          if (node[215:192] == 0) nulls++;
        end
      end
      if (owners == 1 && nulls == 1) return ray;
    end
    return -1;
  endfunction

  // a directed ray that ends on a term return at a leaf with a skip link
  function automatic int find_term_ray(input int bank, output logic [23:0] skip);
    for (int ray = 0; ray < case_rays[bank]; ray++) begin
      int          leaves = ray_leaves[bank * MaxRays + ray];
      logic [99:0] line;
      int          offset, owners, leaf_index;
      logic [255:0] node;
      if (leaves == 0) continue;
      line   = expect_mem[bank * MaxExpect + ray_first[bank * MaxRays + ray] + leaves - 1];
      offset = int'(line[39:16]);
      if (offset >= case_answers[bank] || !answer_mem[bank * MaxAnswers + offset][33]) continue;
      owners = 0;
      for (int i = 0; i < case_nodes[bank]; i++) begin
        node = case_node(bank, i);
        if (node[216] && int'(node[248:225]) == offset) begin
          owners++;
          leaf_index = i;
          skip = node[215:192];
        end
      end
      if (owners == 1 && skip != 0 && int'(skip) > leaf_index && int'(skip) < case_nodes[bank]) return ray;
    end
    return -1;
  endfunction

  // The ray retires on a term return while the fill of its skip node stays held in the L1.
  task automatic hold_skip_fill(input logic [23:0] base, input int term_ray, input logic [23:0] skip,
                                input int already = 0);
    int held;
    set_enable(1'b0);
    region_on[1] = 1'b0;
    region_set(0, 0, base);
    reg_write(RegBase, {8'h0, base});
    reg_write(RegCmd, 32'h3);
    zero_shadows();
    set_enable(1'b1);
    l1_lat_min      = 10;
    l1_lat_max      = 10;
    l1_hold_on_term = 1'b1;
    schedule_ray(0, term_ray, case_tag(0, term_ray), 0);
    wait_rays(50000);
    clk_wait(60);
    l1_hold_on_term = 1'b0;
    l1_hold_new     = 1'b0;
    held = -1;
    for (int i = 0; i < MaxPending; i++) if (pend_valid[i] && pend_held[i] && pend_addr[i] == base + skip) held = i;
    if (pending_held() != already + 1 || held < 0)
      fail($sformatf("rebase: ray %0d retired on a term return at node %0d with %0d fills held, expected %0d with one for %06h",
                     term_ray, skip, pending_held(), already + 1, base + skip));
    set_enable(1'b0);
  endtask

  // The root line is invalidated while the ray waits for its last hit return. The reissue then
  // retires the ray and leaves a root fill held in the L1, with every slot empty.
  task automatic hold_root_after_retire(input logic [23:0] base, input int null_ray);
    longint start;
    int     held;
    set_enable(1'b0);
    region_on[1] = 1'b0;
    region_set(0, 0, base);
    reg_write(RegBase, {8'h0, base});
    reg_write(RegCmd, 32'h3);
    zero_shadows();
    set_enable(1'b1);
    l1_lat_min   = 10;
    l1_lat_max   = 10;
    tri_hold_new = 1'b1;
    schedule_ray(0, null_ray, case_tag(0, null_ray), 0);
    start = cycle;
    while (tri_held_count() == 0) begin
      @(posedge clk);
      if (cycle - start > 5000) fail($sformatf("rebase: ray %0d sent no leaf", null_ray));
    end
    clk_wait(20);
    reg_write(RegCmd, 32'h1);
    l1_hold_new  = 1'b1;
    tri_hold_new = 1'b0;
    tri_release();
    wait_rays(20000);
    clk_wait(60);
    l1_hold_new = 1'b0;
    held = held_index();
    if (pending_held() != 1 || held < 0 || pend_addr[held] != base)
      fail($sformatf("rebase: %0d fills held after ray %0d retired on a null skip, expected only the root at %06h",
                     pending_held(), null_ray, base));
    set_enable(1'b0);
  endtask

  // A ray of the second tree waits, with the tile stopped, on a root fill answered from the first tree.
  task automatic hold_root_fill(input logic [23:0] base);
    longint start;
    int     held;
    set_enable(1'b0);
    region_on[1] = 1'b0;
    region_set(0, 0, base);
    reg_write(RegBase, {8'h0, base});
    reg_write(RegCmd, 32'h3);
    zero_shadows();
    l1_lat_min  = 10;
    l1_lat_max  = 10;
    l1_hold_new = 1'b1;
    set_enable(1'b1);
    schedule_ray(1, 0, case_tag(1, 0), 0);
    start = cycle;
    while (pending_held() == 0) begin
      @(posedge clk);
      if (cycle - start > 5000) fail("rebase: no root fill requested for the waiting ray");
    end
    set_enable(1'b0);
    clk_wait(30);
    l1_hold_new = 1'b0;
    held = held_index();
    if (pending_held() != 1 || held < 0 || pend_addr[held] != base)
      fail($sformatf("rebase: %0d fills held, the first for %06h, expected only the root at %06h",
                     pending_held(), pend_addr[held], base));
  endtask

  // The node memory now holds the second tree at base, and the held answer still has the old word.
  task automatic move_memory(input int bank, input logic [23:0] base);
    for (int i = 0; i < MaxPending; i++) if (pend_valid[i]) pend_oldgen[i] = 1'b1;
    region_on[0] = 1'b0;
    region_set(1, bank, base);
  endtask

  // The held answer is let go lead cycles after the register write is queued, or before it when
  // lead is negative. FILLS then tells whether the fill was written before the write acted, which
  // both orders allow (W). An answer that was not written ran its fill bubble when the advance
  // came between the compare and the write (B), and was dropped at the compare otherwise (C).
  task automatic timed_advance(input logic [11:0] addr, input logic [31:0] data, input int lead, output string outcome);
    logic [31:0] fills_before, fills_after;
    int          index, held, written;
    longint      start;
    held = held_index();
    reg_read(RegFills, fills_before);
    @(negedge hclk);
    if (lead < 0) begin
      l1_release();
      clk_wait(-lead);
    end
    ahb_push(1'b1, addr, data, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    if (lead >= 0) begin
      clk_wait(lead);
      l1_release();
    end
    ahb_wait(index);
    if (cmd_status[index] != CmdOkay) fail($sformatf("rebase: write of %s not taken", reg_name(addr)));
    start = cycle;
    while (held >= 0 && pend_valid[held]) begin
      @(posedge clk);
      if (cycle - start > 200) fail("rebase: released answer not taken");
    end
    clk_wait(20);
    if (rsp_holding) fail("rebase: node_rsp_ready still low 20 cycles after the answer was taken");
    reg_read(RegFills, fills_after);
    written = int'(fills_after - fills_before);
    if (written > 1) fail($sformatf("rebase: FILLS rose by %0d for one answer", written));
    if (written == 1 && rsp_hold_cycles <= 2)
      fail($sformatf("rebase: answer written with the response register free after %0d cycles", rsp_hold_cycles));
    shadow_fills += written;
    if (written != 0) outcome = "W";
    else if (rsp_hold_cycles > 2) outcome = "B";
    else outcome = "C";
  endtask

  // Every ray after an advance starts by asking for the root again.
  task automatic rays_after_advance(input logic [23:0] root, input int first, input int count);
    first_req_addr  = root;
    first_req_armed = 1'b1;
    set_enable(1'b1);
    schedule_case(1, first, count, 0);
    wait_quiet(100000);
    if (first_req_armed) fail($sformatf("rebase: no fill request for the root at %06h after the advance", root));
    check_counters(1'b1, 1'b0);
  endtask

  // A root fill answered from the first tree meets a BASE write (kind 0) or an INVALIDATE (kind 1).
  task automatic advance_round(input int kind, input int lead, input logic [23:0] base, input logic [23:0] moved,
                               input int null_ray, output string outcome);
    if (kind == 0) begin
      hold_root_after_retire(base, null_ray);
      move_memory(1, moved);
      timed_advance(RegBase, {8'h0, moved}, lead, outcome);
      rays_after_advance(moved, 0, 16);
    end else begin
      hold_root_fill(base);
      move_memory(1, base);
      timed_advance(RegCmd, 32'h1, lead, outcome);
      rays_after_advance(base, 1, 15);
    end
  endtask

  // The second tree's root lands on the held address, after the given number of advances.
  task automatic late_answer_round(input logic [23:0] base, input int term_ray, input logic [23:0] skip,
                                   input int advances, input int rays);
    logic [23:0] moved = base + skip;
    int          done_before;
    hold_skip_fill(base, term_ray, skip);
    move_memory(1, moved);
    for (int k = 0; k < advances - 2; k++)
      if (k % 2 == 0) reg_write(RegCmd, 32'h1);
      else reg_write(RegBase, {8'h0, moved ^ 24'(k << 12)});
    reg_write(RegBase, {8'h0, moved});
    reg_write(RegCmd, 32'h3);
    zero_shadows();
    reg_check(RegBase, {8'h0, moved});

    // rays wait on the root until the old answer is back and dropped
    first_req_addr  = moved;
    first_req_armed = 1'b1;
    l1_lat_min      = 4;
    l1_lat_max      = 60;
    done_before     = rays_done;
    set_enable(1'b1);
    schedule_case(1, 0, rays, 0);
    clk_wait(300);
    if (rays_done != done_before || shadow_requests != 0)
      fail($sformatf("rebase: %0d rays retired and %0d fills requested while the root's old fill was outstanding",
                     rays_done - done_before, shadow_requests));
    l1_release();
    wait_quiet(400000);
    if (first_req_armed) fail($sformatf("rebase: no fill request for the moved root after %0d advances", advances));
    if (rays == case_rays[1] && shadow_visits != case_visits[1])
      fail($sformatf("rebase: random visits differ from meta.hex after %0d advances", advances));
    check_counters(1'b1, 1'b0);
  endtask

  task automatic test_rebase();
    logic [23:0] base_a = 24'h3F0000;
    logic [23:0] base_b = 24'h3F0005;
    logic [23:0] base_c = 24'h3F0040;
    logic [23:0] skip;
    int          term_ray, null_ray, edge_lead, between;
    string       outcomes [2];
    string       repeats, outcome;
    load_case(0, "directed");
    load_case(1, "random");
    power_on();
    defaults();
    region_set(0, 0, base_a);
    tile_setup(base_a);

    // BASE refused while enabled and busy, every fill held back
    l1_in_order = 1'b0;
    l1_lat_min  = 20;
    l1_lat_max  = 80;
    l1_hold_new = 1'b1;
    schedule_case(0, 0, case_rays[0], 0);
    src_go = 1'b1;
    clk_wait(40);
    expect_error(1'b1, RegBase, 32'h00AB_CDEF, 3'd2);
    reg_check(RegBase, {8'h0, base_a});

    // stopped with rays resident and fills outstanding, then invalidated
    progress_limit = 0;
    set_enable(1'b0);
    clk_wait(100);
    if (pending_held() == 0) fail("rebase: no fill outstanding when the tile was stopped");
    if (rays_active() == 0) fail("rebase: no ray resident when the tile was stopped");
    check_status_resident();
    expect_error(1'b1, RegBase, 32'h00AB_CDEF, 3'd2);
    reg_check(RegBase, {8'h0, base_a});
    check_counters_frozen(60);
    reg_write(RegCmd, 32'h1);
    l1_hold_new = 1'b0;
    l1_release();
    progress_limit = 4000;
    set_enable(1'b1);
    wait_quiet(200000);
    if (shadow_visits != case_visits[0]) fail("rebase: directed visits differ from meta.hex");
    check_counters(1'b0, 1'b0);

    // second tree over part of the first
    set_enable(1'b0);
    reg_write(RegBase, {8'h0, base_b});
    reg_check(RegBase, {8'h0, base_b});
    reg_write(RegCmd, 32'h3);
    zero_shadows();
    region_on[0] = 1'b0;
    region_set(1, 1, base_b);
    set_enable(1'b1);
    schedule_case(1, 0, case_rays[1], 0);
    wait_quiet(400000);
    if (shadow_visits != case_visits[1]) fail("rebase: random visits differ from meta.hex");
    check_counters(1'b1, 1'b0);
    expect_error(1'b1, RegBase, 32'h0, 3'd2);
    reg_check(RegBase, {8'h0, base_b});

    // rays that retire with a fill still outstanding
    term_ray = find_term_ray(0, skip);
    if (term_ray < 0) fail("rebase: no directed ray ends on a term return at a leaf with a skip link");

    // late answer after four and after sixteen advances (OldFlagOnAdvance)
    late_answer_round(base_a, term_ray, skip, 4, case_rays[1]);
    late_answer_round(base_a, term_ray, skip, 16, 64);

    // BASE write or INVALIDATE in the cycles around a fill write (RecheckAtWrite)
    null_ray = find_null_skip_ray(0);
    if (null_ray < 0) fail("rebase: no directed ray ends on a leaf with a null skip");
    foreach (outcomes[kind]) begin
      outcomes[kind] = "";
      for (int lead = -3; lead <= 24; lead++) begin
        advance_round(kind, lead, base_a, base_c, null_ray, outcome);
        outcomes[kind] = {outcomes[kind], outcome};
      end
      note($sformatf("answer against the %s, leads -3 to 24: %s", kind == 0 ? "BASE write" : "INVALIDATE",
                     outcomes[kind]));
      if (outcomes[kind].substr(0, 0) != "W" || outcomes[kind].substr(27, 27) == "W")
        fail($sformatf("rebase: the %s sweep did not reach both sides of the fill write", kind == 0 ? "BASE" : "INVALIDATE"));

      // Each round meets the hclk edges at another phase, so the leads next to the edge are run twice more.
      edge_lead = -3;
      while (edge_lead < 24 && outcomes[kind].substr(edge_lead + 3, edge_lead + 3) == "W") edge_lead++;
      repeats = "";
      for (int round = 0; round < 2; round++)
        for (int lead = edge_lead - 3; lead <= edge_lead + 1; lead++) begin
          advance_round(kind, lead, base_a, base_c, null_ray, outcome);
          repeats = {repeats, outcome};
        end
      note($sformatf("again at leads %0d to %0d, twice: %s", edge_lead - 3, edge_lead + 1, repeats));

      // the write dropped after the compare, at least once
      between = 0;
      foreach (outcomes[kind][i]) if (outcomes[kind][i] == "B") between++;
      foreach (repeats[i]) if (repeats[i] == "B") between++;
      note($sformatf("%0d rounds met the %s between the compare and the fill write", between,
                     kind == 0 ? "BASE write" : "INVALIDATE"));
      if (between == 0)
        fail($sformatf("rebase: no %s came between the compare and the fill write", kind == 0 ? "BASE write" : "INVALIDATE"));
    end

    late_answer_poisoned(base_c);
    old_entries_freed(term_ray, skip);
    finish_pass();
  endtask

  // The first child of the root is filled from a word no tree holds, while INVALIDATE clears the
  // cache. The rays that wait on it must not ask again until that answer is back and dropped,
  // and then must install the node of the second answer.
  task automatic late_answer_poisoned(input logic [23:0] base);
    logic [23:0] child = base + 24'h1;
    int          held;
    longint      start;
    set_enable(1'b0);
    defaults();
    region_on[0] = 1'b0;
    region_set(1, 1, base);
    tile_setup(base);
    l1_in_order = 1'b0;
    l1_lat_min  = 30;
    l1_lat_max  = 60;
    schedule_case(1, 0, case_rays[1], 0);
    start = cycle;
    held  = -1;
    while (held < 0) begin
      @(posedge clk);
      for (int i = 0; i < MaxPending; i++)
        if (pend_valid[i] && pend_addr[i] == child && i != pend_present && pend_due[i] > cycle + 2) held = i;
      if (cycle - start > 5000) fail($sformatf("rebase: no fill request for %06h, the root's first child", child));
    end
    pend_held[held]   = 1'b1;
    pend_oldgen[held] = 1'b1;
    pend_node[held]   = {7'h0, 24'h0, 8'hFF, 1'b1, 24'h0, {3{32'h7F80_0000, 32'hFF80_0000}}};
    watch_addr     = child;
    watch_requests = 0;
    reg_write(RegCmd, 32'h1);
    clk_wait(300);
    if (watch_requests != 0) fail($sformatf("rebase: %06h asked for again while its old fill is unanswered", child));
    if (rays_active() < 16) fail($sformatf("rebase: only %0d rays wait while the old fill of %06h is held", rays_active(), child));
    pend_held[held] = 1'b0;
    wait_quiet(200000);
    if (watch_requests == 0) fail($sformatf("rebase: no new fill request for %06h after its old answer", child));
    note($sformatf("late answer for %06h dropped, %0d new requests for it", child, watch_requests));
    watch_addr = '1;
    if (shadow_visits != case_visits[1]) fail("rebase: random visits differ from meta.hex after the poisoned answer");
    check_counters(1'b0, 1'b0);
  endtask

  // A term pass misses its skip node and retires, and BASE moves on before that fill is answered.
  // More rounds than the miss table has entries show that each late answer frees its entry.
  task automatic old_entries_freed(input int term_ray, input logic [23:0] skip);
    logic [23:0] moved = 24'h002000;
    int          requests_before, done_before;
    longint      start;

    // each late answer given after its BASE write
    for (int round = 0; round < MissEntries + 2; round++) begin
      hold_skip_fill(24'h001000 + 24'(round << 8), term_ray, skip);
      move_base_when_idle(moved);
      l1_release();
      start = cycle;
      while (pend_count > 0) begin
        @(posedge clk);
        if (cycle - start > 500) fail("rebase: late answer not taken after the BASE write");
      end
    end

    // late answers held until they fill the miss table
    for (int round = 0; round < MissEntries; round++) begin
      hold_skip_fill(24'h003000 + 24'(round << 8), term_ray, skip, round);
      move_base_when_idle(moved);
    end

    // so a new ray cannot ask for the root until they are answered
    region_set(0, 0, 24'h003800);
    reg_write(RegBase, 32'h0000_3800);
    requests_before = shadow_requests;
    done_before     = rays_done;
    set_enable(1'b1);
    schedule_ray(0, term_ray, case_tag(0, term_ray), 0);
    clk_wait(300);
    if (shadow_requests != requests_before || rays_done != done_before)
      fail($sformatf("rebase: %0d fill requests and %0d rays retired with every miss entry waiting on a late answer",
                     shadow_requests - requests_before, rays_done - done_before));
    l1_release();
    wait_rays(20000);
    set_enable(1'b0);

    // a frame on the new base
    move_base_when_idle(moved);
    reg_write(RegCmd, 32'h2);
    zero_shadows();
    region_set(1, 1, moved);
    first_req_addr  = moved;
    first_req_armed = 1'b1;
    l1_lat_min = 4;
    l1_lat_max = 60;
    set_enable(1'b1);
    schedule_case(1, 0, 64, 0);
    wait_quiet(100000);
    if (first_req_armed) fail("rebase: no fill request for the root after the old entries");
    check_counters(1'b1, 1'b0);
  endtask

  // With ENABLE clear, BASE is written once BUSY reads 0, and fills still held become old.
  task automatic move_base_when_idle(input logic [23:0] base);
    logic [31:0] status;
    longint      start = cycle;
    do begin
      reg_read(RegStatus, status);
      if (cycle - start > 2000) fail("rebase: BUSY stayed set after the rays retired");
    end while (status[0]);
    for (int i = 0; i < MaxPending; i++) if (pend_valid[i]) pend_oldgen[i] = 1'b1;
    reg_write(RegBase, {8'h0, base});
    reg_check(RegBase, {8'h0, base});
  endtask

  task automatic test_mainreset();
    int          index, first_index, first_status, spurious, first_after, with_leaves;
    int          stale, first_rsp, lost_before, readback, okay_count;
    logic [23:0] moved;
    logic [31:0] value;
    string       outcomes;
    longint      released, start;
    load_case(0, "random");
    power_on();
    defaults();
    region_set(0, 0, case_base[0]);
    tile_setup(case_base[0]);
    junk_on       = 1'b1;
    l1_in_order   = 1'b0;
    l1_lat_min    = 40;
    l1_lat_max    = 100;
    req_ready_pct = 80;
    schedule_case(0, 0, case_rays[0], 0);
    src_go = 1'b1;
    start = cycle;
    while (rays_done < 40 || rays_active() < NumSlots / 2 || stale_candidate(case_base[0]) < 0) begin
      @(posedge clk);
      if (cycle - start > 50000) fail("mainreset: traffic never reached the point of the reset");
    end

    // every answer held back from here, one of them goes to the port during the reset
    stale = stale_candidate(case_base[0]);
    moved = pend_addr[stale];
    l1_hold_all();

    // rst_n asserted just before a write of CTRL starts its handshake, so the write waits
    ahb_push(1'b1, RegCtrl, 32'h1, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    while (cmd_status[index] < CmdAddress) @(negedge hclk);
    rst_n = 1'b0;
    note($sformatf("rst_n asserted with %0d rays in the tile and %0d fills outstanding", rays_active(), pending_current()));
    ahb_wait(index);
    if (cmd_status[index] != CmdError) fail("mainreset: access waiting on the handshake did not end with ERROR");

    // stale answer at the port across the reset (MatchOnlyEarlier)
    while (rst_low_edges < 8) @(posedge clk);
    if (pend_present >= 0) begin
      stale = pend_present;
      moved = pend_addr[stale];
    end else begin
      l1_present(stale);
    end
    if (moved == case_base[0]) fail("mainreset: the answer at the port is for the root, which a move would keep");
    note($sformatf("answer for %06h held at the port, the tree moves there after the reset", moved));

    // every access is refused while the main domain is in reset, stray returns are lost
    for (int i = 0; i < 3; i++) tri_push({6'h0, 1'b1, 1'b0, 32'h3F80_0000, 8'(i * 5)}, 10 + i * 7, 1'b1);
    hclk_wait(6);
    expect_error(1'b0, RegId, '0, 3'd2);
    expect_error(1'b0, RegCtrl, '0, 3'd2);
    expect_error(1'b1, RegCtrl, 32'h1, 3'd2);
    expect_error(1'b1, RegBase, 32'h00123456, 3'd2);
    expect_error(1'b0, RegStatus, '0, 3'd2);
    expect_error(1'b0, RegVisits, '0, 3'd0);
    while (rst_low_edges < 120) @(posedge clk);
    if (tri_count != 0) fail("mainreset: hit returns still queued at the end of the reset");
    if (!node_rsp_valid || node_rsp_data[279:256] != moved) fail("mainreset: the held answer is not at the port");

    // an access, a ray and the stale answer in the first cycle after
    first_rsp = rsp_count;
    @(negedge clk) rst_n = 1'b1;
    released = cycle;
    ahb_push(1'b0, RegCtrl, '0, 3'd2, TransNonseq, 1'b1, 1'b0, 0, first_index);
    while (rsp_count == first_rsp) begin
      @(posedge clk);
      if (cycle - released > 100) fail("mainreset: the answer at the port was not taken after the reset");
    end
    if (rsp_last_addr != moved)
      fail($sformatf("mainreset: first answer taken is for %06h, expected %06h", rsp_last_addr, moved));
    l1_release();
    l1_hold_new = 1'b0;
    ahb_wait(first_index);
    first_status = cmd_status[first_index];
    if (first_status == CmdOkay && cmd_rdata[first_index] != 32'h0) fail("mainreset: CTRL not 0 after the reset");
    if (first_status != CmdOkay && first_status != CmdError) fail("mainreset: first access after the reset was lost");
    if (!src_offering) fail("mainreset: no ray waiting at the port after the reset");
    note($sformatf("first access after rst_n got %s", first_status == CmdOkay ? "OKAY" : "ERROR"));

    // registers back to their reset values, stale fills and hits dropped
    hclk_wait(8);
    check_reset_values();
    while (pend_count > 0) begin
      @(posedge clk);
      if (cycle - released > 3000) fail("mainreset: node_rsp_ready stayed low after the reset");
    end
    spurious = 5;
    for (int i = 0; i < spurious; i++) tri_push({6'h0, 1'b0, 1'b1, 32'h3F80_0000, 8'(i * 9)}, i, 1'b1);
    clk_wait(20);
    if (ray_in_ready) fail("mainreset: ray_in_ready high before ENABLE");
    reg_check(RegCtrl, 32'h0);
    reg_check(RegDropped, 32'(spurious));

    // lost rays are offered again, after the ray at the port, on the tree moved onto the stale address
    for (int i = 0; i < lost_count; i++)
      schedule_ray(sched_bank[lost_list[i]], sched_ray[lost_list[i]], sched_tag[lost_list[i]], 0);
    note($sformatf("%0d rays lost in the reset are offered again", lost_count));
    reg_write(RegBase, {8'h0, moved});
    region_set(0, 0, moved);
    first_req_addr  = moved;
    first_req_armed = 1'b1;
    first_after = src_pos;
    l1_in_order = 1'b1;
    l1_lat_min  = 8;
    l1_lat_max  = 8;
    tri_lat_min = 1000000;
    tri_lat_max = 1000000;
    set_enable(1'b1);

    // every leaf credit is back: hit returns are held until sixteen leaves wait for them
    start = cycle;
    while (outstanding_leaves < LeafCredits && cycle - start < 30000) @(posedge clk);
    with_leaves = 0;
    for (int i = first_after; i < sched_count; i++)
      if (ray_state[i] != RayWaiting && ray_leaves[sched_bank[i] * MaxRays + sched_ray[i]] > 0) with_leaves++;
    if (outstanding_leaves < LeafCredits && with_leaves >= LeafCredits)
      fail($sformatf("mainreset: %0d leaves sent after the reset while %0d rays with leaves were offered, the credits allow %0d",
                     outstanding_leaves, with_leaves, LeafCredits));
    clk_wait(200);
    tri_lat_min = 20;
    tri_lat_max = 20;
    for (int i = 0; i < MaxAnswerQ; i++) if (tri_valid[i]) tri_due[i] = cycle + i;
    wait_quiet(400000);
    if (first_req_armed) fail("mainreset: no fill request after the reset");
    check_counters(1'b1, 1'b0);

    // stale answer taken while the new request for its address waits at the port (MatchOnlyEarlier)
    reg_write(RegCmd, 32'h1);
    lost_before = lost_count;
    l1_in_order = 1'b0;
    l1_lat_min  = 40;
    l1_lat_max  = 100;
    schedule_case(0, 0, 150, 0);
    start = cycle;
    while (rays_active() < 16 || stale_candidate(moved) < 0) begin
      @(posedge clk);
      if (cycle - start > 50000) fail("mainreset: no fill outstanding for the second reset");
    end
    stale = stale_candidate(moved);
    l1_hold_all();
    @(negedge clk) rst_n = 1'b0;
    start = cycle;
    while (rst_low_edges < 30 || tri_count > 0) begin
      @(posedge clk);
      if (cycle - start > 1000) fail("mainreset: hit returns still queued in the second reset");
    end
    for (int i = 0; i < MaxPending; i++) if (i != stale) pend_held[i] = 1'b0;
    l1_hold_new = 1'b0;
    @(negedge clk) rst_n = 1'b1;
    released = cycle;
    while (pend_count > 1) begin
      @(posedge clk);
      if (cycle - released > 3000) fail("mainreset: answers from before the second reset not taken");
    end
    moved = pend_addr[stale];
    hclk_wait(8);
    reg_write(RegBase, {8'h0, moved});
    region_set(0, 0, moved);
    for (int i = lost_before; i < lost_count; i++)
      schedule_ray(sched_bank[lost_list[i]], sched_ray[lost_list[i]], sched_tag[lost_list[i]], 0);
    first_req_addr  = moved;
    first_req_armed = 1'b1;
    req_hold        = 1'b1;
    set_enable(1'b1);
    start = cycle;
    while (!(node_req_valid && node_req_addr == moved)) begin
      @(posedge clk);
      if (cycle - start > 3000) fail("mainreset: no fill request for the root after the second reset");
    end
    clk_wait(10);
    l1_present(stale);
    start = cycle;
    while (pend_valid[stale]) begin
      @(posedge clk);
      if (cycle - start > 100) fail("mainreset: answer from before the second reset not taken");
    end
    note($sformatf("answer for %06h from before the reset taken while the new request waits at the port", moved));
    clk_wait(30);
    req_hold = 1'b0;
    wait_quiet(400000);
    if (first_req_armed) fail("mainreset: no fill request after the second reset");
    check_counters(1'b1, 1'b0);
    leaves_across_reset(moved);

    // first access after a short reset: OKAY with its effect, or ERROR with none
    okay_count = 0;
    outcomes   = "";
    for (int delay = 0; delay < 24; delay++) begin
      @(negedge clk) rst_n = 1'b0;
      clk_wait(10);
      @(negedge clk) rst_n = 1'b1;
      clk_wait(delay);
      value = 32'h00A5_0000 | 32'(delay);
      ahb_push(1'b1, RegBase, value, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
      ahb_wait(index);
      start = cycle;
      do begin
        ahb_push(1'b0, RegBase, '0, 3'd2, TransNonseq, 1'b1, 1'b0, 0, readback);
        ahb_wait(readback);
        if (cycle - start > 2000) fail("mainreset: BASE not readable after a short reset");
      end while (cmd_status[readback] != CmdOkay);
      if (cmd_status[index] == CmdOkay) begin
        okay_count++;
        outcomes = {outcomes, "O"};
        if (cmd_rdata[readback] != value)
          fail($sformatf("mainreset: first write of BASE %0d cycles after rst_n got OKAY, BASE reads %08h",
                         delay, cmd_rdata[readback]));
      end else if (cmd_status[index] == CmdError) begin
        outcomes = {outcomes, "E"};
        if (cmd_rdata[readback] != 32'h0)
          fail($sformatf("mainreset: first write of BASE %0d cycles after rst_n got ERROR, BASE reads %08h",
                         delay, cmd_rdata[readback]));
      end else begin
        fail($sformatf("mainreset: first write of BASE %0d cycles after rst_n ended with status %0d", delay, cmd_status[index]));
      end
    end
    note($sformatf("first write after a short reset, delays 0 to 23 clk cycles: %s", outcomes));
    if (okay_count == 0) fail("mainreset: no first access after rst_n got OKAY");

    // rst_n at its minimum width around a write of CTRL.ENABLE, after three writes and after two
    ctrl_racing  = 1'b1;
    enable_known = 2;
    for (int writes = 3; writes >= 2; writes--) begin
      outcomes = "";
      for (int offset = -14; offset <= 36; offset++) main_pulse_round(offset, writes, outcomes);
      note($sformatf("CTRL write with rst_n low 8 cycles from %0d to 36 clk cycles after it is queued, %0d writes before: %s",
                     -14, writes, outcomes));
    end

    // request at the last hclk edge before the slave sees a reset at the minimum width
    outcomes = "";
    for (int stretch = 2; stretch <= 3; stretch++) race_round(stretch * CrossingDelay, 0.3, outcomes);
    note($sformatf("CTRL write with its request at the last hclk edge before the slave sees rst, cycle after it 2 and 3 D longer: %s",
                   outcomes));
    ctrl_racing = 1'b0;
    set_enable(1'b0);

    // a second rst_n pulse that comes while the confirmation of the first is still seen, so that
    // its handshake is owed; ID reads through it must get ERROR once the slave sees the reset
    owed_pair_rounds();
    tile_setup(moved);
    schedule_case(0, 0, 64, 0);
    wait_quiet(100000);
    check_counters(1'b1, 1'b0);
    finish_pass();
  endtask

  // Sixteen leaves wait in the triangle unit when rst_n is pulsed, and it drops them. The rays
  // come again into the same slots and every new leaf must get its return.
  task automatic leaves_across_reset(input logic [23:0] base);
    int     lost_before, waiting, covered;
    logic   waited [NumSlots];
    longint start;
    lost_before = lost_count;
    l1_in_order = 1'b1;
    l1_lat_min  = 8;
    l1_lat_max  = 8;
    tri_lat_min = 1000000;
    tri_lat_max = 1000000;
    schedule_case(0, 0, 150, 0);
    start = cycle;
    while (outstanding_leaves < LeafCredits) begin
      @(posedge clk);
      if (cycle - start > 30000) fail($sformatf("mainreset: %0d leaves outstanding, expected %0d", outstanding_leaves, LeafCredits));
    end
    clk_wait(100);
    waiting = 0;
    for (int slot = 0; slot < NumSlots; slot++) begin
      waited[slot] = leaf_waiting[slot];
      if (waited[slot]) waiting++;
    end
    if (tri_count != LeafCredits || waiting != LeafCredits)
      fail($sformatf("mainreset: %0d returns held for %0d waiting slots, expected %0d", tri_count, waiting, LeafCredits));
    @(negedge clk) rst_n = 1'b0;
    clk_wait(12);
    if (tri_count != 0) fail("mainreset: the triangle model kept leaves through rst_n");
    @(negedge clk) rst_n = 1'b1;

    // the same rays again, on their slots
    hclk_wait(8);
    reg_write(RegBase, {8'h0, base});
    tri_lat_min = 20;
    tri_lat_max = 20;
    covered = 0;
    for (int i = lost_before; i < lost_count; i++) begin
      schedule_ray(sched_bank[lost_list[i]], sched_ray[lost_list[i]], sched_tag[lost_list[i]], 0);
      if (waited[int'(sched_tag[lost_list[i]][SlotBits-1:0])]) covered++;
    end
    if (covered < LeafCredits) fail($sformatf("mainreset: only %0d rays offered again to the %0d slots whose leaves were dropped",
                                              covered, LeafCredits));
    note($sformatf("%0d leaves dropped with rst_n, %0d rays offered again", LeafCredits, lost_count - lost_before));
    set_enable(1'b1);
    wait_quiet(400000);
    if (outstanding_leaves != 0) fail($sformatf("mainreset: %0d leaves still wait for their returns", outstanding_leaves));
    reg_check(RegDropped, 32'h0);
    check_counters(1'b1, 1'b0);
  endtask

  // Reads CTRL until the main domain answers, and again later, so a write taken twice shows.
  task automatic settled_ctrl(input string what, output logic [31:0] value);
    int     index;
    longint start = cycle;
    do begin
      ahb_push(1'b0, RegCtrl, '0, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
      ahb_wait_bounded(index, what);
      if (cycle - start > 2000) fail($sformatf("%s: CTRL not readable after the reset", what));
    end while (cmd_status[index] != CmdOkay);
    value = cmd_rdata[index];
    clk_wait(40);
    access(1'b0, RegCtrl, value, 3'd2, ExpectValue);
  endtask

  // One write of CTRL.ENABLE = 1 and one rst_n pulse of 8 cycles, which falls offset clk cycles
  // after the write is queued, or before it when offset is negative.
  task automatic main_pulse_round(input int offset, input int writes, inout string outcomes);
    logic [31:0] base_value = 32'h00C0_0000 | 32'(offset & 16'hFFFF);
    logic [31:0] value;
    logic        expected;
    int          index;
    string       what = $sformatf("mainreset: offset %0d, %0d writes", offset, writes);
    reg_write(RegCtrl, 32'h0);
    reg_write(RegBase, base_value);
    if (writes == 3) reg_write(RegCmd, 32'h2);
    hclk_wait(4);
    if (offset < 0) begin
      pulse_clk_cycles = 8;
      @(negedge clk);
      clk_wait(-offset);
      @(negedge hclk);
      ahb_push(1'b1, RegCtrl, 32'h1, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    end else begin
      @(negedge hclk);
      ahb_push(1'b1, RegCtrl, 32'h1, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
      clk_wait(offset);
      pulse_clk_cycles = 8;
    end
    ahb_wait_bounded(index, what);
    while (pulse_clk_cycles != 0) @(posedge clk);
    if (cmd_status[index] != CmdOkay && cmd_status[index] != CmdError)
      fail($sformatf("%s: the CTRL write ended with status %0d", what, cmd_status[index]));
    settled_ctrl(what, value);

    // An OKAY that comes before rst_n rises belongs to a write applied before the reset, which
    // the reset undoes. A write whose address phase follows the rise is applied after it.
    if (cmd_status[index] == CmdError || cmd_end[index] < pulse_rise) expected = 1'b0;
    else if (cmd_start[index] > pulse_rise) expected = 1'b1;
    else begin
      expected = value[0];
      note($sformatf("%s: OKAY %0.3f ns after rst_n rose for an address phase %0.3f ns before, CTRL reads %0d",
                     what, cmd_end[index] - pulse_rise, pulse_rise - cmd_start[index], value[0]));
    end
    if (value != {31'h0, expected})
      fail($sformatf("%s: CTRL reads %08h after a write that got %s, expected %0d",
                     what, value, cmd_status[index] == CmdOkay ? "OKAY" : "ERROR", expected));
    if (cmd_status[index] == CmdError) outcomes = {outcomes, "E"};
    else if (cmd_start[index] > pulse_rise || cmd_end[index] < pulse_rise) outcomes = {outcomes, value[0] ? "O" : "o"};
    else outcomes = {outcomes, value[0] ? "B" : "b"};
    reg_check(RegBase, 32'h0);
    enable_known = 2;
  endtask

  task automatic fabric_pulse(input int length);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b0;
    hclk_wait(length);
    @(negedge hclk) hresetn = 1'b1;

    // Wait two edges more, because the slave's own synchronizer releases it only then.
    hclk_wait(2);
  endtask

  task automatic test_fabricreset();
    int          index, rays_before, leaves_before, dones_before, applied;
    logic [31:0] cycles_before, cycles_after, base_read;
    string       outcomes;
    load_case(0, "random");
    power_on();
    defaults();
    region_set(0, 0, case_base[0]);
    tile_setup(case_base[0]);
    l1_in_order   = 1'b0;
    l1_lat_min    = 4;
    l1_lat_max    = 60;
    schedule_case(0, 0, case_rays[0], 0);
    src_go = 1'b1;
    while (rays_done < 60) @(posedge clk);

    // hresetn asserted while a read waits for its handshake
    reg_read(RegCycles, cycles_before);
    rays_before   = fabric_rays;
    leaves_before = fabric_leaves;
    dones_before  = fabric_dones;
    ahb_push(1'b0, RegCycles, '0, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    while (cmd_status[index] < CmdData) @(posedge hclk);
    fabric_pulse(60);
    if (cmd_status[index] != CmdAbandoned) fail("fabricreset: access in progress not abandoned");
    if (fabric_leaves == leaves_before && fabric_dones == dones_before)
      fail("fabricreset: traversal stopped while hresetn was low");
    note($sformatf("while hresetn was low: %0d rays in, %0d leaves, %0d done words", fabric_rays - rays_before,
                   fabric_leaves - leaves_before, fabric_dones - dones_before));

    // registers kept, counters still counting
    reg_check(RegCtrl, 32'h1);
    reg_check(RegBase, {8'h0, case_base[0]});
    reg_read(RegCycles, cycles_after);
    if (cycles_after <= cycles_before + 100) fail("fabricreset: CYCLES lost its count");

    // a write waiting at the reset is applied whole or not at all
    clk_wait(200);
    ahb_push(1'b1, RegCtrl, 32'h1, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    while (cmd_status[index] < CmdData) @(posedge hclk);
    hclk_wait(1);
    fabric_pulse(8);
    reg_check(RegCtrl, 32'h1);
    wait_quiet(400000);
    if (shadow_visits != case_visits[0]) fail("fabricreset: visits differ from meta.hex");
    check_counters(1'b1, 1'b0);

    set_enable(1'b0);
    ahb_push(1'b1, RegBase, 32'h00A5C3E1, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    while (cmd_status[index] < CmdData) @(posedge hclk);
    hclk_wait(2);
    fabric_pulse(6);
    reg_read(RegBase, base_read);
    if (base_read != {8'h0, case_base[0]} && base_read != 32'h00A5C3E1)
      fail($sformatf("fabricreset: BASE reads %08h after a write cut by the reset", base_read));
    reg_check(RegCtrl, 32'h0);

    // hresetn at its minimum width around a write of CTRL.ENABLE, after three writes and after two
    enable_known = 2;
    for (int writes = 3; writes >= 2; writes--) begin
      outcomes = "";
      for (int offset = -16; offset <= 36; offset++) fabric_pulse_round(offset, writes, outcomes);
      note($sformatf("CTRL write with hresetn low 4 cycles from %0d to 36 clk cycles after it is queued, %0d writes before: %s",
                     -16, writes, outcomes));
    end

    // BASE write whose request meets hresetn at the synchronizers
    outcomes = "";
    for (int round = 0; round < 32; round++) late_take_round(round, outcomes);
    note($sformatf("BASE write with its request at the last hclk edge before the slave's reset, applied: %s", outcomes));
    applied = 0;
    foreach (outcomes[i]) if (outcomes[i] == "1") applied++;
    if (applied == 32) fail("fabricreset: every BASE write whose request met hresetn at the synchronizers was applied");
    set_enable(1'b0);
    finish_pass();
  endtask

  // time from t to the next rising clk edge
  function automatic realtime clk_gap(input realtime t);
    longint period = longint'(clk_low_ps + clk_high_ps);
    longint since  = (longint'(t * 1000.0 + 0.5) - longint'(clk_low_ps)) % period;
    return real'(period - since) / 1000.0;
  endfunction

  // The request of a BASE write rises at the last hclk edge before the slave sees hresetn, and
  // the next clk edge comes more than 0.75 ns later. The request and the slave's reset reach the
  // clk side at one edge, and the clk side then drops the request, unless one of the two is taken
  // an edge late. With the reset late, the write is taken after the slave has reset, so the held
  // data must still be the bus's.
  task automatic late_take_round(input int round, inout string outcomes);
    logic [31:0] old_base = 32'h00C5_0000 | 32'(round);
    logic [31:0] new_base = 32'h003A_0000 | 32'(round << 8);
    logic [31:0] read_back;
    int          index;
    string       what = $sformatf("fabricreset: late take, round %0d", round);
    reg_write(RegBase, old_base);
    hclk_wait(6);

    // address sampled two edges on, request raised three edges on, hresetn falling between the first two
    do @(posedge hclk); while (clk_gap($realtime + 7.5) < 0.75);
    @(negedge hclk);
    ahb_push(1'b1, RegBase, new_base, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    @(negedge hclk);
    pulse_hclk_cycles = 4;
    ahb_wait_bounded(index, what);
    while (pulse_hclk_cycles != 0) @(posedge hclk);
    hclk_wait(2);
    if (!cmd_made[index]) fail($sformatf("%s: the address phase was not on the bus", what));
    reg_read(RegBase, read_back);
    if (read_back != old_base && read_back != new_base)
      fail($sformatf("%s: BASE reads %08h after a write of %08h over %08h, cut by hresetn",
                     what, read_back, new_base, old_base));
    outcomes = {outcomes, read_back == new_base ? "1" : "0"};
  endtask

  // One write of CTRL.ENABLE = 1 and one hresetn pulse of 4 hclk cycles, which falls offset clk
  // cycles after the write is queued, or before it when offset is negative. Registers keep
  // their values through hresetn, and a write cut by it is applied once or not at all.
  task automatic fabric_pulse_round(input int offset, input int writes, inout string outcomes);
    logic [31:0] base_value = 32'h00B0_0000 | 32'(offset & 16'hFFFF) | 32'(writes << 12);
    logic [31:0] value;
    int          index;
    string       what = $sformatf("fabricreset: offset %0d, %0d writes", offset, writes);
    reg_write(RegCtrl, 32'h0);
    reg_write(RegBase, base_value);
    if (writes == 3) reg_write(RegCmd, 32'h2);
    hclk_wait(4);
    @(negedge clk);
    if (offset < 0) begin
      pulse_hclk_cycles = 4;
      clk_wait(-offset);
      @(negedge hclk);
      ahb_push(1'b1, RegCtrl, 32'h1, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    end else begin
      @(negedge hclk);
      ahb_push(1'b1, RegCtrl, 32'h1, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
      clk_wait(offset);
      @(negedge clk);
      pulse_hclk_cycles = 4;
    end
    ahb_wait_bounded(index, what);
    while (pulse_hclk_cycles != 0) @(posedge hclk);
    hclk_wait(2);
    reg_read(RegCtrl, value);
    case (cmd_status[index])
      CmdOkay: begin
        if (value != 32'h1) fail($sformatf("%s: CTRL reads %08h after a write that got OKAY", what, value));
        outcomes = {outcomes, "O"};
      end
      CmdAbandoned: begin
        if (!cmd_made[index] && value != 32'h0)
          fail($sformatf("%s: CTRL reads %08h after a write that never reached the bus", what, value));
        if (value != 32'h0 && value != 32'h1) fail($sformatf("%s: CTRL reads %08h", what, value));
        outcomes = {outcomes, !cmd_made[index] ? "-" : value[0] ? "A" : "a"};
      end
      default: fail($sformatf("%s: the CTRL write ended with status %0d", what, cmd_status[index]));
    endcase

    // a write cut by the reset is not taken again later
    reg_write(RegCtrl, 32'h0);
    clk_wait(40);
    reg_check(RegCtrl, 32'h0);
    reg_check(RegBase, base_value);
  endtask

  // ==========================================================================
  // Main reset against the register handshake
  // ==========================================================================

  // Inside a cast the simulator reads $realtime as a whole number of ns, so it is read into a
  // variable first.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  // A CTRL write whose request rises at the last hclk edge before the slave sees a reset, with
  // rst_n at its 8-cycle minimum. rst rises lag after an hclk edge, so the slave takes it at the
  // next edge, and the cycle after that one is longer by stretch. With ideal synchronizers a
  // stretch of 2 D brings the request to the clk side at the edge where it arms after the
  // reset, as late captures of rst_n and of the request do. From 3 D this holds for every
  // capture of the late-capture model. A write that got ERROR must leave CTRL at 0.
  task automatic race_round(input realtime stretch, input realtime lag, inout string outcomes);
    longint      period = longint'(clk_low_ps + clk_high_ps);
    longint      now, fall, rst_edge, lag_ps;
    real         jitter = hclk_jitter_ns;
    logic [31:0] value;
    int          index;
    string       what = $sformatf("resetrace: hclk cycle %0.3f ns longer", stretch);
    reg_write(RegCtrl, 32'h0);
    hclk_wait(6);
    hclk_jitter_ns = 0.0;

    // rst_n falls at a falling clk edge, and rst rises at the second rising edge after it
    @(negedge hclk);
    now      = now_ps();
    lag_ps   = longint'($rtoi(lag * 1000.0 + 0.5));
    fall     = now + 1250 + lag_ps - period - longint'(clk_low_ps);
    fall     = ((fall > now ? fall : now) / period + 1) * period;
    rst_edge = fall + period + longint'(clk_low_ps);
    hclk_hold = real'(rst_edge - lag_ps - now - 1250) / 1000.0;

    // address driven at the held edge and sampled at the next, request raised one edge later
    ahb_push(1'b1, RegCtrl, 32'h1, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    fork
      begin
        #(real'(fall - now) / 1000.0);
        rst_n = 1'b0;
        pulse_fall = $realtime;
        repeat (8) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        pulse_rise = $realtime;
      end
      begin
        while (cmd_status[index] < CmdData) @(negedge hclk);
        hclk_hold = stretch;
      end
    join
    ahb_wait_bounded(index, what);
    hclk_jitter_ns = jitter;
    settled_ctrl(what, value);

    case (cmd_status[index])
      CmdError: begin
        if (value != 32'h0) fail($sformatf("%s: CTRL reads %08h after a write that got ERROR", what, value));
        outcomes = {outcomes, "E"};
      end
      CmdOkay: begin
        if (cmd_end[index] < pulse_rise && value != 32'h0)
          fail($sformatf("%s: CTRL reads %08h after a write that got OKAY before rst_n rose", what, value));
        outcomes = {outcomes, value[0] ? "O" : "o"};
      end
      default: fail($sformatf("%s: the CTRL write ended with status %0d", what, cmd_status[index]));
    endcase
    enable_known = 2;
  endtask

  task automatic test_resetrace();
    string   outcomes = "";
    realtime lag      = 0.3;
    void'($value$plusargs("race_lag_ns=%f", lag));
    power_on();
    defaults();
    ctrl_racing  = 1'b1;
    enable_known = 2;
    for (int stretch = 0; stretch <= 3; stretch++) race_round(stretch * CrossingDelay, lag, outcomes);
    note($sformatf("CTRL write with its request at the last hclk edge before the slave sees rst, cycle after it 0 to 3 D longer: %s",
                   outcomes));
    ctrl_racing  = 1'b0;
    enable_known = 0;
    reg_check(RegCtrl, 32'h0);
    finish_pass();
  endtask

  // --------------------------------------------------------------------------
  // Reset pairs
  // --------------------------------------------------------------------------

  localparam int PairMain         = 0;
  localparam int PairLong         = 1;
  localparam int PairTwice        = 2;
  localparam int PairTwiceLong    = 3;
  localparam int PairMainFirst    = 4;
  localparam int PairFabricFirst  = 5;
  localparam int PairFabricInside = 6;
  localparam int PairMainInside   = 7;

  realtime pair_fall [2];
  realtime pair_rise [2];
  int      pair_mains  = 0;
  realtime pair_hfall  = 0.0;
  realtime pair_hrise  = 0.0;
  logic    pair_fabric = 1'b0;
  logic    pair_gap    = 1'b0;
  logic    pair_done   = 1'b0;
  int      pair_refused;
  string   pair_run = "resetpairs";
  int      pair_after;
  realtime pair_last_error;
  realtime pair_margin;

  function automatic string pair_name(input int kind, input int gap);
    case (kind)
      PairMain:         return "one rst_n pulse";
      PairLong:         return "one 24-cycle rst_n pulse";
      PairTwice:        return $sformatf("two rst_n pulses %0d cycles apart", gap);
      PairTwiceLong:    return $sformatf("two rst_n pulses %0d cycles apart, the second of 24 cycles", gap);
      PairMainFirst:    return "rst_n, then hresetn until after it";
      PairFabricFirst:  return "hresetn, then rst_n until after it";
      PairFabricInside: return "hresetn inside a 32-cycle rst_n";
      default:          return "rst_n inside an 8-cycle hresetn";
    endcase
  endfunction

  task automatic pair_main_pulse(input int cycles);
    @(negedge clk) rst_n = 1'b0;
    pair_fall[pair_mains] = $realtime;
    repeat (cycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    pair_rise[pair_mains] = $realtime;
    pair_mains++;
  endtask

  task automatic pair_fabric_pulse(input int edges);
    @(negedge hclk) hresetn = 1'b0;
    pair_hfall  = $realtime;
    pair_fabric = 1'b1;
    repeat (edges) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;
    pair_hrise = $realtime;
  endtask

  task automatic pair_pattern(input int kind, input int gap);
    case (kind)
      PairMain: pair_main_pulse(8);
      PairLong: pair_main_pulse(24);
      PairTwice, PairTwiceLong: begin
        pair_main_pulse(8);
        pair_gap = 1'b1;
        repeat (gap - 1) @(posedge clk);
        pair_main_pulse(kind == PairTwice ? 8 : 24);
      end
      PairMainFirst: fork
        pair_main_pulse(8);
        begin
          clk_wait(4);
          pair_fabric_pulse(6);
        end
      join
      PairFabricFirst: fork
        pair_fabric_pulse(4);
        begin
          hclk_wait(2);
          pair_main_pulse(8);
        end
      join
      PairFabricInside: fork
        pair_main_pulse(32);
        begin
          clk_wait(2);
          pair_fabric_pulse(4);
        end
      join
      default: fork
        pair_fabric_pulse(8);
        begin
          hclk_wait(2);
          pair_main_pulse(8);
        end
      join
    endcase
  endtask

  function automatic string access_kind(input logic write);
    if (write) return "write";
    return "read";
  endfunction

  // an access that ends with OKAY, ERROR or abandoned within 120 clk cycles
  task automatic pair_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                             input string what, output int index);
    longint start = cycle;
    ahb_push(write, addr, data, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    while (cmd_status[index] < CmdOkay) begin
      @(posedge hclk);
      if (cycle - start > 120)
        fail($sformatf("%s: %s of %s lost, status %0d after %0d clk cycles", what, access_kind(write),
                       reg_name(addr), cmd_status[index], cycle - start));
    end
  endtask

  // Latest time at which the slave may still answer ERROR for the resets of the round. rst
  // rises at most 2 Tc + D after rst_n falls, so 6 Tc - D or more before an 8-cycle rst_n
  // rises, and the slave answers ERROR for at most 5 Tc + 6 Th + 3 D after rst rises. A reset
  // that comes while the confirmation of the last one is still seen is owed, and its handshake
  // starts only when the clk side sees that confirmation fall. The last crossing_reset fell at
  // the latest where rst rose, so the slave answers ERROR for at most 7 Tc + 9 Th + 5 D after
  // rst rises. After a fabric reset the slave needs its own release and one confirmation.
  function automatic realtime pair_window_end(input realtime hclk_max);
    realtime tc = real'(clk_low_ps + clk_high_ps) / 1000.0;
    realtime d  = CrossingDelay;
    realtime latest = 0.0;
    for (int p = 0; p < pair_mains; p++)
      if (pair_rise[p] - tc + 6 * hclk_max + 4 * d > latest) latest = pair_rise[p] - tc + 6 * hclk_max + 4 * d;
    if (pair_mains > 1 && pair_rise[1] + tc + 9 * hclk_max + 6 * d > latest)
      latest = pair_rise[1] + tc + 9 * hclk_max + 6 * d;
    if (pair_fabric && pair_hrise + 3 * tc + 5 * hclk_max + 3 * d > latest)
      latest = pair_hrise + 3 * tc + 5 * hclk_max + 3 * d;
    return latest;
  endfunction

  // One round: BASE written, an access in flight when the resets begin, ID reads through them,
  // a write of BASE as soon as they end, and BASE read until the main side answers and again
  // later. Each write carries its own value, so a read shows which write was applied.
  task automatic pair_round(input int kind, input int gap, input logic write_first, input int offset, input int round,
                            inout string outcomes);
    logic [31:0] base_before = 32'h0040_0000 | 32'(round << 4);
    logic [31:0] first_value = base_before | 32'h1;
    logic [31:0] gap_value   = base_before | 32'h2;
    logic [31:0] last_value  = base_before | 32'h3;
    string       what = $sformatf("%s: %s, %s %0d clk cycles ahead", pair_run, pair_name(kind, gap),
                                  access_kind(write_first), offset);
    realtime     hclk_max = 2.5 + hclk_jitter_ns;
    realtime     tc = real'(clk_low_ps + clk_high_ps) / 1000.0;
    realtime     seen_lag, window_end, at;
    logic [31:0] latest, allowed_after;
    realtime     latest_at, latest_end;
    logic        may_be_zero, must_be_zero, gap_sent;
    int          first, index, last_write, final_read;
    longint      start;

    reg_write(RegBase, base_before);
    hclk_wait(4);
    pair_mains  = 0;
    pair_fabric = 1'b0;
    pair_gap    = 1'b0;
    pair_done   = 1'b0;
    gap_sent    = 1'b0;
    first       = cmd_count;

    fork
      begin
        clk_wait(offset);
        pair_pattern(kind, gap);
        pair_done = 1'b1;
      end
      begin
        pair_access(write_first, RegBase, first_value, what, index);
        while (!pair_done) begin
          if (pair_gap && !gap_sent) begin
            pair_access(!write_first, RegBase, gap_value, what, index);
            gap_sent = 1'b1;
          end else begin
            pair_access(1'b0, RegId, '0, what, index);
          end
        end
      end
    join

    // first access after the last reset, then BASE once the main side answers
    pair_access(1'b1, RegBase, last_value, what, last_write);
    start = cycle;
    do begin
      pair_access(1'b0, RegBase, '0, what, final_read);
      if (cycle - start > 400) fail($sformatf("%s: BASE still refused 400 clk cycles after the resets", what));
    end while (cmd_status[final_read] != CmdOkay);
    clk_wait(40);
    pair_access(1'b0, RegBase, '0, what, index);
    if (cmd_status[index] != CmdOkay) fail($sformatf("%s: BASE read got ERROR 40 clk cycles after another got OKAY", what));

    // ERROR from the time the slave must see each main reset to its end, and none after the
    // window. The slave may see a reset at the minimum width only after rst_n has risen, so
    // the longer pulses are the ones that test the first rule.
    seen_lag   = 3 * tc + 2 * hclk_max + 2 * CrossingDelay;
    window_end = pair_window_end(hclk_max);
    for (int i = first; i < cmd_count; i++) begin
      if (!cmd_made[i] || (cmd_status[i] != CmdOkay && cmd_status[i] != CmdError)) continue;
      at = cmd_start[i];
      for (int p = 0; p < pair_mains; p++) begin
        if (at > pair_fall[p] + seen_lag && at < pair_rise[p]) pair_refused++;
        if (cmd_status[i] == CmdOkay && at > pair_fall[p] + seen_lag && at < pair_rise[p])
          fail($sformatf("%s: %s of %s sampled %0.3f ns after rst_n fell got OKAY, the slave sees the reset within %0.3f ns",
                         what, access_kind(cmd_write[i]), reg_name(cmd_addr[i]), at - pair_fall[p], seen_lag));
      end
      if (at > window_end) pair_after++;
      if (cmd_status[i] == CmdError && at - pair_rise[pair_mains - 1] > pair_last_error) begin
        pair_last_error = at - pair_rise[pair_mains - 1];
        pair_margin     = window_end - at;
      end
      if (cmd_status[i] == CmdError && at > window_end)
        fail($sformatf("%s: %s of %s sampled %0.3f ns after the resets got ERROR, %0.3f ns after the last window",
                       what, access_kind(cmd_write[i]), reg_name(cmd_addr[i]), at - pair_rise[pair_mains - 1],
                       at - window_end));
    end

    // Reads give the value of the last write applied, or 0 after a main reset. A write that
    // got ERROR, or that a main reset overtook, never shows.
    latest     = base_before;
    latest_at  = 0.0;
    latest_end = 0.0;
    allowed_after = 32'h0;
    for (int i = first; i < cmd_count; i++) begin
      if (cmd_addr[i] != RegBase) continue;
      if (cmd_write[i]) begin
        if (cmd_status[i] == CmdOkay || (cmd_status[i] == CmdAbandoned && cmd_made[i])) begin
          if (cmd_status[i] == CmdOkay) begin
            latest     = cmd_wdata[i];
            latest_at  = cmd_start[i];
            latest_end = cmd_end[i];
          end
          if (cmd_start[i] > pair_rise[pair_mains - 1]) allowed_after = cmd_wdata[i];
        end
        continue;
      end
      if (cmd_status[i] != CmdOkay) continue;
      may_be_zero  = 1'b0;
      must_be_zero = 1'b0;
      for (int p = 0; p < pair_mains; p++) begin
        if (pair_fall[p] < cmd_start[i] && pair_rise[p] > latest_at) may_be_zero = 1'b1;
        if (pair_fall[p] > latest_end && pair_rise[p] < cmd_start[i]) must_be_zero = 1'b1;
      end
      if (!(cmd_rdata[i] == latest && !must_be_zero) && !(may_be_zero && cmd_rdata[i] == 32'h0)
          && !(i >= final_read && cmd_rdata[i] == allowed_after))
        fail($sformatf("%s: BASE reads %08h %0.3f ns after the first rst_n fell, expected %s", what, cmd_rdata[i],
                       cmd_start[i] - pair_fall[0], must_be_zero ? "0" : may_be_zero ? $sformatf("%08h or 0", latest)
                                                                                     : $sformatf("%08h", latest)));
    end
    if (cmd_status[last_write] == CmdOkay && cmd_rdata[final_read] != last_value)
      fail($sformatf("%s: BASE reads %08h after the first write after the resets got OKAY", what, cmd_rdata[final_read]));

    outcomes = {outcomes, cmd_status[last_write] == CmdOkay ? "O" : "E"};
  endtask

  task automatic test_resetpairs();
    int    round = 0;
    int    gaps [3] = '{1, 4, 12};
    int    gap;
    string outcomes;
    power_on();
    defaults();
    for (int kind = PairMain; kind <= PairMainInside; kind++) begin
      for (int variant = 0; variant < (kind == PairTwice ? 3 : 1); variant++) begin
        gap             = kind == PairTwiceLong ? 4 : gaps[variant];
        outcomes        = "";
        pair_refused    = 0;
        pair_after      = 0;
        pair_last_error = 0.0;
        pair_margin     = 0.0;
        for (int write_first = 1; write_first >= 0; write_first--)
          for (int offset = 0; offset <= 12; offset += 3) begin
            pair_round(kind, gap, 1'(write_first), offset, round, outcomes);
            round++;
          end
        note($sformatf("%s, write and read from 0 to 12 clk cycles ahead, first write after: %s", pair_name(kind, gap), outcomes));
        note($sformatf("%0d accesses inside a reset got ERROR, %0d after the window OKAY, the last ERROR %0.3f ns after rst_n rose",
                       pair_refused, pair_after, pair_last_error));
        note($sformatf("and %0.3f ns before the window ends", pair_margin));
      end
    end
    reg_check(RegCtrl, 32'h0);
    finish_pass();
  endtask

  // A second rst_n pulse of 24 cycles, 4 to 6 cycles after the first rises, so that it comes
  // while the first one's confirmation is still seen and its handshake is owed. A write or a read
  // of BASE is in flight when the first begins, and ID reads run through both. For the mainreset
  // run.
  task automatic owed_pair_rounds();
    string outcomes;
    int    round = 0;
    pair_run     = "mainreset";
    pair_refused = 0;
    for (int gap = 4; gap <= 6; gap++) begin
      outcomes = "";
      for (int write_first = 1; write_first >= 0; write_first--)
        for (int offset = 0; offset <= 12; offset += 3) begin
          pair_round(PairTwiceLong, gap, 1'(write_first), offset, round, outcomes);
          round++;
        end
      note($sformatf("%s, write and read from 0 to 12 clk cycles ahead, first write after: %s",
                     pair_name(PairTwiceLong, gap), outcomes));
    end
    note($sformatf("%0d accesses inside a reset got ERROR", pair_refused));
    if (pair_refused == 0) fail("mainreset: no access came inside the second reset");
  endtask

  // --------------------------------------------------------------------------
  // Owed resets
  // --------------------------------------------------------------------------

  // Holds the next hclk edge until phase after a clk edge, less than one clk period later.
  task automatic owed_align(input realtime phase);
    longint period = longint'(clk_low_ps + clk_high_ps);
    longint clk_edge, now, target;
    @(posedge clk);
    clk_edge = now_ps();
    @(negedge hclk);
    now    = now_ps();
    target = clk_edge + longint'($rtoi(phase * 1000.0 + 0.5));
    while (target < now + 1250) target += period;
    hclk_hold = real'(target - now - 1250) / 1000.0;
  endtask

  // rst_n low for 24 cycles and, gap cycles after it rises, for the minimum of 8, with a BASE
  // write whose address phase is sampled at hclk edge write_at. Edges are counted from the hclk
  // edge that owed_align places: clk edges for rst_n and for the lengthened clk cycle, hclk edges
  // for hresetn, the hclk hold and the write. BASE is then written and read until six accesses
  // get OKAY, each write with its own value, so that a write applied after ERROR or an access
  // that ends on another's acknowledge shows in a read.
  task automatic owed_round(input string what, input realtime phase, input int gap, input int fabric_at,
                            input int stretch_at, input realtime stretch, input int hold_at, input realtime hold,
                            input int write_at, input int round, inout string outcomes);
    logic [31:0] base_before = 32'h00D0_0000 | 32'(round << 8);
    logic [31:0] write_value = base_before | 32'h11;
    logic [31:0] expected;
    logic        waited = 1'b0;
    realtime     sampled_at, released;
    real         jitter = hclk_jitter_ns;
    int          index, okay;

    reg_write(RegBase, base_before);
    hclk_wait(6);
    hclk_jitter_ns = 0.0;
    owed_align(phase);

    fork
      begin : main_resets
        @(posedge hclk);
        repeat (3) @(posedge clk);
        @(negedge clk) rst_n = 1'b0;
        repeat (24) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        repeat (gap) @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        released = $realtime;
      end
      begin : clk_stretch
        @(posedge hclk);
        if (stretch > 0.0) begin
          repeat (stretch_at - 1) @(posedge clk);
          clk_hold = stretch;
        end
      end
      begin : fabric_reset
        @(posedge hclk);
        if (fabric_at >= 0) begin
          repeat (fabric_at) @(posedge hclk);
          @(negedge hclk) hresetn = 1'b0;
          repeat (4) @(posedge hclk);
          @(negedge hclk) hresetn = 1'b1;
        end
      end
      begin : hclk_edges
        @(posedge hclk);
        repeat (hold_at - 1) @(posedge hclk);
        hclk_hold = hold;
        repeat (write_at - hold_at + 1) @(posedge hclk);
        sampled_at = $realtime;
      end

      // accepted when the slave answers the address phase with a wait state
      begin : write
        @(posedge hclk);
        repeat (write_at - 2) @(posedge hclk);
        @(negedge hclk);
        ahb_push(1'b1, RegBase, write_value, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
        do begin
          @(negedge hclk);
          if (cmd_status[index] == CmdData && !ahb_hreadyout && !ahb_hresp) waited = 1'b1;
        end while (cmd_status[index] < CmdOkay);
      end
    join
    hclk_jitter_ns = jitter;
    if (cmd_status[index] != CmdOkay && cmd_status[index] != CmdError)
      fail($sformatf("%s: the BASE write ended with status %0d", what, cmd_status[index]));
    if (cmd_start[index] != sampled_at)
      fail($sformatf("%s: the address phase of the BASE write came at %0.3f ns, not at hclk edge %0d",
                     what, cmd_start[index], write_at));
    if (cmd_start[index] < released)
      fail($sformatf("%s: the address phase of the BASE write came %0.3f ns before rst_n rose", what,
                     released - cmd_start[index]));

    // the resets cleared BASE
    expected = 32'h0;
    if (cmd_status[index] == CmdOkay) expected = write_value;
    okay = 0;
    for (int count = 0; okay < 6; count++) begin
      if (count > 60) fail($sformatf("%s: BASE refused 60 accesses after the resets", what));
      owed_access(count % 3 == 2, base_before | 32'(count + 32), what, write_value, expected, okay);
    end
    clk_wait(40);
    owed_access(1'b0, 32'h0, what, write_value, expected, okay);
    if (okay != 7) fail($sformatf("%s: BASE read got ERROR 40 clk cycles after others got OKAY", what));
    outcomes = {outcomes, cmd_status[index] == CmdOkay ? "O" : waited ? "E" : "e"};
  endtask

  task automatic owed_access(input logic write, input logic [31:0] data, input string what, input logic [31:0] refused,
                             inout logic [31:0] expected, inout int okay);
    int index;
    ahb_push(write, RegBase, data, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    ahb_wait_bounded(index, what);
    if (cmd_status[index] != CmdOkay) return;
    okay++;
    if (write) expected = data;
    else if (cmd_rdata[index] != expected)
      fail($sformatf("%s: BASE reads %08h, expected %08h%s", what, cmd_rdata[index], expected,
                     cmd_rdata[index] == refused ? ", the value of the write that got ERROR" : ""));
  endtask

  task automatic test_resetowed();
    string outcomes = "";
    power_on();
    defaults();

    // The second rst_n falls two cycles after the first rises, so the slave sees the gap at one
    // hclk edge and the second crossing reset is owed. The hclk edge after the next one is held
    // by 4 D, which stands for late captures, so that the slave also sees rst fall before the
    // owed crossing_reset rises. The write is accepted in that second gap. It must get ERROR and
    // not be applied, since a confirmation of rst alone does not confirm crossing_reset.
    for (int round = 0; round < 3; round++)
      owed_round(.what($sformatf("resetowed: rst_n again 2 cycles after it rose, phase %0.2f ns", 0.2 + 0.25 * round)),
                 .phase(0.2 + 0.25 * round), .gap(2), .fabric_at(-1), .stretch_at(0), .stretch(0.0), .hold_at(13),
                 .hold(4 * CrossingDelay), .write_at(15), .round(round), .outcomes(outcomes));

    // hresetn is low for its minimum of 4 cycles as rst falls. A slave whose reset_confirm is
    // cleared by hresetn confirms again after it on a view of crossing_reset that predates the
    // fall, and the clk cycle after rst falls is lengthened by 4.5 ns, a late capture of the
    // cleared confirmation, so that crossing_reset falls before that view changes. The cleared
    // confirmation then lets the owed crossing_reset of the second rst_n rise and the stale one
    // end it, while the write is accepted in the gap. The 5 ns hold keeps the stale confirmation
    // up until the second rst falls. At the nominal clk period the clear is seen within 2 Tc,
    // too early for the case.
    for (int round = 0; round < 3; round++)
      owed_round(.what($sformatf("resetowed: hresetn as rst falls, rst_n again 6 cycles later, phase %0.2f ns",
                                 0.1 + 0.3 * round)),
                 .phase(0.1 + 0.3 * round), .gap(6), .fabric_at(7), .stretch_at(30), .stretch(4.5), .hold_at(15),
                 .hold(5.0), .write_at(15), .round(3 + round), .outcomes(outcomes));
    note($sformatf("BASE write between two rst_n pulses, three phases alone and three with hresetn as the first ends: %s",
                   outcomes));
    finish_pass();
  endtask

  task automatic test_idle();
    logic [31:0] passes_before, passes_after, fills_before;
    logic [23:0] base_copy = 24'h7F0000;
    longint      start;
    int          last;
    load_case(0, "directed");
    load_case(1, "random");
    power_on();
    defaults();
    region_set(0, 0, case_base[0]);
    tile_setup(case_base[0]);
    schedule_case(0, 0, case_rays[0], 0);
    src_go = 1'b1;
    wait_quiet(100000);

    // the last done word held across a long wait
    done_hold = 1'b1;
    last = 0;
    for (int ray = 1; ray < case_rays[0]; ray++) if (ray_leaves[ray] > ray_leaves[last]) last = ray;
    schedule_ray(0, last, case_tag(0, last), 0);
    start = cycle;
    while (!ray_done_valid) begin
      @(posedge clk);
      if (cycle - start > 20000) fail("idle: the held ray never retired");
    end
    progress_limit = 0;
    clk_wait(200);
    check_status_resident();
    clk_wait(2500);
    if (!ray_done_valid || rays_active() != 1) fail("idle: done word lost while ray_done_ready was low");
    done_hold = 1'b0;
    progress_limit = 4000;
    wait_quiet(10000);

    // long idle with the tile enabled
    reg_read(RegPasses, passes_before);
    check_cycles_over(2500);
    reg_read(RegPasses, passes_after);
    if (passes_after != passes_before) fail("idle: passes issued with no ray in the tile");

    // wake-up, a ray offered in the first cycle after each gap
    src_serial = 1'b1;
    for (int gap = 0; gap < 12; gap++)
      schedule_ray(0, gap % case_rays[0], case_tag(0, gap % case_rays[0]), gap < 8 ? gap : gap * 37);
    wait_quiet(100000);

    // cold wake-up, stray fill and hit return while idle
    reg_read(RegFills, fills_before);
    l1_inject(case_base[0] + 24'h00F000);
    clk_wait(50);
    reg_check(RegFills, fills_before);
    tri_push({6'h0, 1'b0, 1'b0, 32'h0, 8'd77}, 0, 1'b1);
    clk_wait(20);
    reg_write(RegCmd, 32'h1);
    clk_wait(300);
    first_req_addr  = case_base[0];
    first_req_armed = 1'b1;
    schedule_case(0, 0, case_rays[0], 0);
    wait_quiet(100000);
    if (first_req_armed) fail("idle: no fill request after INVALIDATE");
    src_serial = 1'b0;
    check_counters(1'b1, 1'b0);

    // another tree in memory at the same base, INVALIDATE with the fetch gate closed
    clk_wait(60);
    region_on[0] = 1'b0;
    region_set(1, 1, case_base[0]);
    reg_write(RegCmd, 32'h1);
    first_req_addr  = case_base[0];
    first_req_armed = 1'b1;
    schedule_case(1, 0, 128, 0);
    wait_quiet(100000);
    if (first_req_armed) fail("idle: no fill request for the new root after INVALIDATE");
    check_counters(1'b1, 1'b0);

    // a copy of the first tree at a new base, BASE written with the tile idle
    clk_wait(60);
    set_enable(1'b0);
    region_set(0, 0, base_copy);
    reg_write(RegBase, {8'h0, base_copy});
    reg_check(RegBase, {8'h0, base_copy});
    first_req_addr  = base_copy;
    first_req_armed = 1'b1;
    set_enable(1'b1);
    schedule_case(0, 0, case_rays[0], 0);
    wait_quiet(100000);
    if (first_req_armed) fail("idle: no fill request for the root at the new base");
    check_counters(1'b1, 1'b0);
    finish_pass();
  endtask

  task automatic test_regs();
    logic [31:0] data, visits_before;
    logic [23:0] skip;
    int          index, second, term_ray;
    logic [11:0] unmapped [8] = '{12'h034, 12'h038, 12'h040, 12'h07C, 12'h400, 12'hFFC, 12'h002, 12'h00D};
    load_case(0, "directed");
    power_on();
    defaults();
    region_set(0, 0, case_base[0]);

    // reset values, and a read of CMD is refused
    check_reset_values();
    expect_error(1'b0, RegCmd, '0, 3'd2);

    // CTRL and BASE hold only their fields
    reg_write(RegCtrl, 32'hFFFF_FFFE);
    reg_check(RegCtrl, 32'h0);
    reg_write(RegBase, 32'hFFFF_FFFF);
    reg_check(RegBase, 32'h00FF_FFFF);
    reg_write(RegBase, 32'h5AA5_A55A);
    reg_check(RegBase, 32'h00A5_A55A);
    reg_write(RegBase, 32'h0000_0000);
    reg_check(RegBase, 32'h0);

    // writes to read-only registers are refused
    for (logic [11:0] addr = RegStatus; addr <= RegDropped; addr += 12'h4) begin
      expect_error(1'b1, addr, 32'hFFFF_FFFF, 3'd2);
      reg_check(addr, 32'h0);
    end
    expect_error(1'b1, RegId, 32'h0, 3'd2);
    reg_check(RegId, IdValue);

    // ERROR for unmapped addresses and other sizes, with no effect
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], '0, 3'd2);
      expect_error(1'b1, unmapped[i], 32'h1, 3'd2);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1'b1, RegCtrl, 32'h1, 3'(size));
      expect_error(1'b1, RegBase, 32'h0012_3456, 3'(size));
      expect_error(1'b0, RegId, '0, 3'(size));
      expect_error(1'b0, RegCtrl, '0, 3'(size));
    end
    reg_check(RegCtrl, 32'h0);
    reg_check(RegBase, 32'h0);

    // transfers the slave must not take
    ahb_push(1'b1, RegCtrl, 32'h1, 3'd2, TransNonseq, 1'b0, 1'b0, 0, index);
    ahb_wait(index);
    ahb_push(1'b1, RegCtrl, 32'h1, 3'd2, TransIdle, 1'b1, 1'b0, 0, index);
    ahb_wait(index);
    ahb_push(1'b1, RegBase, 32'h1, 3'd2, TransBusy, 1'b1, 1'b0, 0, index);
    ahb_wait(index);
    hclk_wait(8);
    reg_check(RegCtrl, 32'h0);
    reg_check(RegBase, 32'h0);

    // address phase held by another slave's wait states, then taken once
    ahb_push(1'b1, RegBase, 32'h0000_0C0D, 3'd2, TransNonseq, 1'b1, 1'b0, 6, index);
    ahb_wait(index);
    if (cmd_status[index] != CmdOkay) fail("regs: write held by hready not taken");
    reg_check(RegBase, 32'h0000_0C0D);

    // back-to-back transfers, and SEQ taken as a transfer
    ahb_push(1'b1, RegBase, 32'h0000_1234, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    ahb_push(1'b0, RegBase, '0, 3'd2, TransNonseq, 1'b1, 1'b1, 0, second);
    ahb_wait(second);
    if (cmd_status[index] != CmdOkay || cmd_status[second] != CmdOkay || cmd_rdata[second] != 32'h1234)
      fail($sformatf("regs: pipelined write and read of BASE gave %0d, %0d, %08h", cmd_status[index], cmd_status[second], cmd_rdata[second]));
    ahb_push(1'b0, RegBase, '0, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    ahb_push(1'b0, RegStatus, '0, 3'd2, TransSeq, 1'b1, 1'b1, 0, second);
    ahb_wait(second);
    if (cmd_status[second] != CmdOkay || cmd_rdata[index] != 32'h1234 || cmd_rdata[second] != 32'h0)
      fail($sformatf("regs: burst read of BASE and STATUS gave %08h, %08h", cmd_rdata[index], cmd_rdata[second]));
    ahb_push(1'b0, RegId, '0, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
    ahb_push(1'b1, 12'h044, 32'h1, 3'd2, TransNonseq, 1'b1, 1'b1, 0, second);
    ahb_push(1'b0, RegBase, '0, 3'd2, TransNonseq, 1'b1, 1'b1, 0, second);
    ahb_wait(second);
    if (cmd_rdata[index] != IdValue || cmd_status[second - 1] != CmdError || cmd_rdata[second] != 32'h1234)
      fail("regs: pipelined ID read, unmapped write and BASE read gave wrong results");

    // CYCLES counts only while enabled
    reg_check(RegCycles, 32'h0);
    clk_wait(100);
    reg_check(RegCycles, 32'h0);
    tile_setup(case_base[0]);
    check_cycles_over(500);
    expect_error(1'b1, RegBase, 32'h0000_0001, 3'd2);
    reg_check(RegBase, {8'h0, case_base[0]});

    // counters against known traffic, with stray hit returns to empty slots
    src_go = 1'b1;
    schedule_case(0, 0, case_rays[0], 0);
    for (int i = 0; i < 3; i++) tri_push({6'h0, 1'b0, 1'b0, 32'h4000_0000, 8'(100 + i)}, 50 + i * 40, 1'b1);
    wait_quiet(100000);
    if (shadow_visits != case_visits[0]) fail("regs: visits differ from meta.hex");
    check_counters(1'b1, 1'b1);

    // clearing while enabled and while disabled
    reg_write(RegCmd, 32'h2);
    reg_read(RegCycles, data);
    if (data > 200) fail($sformatf("regs: CYCLES reads %0d just after CLEAR_COUNTERS", data));
    for (logic [11:0] addr = RegVisits; addr <= RegDropped; addr += 12'h4) reg_check(addr, 32'h0);
    set_enable(1'b0);
    reg_write(RegCmd, 32'h2);
    clk_wait(50);
    reg_check(RegCycles, 32'h0);
    zero_shadows();

    // a warm rerun needs no fill, CMD writes of 0 and refused reads of CMD do nothing
    set_enable(1'b1);
    schedule_case(0, 0, case_rays[0], 0);
    wait_quiet(100000);
    reg_check(RegMisses, 32'h0);
    reg_check(RegFills, 32'h0);
    reg_read(RegVisits, visits_before);
    reg_write(RegCmd, 32'h0);
    expect_error(1'b0, RegCmd, '0, 3'd2);
    reg_check(RegVisits, visits_before);
    check_counters(1'b1, 1'b1);

    // INVALIDATE alone empties the cache and keeps the counts
    reg_write(RegCmd, 32'h1);
    reg_check(RegVisits, visits_before);
    first_req_addr  = case_base[0];
    first_req_armed = 1'b1;
    schedule_case(0, 0, case_rays[0], 0);
    wait_quiet(100000);
    if (first_req_armed) fail("regs: no fill request after INVALIDATE");
    check_counters(1'b1, 1'b1);

    // both commands in one write
    reg_write(RegCmd, 32'h3);
    zero_shadows();
    for (logic [11:0] addr = RegVisits; addr <= RegDropped; addr += 12'h4) reg_check(addr, 32'h0);
    first_req_armed = 1'b1;
    tri_lat_min = 1500;
    tri_lat_max = 1500;
    schedule_case(0, 0, case_rays[0], 0);

    // stopped with rays resident: nothing issued, nothing counted
    clk_wait(400);
    progress_limit = 0;
    set_enable(1'b0);
    clk_wait(100);
    if (rays_active() == 0) fail("regs: no ray resident when the tile was stopped");
    check_status_resident();
    check_counters_frozen(100);
    check_status_resident();
    progress_limit = 4000;
    set_enable(1'b1);
    wait_quiet(100000);
    if (first_req_armed) fail("regs: no fill request after INVALIDATE and CLEAR_COUNTERS");
    check_counters(1'b1, 1'b0);

    // BUSY clear and BASE taken with a fill outstanding and every slot empty
    term_ray = find_term_ray(0, skip);
    if (term_ray < 0) fail("regs: no directed ray ends on a term return at a leaf with a skip link");
    reg_write(RegCmd, 32'h1);
    tri_lat_min     = 20;
    tri_lat_max     = 20;
    l1_lat_min      = 10;
    l1_lat_max      = 10;
    l1_hold_on_term = 1'b1;
    schedule_ray(0, term_ray, case_tag(0, term_ray), 0);
    wait_rays(20000);
    clk_wait(60);
    l1_hold_on_term = 1'b0;
    l1_hold_new     = 1'b0;
    if (pending_held() != 1)
      fail($sformatf("regs: %0d fills held after ray %0d retired on a term return, expected one", pending_held(), term_ray));
    reg_check(RegStatus, 32'h0);
    clk_wait(200);
    reg_check(RegStatus, 32'h0);
    set_enable(1'b0);
    for (int i = 0; i < MaxPending; i++) if (pend_valid[i]) pend_oldgen[i] = 1'b1;
    reg_write(RegBase, 32'h0000_0100);
    reg_check(RegBase, 32'h0000_0100);
    reg_write(RegBase, {8'h0, case_base[0]});
    l1_release();
    set_enable(1'b1);
    wait_quiet(20000);
    check_counters(1'b1, 1'b0);
    reg_check(RegId, IdValue);
    finish_pass();
  endtask

  task automatic test_workload();
    logic [31:0] visits_start, cycles_start, visits_end, cycles_end, status;
    real         load_start, load_end, idle_start, idle_end, ratio;
    int          resident_min, stop_pos;
    longint      resident_sum, window_start, start;
    load_case(0, "workload");
    power_on();
    defaults();
    region_set(0, 0, case_base[0]);
    tile_setup(case_base[0]);
    schedule_case(0, 0, case_rays[0], 0);
    src_go = 1'b1;

    // warm-up until the tree is in the cache
    start = cycle;
    while (cycle - last_request_cycle < 500 || rays_active() < NumSlots / 2) begin
      @(posedge clk);
      if (cycle - start > 20000) fail("workload: fill requests never stopped during the warm-up");
    end

    // loaded window
    load_start = $realtime;
    reg_read(RegVisits, visits_start);
    reg_read(RegCycles, cycles_start);
    resident_min = NumSlots;
    resident_sum = 0;
    window_start = cycle;
    while (cycle - window_start < 2250) begin
      @(posedge clk);
      resident_sum += rays_active();
      if (rays_active() < resident_min) resident_min = rays_active();
    end
    reg_read(RegVisits, visits_end);
    reg_read(RegCycles, cycles_end);
    load_end = $realtime;
    ratio = real'(visits_end - visits_start) / real'(cycles_end - cycles_start);
    note($sformatf("loaded window: %0d visits in %0d cycles, %0d to %0d rays resident (mean %0.1f)",
                   visits_end - visits_start, cycles_end - cycles_start, resident_min, NumSlots,
                   real'(resident_sum) / 2250.0));

    // drain, then idle with every slot empty
    src_go = 1'b0;
    if (src_offering) stop_pos = src_pos + 1;
    else stop_pos = src_pos;
    sched_count = stop_pos;
    wait_quiet(400000);
    idle_start = $realtime;
    clk_wait(2600);
    idle_end = $realtime;
    reg_read(RegStatus, status);
    if (status != 32'h0) fail("workload: tile not idle after the drain");
    check_counters(1'b1, 1'b0);

    $display("FIGURE visits_per_cycle %0.4f", ratio);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    if (ratio < 0.9) fail($sformatf("workload: %0.4f visits per cycle, expected at least 0.9", ratio));
    finish_pass();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    logic [31:0] seed = 32'h0;
    real         limit_us = 1000.0;

    for (int slot = 0; slot < NumSlots; slot++) begin
      slot_count[slot]   = 0;
      leaf_waiting[slot] = 1'b0;
      hold_final[slot]   = 1'b0;
    end
    for (int i = 0; i < MaxPending; i++) begin
      pend_valid[i]    = 1'b0;
      pend_held[i]     = 1'b0;
      pend_injected[i] = 1'b0;
      pend_oldgen[i]   = 1'b0;
    end
    for (int i = 0; i < MaxAnswerQ; i++) begin
      tri_valid[i] = 1'b0;
      tri_held[i]  = 1'b0;
    end
    for (int line = 0; line < 256; line++) begin
      line_known[line][0] = 1'b0;
      line_known[line][1] = 1'b0;
    end
    region_on[0] = 1'b0;
    region_on[1] = 1'b0;
    zero_shadows();

    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    for (int i = 0; i < test_name.len(); i++) seed = xorshift(seed ^ 32'(test_name[i]) ^ 32'h9E37_79B9);
    rng_clk  ^= seed;
    rng_hclk ^= seed << 1;
    rng_seq  ^= seed >> 1;
    if (rng_clk == 0) rng_clk = 32'h1;
    if (rng_hclk == 0) rng_hclk = 32'h2;
    if (rng_seq == 0) rng_seq = 32'h3;
    void'($value$plusargs("limit_us=%f", limit_us));

    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, limit_us));
      end
    join_none

    note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
    case (test_name)
      "directed":    test_directed();
      "random":      test_random();
      "stalls":      test_stalls();
      "thrash":      test_thrash();
      "hits":        test_hits();
      "reuse":       test_reuse();
      "rebase":      test_rebase();
      "mainreset":   test_mainreset();
      "fabricreset": test_fabricreset();
      "idle":        test_idle();
      "regs":        test_regs();
      "workload":    test_workload();
      "resetrace":   test_resetrace();
      "resetpairs":  test_resetpairs();
      "resetowed":   test_resetowed();
      default:       fail({"unknown test ", test_name});
    endcase
  end

endmodule
