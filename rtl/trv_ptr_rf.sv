// ============================================================================
// trv_ptr_rf.sv : pointer word register file, one word per slot
// ============================================================================

module trv_ptr_rf #(
  parameter  int NumSlots = 64,
  localparam int SlotBits = $clog2(NumSlots)
) (
  input  logic                clk,
  input  logic                ren,
  input  logic [SlotBits-1:0] raddr,
  output logic [63:0]         rdata,
  input  logic                wen,
  input  logic [SlotBits-1:0] waddr,
  input  logic [63:0]         wdata
);

  if (NumSlots <= 128) begin : g_single

    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (ren),
      .raddr_in  (7'(raddr)),
      .rdata_out (rdata),
      .wclk      (clk),
      .wen_in    (wen),
      .waddr_in  (7'(waddr)),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );

  end else begin : g_pair

    logic        read_upper;
    logic        write_upper;
    logic        upper_q;
    logic [63:0] rdata_0;
    logic [63:0] rdata_1;

    assign read_upper  = raddr[SlotBits-1];
    assign write_upper = waddr[SlotBits-1];

    // output select
    always_ff @(posedge clk) begin
      if (ren) begin
        upper_q <= read_upper;
      end
    end

    assign rdata = upper_q ? rdata_1 : rdata_0;

    fakeregfile_128x64 u_macro_0 (
      .rclk      (clk),
      .ren_in    (ren && !read_upper),
      .raddr_in  (raddr[6:0]),
      .rdata_out (rdata_0),
      .wclk      (clk),
      .wen_in    (wen && !write_upper),
      .waddr_in  (waddr[6:0]),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );

    fakeregfile_128x64 u_macro_1 (
      .rclk      (clk),
      .ren_in    (ren && read_upper),
      .raddr_in  (raddr[6:0]),
      .rdata_out (rdata_1),
      .wclk      (clk),
      .wen_in    (wen && write_upper),
      .waddr_in  (waddr[6:0]),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}})
    );

  end

endmodule
