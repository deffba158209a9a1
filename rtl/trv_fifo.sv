// ============================================================================
// trv_fifo.sv : FIFO, shift register or circular buffer
// ============================================================================

module trv_fifo #(
  parameter int Width    = 32,
  parameter int Depth    = 16,
  parameter bit Circular = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [Width-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [Width-1:0] head_data,
  output logic             full
);

  logic [Width-1:0] data_q [Depth];

  if (Circular) begin : g_circular

    // A pop moves only the read pointer, for a late ready at an output port.
    localparam int PtrBits = $clog2(Depth);

    logic [PtrBits-1:0] write_ptr_q;
    logic [PtrBits-1:0] read_ptr_q;
    logic [PtrBits:0]   count_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr_q <= '0;
        read_ptr_q  <= '0;
        count_q     <= '0;
      end else begin
        write_ptr_q <= write_ptr_q + PtrBits'(push);
        read_ptr_q  <= read_ptr_q + PtrBits'(pop);
        count_q     <= count_q + (PtrBits+1)'(push) - (PtrBits+1)'(pop);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < Depth; i++) begin
        if (push && (write_ptr_q == PtrBits'(i))) begin
          data_q[i] <= push_data;
        end
      end
    end

    assign head_valid = count_q != '0;
    assign head_data  = data_q[read_ptr_q];
    assign full       = count_q == (PtrBits+1)'(Depth);

  end else begin : g_shift

    logic [Depth-1:0] valid_q;
    logic [Depth-1:0] shifted_valid;
    logic [Depth-1:0] first_free;
    logic [Width-1:0] shift_data [Depth];

    // entries after the pop, then the push lands on the first free one
    assign shifted_valid = pop ? (valid_q >> 1) : valid_q;
    assign first_free    = ~shifted_valid & {shifted_valid[Depth-2:0], 1'b1};

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= '0;
      end else begin
        valid_q <= shifted_valid | (first_free & {Depth{push}});
      end
    end

    always_comb begin
      for (int i = 0; i < Depth - 1; i++) begin
        shift_data[i] = data_q[i+1];
      end
      shift_data[Depth-1] = push_data;
    end

    // The first free entry takes the input even without a push, so a late push drives only the valid bits.
    always_ff @(posedge clk) begin
      for (int i = 0; i < Depth; i++) begin
        if (first_free[i]) begin
          data_q[i] <= push_data;
        end else if (pop) begin
          data_q[i] <= shift_data[i];
        end
      end
    end

    assign head_valid = valid_q[0];
    assign head_data  = data_q[0];
    assign full       = valid_q[Depth-1];

  end

endmodule
