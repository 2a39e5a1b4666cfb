// ============================================================================
// dce_egress.sv : egress port output register and skid buffer
// ============================================================================

module dce_egress (
  input  logic         clk,
  input  logic         rst,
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
  logic [1:0][127:0] skid_descriptor;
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

  always_ff @(posedge clk) begin
    if (load_output) begin
      if (skid_count != 2'd0) begin
        output_descriptor <= skid_descriptor[skid_read_pointer];
      end else begin
        output_descriptor <= descriptor;
      end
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

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_descriptor[skid_write_pointer] <= descriptor;
    end
  end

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
  assign port_valid      = output_valid & ~rst;
  assign port_descriptor = output_descriptor;
  assign idle            = ~output_valid & (skid_count == 2'd0);

endmodule
