// ============================================================================
// trv_ray_ram.sv : one ray RAM bank, even or odd slots
// ============================================================================

module trv_ray_ram #(
  parameter  int NumSlots = 64,
  localparam int AddrBits = $clog2(NumSlots / 2)
) (
  input  logic                clk,
  input  logic                ce,
  input  logic                we,
  input  logic [AddrBits-1:0] addr,
  input  logic [255:0]        wdata,
  output logic [255:0]        rdata
);

  if (NumSlots <= 128) begin : g_single

    fakeram7_64x256 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (6'(addr)),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );

  end else begin : g_pair

    logic         upper;
    logic         upper_q;
    logic [255:0] rdata_0;
    logic [255:0] rdata_1;

    assign upper = addr[AddrBits-1];

    // output select
    always_ff @(posedge clk) begin
      if (ce && !we) begin
        upper_q <= upper;
      end
    end

    assign rdata = upper_q ? rdata_1 : rdata_0;

    fakeram7_64x256 u_macro_0 (
      .clk     (clk),
      .ce_in   (ce && !upper),
      .we_in   (we),
      .addr_in (addr[5:0]),
      .wd_in   (wdata),
      .rd_out  (rdata_0)
    );

    fakeram7_64x256 u_macro_1 (
      .clk     (clk),
      .ce_in   (ce && upper),
      .we_in   (we),
      .addr_in (addr[5:0]),
      .wd_in   (wdata),
      .rd_out  (rdata_1)
    );

  end

endmodule
