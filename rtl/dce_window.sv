// ============================================================================
// dce_window.sv : window lookup, checks and address add
// ============================================================================

module dce_window (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             bus_valid,
  input  logic [63:0]      bus_command,
  input  logic [2:0]       bus_handler,
  input  logic [3:0]       bus_entry,
  output logic             accept,

  input  logic             table_request,
  input  logic             table_write,
  input  logic [6:0]       table_index,
  input  logic [63:0]      table_word0,
  input  logic [63:0]      table_word1,
  output logic             table_done,
  output logic [63:0]      table_read_word0,
  output logic [63:0]      table_read_word1,

  output logic             checked_valid,
  output logic [47:0]      checked_address,
  output logic [13:0]      checked_length,
  output logic [13:0]      checked_scratchpad,
  output logic [15:0]      checked_node,
  output logic [1:0]       checked_opcode,
  output logic [2:0]       checked_handler,
  output logic [3:0]       checked_entry,
  output logic [1:0]       checked_counter,
  input  logic             splitter_ready,

  output logic             free_valid,
  output logic [2:0]       free_handler,
  output logic [3:0]       free_entry,
  output logic [1:0]       free_counter,
  output logic             free_error,

  output logic             reject_valid,
  output logic [2:0]       reject_cause,
  output logic [2:0]       reject_handler,
  output logic [6:0]       reject_window,

  output logic             idle,

  input  logic             bist_active,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [6:0]       bist_address,
  input  logic [63:0]      bist_data,
  input  logic             bist_start,
  output logic [1:0][63:0] bist_signature,
  output logic [1:0]       bist_fail
);

  localparam logic [2:0]  CAUSE_INVALID    = 3'd1;
  localparam logic [2:0]  CAUSE_ZERO       = 3'd2;
  localparam logic [2:0]  CAUSE_PERMISSION = 3'd3;
  localparam logic [2:0]  CAUSE_BOUNDS     = 3'd4;
  localparam logic [2:0]  CAUSE_SCRATCHPAD = 3'd5;
  localparam logic [14:0] SCRATCHPAD_SIZE  = 15'd16384;

  // ==========================================================================
  // Input queue
  // ==========================================================================
  // Entry 0 is always the head, so the SRAM address comes straight from a flop.
  logic [63:0] queue_command [3];
  logic [2:0]  queue_handler [3];
  logic [3:0]  queue_entry   [3];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic [1:0]  queue_slot;
  logic        queue_pop;
  logic        queue_room;

  assign queue_count_next = queue_count + {1'b0, bus_valid} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  assign queue_slot = queue_count - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (bus_valid && queue_slot == 2'(i)) begin
        queue_command[i] <= bus_command;
        queue_handler[i] <= bus_handler;
        queue_entry[i]   <= bus_entry;
      end else if (queue_pop && i < 2) begin
        queue_command[i] <= queue_command[(i + 1) % 3];
        queue_handler[i] <= queue_handler[(i + 1) % 3];
        queue_entry[i]   <= queue_entry[(i + 1) % 3];
      end
    end
  end

  // Accept flow control
  // A grant made while accept is high reaches the queue two edges later, so the
  // accept of the last cycle is counted as one more command on its way.
  assign queue_room = ({1'b0, queue_count_next} + {2'd0, accept}) <= 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept <= 1'b0;
    end else begin
      accept <= queue_room;
    end
  end

  // ==========================================================================
  // Table slot
  // ==========================================================================
  logic        table_access;
  logic        table_access_write;
  logic [6:0]  table_access_index;
  logic        table_read_pending;

  // Words stay held by the register block until done, so only the command is latched.
  // A write whose SRAM edge meets a core reset still lands, so it is still reported
  // done and the register block answers it as performed.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_access       <= 1'b0;
      table_read_pending <= 1'b0;
      table_done         <= table_access & table_access_write;
    end else begin
      table_access       <= table_request;
      table_read_pending <= table_access & ~table_access_write;
      table_done         <= (table_access & table_access_write) | table_read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      table_access_write <= table_write;
      table_access_index <= table_index;
    end
  end

  // ==========================================================================
  // Lookup issue
  // ==========================================================================
  logic        lookup_valid;
  logic        output_pop;
  logic [1:0]  output_count;
  logic [2:0]  output_claim;

  // Room is reserved for every lookup in flight, reject or not, so read data never waits.
  assign output_pop   = checked_valid & splitter_ready;
  assign output_claim = {1'b0, output_count} + {2'd0, lookup_valid} - {2'd0, output_pop};
  assign queue_pop    = (queue_count != 2'd0) & ~table_access & (output_claim < 3'd2);

  // ==========================================================================
  // Precompute
  // ==========================================================================
  logic [1:0]  head_opcode;
  logic [13:0] head_length;
  logic [13:0] head_scratchpad;
  logic [23:0] head_offset;
  logic [14:0] head_scratchpad_end;

  assign head_opcode         = queue_command[0][63:62];
  assign head_length         = queue_command[0][51:38];
  assign head_scratchpad     = queue_command[0][37:24];
  assign head_offset         = queue_command[0][23:0];
  assign head_scratchpad_end = {1'b0, head_scratchpad} + {1'b0, head_length};

  // ==========================================================================
  // Lookup register
  // ==========================================================================
  logic [1:0]  lookup_opcode;
  logic [2:0]  lookup_permission;
  logic [1:0]  lookup_counter;
  logic [6:0]  lookup_window;
  logic [13:0] lookup_length;
  logic [13:0] lookup_scratchpad;
  logic [23:0] lookup_offset;
  logic [24:0] lookup_end;
  logic        lookup_zero;
  logic        lookup_scratchpad_over;
  logic [2:0]  lookup_handler;
  logic [3:0]  lookup_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      lookup_opcode          <= head_opcode;
      lookup_permission      <= {head_opcode == 2'd2, head_opcode == 2'd1, head_opcode == 2'd0};
      lookup_counter         <= queue_command[0][60:59];
      lookup_window          <= queue_command[0][58:52];
      lookup_length          <= head_length;
      lookup_scratchpad      <= head_scratchpad;
      lookup_offset          <= head_offset;
      lookup_end             <= {1'b0, head_offset} + {11'd0, head_length};
      lookup_zero            <= head_length == 14'd0;
      lookup_scratchpad_over <= head_scratchpad_end > SCRATCHPAD_SIZE;
      lookup_handler         <= queue_handler[0];
      lookup_entry           <= queue_entry[0];
    end
  end

  // ==========================================================================
  // Window SRAMs
  // ==========================================================================
  logic        function_read;
  logic [6:0]  function_read_address;
  logic        function_write;
  logic [63:0] window_word0;
  logic [63:0] window_word1;
  logic        word0_write;
  logic [6:0]  word0_write_address;
  logic [63:0] word0_write_data;
  logic        word0_read;
  logic [6:0]  word0_read_address;
  logic        word1_write;
  logic [6:0]  word1_write_address;
  logic [63:0] word1_write_data;
  logic        word1_read;
  logic [6:0]  word1_read_address;

  assign function_read         = queue_pop | (table_access & ~table_access_write);
  assign function_read_address = table_access ? table_access_index : queue_command[0][58:52];
  assign function_write        = table_access & table_access_write;

  dce_mbist_collar #(
    .SINGLE_PORT (1)
  ) u_word0_collar (
    .clk                (clk),
    .rst                (rst),
    .bist_active        (bist_active),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_start         (bist_start),
    .func_write         (function_write),
    .func_write_address (table_access_index),
    .func_write_data    (table_word0),
    .func_read          (function_read),
    .func_read_address  (function_read_address),
    .sram_write         (word0_write),
    .sram_write_address (word0_write_address),
    .sram_write_data    (word0_write_data),
    .sram_read          (word0_read),
    .sram_read_address  (word0_read_address),
    .sram_read_data     (window_word0),
    .signature          (bist_signature[0]),
    .fail               (bist_fail[0])
  );

  dce_sram_sp u_word0_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (word0_write | word0_read),
    .write      (word0_write),
    .address    (word0_write ? word0_write_address : word0_read_address),
    .write_data (word0_write_data),
    .read_data  (window_word0)
  );

  dce_mbist_collar #(
    .SINGLE_PORT (1)
  ) u_word1_collar (
    .clk                (clk),
    .rst                (rst),
    .bist_active        (bist_active),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_start         (bist_start),
    .func_write         (function_write),
    .func_write_address (table_access_index),
    .func_write_data    (table_word1),
    .func_read          (function_read),
    .func_read_address  (function_read_address),
    .sram_write         (word1_write),
    .sram_write_address (word1_write_address),
    .sram_write_data    (word1_write_data),
    .sram_read          (word1_read),
    .sram_read_address  (word1_read_address),
    .sram_read_data     (window_word1),
    .signature          (bist_signature[1]),
    .fail               (bist_fail[1])
  );

  dce_sram_sp u_word1_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (word1_write | word1_read),
    .write      (word1_write),
    .address    (word1_write ? word1_write_address : word1_read_address),
    .write_data (word1_write_data),
    .read_data  (window_word1)
  );

  // Table read return
  always_ff @(posedge clk) begin
    if (table_read_pending) begin
      table_read_word0 <= window_word0;
      table_read_word1 <= window_word1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic        out_of_bounds;
  logic        permitted;
  logic [2:0]  cause;
  logic [47:0] address;
  logic [24:0] address_low;
  logic [23:0] base_high_next;
  logic        result_pass;
  logic        result_reject;

  assign out_of_bounds = lookup_end > window_word1[24:0];
  assign permitted     = |(lookup_permission & window_word1[27:25]);

  // Carry select: the upper half is incremented alongside the lower add, so
  // the SRAM read is followed by one 24-bit add and a mux.
  assign address_low    = {1'b0, window_word0[23:0]} + {1'b0, lookup_offset};
  assign base_high_next = window_word0[47:24] + 24'd1;
  assign address        = {address_low[24] ? base_high_next : window_word0[47:24], address_low[23:0]};

  always_comb begin
    if (!window_word1[28]) begin
      cause = CAUSE_INVALID;
    end else if (lookup_zero) begin
      cause = CAUSE_ZERO;
    end else if (!permitted) begin
      cause = CAUSE_PERMISSION;
    end else if (out_of_bounds) begin
      cause = CAUSE_BOUNDS;
    end else if (lookup_scratchpad_over) begin
      cause = CAUSE_SCRATCHPAD;
    end else begin
      cause = 3'd0;
    end
  end

  assign result_pass   = lookup_valid & (cause == 3'd0);
  assign result_reject = lookup_valid & (cause != 3'd0);

  // ==========================================================================
  // Reject broadcast
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      reject_valid <= 1'b0;
    end else begin
      reject_valid <= result_reject;
    end
  end

  always_ff @(posedge clk) begin
    if (result_reject) begin
      reject_cause   <= cause;
      reject_handler <= lookup_handler;
      reject_window  <= lookup_window;
      free_entry     <= lookup_entry;
      free_counter   <= lookup_counter;
    end
  end

  assign free_valid   = reject_valid;
  assign free_handler = reject_handler;
  assign free_error   = reject_valid;

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  // The head drives checked_* directly and the second entry refills it.
  logic        spare_valid;
  logic [47:0] spare_address;
  logic [13:0] spare_length;
  logic [13:0] spare_scratchpad;
  logic [15:0] spare_node;
  logic [1:0]  spare_opcode;
  logic [2:0]  spare_handler;
  logic [3:0]  spare_entry;
  logic [1:0]  spare_counter;
  logic        head_load;
  logic        head_from_spare;
  logic        spare_load;
  logic        spare_take;

  assign output_count    = {1'b0, checked_valid} + {1'b0, spare_valid};
  assign head_load       = ~checked_valid | output_pop;
  assign head_from_spare = spare_valid;
  // The spare's data is loaded for every lookup that may need it, so the SRAM
  // data steers only its valid bit.
  assign spare_take      = lookup_valid & checked_valid & ~(output_pop & ~spare_valid);
  assign spare_load      = spare_take & result_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked_valid <= 1'b0;
      spare_valid   <= 1'b0;
    end else begin
      if (head_load) begin
        checked_valid <= spare_valid | result_pass;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (output_pop) begin
        spare_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (head_from_spare) begin
        checked_address    <= spare_address;
        checked_length     <= spare_length;
        checked_scratchpad <= spare_scratchpad;
        checked_node       <= spare_node;
        checked_opcode     <= spare_opcode;
        checked_handler    <= spare_handler;
        checked_entry      <= spare_entry;
        checked_counter    <= spare_counter;
      end else begin
        checked_address    <= address;
        checked_length     <= lookup_length;
        checked_scratchpad <= lookup_scratchpad;
        checked_node       <= window_word0[63:48];
        checked_opcode     <= lookup_opcode;
        checked_handler    <= lookup_handler;
        checked_entry      <= lookup_entry;
        checked_counter    <= lookup_counter;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spare_take) begin
      spare_address    <= address;
      spare_length     <= lookup_length;
      spare_scratchpad <= lookup_scratchpad;
      spare_node       <= window_word0[63:48];
      spare_opcode     <= lookup_opcode;
      spare_handler    <= lookup_handler;
      spare_entry      <= lookup_entry;
      spare_counter    <= lookup_counter;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================
  assign idle = (queue_count == 2'd0) & ~lookup_valid & ~reject_valid & ~checked_valid & ~spare_valid &
                ~table_access & ~table_read_pending & ~table_done;

endmodule
