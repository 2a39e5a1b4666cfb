// ============================================================================
// dce_scoreboard.sv : tag rings, live bits and completion lookup
// ============================================================================

module dce_scoreboard (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             alloc_dma,
  input  logic             alloc_ntx,
  input  logic [2:0]       alloc_handler,
  input  logic [3:0]       alloc_entry,
  input  logic [1:0]       alloc_counter,
  input  logic [1:0]       alloc_opcode,
  output logic [7:0]       dma_tag,
  output logic [7:0]       ntx_tag,
  output logic             dma_tag_available,
  output logic             ntx_tag_available,

  input  logic             dma_cpl_valid,
  input  logic [15:0]      dma_cpl,
  input  logic             ntx_cpl_valid,
  input  logic [15:0]      ntx_cpl,

  output logic [1:0]       free_valid,
  output logic [1:0][2:0]  free_handler,
  output logic [1:0][3:0]  free_entry,
  output logic [1:0][1:0]  free_counter,
  output logic [1:0]       free_error,
  output logic [1:0]       stale_valid,
  output logic             idle,

  input  logic             bist_active,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [6:0]       bist_address,
  input  logic [63:0]      bist_data,
  input  logic             bist_start,
  output logic [3:0][63:0] bist_signature,
  output logic [3:0]       bist_fail
);

  // ==========================================================================
  // Port bundles
  // ==========================================================================
  // Index 0 is the host DMA port and 1 the network port. SRAM bundles are
  // indexed 2 * port + bank, the order of the BIST outputs.
  logic [1:0]        alloc;
  logic [1:0]        cpl_valid;
  logic [1:0][15:0]  cpl;
  logic [1:0][7:0]   tag;
  logic [1:0]        tag_available;
  logic [1:0]        port_idle;
  logic [10:0]       alloc_word;

  logic [3:0]        func_write;
  logic [3:0][6:0]   func_write_address;
  logic [3:0][63:0]  func_write_data;
  logic [3:0]        func_read;
  logic [3:0][6:0]   func_read_address;
  logic [3:0]        sram_write;
  logic [3:0][6:0]   sram_write_address;
  logic [3:0][63:0]  sram_write_data;
  logic [3:0]        sram_read;
  logic [3:0][6:0]   sram_read_address;
  logic [3:0][63:0]  sram_read_data;

  assign alloc      = {alloc_ntx, alloc_dma};
  assign cpl_valid  = {ntx_cpl_valid, dma_cpl_valid};
  assign cpl        = {ntx_cpl, dma_cpl};
  assign alloc_word = {alloc_opcode, alloc_counter, alloc_entry, alloc_handler};

  assign dma_tag           = tag[0];
  assign ntx_tag           = tag[1];
  assign dma_tag_available = tag_available[0];
  assign ntx_tag_available = tag_available[1];

  assign idle = &port_idle;

  // ==========================================================================
  // Tag ring and completion path, one per port
  // ==========================================================================
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [255:0] live;
    logic [7:0]   candidate;
    logic         candidate_valid;
    logic [7:0]   pointer;
    logic [15:0]  block_select;
    logic [15:0]  low_mask;
    logic [3:0]   next_block;
    logic [15:0]  first_live;
    logic [15:0]  second_live;
    logic [31:0]  window_free;
    logic [4:0]   offset;
    logic         found;
    logic [7:0]   found_tag;
    logic [7:0]   pointer_next;
    logic         load;

    logic         write_valid;
    logic [7:0]   write_tag;
    logic [10:0]  write_word;

    logic         pin_valid;
    logic [15:0]  pin_word;
    logic         lookup_valid;
    logic         lookup_live;
    logic         lookup_error;
    logic         lookup_bank;
    logic [63:0]  lookup_data;
    logic         free_valid_q;
    logic         free_error_q;
    logic         stale_q;
    logic [10:0]  free_word;

    // ------------------------------------------------------------------------
    // Free tag search
    // ------------------------------------------------------------------------
    // The window is the 16-tag block holding the pointer and the block after
    // it, so it ends at most 31 tags on and never reaches the candidate. The
    // block select and low mask are kept decoded in their own registers to
    // avoid buffering the pointer out to all 256 live bits.
    always_comb begin
      first_live  = '0;
      second_live = '0;
      for (int block = 0; block < 16; block++) begin
        first_live  = first_live  | ({16{block_select[block]}} & live[16 * block +: 16]);
        second_live = second_live | ({16{block_select[(block + 15) % 16]}} & live[16 * block +: 16]);
      end
    end

    assign next_block         = pointer[7:4] + 4'd1;
    assign window_free[15:0]  = ~first_live & low_mask;
    assign window_free[31:16] = ~second_live;

    // Priority encoder as a pairwise tree, five mux levels deep
    logic [31:0] level_any [6];
    logic [4:0]  level_offset [6][32];

    always_comb begin
      for (int level = 0; level < 6; level++) begin
        level_any[level] = '0;
        for (int index = 0; index < 32; index++) begin
          level_offset[level][index] = 5'd0;
        end
      end
      level_any[0] = window_free;
      for (int level = 1; level < 6; level++) begin
        for (int index = 0; index < 16; index++) begin
          if (index < (32 >> level)) begin
            level_any[level][index] = level_any[level - 1][2 * index] | level_any[level - 1][2 * index + 1];
            if (level_any[level - 1][2 * index]) begin
              level_offset[level][index] = level_offset[level - 1][2 * index];
            end else begin
              level_offset[level][index] = level_offset[level - 1][2 * index + 1] | (5'd1 << (level - 1));
            end
          end
        end
      end
    end

    assign offset    = level_offset[5][0];
    assign found     = level_any[5][0];
    assign found_tag = {offset[4] ? next_block : pointer[7:4], offset[3:0]};

    // ------------------------------------------------------------------------
    // Candidate and ring pointer
    // ------------------------------------------------------------------------
    // alloc is late, so it only enables these loads and sets one live bit.
    assign load         = alloc[port] | ~candidate_valid;
    assign pointer_next = found ? found_tag + 8'd1 : {pointer[7:4] + 4'd2, 4'd0};

    always_ff @(posedge clk) begin
      if (rst) begin
        candidate       <= 8'd0;
        candidate_valid <= 1'b1;
        pointer         <= 8'd1;
        block_select    <= 16'h0001;
        low_mask        <= 16'hFFFE;
      end else if (load) begin
        candidate       <= found_tag;
        candidate_valid <= found;
        pointer         <= pointer_next;
        block_select    <= 16'd1 << pointer_next[7:4];
        low_mask        <= 16'hFFFF << pointer_next[3:0];
      end
    end

    assign tag[port]           = candidate;
    assign tag_available[port] = candidate_valid;

    // ------------------------------------------------------------------------
    // Live bits
    // ------------------------------------------------------------------------
    // The candidate is never live, so a completion naming it is stale and the
    // set below must win over the clear on the same edge.
    always_ff @(posedge clk) begin
      if (rst) begin
        live <= '0;
      end else begin
        if (pin_valid) begin
          live[pin_word[7:0]] <= 1'b0;
        end
        if (alloc[port]) begin
          live[candidate] <= 1'b1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Entry write
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (rst) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= alloc[port];
      end
    end

    always_ff @(posedge clk) begin
      write_tag  <= candidate;
      write_word <= alloc_word;
    end

    assign func_write[2 * port]             = write_valid & ~write_tag[7];
    assign func_write[2 * port + 1]         = write_valid & write_tag[7];
    assign func_write_address[2 * port]     = write_tag[6:0];
    assign func_write_address[2 * port + 1] = write_tag[6:0];
    assign func_write_data[2 * port]        = {53'd0, write_word};
    assign func_write_data[2 * port + 1]    = {53'd0, write_word};

    // ------------------------------------------------------------------------
    // Completion pin register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (rst) begin
        pin_valid <= 1'b0;
      end else begin
        pin_valid <= cpl_valid[port];
      end
    end

    always_ff @(posedge clk) begin
      pin_word <= cpl[port];
    end

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------
    assign func_read[2 * port]             = pin_valid & ~pin_word[7];
    assign func_read[2 * port + 1]         = pin_valid & pin_word[7];
    assign func_read_address[2 * port]     = pin_word[6:0];
    assign func_read_address[2 * port + 1] = pin_word[6:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        lookup_valid <= 1'b0;
      end else begin
        lookup_valid <= pin_valid;
      end
    end

    always_ff @(posedge clk) begin
      lookup_live  <= live[pin_word[7:0]];
      lookup_error <= pin_word[15:8] != 8'd0;
      lookup_bank  <= pin_word[7];
    end

    // ------------------------------------------------------------------------
    // Free broadcast
    // ------------------------------------------------------------------------
    assign lookup_data = lookup_bank ? sram_read_data[2 * port + 1] : sram_read_data[2 * port];

    always_ff @(posedge clk) begin
      if (rst) begin
        free_valid_q <= 1'b0;
        free_error_q <= 1'b0;
        stale_q      <= 1'b0;
      end else begin
        free_valid_q <= lookup_valid & lookup_live;
        free_error_q <= lookup_valid & lookup_live & lookup_error;
        stale_q      <= lookup_valid & ~lookup_live;
      end
    end

    always_ff @(posedge clk) begin
      if (lookup_valid) begin
        free_word <= lookup_data[10:0];
      end
    end

    assign free_valid[port]   = free_valid_q;
    assign free_error[port]   = free_error_q;
    assign stale_valid[port]  = stale_q;
    assign free_handler[port] = free_word[2:0];
    assign free_entry[port]   = free_word[6:3];
    assign free_counter[port] = free_word[8:7];

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------
    // The 256 live bits are gathered here, a cycle ahead of the engine idle.
    always_ff @(posedge clk) begin
      if (rst) begin
        port_idle[port] <= 1'b1;
      end else begin
        port_idle[port] <= ~(|live) & ~write_valid & ~pin_valid & ~lookup_valid & ~free_valid_q & ~stale_q;
      end
    end
  end

  // ==========================================================================
  // Entry SRAMs
  // ==========================================================================
  dce_mbist_collar #(
    .SINGLE_PORT (0)
  ) u_dma_bank0_collar (
    .clk                (clk),
    .rst                (rst),
    .bist_active        (bist_active),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_start         (bist_start),
    .func_write         (func_write[0]),
    .func_write_address (func_write_address[0]),
    .func_write_data    (func_write_data[0]),
    .func_read          (func_read[0]),
    .func_read_address  (func_read_address[0]),
    .sram_write         (sram_write[0]),
    .sram_write_address (sram_write_address[0]),
    .sram_write_data    (sram_write_data[0]),
    .sram_read          (sram_read[0]),
    .sram_read_address  (sram_read_address[0]),
    .sram_read_data     (sram_read_data[0]),
    .signature          (bist_signature[0]),
    .fail               (bist_fail[0])
  );

  dce_sram_1r1w u_dma_bank0_sram (
    .clk           (clk),
    .test_mode     (test_mode),
    .write         (sram_write[0]),
    .write_address (sram_write_address[0]),
    .write_data    (sram_write_data[0]),
    .read          (sram_read[0]),
    .read_address  (sram_read_address[0]),
    .read_data     (sram_read_data[0])
  );

  dce_mbist_collar #(
    .SINGLE_PORT (0)
  ) u_dma_bank1_collar (
    .clk                (clk),
    .rst                (rst),
    .bist_active        (bist_active),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_start         (bist_start),
    .func_write         (func_write[1]),
    .func_write_address (func_write_address[1]),
    .func_write_data    (func_write_data[1]),
    .func_read          (func_read[1]),
    .func_read_address  (func_read_address[1]),
    .sram_write         (sram_write[1]),
    .sram_write_address (sram_write_address[1]),
    .sram_write_data    (sram_write_data[1]),
    .sram_read          (sram_read[1]),
    .sram_read_address  (sram_read_address[1]),
    .sram_read_data     (sram_read_data[1]),
    .signature          (bist_signature[1]),
    .fail               (bist_fail[1])
  );

  dce_sram_1r1w u_dma_bank1_sram (
    .clk           (clk),
    .test_mode     (test_mode),
    .write         (sram_write[1]),
    .write_address (sram_write_address[1]),
    .write_data    (sram_write_data[1]),
    .read          (sram_read[1]),
    .read_address  (sram_read_address[1]),
    .read_data     (sram_read_data[1])
  );

  dce_mbist_collar #(
    .SINGLE_PORT (0)
  ) u_ntx_bank0_collar (
    .clk                (clk),
    .rst                (rst),
    .bist_active        (bist_active),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_start         (bist_start),
    .func_write         (func_write[2]),
    .func_write_address (func_write_address[2]),
    .func_write_data    (func_write_data[2]),
    .func_read          (func_read[2]),
    .func_read_address  (func_read_address[2]),
    .sram_write         (sram_write[2]),
    .sram_write_address (sram_write_address[2]),
    .sram_write_data    (sram_write_data[2]),
    .sram_read          (sram_read[2]),
    .sram_read_address  (sram_read_address[2]),
    .sram_read_data     (sram_read_data[2]),
    .signature          (bist_signature[2]),
    .fail               (bist_fail[2])
  );

  dce_sram_1r1w u_ntx_bank0_sram (
    .clk           (clk),
    .test_mode     (test_mode),
    .write         (sram_write[2]),
    .write_address (sram_write_address[2]),
    .write_data    (sram_write_data[2]),
    .read          (sram_read[2]),
    .read_address  (sram_read_address[2]),
    .read_data     (sram_read_data[2])
  );

  dce_mbist_collar #(
    .SINGLE_PORT (0)
  ) u_ntx_bank1_collar (
    .clk                (clk),
    .rst                (rst),
    .bist_active        (bist_active),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_start         (bist_start),
    .func_write         (func_write[3]),
    .func_write_address (func_write_address[3]),
    .func_write_data    (func_write_data[3]),
    .func_read          (func_read[3]),
    .func_read_address  (func_read_address[3]),
    .sram_write         (sram_write[3]),
    .sram_write_address (sram_write_address[3]),
    .sram_write_data    (sram_write_data[3]),
    .sram_read          (sram_read[3]),
    .sram_read_address  (sram_read_address[3]),
    .sram_read_data     (sram_read_data[3]),
    .signature          (bist_signature[3]),
    .fail               (bist_fail[3])
  );

  dce_sram_1r1w u_ntx_bank1_sram (
    .clk           (clk),
    .test_mode     (test_mode),
    .write         (sram_write[3]),
    .write_address (sram_write_address[3]),
    .write_data    (sram_write_data[3]),
    .read          (sram_read[3]),
    .read_address  (sram_read_address[3]),
    .read_data     (sram_read_data[3])
  );

endmodule
