// ============================================================================
// dce_splitter.sv : burst cutting and tag request
// ============================================================================

module dce_splitter (
  input  logic         clk,
  input  logic         rst,
  input  logic         checked_valid,
  input  logic [47:0]  checked_address,
  input  logic [13:0]  checked_length,
  input  logic [13:0]  checked_scratchpad,
  input  logic [15:0]  checked_node,
  input  logic [1:0]   checked_opcode,
  input  logic [2:0]   checked_handler,
  input  logic [3:0]   checked_entry,
  input  logic [1:0]   checked_counter,
  output logic         splitter_ready,
  output logic         alloc_dma,
  output logic         alloc_ntx,
  output logic [2:0]   alloc_handler,
  output logic [3:0]   alloc_entry,
  output logic [1:0]   alloc_counter,
  output logic [1:0]   alloc_opcode,
  input  logic [7:0]   dma_tag,
  input  logic [7:0]   ntx_tag,
  input  logic         dma_tag_available,
  input  logic         ntx_tag_available,
  output logic         dma_push,
  output logic [127:0] dma_descriptor,
  output logic         ntx_push,
  output logic [127:0] ntx_descriptor,
  input  logic         dma_space,
  input  logic         ntx_space,
  output logic         idle
);

  // command register
  logic         command_valid;
  logic [35:0]  command_high;
  logic         command_high_carry;
  logic [11:0]  command_low;
  logic [13:0]  command_length;
  logic [13:0]  command_scratchpad;
  logic [15:0]  command_node;
  logic [1:0]   command_opcode;
  logic [2:0]   command_handler;
  logic [3:0]   command_entry;
  logic [1:0]   command_counter;
  logic [7:0]   command_tag;
  logic         command_first;

  // descriptor register
  logic         descriptor_valid;
  logic         descriptor_network;
  logic [127:0] descriptor;

  // source of the cut
  logic         source_valid;
  logic [35:0]  source_high;
  logic [11:0]  source_low;
  logic [13:0]  source_length;
  logic [13:0]  source_scratchpad;
  logic [15:0]  source_node;
  logic [1:0]   source_opcode;
  logic [2:0]   source_handler;
  logic [3:0]   source_entry;
  logic [1:0]   source_counter;
  logic         source_first;
  logic         source_network;
  logic [7:0]   source_tag;
  logic         source_tag_available;

  logic         take;
  logic         go;
  logic         output_free;
  logic         tag_ok;
  logic         cut;
  logic [8:0]   cap;
  logic         last;
  logic [8:0]   burst;
  logic [12:0]  next_low;
  logic         keep_command;

  // ----------------------------------------------------------------------------
  // Source select
  // ----------------------------------------------------------------------------
  // The upper address bits of a held command carry a pending increment, which
  // is applied here so that no path holds two 36-bit incrementers in series.
  assign splitter_ready = ~command_valid;
  assign take           = checked_valid & ~command_valid;
  assign source_valid   = command_valid | checked_valid;

  always_comb begin
    if (command_valid) begin
      source_high       = command_high + {35'd0, command_high_carry};
      source_low        = command_low;
      source_length     = command_length;
      source_scratchpad = command_scratchpad;
      source_node       = command_node;
      source_opcode     = command_opcode;
      source_handler    = command_handler;
      source_entry      = command_entry;
      source_counter    = command_counter;
      source_first      = command_first;
    end else begin
      source_high       = checked_address[47:12];
      source_low        = checked_address[11:0];
      source_length     = checked_length;
      source_scratchpad = checked_scratchpad;
      source_node       = checked_node;
      source_opcode     = checked_opcode;
      source_handler    = checked_handler;
      source_entry      = checked_entry;
      source_counter    = checked_counter;
      source_first      = 1'b1;
    end
  end

  assign source_network       = source_opcode != 2'd0;
  assign source_tag_available = source_network ? ntx_tag_available : dma_tag_available;

  always_comb begin
    if (~source_first) begin
      source_tag = command_tag;
    end else if (source_network) begin
      source_tag = ntx_tag;
    end else begin
      source_tag = dma_tag;
    end
  end

  // ----------------------------------------------------------------------------
  // Stall
  // ----------------------------------------------------------------------------
  assign go          = dma_space & ntx_space;
  assign output_free = ~descriptor_valid | go;
  assign tag_ok      = ~source_first | source_tag_available;
  assign cut         = source_valid & output_free & tag_ok;

  // ----------------------------------------------------------------------------
  // Burst length
  // ----------------------------------------------------------------------------
  // Below the last 256 bytes of a 4 KB page the page end is never nearer than 256.
  always_comb begin
    if (source_low[11:8] == 4'hF && source_low[7:0] != 8'd0) begin
      cap = 9'd256 - {1'b0, source_low[7:0]};
    end else begin
      cap = 9'd256;
    end
  end

  assign last     = (source_length[13:9] == 5'd0) & (source_length[8:0] <= cap);
  assign burst    = last ? source_length[8:0] : cap;
  assign next_low = {1'b0, source_low} + {4'd0, burst};

  // ----------------------------------------------------------------------------
  // Tag request
  // ----------------------------------------------------------------------------
  assign alloc_dma     = cut & source_first & ~source_network;
  assign alloc_ntx     = cut & source_first & source_network;
  assign alloc_handler = source_handler;
  assign alloc_entry   = source_entry;
  assign alloc_counter = source_counter;
  assign alloc_opcode  = source_opcode;

  // ----------------------------------------------------------------------------
  // Command register
  // ----------------------------------------------------------------------------
  assign keep_command = source_valid & ~(cut & last);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= keep_command;
    end
  end

  always_ff @(posedge clk) begin
    if (cut) begin
      command_high       <= source_high;
      command_high_carry <= next_low[12];
      command_low        <= next_low[11:0];
      command_length     <= source_length - {5'd0, burst};
      command_scratchpad <= source_scratchpad + {5'd0, burst};
      command_tag        <= source_tag;
      command_first      <= 1'b0;
    end else if (take) begin
      command_high       <= source_high;
      command_high_carry <= 1'b0;
      command_low        <= source_low;
      command_length     <= source_length;
      command_scratchpad <= source_scratchpad;
      command_first      <= 1'b1;
    end
    if (take) begin
      command_node    <= source_node;
      command_opcode  <= source_opcode;
      command_handler <= source_handler;
      command_entry   <= source_entry;
      command_counter <= source_counter;
    end
  end

  // ----------------------------------------------------------------------------
  // Descriptor register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_valid <= 1'b0;
    end else if (output_free) begin
      descriptor_valid <= cut;
    end
  end

  always_ff @(posedge clk) begin
    if (cut) begin
      descriptor_network   <= source_network;
      descriptor[47:0]     <= {source_high, source_low};
      descriptor[56:48]    <= burst;
      descriptor[70:57]    <= source_scratchpad;
      descriptor[86:71]    <= source_node;
      descriptor[88:87]    <= source_opcode;
      descriptor[96:89]    <= source_tag;
      descriptor[99:97]    <= source_handler;
      descriptor[100]      <= last;
      descriptor[101]      <= source_first;
      descriptor[127:102]  <= 26'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Egress push
  // ----------------------------------------------------------------------------
  assign dma_push       = descriptor_valid & go & ~descriptor_network;
  assign ntx_push       = descriptor_valid & go & descriptor_network;
  assign dma_descriptor = descriptor;
  assign ntx_descriptor = descriptor;
  assign idle           = ~command_valid & ~descriptor_valid;

endmodule
