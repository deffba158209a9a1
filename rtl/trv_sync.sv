// ============================================================================
// trv_sync.sv : flip-flop synchronizer without reset
// ============================================================================

module trv_sync #(
  parameter int Width  = 1,
  parameter int Stages = 2
) (
  input  logic             clk,
  input  logic [Width-1:0] d,
  output logic [Width-1:0] q
);

  if (Stages < 2) begin : g_stages_check
    $error("trv_sync needs at least two stages");
  end

  // sync_stage can go metastable. It must load only the next stage, with no
  // logic in between.
  logic [Width-1:0]             sync_stage;
  logic [Stages-2:0][Width-1:0] hold_stage;

  always_ff @(posedge clk) begin
    sync_stage    <= d;
    hold_stage[0] <= sync_stage;
    for (int i = 1; i < Stages - 1; i++) begin
      hold_stage[i] <= hold_stage[i-1];
    end
  end

  assign q = hold_stage[Stages-2];

endmodule
