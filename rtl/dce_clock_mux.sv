// ============================================================================
// dce_clock_mux.sv : functional or shift clock select cell
// ============================================================================

module dce_clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // Kit cells keep each group's tree root a fixed pin beside the clock pin,
  // which synthesis can neither merge nor restructure.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (select),
    .A2 (clock_test),
    .B1 (select_n),
    .B2 (clock_functional),
    .Y  (clock_out)
  );

endmodule
