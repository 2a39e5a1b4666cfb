// ============================================================================
// dce_sram_1r1w.sv : 128x64 one-read one-write SRAM wrapper
// ============================================================================

module dce_sram_1r1w (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_enable;
  logic read_enable;

  // Enables off in shift
  assign write_enable = write & ~test_mode;
  assign read_enable  = read  & ~test_mode;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
