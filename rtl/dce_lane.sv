// ============================================================================
// dce_lane.sv : handler lane, queue, tracker and message counters
// ============================================================================

module dce_lane #(
  parameter int HANDLER         = 0,
  parameter int TRACKER_ENTRIES = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_mode,
  input  logic            enable,

  input  logic            cmd_valid,
  input  logic [63:0]     cmd_data,
  output logic            cmd_ready,

  output logic            request,
  input  logic            grant,
  output logic [63:0]     head_command,
  output logic [3:0]      head_entry,

  input  logic [2:0]      free_valid,
  input  logic [2:0][2:0] free_handler,
  input  logic [2:0][3:0] free_entry,
  input  logic [2:0][1:0] free_counter,
  input  logic [2:0]      free_error,

  output logic            evt_valid,
  output logic [3:0]      evt_done,
  output logic [3:0]      evt_error,
  output logic            idle,

  input  logic            bist_active,
  input  logic            bist_write,
  input  logic            bist_read,
  input  logic [6:0]      bist_address,
  input  logic [63:0]     bist_data,
  input  logic            bist_start,
  output logic [63:0]     bist_signature,
  output logic            bist_fail
);

  localparam int          ENTRIES      = TRACKER_ENTRIES;
  localparam logic [1:0]  MARKER       = 2'd3;
  localparam logic [7:0]  QUEUE_LIMIT  = 8'd126;

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic        in_valid;
  logic [63:0] in_command;
  logic        in_is_command;
  logic        in_is_marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cmd_valid & cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      in_command <= cmd_data;
    end
  end

  assign in_is_command = in_valid & (in_command[63:62] != MARKER);
  assign in_is_marker  = in_valid & (in_command[63:62] == MARKER);

  // ==========================================================================
  // Stage movement
  // ==========================================================================
  logic        head_valid;
  logic        next_valid;
  logic [1:0]  prefetch_count;
  logic        read_pending;
  logic [7:0]  queue_count;

  logic        head_open;
  logic        next_to_head;
  logic        next_open;
  logic        prefetch_to_next;
  logic        queue_empty;
  logic        in_to_next;
  logic        in_to_prefetch;
  logic        in_to_queue;
  logic        queue_read;
  logic        prefetch_push;

  assign head_open        = ~head_valid | grant;
  assign next_to_head     = next_valid & head_open;
  assign next_open        = ~next_valid | next_to_head;
  assign prefetch_to_next = next_open & (prefetch_count != 2'd0);
  assign queue_empty      = (queue_count == 8'd0) & ~read_pending;
  // The input register and the SRAM read are steered without the grant, which
  // reaches only the next and head registers. A third prefetch entry keeps a
  // read issued every cycle although the grant's pop is not counted.
  assign in_to_next       = in_is_command & ~next_valid & queue_empty & (prefetch_count == 2'd0);
  assign in_to_prefetch   = in_is_command & ~in_to_next & queue_empty & (prefetch_count != 2'd3);
  assign in_to_queue      = in_is_command & ~in_to_next & ~in_to_prefetch;

  // A read is issued only when the prefetch buffer can take its word, so SRAM data never waits.
  assign queue_read    = (queue_count != 8'd0) & (({1'b0, prefetch_count} + {2'd0, read_pending}) <= 3'd2);
  assign prefetch_push = read_pending | in_to_prefetch;

  // ==========================================================================
  // Queue SRAM
  // ==========================================================================
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [63:0] queue_read_data;

  logic        sram_write;
  logic [6:0]  sram_write_address;
  logic [63:0] sram_write_data;
  logic        sram_read;
  logic [6:0]  sram_read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      queue_count   <= 8'd0;
      read_pending  <= 1'b0;
    end else begin
      if (in_to_queue) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      queue_count  <= queue_count + {7'd0, in_to_queue} - {7'd0, queue_read};
      read_pending <= queue_read;
    end
  end

  dce_mbist_collar #(
    .SINGLE_PORT (0)
  ) u_queue_collar (
    .clk                (clk),
    .rst                (rst),
    .bist_active        (bist_active),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_start         (bist_start),
    .func_write         (in_to_queue),
    .func_write_address (write_pointer),
    .func_write_data    (in_command),
    .func_read          (queue_read),
    .func_read_address  (read_pointer),
    .sram_write         (sram_write),
    .sram_write_address (sram_write_address),
    .sram_write_data    (sram_write_data),
    .sram_read          (sram_read),
    .sram_read_address  (sram_read_address),
    .sram_read_data     (queue_read_data),
    .signature          (bist_signature),
    .fail               (bist_fail)
  );

  dce_sram_1r1w u_queue_sram (
    .clk           (clk),
    .test_mode     (test_mode),
    .write         (sram_write),
    .write_address (sram_write_address),
    .write_data    (sram_write_data),
    .read          (sram_read),
    .read_address  (sram_read_address),
    .read_data     (queue_read_data)
  );

  // ==========================================================================
  // Prefetch buffer
  // ==========================================================================
  logic [2:0][63:0] prefetch_command;
  logic [1:0]  prefetch_read_pointer;
  logic [1:0]  prefetch_write_pointer;
  logic [63:0] prefetch_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count         <= 2'd0;
      prefetch_read_pointer  <= 2'd0;
      prefetch_write_pointer <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, prefetch_push} - {1'b0, prefetch_to_next};
      if (prefetch_push) begin
        prefetch_write_pointer <= (prefetch_write_pointer == 2'd2) ? 2'd0 : prefetch_write_pointer + 2'd1;
      end
      if (prefetch_to_next) begin
        prefetch_read_pointer <= (prefetch_read_pointer == 2'd2) ? 2'd0 : prefetch_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_push) begin
      prefetch_command[prefetch_write_pointer] <= read_pending ? queue_read_data : in_command;
    end
  end

  assign prefetch_head = prefetch_command[prefetch_read_pointer];

  // ==========================================================================
  // Next register
  // ==========================================================================
  // Range ends carry one extra bit, so the compares below never wrap. A range of
  // length 0 is empty, and a flag keeps it out of every compare.
  logic [63:0] next_command;
  logic [24:0] next_target_end;
  logic [14:0] next_pad_end;
  logic        next_sized;
  logic [63:0] next_source;

  assign next_source = (prefetch_count != 2'd0) ? prefetch_head : in_command;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= (next_valid & ~next_to_head) | prefetch_to_next | in_to_next;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_to_next | in_to_next) begin
      next_command    <= next_source;
      next_target_end <= {1'b0, next_source[23:0]} + {11'd0, next_source[51:38]};
      next_pad_end    <= {1'b0, next_source[37:24]} + {1'b0, next_source[51:38]};
      next_sized      <= (next_source[51:38] != 14'd0);
    end
  end

  // ==========================================================================
  // Tracker
  // ==========================================================================
  logic [ENTRIES-1:0]        entry_valid;

  logic [63:0]               head_target;
  logic [24:0]               head_target_end;
  logic [14:0]               head_pad_end;
  logic                      head_sized;
  logic [ENTRIES-1:0]        head_block;

  // ==========================================================================
  // Overlap check of the next command
  // ==========================================================================
  logic                      next_fence;
  logic [6:0]                next_window;
  logic [24:0]               next_offset;
  logic [14:0]               next_pad;
  logic [ENTRIES-1:0]        next_block;
  logic                      next_blocked_by_head;

  assign next_fence  = next_command[61];
  assign next_window = next_command[58:52];
  assign next_offset = {1'b0, next_command[23:0]};
  assign next_pad    = {1'b0, next_command[37:24]};

  assign next_blocked_by_head = head_valid & (next_fence
                              | (next_sized & head_sized
                                 & (((next_window == head_target[58:52]) & (next_offset < head_target_end) & ({1'b0, head_target[23:0]} < next_target_end))
                                    | ((next_pad < head_pad_end) & ({1'b0, head_target[37:24]} < next_pad_end)))));

  // ==========================================================================
  // Registered frees
  // ==========================================================================
  // Frees are taken on the edge after their broadcast, so a freed entry is
  // seen by the check one cycle later.
  logic [2:0]       free_taken;
  logic [2:0][3:0]  free_taken_entry;
  logic [2:0][1:0]  free_taken_counter;
  logic [2:0]       free_taken_error;
  logic [ENTRIES-1:0] free_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_taken <= 3'd0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        free_taken[s] <= free_valid[s] & (free_handler[s] == 3'(HANDLER));
      end
    end
  end

  always_ff @(posedge clk) begin
    free_taken_entry   <= free_entry;
    free_taken_counter <= free_counter;
    free_taken_error   <= free_error;
  end

  always_comb begin
    free_mask = '0;
    for (int s = 0; s < 3; s++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (free_taken[s] && free_taken_entry[s] == 4'(j)) begin
          free_mask[j] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Head register and grant
  // ==========================================================================
  // Both outcomes of the grant are prepared ahead, so the grant from the
  // arbiter only selects between them.
  logic [ENTRIES-1:0] head_onehot;
  logic [ENTRIES-1:0] valid_kept;
  logic [ENTRIES-1:0] valid_granted;
  logic [ENTRIES-1:0] block_granted;
  logic [ENTRIES-1:0] block_loaded;
  logic [ENTRIES-1:0] block_held;
  logic [3:0]         free_first_kept;
  logic [3:0]         free_first_granted;
  logic               request_kept;
  logic               request_granted;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      head_onehot[j] = (head_entry == 4'(j));
    end
  end

  assign valid_kept    = entry_valid & ~free_mask;
  assign valid_granted = valid_kept | head_onehot;

  assign block_granted = (next_block | (next_blocked_by_head ? head_onehot : '0)) & valid_granted;
  assign block_loaded  = next_block & valid_kept;
  assign block_held    = head_block & valid_kept;

  always_comb begin
    free_first_kept    = 4'd0;
    free_first_granted = 4'd0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      if (!valid_kept[j]) begin
        free_first_kept = 4'(j);
      end
      if (!valid_granted[j]) begin
        free_first_granted = 4'(j);
      end
    end
  end

  // Without a grant the head either stays or is filled from the next register.
  always_comb begin
    if (head_valid) begin
      request_kept = (block_held == '0) & ~(&valid_kept);
    end else begin
      request_kept = next_valid & (block_loaded == '0) & ~(&valid_kept);
    end
    request_granted = next_valid & (block_granted == '0) & ~(&valid_granted);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_block <= '0;
      request    <= 1'b0;
      head_entry <= 4'd0;
    end else begin
      head_valid <= next_to_head | (head_valid & ~grant);
      if (grant) begin
        head_block <= block_granted;
        request    <= request_granted;
        head_entry <= free_first_granted;
      end else begin
        head_block <= head_valid ? block_held : block_loaded;
        request    <= request_kept;
        head_entry <= free_first_kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_to_head) begin
      head_target     <= next_command;
      head_target_end <= next_target_end;
      head_pad_end    <= next_pad_end;
      head_sized      <= next_sized;
    end
  end

  assign head_command = head_target;

  // ==========================================================================
  // Tracker entries
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= grant ? valid_granted : valid_kept;
    end
  end

  // Each entry's contents are clocked only on its own insertion, and each
  // entry compares itself with the next command.
  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    logic        entry_clock;
    logic [6:0]  window;
    logic [23:0] offset;
    logic [24:0] target_end;
    logic [13:0] pad;
    logic [14:0] pad_end;
    logic        sized;

    dce_clock_gate u_entry_gate (
      .clock_in    (clk),
      .enable      (grant & head_onehot[j]),
      .test_enable (test_mode),
      .clock_out   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      window     <= head_target[58:52];
      offset     <= head_target[23:0];
      target_end <= head_target_end;
      pad        <= head_target[37:24];
      pad_end    <= head_pad_end;
      sized      <= head_sized;
    end

    assign next_block[j] = entry_valid[j] & (next_fence
                         | (next_sized & sized
                            & (((next_window == window) & (next_offset < target_end) & ({1'b0, offset} < next_target_end))
                               | ((next_pad < pad_end) & ({1'b0, pad} < next_pad_end)))));
  end

  // ==========================================================================
  // Message counters
  // ==========================================================================
  logic [7:0] count   [4];
  logic [3:0] marker;
  logic [3:0] error;
  logic [3:0] counted;
  logic [3:0] marked;
  logic [3:0] failed;
  logic [1:0] decrement [4];
  logic [3:0] post;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      counted[k]   = in_is_command & (in_command[60:59] == 2'(k));
      marked[k]    = in_is_marker & (in_command[60:59] == 2'(k));
      decrement[k] = 2'd0;
      failed[k]    = 1'b0;
      for (int s = 0; s < 3; s++) begin
        if (free_taken[s] && free_taken_counter[s] == 2'(k)) begin
          decrement[k] = decrement[k] + 2'd1;
          failed[k]    = failed[k] | free_taken_error[s];
        end
      end
      // A command counted on this edge holds the event back.
      post[k] = marker[k] & (count[k] == 8'd0) & ~counted[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        count[k] <= 8'd0;
      end
      marker <= 4'd0;
      error  <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        count[k] <= count[k] + {7'd0, counted[k]} - {6'd0, decrement[k]};
      end
      marker <= marked | (marker & ~post);
      error  <= failed | (error & ~post);
    end
  end

  // ==========================================================================
  // Event register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_valid <= 1'b0;
      evt_done  <= 4'd0;
      evt_error <= 4'd0;
    end else begin
      evt_valid <= |post;
      evt_done  <= post;
      evt_error <= post & error;
    end
  end

  // ==========================================================================
  // Port ready
  // ==========================================================================
  // The limit leaves room for the word in the input register and one more
  // beat, because ready is registered.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= enable & ((queue_count + {7'd0, in_valid}) <= QUEUE_LIMIT);
    end
  end

  assign idle = ~in_valid & (queue_count == 8'd0) & ~read_pending & (prefetch_count == 2'd0)
              & ~next_valid & ~head_valid & (entry_valid == '0);

endmodule
