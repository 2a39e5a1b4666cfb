// ============================================================================
// fakeregfile_128x64.sv : behavioural model of the 1R1W macro
// ============================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];
  string       path;

  initial begin
    path = $sformatf("%m");
  end

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Synchronous read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= sram_fault_pkg::apply(path, int'(raddr_in), memory[raddr_in]);
    end
  end

endmodule
