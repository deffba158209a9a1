// ============================================================================
// trv_ctrl.sv : control registers, counters and clock crossing
// ============================================================================

module trv_ctrl #(
  parameter int NumSlots = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  output logic        rst,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        enable,
  output logic [23:0] base,
  output logic        cache_flush,
  input  logic        busy,
  input  logic [8:0]  resident,
  input  logic        count_visit,
  input  logic        count_pass,
  input  logic        count_miss,
  input  logic        count_fill,
  input  logic        count_leaf,
  input  logic        count_retire,
  input  logic        count_hit,
  input  logic        count_drop
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [3:0]  RegCtrl     = 4'h0;
  localparam logic [3:0]  RegCmd      = 4'h1;
  localparam logic [3:0]  RegBase     = 4'h2;
  localparam logic [3:0]  RegStatus   = 4'h3;
  localparam logic [3:0]  RegCycles   = 4'h4;
  localparam logic [3:0]  RegDropped  = 4'hC;
  localparam logic [3:0]  RegId       = 4'hF;

  localparam int          NumCounters = 9;
  localparam logic [31:0] IdValue     = {16'h5452, 7'd0, 9'(NumSlots)};

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic bus_reset;
  logic main_reset_bus;
  logic bus_reset_main;

  trv_sync main_reset_sync (
    .clk (clk),
    .d   (!rst_n),
    .q   (rst)
  );

  trv_sync bus_reset_sync (
    .clk (hclk),
    .d   (!hresetn),
    .q   (bus_reset)
  );

  // Each side also sees the other domain's reset. The bus side sees a main
  // reset at once through reset_to_bus, and its end only when the reset
  // handshake on crossing_reset has ended.
  logic reset_to_bus;
  logic reset_view_bus;
  logic crossing_reset;
  logic crossing_reset_bus;
  logic reset_confirm;
  logic reset_confirm_main;

  trv_sync main_reset_to_bus_sync (
    .clk (hclk),
    .d   (reset_to_bus),
    .q   (reset_view_bus)
  );

  trv_sync crossing_reset_sync (
    .clk (hclk),
    .d   (crossing_reset),
    .q   (crossing_reset_bus)
  );

  trv_sync reset_confirm_sync (
    .clk (clk),
    .d   (reset_confirm),
    .q   (reset_confirm_main)
  );

  assign main_reset_bus = reset_view_bus || crossing_reset_bus;

  trv_sync bus_reset_to_main_sync (
    .clk (clk),
    .d   (bus_reset),
    .q   (bus_reset_main)
  );

  // ==========================================================================
  // Handshake synchronizers
  // ==========================================================================

  logic request;
  logic request_main;
  logic acknowledge;
  logic acknowledge_bus;

  trv_sync request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_main)
  );

  trv_sync acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_bus)
  );

  // ==========================================================================
  // AHB-Lite slave (hclk)
  // ==========================================================================

  typedef enum logic [1:0] {
    BusIdle,
    BusIssue,
    BusWait,
    BusError
  } bus_state_t;

  bus_state_t  bus_state;
  logic [3:0]  held_index;
  logic        held_write;
  logic [23:0] held_wdata;
  logic [31:0] held_rdata;
  logic        held_error;

  // address phase decode
  logic       transfer;
  logic [3:0] index;
  logic       mapped;
  logic       read_only;
  logic       decode_error;
  logic       id_read;

  assign transfer     = ahb_hsel && ahb_htrans inside {2'b10, 2'b11} && ahb_hready;
  assign index        = ahb_haddr[5:2];
  assign mapped       = ahb_haddr[11:6] == '0
                        && ahb_haddr[1:0] == '0
                        && (index <= RegDropped || index == RegId);
  assign read_only    = index >= RegStatus;
  assign decode_error = ahb_hsize != 3'd2
                        || !mapped
                        || (ahb_hwrite && read_only)
                        || (!ahb_hwrite && index == RegCmd)
                        || main_reset_bus;
  assign id_read      = index == RegId;

  // slave state and response
  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      bus_state     <= BusIdle;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      case (bus_state)
        BusIdle: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (transfer) begin
            if (decode_error) begin
              bus_state     <= BusError;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (!id_read) begin
              ahb_hreadyout <= 1'b0;
              if (!ahb_hwrite && !acknowledge_bus) begin
                bus_state <= BusWait;
                request   <= 1'b1;
              end else begin
                bus_state <= BusIssue;
              end
            end
          end
        end

        // Writes wait here one cycle for their data. Any access also waits
        // here while the acknowledge of the previous one is still high.
        BusIssue: begin
          if (main_reset_bus) begin
            bus_state <= BusError;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_bus) begin
            bus_state <= BusWait;
            request   <= 1'b1;
          end
        end

        BusWait: begin
          if (main_reset_bus) begin
            bus_state <= BusError;
            request   <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_bus) begin
            request <= 1'b0;
            if (held_error) begin
              bus_state <= BusError;
              ahb_hresp <= 1'b1;
            end else begin
              bus_state     <= BusIdle;
              ahb_hreadyout <= 1'b1;
            end
          end
        end

        // second ERROR cycle
        default: begin
          bus_state     <= BusIdle;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end
      endcase
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (!bus_reset && bus_state == BusIdle && transfer && id_read) begin
      ahb_hrdata <= IdValue;
    end else if (!bus_reset && bus_state == BusWait && acknowledge_bus) begin
      ahb_hrdata <= held_rdata;
    end
  end

  // Address, write flag and data are loaded only while the request is low
  // and have no reset. A request that the clk side takes late, after a reset
  // of either domain has begun, still finds the values the bus wrote.
  always_ff @(posedge hclk) begin
    if (!bus_reset && bus_state == BusIdle && transfer && !decode_error && !id_read) begin
      held_index <= index;
      held_write <= ahb_hwrite;
    end
    if (!bus_reset && bus_state == BusIssue) begin
      held_wdata <= ahb_hwdata[23:0];
    end
  end

  // ==========================================================================
  // Handshake, main side (clk)
  // ==========================================================================

  logic reset_owed;
  logic armed;
  logic take;
  logic write_take;
  logic base_allowed;

  // Reset handshake. The crossing stays in reset after rst until the bus side
  // confirms that it has seen the reset with its request low, so a request
  // raised before the bus side saw the reset can never be taken. A new reset
  // waits in reset_owed while the confirmation of the last one is still seen,
  // because the bus side may not have seen that reset end.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_owed <= 1'b1;
    end else if (crossing_reset) begin
      reset_owed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    crossing_reset <= ((rst || reset_owed) && !reset_confirm_main)
                      || (crossing_reset && (rst || !reset_confirm_main));
    reset_to_bus   <= rst || crossing_reset;
    armed          <= !(rst || bus_reset_main || crossing_reset || reset_owed);
  end

  // The confirmation refers to crossing_reset alone, since reset_to_bus can
  // fall and rise again with a short rst before crossing_reset rises. It has
  // no reset, so that a fabric reset cannot stand for the bus side having
  // seen the end of a main reset. The fabric reset holds the request low.
  always_ff @(posedge hclk) begin
    reset_confirm <= crossing_reset_bus && !request;
  end

  assign take         = request_main && armed && !acknowledge && !rst && !bus_reset_main;
  assign write_take   = take && held_write;
  assign base_allowed = !enable && !busy;

  always_ff @(posedge clk) begin
    if (rst || bus_reset_main) begin
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_main) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Control registers (clk)
  // ==========================================================================

  logic clear_counters;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable         <= 1'b0;
      base           <= '0;
      cache_flush    <= 1'b0;
      clear_counters <= 1'b1;
    end else begin
      cache_flush    <= 1'b0;
      clear_counters <= 1'b0;
      if (write_take) begin
        case (held_index)
          RegCtrl: begin
            enable <= held_wdata[0];
          end
          RegCmd: begin
            cache_flush    <= held_wdata[0];
            clear_counters <= held_wdata[1];
          end
          RegBase: begin
            if (base_allowed) begin
              base        <= held_wdata[23:0];
              cache_flush <= 1'b1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Status and counters (clk)
  // ==========================================================================

  logic                             status_busy;
  logic [8:0]                       status_resident;
  logic [NumCounters-2:0]           events;
  logic [NumCounters-1:0]           increment;
  logic [NumCounters-1:0][31:0]     counters;

  // register the pipeline inputs
  always_ff @(posedge clk) begin
    status_busy     <= busy;
    status_resident <= resident;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= {count_drop, count_hit, count_retire, count_leaf,
                 count_fill, count_miss, count_pass, count_visit};
    end
  end

  // CYCLES first, then the events in register order
  assign increment = {events, enable};

  // All 288 clears hang off the clear_counters flop, which rst also sets, so
  // that no gate drives them. The clear comes one cycle after rst.
  always_ff @(posedge clk) begin
    for (int i = 0; i < NumCounters; i++) begin
      if (clear_counters) begin
        counters[i] <= '0;
      end else if (increment[i]) begin
        counters[i] <= counters[i] + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Read data and status to the bus side (clk)
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (held_index)
      RegCtrl: begin
        read_value[0] = enable;
      end
      RegBase: begin
        read_value[23:0] = base;
      end
      RegStatus: begin
        read_value[0]     = status_busy;
        read_value[24:16] = status_resident;
      end
      default: begin
        for (int i = 0; i < NumCounters; i++) begin
          if (held_index == RegCycles + 4'(i)) begin
            read_value = counters[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_rdata <= read_value;
      held_error <= held_write && held_index == RegBase && !base_allowed;
    end
  end

endmodule
