// ============================================================================
// trv_box_tb.sv : unit bench for the box tester
// ============================================================================

module trv_box_tb;

  localparam int MaxVectors  = 65536;
  localparam int BoxLatency  = 10;
  localparam int SlabLatency = 8;
  localparam int ReportLimit = 10;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [127:0] slab_vectors [MaxVectors];
  logic [479:0] box_vectors [MaxVectors];
  logic [31:0]  slab_count_word [1];
  logic [31:0]  box_count_word [1];
  int           slab_count;
  int           box_count;
  int           load_errors;

  // Fail here, not with a silent pass, when a file is missing or short.
  function automatic int file_missing(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open %s", path);
      return 1;
    end
    $fclose(handle);
    return 0;
  endfunction

  initial begin
    string slab_dir;
    string box_dir;

    slab_dir = "tests/cases/slab";
    box_dir  = "tests/cases/box";
    void'($value$plusargs("slab_dir=%s", slab_dir));
    void'($value$plusargs("box_dir=%s", box_dir));

    load_errors = 0;
    load_errors += file_missing({slab_dir, "/vectors.hex"});
    load_errors += file_missing({slab_dir, "/count.hex"});
    load_errors += file_missing({box_dir, "/vectors.hex"});
    load_errors += file_missing({box_dir, "/count.hex"});

    slab_count = 0;
    box_count  = 0;
    if (load_errors == 0) begin
      // all-ones sentinel marks entries the file did not fill
      for (int i = 0; i < MaxVectors; i++) begin
        slab_vectors[i] = '1;
        box_vectors[i]  = '1;
      end
      $readmemh({slab_dir, "/count.hex"}, slab_count_word);
      $readmemh({box_dir, "/count.hex"}, box_count_word);
      slab_count = int'(slab_count_word[0]);
      box_count  = int'(box_count_word[0]);

      if (slab_count < 1 || slab_count >= MaxVectors || box_count < 1 || box_count >= MaxVectors) begin
        $display("ERROR: vector counts %0d (slab) and %0d (box) out of range", slab_count, box_count);
        load_errors += 1;
      end else begin
        $readmemh({slab_dir, "/vectors.hex"}, slab_vectors);
        $readmemh({box_dir, "/vectors.hex"}, box_vectors);
      end
    end

    // Every counted line has its reserved field at zero, and the line after
    // the count still holds the sentinel.
    if (load_errors == 0) begin
      for (int i = 0; i < slab_count; i++) begin
        if (slab_vectors[i][27:24] != 4'd0 || slab_vectors[i][31:29] != 3'd0) begin
          $display("ERROR: slab vector %0d missing or malformed", i);
          load_errors += 1;
          break;
        end
      end
      for (int i = 0; i < box_count; i++) begin
        if (box_vectors[i][479:473] != 7'd0) begin
          $display("ERROR: box vector %0d missing or malformed", i);
          load_errors += 1;
          break;
        end
      end
      if (slab_vectors[slab_count] != '1 || box_vectors[box_count] != '1) begin
        $display("ERROR: a vector file holds more lines than its count");
        load_errors += 1;
      end
    end

    $display("loaded %0d slab and %0d box vectors", slab_count, box_count);
  end

  // ==========================================================================
  // Clock and vector index
  // ==========================================================================

  logic clk;
  int   cycle;

  initial begin
    clk   = 1'b0;
    cycle = 0;
  end

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [127:0] slab_now;
  logic [479:0] box_now;

  assign slab_now = cycle < slab_count ? slab_vectors[cycle] : '0;
  assign box_now  = cycle < box_count ? box_vectors[cycle] : '0;

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic        box_hit;
  logic [23:0] tmax_up;

  trv_box u_box (
    .lane_clk  ({6{clk}}),
    .merge_clk (clk),
    .bounds    (box_now[191:0]),
    .origin    (box_now[287:192]),
    .invdir    (box_now[383:288]),
    .tmin      (box_now[415:384]),
    .tmax      (box_now[447:416]),
    .box_hit   (box_hit),
    .tmax_up   (tmax_up)
  );

  logic [23:0] low_result;
  logic        low_entry;
  logic [23:0] high_result;
  logic        high_entry;

  trv_slab #(.IsHigh(1'b0)) u_slab_low (
    .clk    (clk),
    .bound  (slab_now[127:96]),
    .origin (slab_now[95:64]),
    .invdir (slab_now[63:32]),
    .result (low_result),
    .entry  (low_entry)
  );

  trv_slab #(.IsHigh(1'b1)) u_slab_high (
    .clk    (clk),
    .bound  (slab_now[127:96]),
    .origin (slab_now[95:64]),
    .invdir (slab_now[63:32]),
    .result (high_result),
    .entry  (high_entry)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int slab_errors;
  int box_errors;
  int last_cycle;

  initial begin
    slab_errors = 0;
    box_errors  = 0;
  end

  assign last_cycle = (slab_count + SlabLatency > box_count + BoxLatency) ? slab_count + SlabLatency : box_count + BoxLatency;

  // slab lanes, the entry flag follows the invdir sign
  always @(posedge clk) begin
    int           index;
    logic [127:0] vector;
    logic         high;
    logic [23:0]  result;
    logic         entry;

    index = cycle - SlabLatency;
    if (index >= 0 && index < slab_count) begin
      vector = slab_vectors[index];
      high   = vector[28];
      result = high ? high_result : low_result;
      entry  = high ? high_entry : low_entry;
      if (result != vector[23:0] || entry != (high == vector[63])) begin
        if (slab_errors < ReportLimit) begin
          $display("SLAB MISMATCH %0d: bound %08h origin %08h invdir %08h high %0d result %06h entry %0d expected %06h",
                   index, vector[127:96], vector[95:64], vector[63:32], high, result, entry, vector[23:0]);
        end
        slab_errors <= slab_errors + 1;
      end
    end
  end

  // whole box
  always @(posedge clk) begin
    int           index;
    logic [479:0] vector;

    index = cycle - BoxLatency;
    if (index >= 0 && index < box_count) begin
      vector = box_vectors[index];
      if (box_hit != vector[472] || tmax_up != vector[471:448]) begin
        if (box_errors < ReportLimit) begin
          $display("BOX MISMATCH %0d: hit %0d tmax_up %06h expected hit %0d tmax_up %06h",
                   index, box_hit, tmax_up, vector[472], vector[471:448]);
        end
        box_errors <= box_errors + 1;
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always @(posedge clk) begin
    if (load_errors != 0 || cycle > last_cycle) begin
      $display("slab vectors %0d, mismatches %0d", slab_count, slab_errors);
      $display("box vectors %0d, mismatches %0d", box_count, box_errors);
      if (load_errors == 0 && slab_errors == 0 && box_errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

endmodule
