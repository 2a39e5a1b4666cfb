// ============================================================================
// dce_arbiter.sv : round-robin head grant and head bus
// ============================================================================

module dce_arbiter (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       request,
  input  logic [7:0][63:0] head_command,
  input  logic [7:0][3:0]  head_entry,
  input  logic             accept,
  output logic [7:0]       grant,
  output logic             bus_valid,
  output logic [63:0]      bus_command,
  output logic [2:0]       bus_handler,
  output logic [3:0]       bus_entry,
  output logic             idle
);

  // ==========================================================================
  // Round-robin select
  // ==========================================================================

  logic [7:0]  priority_mask;
  logic [15:0] doubled;
  logic [15:0] doubled_grant;
  logic [7:0]  select;

  always_comb begin
    doubled       = {request, request & priority_mask};
    doubled_grant = doubled & ~(doubled - 16'd1);
    select        = doubled_grant[15:8] | doubled_grant[7:0];
  end

  assign grant = accept ? select : 8'd0;

  // pointer update
  always_ff @(posedge clk) begin
    if (rst)
      priority_mask <= 8'hFF;
    else if (|grant)
      priority_mask <= ~((grant << 1) - 8'd1);
  end

  // ==========================================================================
  // AND-OR head bus
  // ==========================================================================

  logic [63:0] selected_command;
  logic [3:0]  selected_entry;
  logic [2:0]  selected_handler;

  always_comb begin
    selected_command = '0;
    selected_entry   = '0;
    selected_handler = '0;
    for (int i = 0; i < 8; i++) begin
      selected_command = selected_command | (head_command[i] & {64{grant[i]}});
      selected_entry   = selected_entry   | (head_entry[i]   & {4{grant[i]}});
      selected_handler = selected_handler | (3'(i)           & {3{grant[i]}});
    end
  end

  // head bus register
  always_ff @(posedge clk) begin
    if (rst)
      bus_valid <= 1'b0;
    else
      bus_valid <= |grant;
  end

  always_ff @(posedge clk) begin
    bus_command <= selected_command;
    bus_entry   <= selected_entry;
    bus_handler <= selected_handler;
  end

  assign idle = ~bus_valid;

endmodule
