// ============================================================================
// dce_mbist_collar.sv : BIST collar with compare and MISR
// ============================================================================

module dce_mbist_collar #(
  parameter int SINGLE_PORT = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_address,
  input  logic [63:0] bist_data,
  input  logic        bist_start,

  input  logic        func_write,
  input  logic [6:0]  func_write_address,
  input  logic [63:0] func_write_data,
  input  logic        func_read,
  input  logic [6:0]  func_read_address,

  output logic        sram_write,
  output logic [6:0]  sram_write_address,
  output logic [63:0] sram_write_data,
  output logic        sram_read,
  output logic [6:0]  sram_read_address,
  input  logic [63:0] sram_read_data,

  output logic [63:0] signature,
  output logic        fail
);

  // --------------------------------------------------------------------------
  // MISR polynomial
  // --------------------------------------------------------------------------
  // x^64 + x^63 + x^61 + x^60 + 1 in Galois form, shifted towards bit 63
  localparam logic [63:0] MISR_POLY = 64'hB000_0000_0000_0001;

  logic        active_q;
  logic        write_q;
  logic        read_q;
  logic [6:0]  address_q;
  logic [63:0] data_q;
  logic        start_q;
  logic        compare_pending;
  logic [63:0] expected;
  logic [63:0] misr;
  logic        mismatch;

  // --------------------------------------------------------------------------
  // Bus register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q  <= 1'b0;
      write_q   <= 1'b0;
      read_q    <= 1'b0;
      address_q <= 7'd0;
      data_q    <= 64'd0;
      start_q   <= 1'b0;
    end else begin
      active_q  <= bist_active;
      write_q   <= bist_write;
      read_q    <= bist_read;
      address_q <= bist_address;
      data_q    <= bist_data;
      start_q   <= bist_start;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port select
  // --------------------------------------------------------------------------
  // A single-port owner merges after the collar; BIST never reads and writes together.
  assign sram_write         = active_q ? write_q   : func_write;
  assign sram_write_address = active_q ? address_q : func_write_address;
  assign sram_write_data    = active_q ? data_q    : func_write_data;
  assign sram_read          = active_q ? (read_q && (SINGLE_PORT == 0 || !write_q)) : func_read;
  assign sram_read_address  = active_q ? address_q : func_read_address;

  // --------------------------------------------------------------------------
  // Compare and compaction
  // --------------------------------------------------------------------------
  assign mismatch = compare_pending && (sram_read_data != expected);

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_pending <= 1'b0;
      expected        <= 64'd0;
      misr            <= 64'd0;
      fail            <= 1'b0;
    end else begin
      compare_pending <= active_q & read_q;
      expected        <= data_q;
      if (start_q) begin
        misr <= 64'd0;
        fail <= 1'b0;
      end else if (compare_pending) begin
        misr <= {misr[62:0], 1'b0} ^ (misr[63] ? MISR_POLY : 64'd0) ^ sram_read_data;
        fail <= fail | mismatch;
      end
    end
  end

  assign signature = misr;

endmodule
