// ============================================================================
// dce_sync.sv : two-flop bit synchronizer
// ============================================================================

module dce_sync (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= data_in;
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule
