// ============================================================================
// dce_reset_sync.sv : reset synchronizer for assertion and release
// ============================================================================

module dce_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset,
  output logic reset_port
);

  logic stage_first;
  logic stage_second;
  logic stage_port;

  // Pin level shifted in
  // The low level is sampled like data, so assertion is also seen two edges later.
  always_ff @(posedge clk) begin
    stage_first  <= ~reset_n_pin;
    stage_second <= stage_first;
    stage_port   <= stage_first;
  end

  // The port gates take their own copy of the second stage, away from the
  // reset tree that reaches every flop.
  assign reset      = test_mode ? ~reset_n_pin : stage_second;
  assign reset_port = test_mode ? ~reset_n_pin : stage_port;

endmodule
