// ============================================================================
// dce_clock_gate.sv : latch-based clock gate
// ============================================================================

module dce_clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);

  logic enable_latched;

  // Transparent while the clock is low
  always_latch begin
    if (!clock_in) begin
      enable_latched = enable | test_enable;
    end
  end

  assign clock_out = clock_in & enable_latched;

endmodule
