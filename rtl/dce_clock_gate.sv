// ============================================================================
// dce_clock_gate.sv : integrated clock gate cell wrapper
// ============================================================================

module dce_clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);

  // The kit's latch-based gate is used as a cell, so netlist simulation sees
  // the latch close on the rising edge exactly as the RTL does.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clock_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clock_out)
  );

endmodule
