// ============================================================================
// dce_egress.sv : egress port output register and skid buffer
// ============================================================================

module dce_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         push,
  input  logic [127:0] descriptor,
  output logic         space,
  output logic         port_valid,
  output logic [127:0] port_descriptor,
  input  logic         port_ready,
  output logic         idle
);

  logic         output_valid;
  logic [127:0] output_descriptor;
  logic [127:0] skid_head;
  logic [1:0]   skid_count;
  logic         skid_read_pointer;
  logic         skid_write_pointer;
  logic         load_output;
  logic         skid_pop;
  logic         skid_push;
  logic [1:0]   occupancy;

  // ----------------------------------------------------------------------------
  // Enables
  // ----------------------------------------------------------------------------
  // port_ready reaches only these enables, so the pin path stays short.
  assign load_output = ~output_valid | port_ready;
  assign skid_pop    = load_output & (skid_count != 2'd0);
  assign skid_push   = push & ~(load_output & (skid_count == 2'd0));
  assign occupancy   = {1'b0, output_valid} + skid_count;

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (load_output) begin
      output_valid <= (skid_count != 2'd0) | push;
    end
  end

  // port_ready reaches the register enables only through these clock gates,
  // so the pin drives three gate inputs instead of 384 enable muxes.
  logic       output_clock;
  logic [1:0] skid_clock;

  dce_clock_gate u_output_gate (
    .clock_in    (clk),
    .enable      (load_output),
    .test_enable (test_mode),
    .clock_out   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (skid_count != 2'd0) begin
      output_descriptor <= skid_head;
    end else begin
      output_descriptor <= descriptor;
    end
  end

  // ----------------------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count         <= 2'd0;
      skid_read_pointer  <= 1'b0;
      skid_write_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      if (skid_push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid

    dce_clock_gate u_skid_gate (
      .clock_in    (clk),
      .enable      (skid_push & (skid_write_pointer == 1'(entry))),
      .test_enable (test_mode),
      .clock_out   (skid_clock[entry])
    );

    logic [127:0] word;

    always_ff @(posedge skid_clock[entry]) begin
      word <= descriptor;
    end

  end

  assign skid_head = skid_read_pointer ? g_skid[1].word : g_skid[0].word;

  // ----------------------------------------------------------------------------
  // Space flag
  // ----------------------------------------------------------------------------
  // Space assumes no transfer in the coming cycle, so it never depends on port_ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 1'b0;
    end else begin
      space <= ({1'b0, occupancy} + {2'b0, push}) <= 3'd2;
    end
  end

  // ----------------------------------------------------------------------------
  // Port
  // ----------------------------------------------------------------------------
  assign port_valid      = output_valid;
  assign port_descriptor = output_descriptor;
  assign idle            = ~output_valid & (skid_count == 2'd0);

endmodule
