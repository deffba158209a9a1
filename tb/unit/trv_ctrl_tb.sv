// ============================================================================
// trv_ctrl_tb.sv : unit testbench of the control unit
// ============================================================================

module trv_ctrl_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks and constants
  // ==========================================================================

  localparam int          NumSlots    = 128;
  localparam int          ClkHigh     = 444;
  localparam int          ClkLow      = 445;
  localparam int          ClkPeriod   = ClkHigh + ClkLow;
  localparam int          HclkHalf    = 1250;
  localparam int          HclkPeriod  = 2 * HclkHalf;
  localparam int          HclkOffset  = 317;
  localparam int          Skew        = 10;
  localparam int          MaxOps      = 64;
  localparam int          WaitLimit   = 60;
  localparam logic [31:0] IdValue     = {16'h5452, 7'd0, 9'(NumSlots)};

  localparam logic [11:0] AddrCtrl    = 12'h000;
  localparam logic [11:0] AddrCmd     = 12'h004;
  localparam logic [11:0] AddrBase    = 12'h008;
  localparam logic [11:0] AddrStatus  = 12'h00C;
  localparam logic [11:0] AddrCycles  = 12'h010;
  localparam logic [11:0] AddrDropped = 12'h030;
  localparam logic [11:0] AddrId      = 12'h03C;

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  // 889 ps against 2.5 ns, so the phase between the clocks keeps moving
  initial begin
    forever begin
      #ClkLow  clk = 1'b1;
      #ClkHigh clk = 1'b0;
    end
  end

  initial begin
    #HclkOffset;
    forever begin
      hclk = 1'b1;
      #HclkHalf hclk = 1'b0;
      #HclkHalf;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_n   = 1'b0;
  logic        hresetn = 1'b0;
  logic        rst;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        enable;
  logic [23:0] base;
  logic        cache_flush;
  logic        busy     = 1'b0;
  logic [8:0]  resident = '0;
  logic [7:0]  events   = '0;

  trv_ctrl #(
    .NumSlots (NumSlots)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst           (rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .enable        (enable),
    .base          (base),
    .cache_flush   (cache_flush),
    .busy          (busy),
    .resident      (resident),
    .count_visit   (events[0]),
    .count_pass    (events[1]),
    .count_miss    (events[2]),
    .count_fill    (events[3]),
    .count_leaf    (events[4]),
    .count_retire  (events[5]),
    .count_hit     (events[6]),
    .count_drop    (events[7])
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  // ==========================================================================
  // Main-domain model
  // ==========================================================================

  // expected counter values, CYCLES first
  logic [8:0][31:0] model_counters = '0;
  int               event_percent  = 0;
  int               flush_count    = 0;
  logic             watch_quiet    = 1'b0;
  logic             flush_previous = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      model_counters <= '0;
    end else begin
      model_counters[0] <= model_counters[0] + 32'(enable);
      for (int i = 0; i < 8; i++) begin
        model_counters[i+1] <= model_counters[i+1] + 32'(events[i]);
      end
    end

    for (int i = 0; i < 8; i++) begin
      events[i] <= ($urandom_range(99) < event_percent);
    end

    if (cache_flush) begin
      flush_count++;
    end
    if (cache_flush && flush_previous) begin
      fail("cache_flush high for two cycles");
    end
    flush_previous <= cache_flush;

    // nothing may change between a main reset and the next bus write
    if (watch_quiet && !rst && (cache_flush || base != '0 || enable)) begin
      fail($sformatf("write applied after main reset (base %06h enable %0d flush %0d)",
                     base, enable, cache_flush));
      watch_quiet <= 1'b0;
    end
  end

  // ==========================================================================
  // Bus monitor
  // ==========================================================================

  logic monitor_ready_previous = 1'b1;
  logic monitor_resp_previous  = 1'b0;
  logic monitor_reset_previous = 1'b1;

  always begin
    @(posedge hclk);
    #Skew;
    if (monitor_reset_previous) begin
      if (!ahb_hreadyout || ahb_hresp) begin
        fail("slave in reset does not show hreadyout high with OKAY");
      end
    end else begin
      if (ahb_hreadyout && ahb_hresp && !(!monitor_ready_previous && monitor_resp_previous)) begin
        fail("second ERROR cycle without the first");
      end
      if (!monitor_ready_previous && monitor_resp_previous && !(ahb_hreadyout && ahb_hresp)) begin
        fail("first ERROR cycle not followed by the second");
      end
    end
    monitor_ready_previous = ahb_hreadyout;
    monitor_resp_previous  = ahb_hresp;
    monitor_reset_previous = dut.bus_reset;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } bus_op_t;

  typedef struct packed {
    logic        taken;
    logic        done;
    logic        aborted;
    logic        error;
    logic [31:0] rdata;
    logic [7:0]  waits;
  } bus_result_t;

  bus_op_t     ops     [MaxOps];
  bus_result_t results [MaxOps];
  int          op_count   = 0;
  int          wait_count [2] = '{0, 0};
  int          wait_total [2] = '{0, 0};
  int          wait_min   [2] = '{1000, 1000};
  int          wait_max   [2] = '{0, 0};
  event        address_taken;

  task automatic align();
    @(posedge hclk);
    #Skew;
  endtask

  function automatic void add_op(input logic write, input logic [11:0] addr,
                                 input logic [31:0] wdata = '0, input logic [2:0] size = 3'd2,
                                 input logic [1:0] trans = 2'b10, input logic sel = 1'b1);
    ops[op_count] = '{sel: sel, trans: trans, write: write, addr: addr, size: size, wdata: wdata};
    op_count++;
  endfunction

  task automatic drive_address(input int index);
    if (index < op_count) begin
      ahb_hsel   = ops[index].sel;
      ahb_htrans = ops[index].trans;
      ahb_hwrite = ops[index].write;
      ahb_haddr  = ops[index].addr;
      ahb_hsize  = ops[index].size;
    end else begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
    end
  endtask

  // an OKAY write must already show on the outputs
  function automatic void check_applied(input bus_op_t op);
    if (op.addr == AddrCtrl && enable != op.wdata[0]) begin
      fail("CTRL write answered OKAY before it was applied");
    end
    if (op.addr == AddrBase && base != op.wdata[23:0]) begin
      fail("BASE write answered OKAY before it was applied");
    end
  endfunction

  // Runs ops[0 .. op_count-1] back to back, the next address phase beside
  // the current data phase. The caller must be Skew after an hclk edge.
  task automatic bus_run();
    int   address_index = 0;
    int   data_index    = -1;
    int   waits         = 0;
    logic error_started = 1'b0;
    logic ready;

    for (int i = 0; i < op_count; i++) begin
      results[i] = '0;
    end
    drive_address(0);

    while (address_index < op_count || data_index >= 0) begin
      if (!hresetn) begin
        for (int i = (data_index >= 0 ? data_index : address_index); i < op_count; i++) begin
          results[i].aborted = 1'b1;
        end
        drive_address(op_count);
        return;
      end

      ready = ahb_hreadyout;
      if (data_index >= 0) begin
        if (ready) begin
          results[data_index].done  = 1'b1;
          results[data_index].error = ahb_hresp;
          results[data_index].rdata = ahb_hrdata;
          results[data_index].waits = 8'(waits);
          if (ahb_hresp && !error_started) begin
            fail("ERROR response took one cycle");
          end
          if (!ahb_hresp && !rst && ops[data_index].write && ops[data_index].sel
              && ops[data_index].trans[1]) begin
            check_applied(ops[data_index]);
          end
        end else begin
          waits++;
          if (ahb_hresp) begin
            error_started = 1'b1;
          end else if (error_started) begin
            fail("first ERROR cycle followed by a wait state");
          end
          if (waits > WaitLimit) begin
            fail($sformatf("access to %03h hangs", ops[data_index].addr));
            results[data_index].aborted = 1'b1;
            drive_address(op_count);
            return;
          end
        end
      end else if (!ready) begin
        fail("hreadyout low outside a data phase");
      end

      align();
      if (ready) begin
        if (address_index < op_count) begin
          data_index    = address_index;
          address_index = address_index + 1;
          results[data_index].taken = 1'b1;
          ahb_hwdata    = ops[data_index].wdata;
          waits         = 0;
          error_started = 1'b0;
          -> address_taken;
          drive_address(address_index);
        end else begin
          data_index = -1;
        end
      end
    end
  endtask

  // one access on its own
  task automatic bus_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic error, output logic [31:0] rdata, output logic aborted);
    op_count = 0;
    add_op(write, addr, wdata);
    align();
    bus_run();
    error   = results[0].error;
    rdata   = results[0].rdata;
    aborted = results[0].aborted || !results[0].done;
  endtask

  // ==========================================================================
  // Register model and checked accesses
  // ==========================================================================

  logic        model_enable  = 1'b0;
  logic [23:0] model_base    = '0;
  int          model_flush   = 0;
  logic        cycles_stable = 1'b1;

  function automatic int register_index(input logic [11:0] addr);
    if (addr[11:6] != '0 || addr[1:0] != '0) begin
      return -1;
    end
    if (addr[5:2] <= 4'hC || addr[5:2] == 4'hF) begin
      return int'(addr[5:2]);
    end
    return -1;
  endfunction

  // Expected response of one op on a main domain out of reset. CYCLES is
  // only known when ENABLE stays low over the whole run, and counters are
  // cleared only while no event comes in.
  task automatic predict(input bus_op_t op, output logic error, output logic [31:0] rdata,
                         output logic data_known);
    int index = register_index(op.addr);
    error      = 1'b0;
    rdata      = '0;
    data_known = !op.write;
    if (!op.sel || !op.trans[1]) begin
      data_known = 1'b0;
      return;
    end
    if (op.size != 3'd2 || index < 0 || (op.write && index >= 3) || (!op.write && index == 1)) begin
      error      = 1'b1;
      data_known = 1'b0;
      return;
    end
    if (op.write) begin
      case (index)
        0: model_enable = op.wdata[0];
        1: begin
          if (op.wdata[0]) begin
            model_flush++;
          end
          if (op.wdata[1]) begin
            model_counters = '0;
          end
        end
        2: begin
          if (model_enable || busy) begin
            error = 1'b1;
          end else begin
            model_base = op.wdata[23:0];
            model_flush++;
          end
        end
        default: ;
      endcase
      return;
    end
    case (index)
      0:  rdata = {31'd0, model_enable};
      2:  rdata = {8'd0, model_base};
      3:  rdata = {7'd0, resident, 15'd0, busy};
      15: rdata = IdValue;
      default: begin
        rdata = model_counters[index-4];
        if (index == 4 && !cycles_stable) begin
          data_known = 1'b0;
        end
      end
    endcase
  endtask

  // runs the queued ops and checks each against the model
  task automatic run_checked(input string name);
    logic        error;
    logic [31:0] rdata;
    logic        data_known;
    bus_op_t     op;

    cycles_stable = !model_enable;
    for (int i = 0; i < op_count; i++) begin
      if (ops[i].write && ops[i].addr == AddrCtrl && ops[i].wdata[0]) begin
        cycles_stable = 1'b0;
      end
    end

    align();
    bus_run();
    for (int i = 0; i < op_count; i++) begin
      op = ops[i];
      predict(op, error, rdata, data_known);
      if (!results[i].done) begin
        fail($sformatf("%s: op %0d to %03h did not end", name, i, op.addr));
        continue;
      end
      if (results[i].error != error) begin
        fail($sformatf("%s: op %0d %s %03h size %0d got %s, expected %s", name, i,
                       op.write ? "write" : "read", op.addr, op.size,
                       results[i].error ? "ERROR" : "OKAY", error ? "ERROR" : "OKAY"));
      end
      if (data_known && !error && results[i].rdata != rdata) begin
        fail($sformatf("%s: read %03h gave %08h, expected %08h", name, op.addr,
                       results[i].rdata, rdata));
      end
      if (!error && op.sel && op.trans[1] && register_index(op.addr) != 15) begin
        int waits = int'(results[i].waits);
        int kind  = int'(op.write);
        wait_count[kind]++;
        wait_total[kind] += waits;
        wait_min[kind] = waits < wait_min[kind] ? waits : wait_min[kind];
        wait_max[kind] = waits > wait_max[kind] ? waits : wait_max[kind];
      end
    end
    repeat (4) @(posedge clk);
    if (enable != model_enable || base != model_base || flush_count != model_flush) begin
      fail($sformatf("%s: outputs enable %0d base %06h flushes %0d, expected %0d %06h %0d",
                     name, enable, base, flush_count, model_enable, model_base, model_flush));
    end
    op_count = 0;
  endtask

  task automatic check_all_registers(input string name);
    op_count = 0;
    add_op(1'b0, AddrCtrl);
    add_op(1'b0, AddrBase);
    add_op(1'b0, AddrStatus);
    for (logic [11:0] addr = AddrCycles; addr <= AddrDropped; addr += 12'h4) begin
      add_op(1'b0, addr);
    end
    add_op(1'b0, AddrId);
    run_checked(name);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Lets the bus master leave reset two hclk edges after hresetn rises, as a
  // master with its own two-flop synchronizer would.
  task automatic release_bus_reset(input int offset);
    #offset;
    hresetn = 1'b1;
    @(posedge hclk);
    @(posedge hclk);
    #Skew;
  endtask

  task automatic wait_main_ready();
    logic        error;
    logic [31:0] rdata;
    logic        aborted;
    for (int i = 0; i < 20; i++) begin
      bus_access(1'b0, AddrId, '0, error, rdata, aborted);
      if (!error) begin
        return;
      end
    end
    fail("bus still sees the main domain in reset");
  endtask

  // main reset of at least eight clk cycles, all models back to reset
  task automatic pulse_main_reset(input int low_time);
    rst_n = 1'b0;
    #low_time;
    rst_n        = 1'b1;
    model_enable = 1'b0;
    model_base   = '0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int main_sweep_okay    = 0;
  int main_sweep_error   = 0;
  int bus_sweep_applied  = 0;
  int bus_sweep_dropped  = 0;
  int bus_sweep_unmade   = 0;
  int first_access_error = 0;

  // power-on
  task automatic test_power_on();
    logic        error;
    logic [31:0] rdata;
    logic        aborted;

    repeat (20) @(posedge clk);
    #123;
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    release_bus_reset(211);
    op_count = 0;
    add_op(1'b0, AddrId);
    bus_run();
    if (!results[0].done || results[0].error || results[0].rdata != IdValue) begin
      fail("ID read in the first cycle after power-on");
    end
    check_all_registers("power-on");
    bus_access(1'b1, AddrCtrl, 32'h1, error, rdata, aborted);
    model_enable = 1'b1;
    if (error || aborted) begin
      fail("CTRL write after power-on");
    end
  endtask

  // every register, read and write
  task automatic test_registers();
    op_count = 0;
    add_op(1'b1, AddrCtrl, 32'h0);
    add_op(1'b0, AddrCtrl);
    add_op(1'b1, AddrCtrl, 32'hFFFF_FFFF);
    add_op(1'b0, AddrCtrl);
    add_op(1'b1, AddrCtrl, 32'hFFFF_FFFE);
    add_op(1'b0, AddrCtrl);
    run_checked("CTRL");

    op_count = 0;
    add_op(1'b1, AddrBase, 32'hABCD_EF12);
    add_op(1'b0, AddrBase);
    add_op(1'b1, AddrBase, 32'h0012_3456);
    add_op(1'b0, AddrBase);
    add_op(1'b1, AddrBase, 32'hFFFF_FFFF);
    add_op(1'b0, AddrBase);
    run_checked("BASE");

    op_count = 0;
    add_op(1'b1, AddrCmd, 32'h1);
    add_op(1'b1, AddrCmd, 32'h0);
    add_op(1'b1, AddrCmd, 32'hFFFF_FFFC);
    run_checked("CMD INVALIDATE");

    busy     = 1'b1;
    resident = 9'h1A5;
    repeat (3) @(posedge clk);
    check_all_registers("STATUS busy");
    busy     = 1'b0;
    resident = 9'h100;
    repeat (3) @(posedge clk);
    check_all_registers("STATUS idle");
    resident = '0;
    repeat (3) @(posedge clk);
  endtask

  // decode errors, none of which may have an effect
  task automatic test_decode_errors();
    op_count = 0;
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        add_op(1'b0, AddrCtrl, '0, 3'(size));
        add_op(1'b1, AddrCtrl, 32'h1, 3'(size));
        add_op(1'b1, AddrBase, 32'h77, 3'(size));
      end
    end
    run_checked("hsize");

    op_count = 0;
    add_op(1'b0, 12'h034);
    add_op(1'b1, 12'h038, 32'h1);
    add_op(1'b0, 12'h040);
    add_op(1'b1, 12'h100, 32'h1);
    add_op(1'b0, 12'hFFC);
    add_op(1'b1, 12'h001, 32'h1);
    add_op(1'b0, 12'h002);
    add_op(1'b1, 12'h00B, 32'h5);
    add_op(1'b1, 12'h040, 32'h1);
    add_op(1'b0, AddrCmd);
    run_checked("unmapped");

    op_count = 0;
    for (logic [11:0] addr = AddrStatus; addr <= AddrDropped; addr += 12'h4) begin
      add_op(1'b1, addr, 32'hFFFF_FFFF);
    end
    add_op(1'b1, AddrId, 32'h0);
    run_checked("read-only writes");

    // no transfer: IDLE, BUSY and hsel low
    op_count = 0;
    add_op(1'b1, AddrCtrl, 32'h1, 3'd2, 2'b00);
    add_op(1'b1, AddrBase, 32'h99, 3'd2, 2'b01);
    add_op(1'b1, AddrCtrl, 32'h1, 3'd2, 2'b10, 1'b0);
    add_op(1'b0, AddrCtrl);
    run_checked("no transfer");
  endtask

  // BASE is refused while enabled or busy
  task automatic test_refused_base();
    op_count = 0;
    add_op(1'b1, AddrBase, 32'h0000_1111);
    add_op(1'b1, AddrCtrl, 32'h1);
    add_op(1'b1, AddrBase, 32'h0000_2222);
    add_op(1'b0, AddrBase);
    add_op(1'b1, AddrCtrl, 32'h0);
    run_checked("BASE while enabled");

    busy = 1'b1;
    op_count = 0;
    add_op(1'b1, AddrBase, 32'h0000_3333);
    add_op(1'b0, AddrBase);
    run_checked("BASE while busy");
    busy = 1'b0;
    op_count = 0;
    add_op(1'b1, AddrBase, 32'h0000_4444);
    add_op(1'b0, AddrBase);
    run_checked("BASE when idle");
  endtask

  // counting, wrapping and clearing
  task automatic test_counters();
    op_count = 0;
    add_op(1'b1, AddrCmd, 32'h2);
    run_checked("clear");
    check_all_registers("cleared");

    op_count = 0;
    add_op(1'b1, AddrCtrl, 32'h1);
    run_checked("enable");
    event_percent = 40;
    repeat (3000) @(posedge clk);
    event_percent = 0;
    op_count = 0;
    add_op(1'b1, AddrCtrl, 32'h0);
    run_checked("disable");
    repeat (4) @(posedge clk);
    check_all_registers("counted");
    for (int i = 0; i < 9; i++) begin
      if (model_counters[i] < 32'd100) begin
        fail($sformatf("counter %0d counted only %0d", i, model_counters[i]));
      end
    end

    // wrap, with the counters set near the top while idle
    @(negedge clk);
    for (int i = 0; i < 9; i++) begin
      dut.counters[i]   = 32'hFFFF_FFF0 + 32'(i);
      model_counters[i] = 32'hFFFF_FFF0 + 32'(i);
    end
    @(negedge clk);
    op_count = 0;
    add_op(1'b1, AddrCtrl, 32'h1);
    run_checked("enable");
    event_percent = 60;
    repeat (200) @(posedge clk);
    event_percent = 0;
    op_count = 0;
    add_op(1'b1, AddrCtrl, 32'h0);
    run_checked("disable");
    repeat (4) @(posedge clk);
    check_all_registers("wrapped");
    for (int i = 0; i < 9; i++) begin
      if (model_counters[i] > 32'd1000) begin
        fail($sformatf("counter %0d did not wrap", i));
      end
    end

    op_count = 0;
    add_op(1'b1, AddrCmd, 32'h3);
    run_checked("clear and invalidate");
    check_all_registers("cleared again");
  endtask

  // every access gets ERROR while rst_n is low
  task automatic test_main_reset_held();
    logic        error;
    logic [31:0] rdata;
    logic        aborted;

    op_count = 0;
    add_op(1'b1, AddrCtrl, 32'h1);
    add_op(1'b1, AddrBase, 32'h0000_0ABC);
    run_checked("before reset");

    #97;
    rst_n = 1'b0;
    model_enable = 1'b0;
    model_base   = '0;
    repeat (6) @(posedge hclk);
    watch_quiet = 1'b1;
    op_count = 0;
    add_op(1'b0, AddrId);
    add_op(1'b0, AddrCtrl);
    add_op(1'b1, AddrCtrl, 32'h1);
    add_op(1'b1, AddrBase, 32'h0000_0DEF);
    add_op(1'b1, AddrCmd, 32'h3);
    add_op(1'b0, AddrStatus);
    add_op(1'b0, AddrCycles);
    add_op(1'b0, AddrBase);
    add_op(1'b1, AddrCtrl, 32'h1, 3'd1);
    align();
    bus_run();
    for (int i = 0; i < op_count; i++) begin
      if (!results[i].done || !results[i].error) begin
        fail($sformatf("access %0d to %03h during main reset did not get ERROR", i, ops[i].addr));
      end
    end
    op_count = 0;
    repeat (13) @(posedge clk);
    #41;
    rst_n = 1'b1;
    wait_main_ready();
    repeat (30) @(posedge hclk);
    watch_quiet = 1'b0;
    check_all_registers("after main reset");
    bus_access(1'b0, AddrCtrl, '0, error, rdata, aborted);
    if (error || rdata != 0) begin
      fail("CTRL not cleared by main reset");
    end
  endtask

  // rst_n alone, asserted at many points of a waiting BASE write
  task automatic test_main_reset_sweep();
    for (int step = 0; step < 64; step++) begin
      int          delay   = step * 149;
      logic [23:0] value   = 24'h5A0000 + 24'(step);
      int          start   = flush_count;
      int          applied = 0;

      op_count = 0;
      add_op(1'b1, AddrBase, {8'd0, value});
      align();
      fork
        bus_run();
        begin
          @(address_taken);
          #delay;
          rst_n = 1'b0;
          #(8 * ClkPeriod + 3 + step % 7);
          rst_n        = 1'b1;
          model_enable = 1'b0;
          model_base   = '0;
          wait (!rst);
          applied     = flush_count - start;
          watch_quiet = 1'b1;
        end
      join

      // applied before the reset is fine, as long as the reset then cleared it
      if (!results[0].done) begin
        fail($sformatf("step %0d: write did not end after main reset", step));
      end else if (!results[0].error) begin
        main_sweep_okay++;
        if (applied != 1) begin
          fail($sformatf("step %0d: OKAY for a write not applied before the reset", step));
        end
      end else begin
        main_sweep_error++;
      end
      if (applied > 1) begin
        fail($sformatf("step %0d: write applied %0d times", step, applied));
      end

      wait_main_ready();
      repeat (20) @(posedge hclk);
      watch_quiet = 1'b0;
      model_flush = flush_count;
      op_count = 0;
      add_op(1'b0, AddrBase);
      add_op(1'b0, AddrCtrl);
      run_checked($sformatf("main reset step %0d", step));
    end
  endtask

  // hresetn alone, asserted at many points of a CTRL write followed by a
  // BASE write, so that the second one also waits for the acknowledge
  task automatic test_bus_reset_sweep();
    for (int step = 0; step < 96; step++) begin
      int          delay    = 7 + step * 331;
      logic [23:0] previous = base;
      logic [23:0] value    = 24'hC30000 + 24'(step);
      int          flushes  = flush_count;
      logic [31:0] visits   = model_counters[1];
      logic        taken;

      op_count = 0;
      add_op(1'b1, AddrCtrl, 32'h0);
      add_op(1'b1, AddrBase, {8'd0, value});
      align();
      fork
        bus_run();
        begin
          #delay;
          hresetn = 1'b0;
          #(4 * HclkPeriod + 7 + (step % 5) * 613);
        end
      join
      taken = results[1].taken;

      // the first cycle after the slave leaves reset
      release_bus_reset(step % 3 * 401);
      op_count = 0;
      add_op(1'b0, AddrBase);
      bus_run();
      if (!results[0].done || results[0].error || results[0].rdata[23:0] != base) begin
        fail($sformatf("step %0d: first read after bus reset failed", step));
      end
      repeat (30) @(posedge hclk);

      // applied at most once, with its own data, and only if the bus made it
      flushes = flush_count - flushes;
      if (base == value && flushes == 1) begin
        bus_sweep_applied++;
      end else if (base == previous && flushes == 0) begin
        bus_sweep_dropped += taken ? 1 : 0;
        bus_sweep_unmade  += taken ? 0 : 1;
      end else begin
        fail($sformatf("step %0d: base %06h after %0d flushes, write was %06h over %06h",
                       step, base, flushes, value, previous));
      end
      if (!taken && base != previous) begin
        fail($sformatf("step %0d: BASE write applied though its address was never taken", step));
      end
      if (enable || model_counters[1] != visits) begin
        fail($sformatf("step %0d: bus reset changed the main domain", step));
      end
      model_base  = base;
      model_flush = flush_count;
      check_all_registers($sformatf("bus reset step %0d", step));
    end
  endtask

  // an access at each hclk edge after a main reset ends
  task automatic test_first_after_main_reset();
    for (int offset = 0; offset < 10; offset++) begin
      logic        error;
      logic [31:0] rdata;
      logic        aborted;

      #(offset * 89);
      pulse_main_reset(9 * ClkPeriod + offset * 37);
      repeat (offset) @(posedge hclk);
      op_count = 0;
      add_op(1'b1, AddrCtrl, 32'h1);
      add_op(1'b0, AddrCtrl);
      align();
      bus_run();
      if (!results[0].done || !results[1].done) begin
        fail($sformatf("offset %0d: access after main reset did not end", offset));
      end
      if (results[0].error) begin
        first_access_error++;
        if (!results[1].error && results[1].rdata != 0) begin
          fail($sformatf("offset %0d: refused write still applied", offset));
        end
      end else begin
        if (results[1].error || results[1].rdata != 1) begin
          fail($sformatf("offset %0d: OKAY write not read back", offset));
        end
      end
      if (offset >= 6 && (results[0].error || results[1].error)) begin
        fail($sformatf("offset %0d: main domain still seen in reset", offset));
      end
      repeat (4) @(posedge clk);
      if (enable != !results[0].error) begin
        fail($sformatf("offset %0d: ENABLE %0d after write", offset, enable));
      end
      op_count = 0;
      model_enable = enable;
      model_flush  = flush_count;
      add_op(1'b1, AddrCtrl, 32'h0);
      run_checked("disable after main reset");
    end
  endtask

  // both resets at once during a write
  task automatic test_both_resets();
    for (int step = 0; step < 12; step++) begin
      op_count = 0;
      add_op(1'b1, AddrBase, 32'h0000_7700 + 32'(step));
      align();
      fork
        bus_run();
        begin
          @(address_taken);
          #(step * 503);
          rst_n   = 1'b0;
          hresetn = 1'b0;
          #(10 * ClkPeriod);
          rst_n        = 1'b1;
          model_enable = 1'b0;
          model_base   = '0;
          wait (!rst);
          watch_quiet = 1'b1;
        end
      join
      release_bus_reset(step * 97);
      op_count = 0;
      add_op(1'b0, AddrBase);
      bus_run();
      if (!results[0].done) begin
        fail("first access after both resets did not end");
      end
      wait_main_ready();
      repeat (20) @(posedge hclk);
      watch_quiet = 1'b0;
      model_flush = flush_count;
      check_all_registers($sformatf("both resets step %0d", step));
    end
  endtask

  // random back-to-back traffic
  task automatic test_random();
    for (int burst = 0; burst < 1000; burst++) begin
      int count = 1 + $urandom_range(11);
      op_count = 0;
      for (int i = 0; i < count; i++) begin
        int          pick  = $urandom_range(99);
        logic [11:0] addr  = 12'(4 * $urandom_range(16));
        logic [31:0] wdata = $urandom;
        logic [2:0]  size  = pick < 5 ? 3'($urandom_range(7)) : 3'd2;
        logic [1:0]  trans = pick > 95 ? 2'($urandom_range(1)) : 2'($urandom_range(3, 2));
        logic        write = $urandom_range(1) == 1;
        if (addr == AddrCmd) begin
          wdata[1] = 1'b0;
        end
        add_op(write, addr, wdata, size, trans);
      end
      if (burst % 10 == 0) begin
        busy = $urandom_range(1) == 1;
        resident = 9'($urandom);
        repeat (3) @(posedge clk);
      end
      run_checked($sformatf("random burst %0d", burst));
    end
    busy     = 1'b0;
    resident = '0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    test_power_on();
    test_registers();
    test_decode_errors();
    test_refused_base();
    test_counters();
    test_main_reset_held();
    test_main_reset_sweep();
    test_bus_reset_sweep();
    test_first_after_main_reset();
    test_both_resets();
    test_random();
    check_all_registers("final");

    $display("main reset sweep   : %0d OKAY, %0d ERROR", main_sweep_okay, main_sweep_error);
    $display("bus reset sweep    : %0d applied, %0d dropped, %0d never taken",
             bus_sweep_applied, bus_sweep_dropped, bus_sweep_unmade);
    $display("first after reset  : %0d of 10 got ERROR", first_access_error);
    for (int kind = 0; kind < 2; kind++) begin
      $display("%s : %0d, wait states %0d to %0d, mean %0.2f",
               kind == 1 ? "handshake writes  " : "handshake reads   ", wait_count[kind],
               wait_min[kind], wait_max[kind], real'(wait_total[kind]) / real'(wait_count[kind]));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    fail("time limit reached");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
