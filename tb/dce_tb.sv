// ============================================================================
// dce_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module dce_tb;
  import dce_model_pkg::*;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================
  real period_ns = 1.0;

  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 0;
  logic         presetn = 0;
  logic [7:0]   cmd_valid = 0;
  logic [511:0] cmd_data = 0;
  logic [7:0]   cmd_ready;
  logic [7:0]   evt_valid;
  logic [31:0]  evt_done;
  logic [31:0]  evt_error;
  logic         dma_valid;
  logic [127:0] dma_desc;
  logic         dma_ready = 1;
  logic         dma_cpl_valid = 0;
  logic [15:0]  dma_cpl = 0;
  logic         ntx_valid;
  logic [127:0] ntx_desc;
  logic         ntx_ready = 1;
  logic         ntx_cpl_valid = 0;
  logic [15:0]  ntx_cpl = 0;
  logic [11:0]  apb_addr = 0;
  logic         apb_sel = 0;
  logic         apb_enable = 0;
  logic         apb_write = 0;
  logic [31:0]  apb_wdata = 0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic         scan_clk0 = 0;
  logic         scan_clk1 = 0;
  logic         scan_clk2 = 0;
  logic         scan_clk3 = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("period_ns %0.3f", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 pclk = ~pclk;

  dce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .evt_valid     (evt_valid),
    .evt_done      (evt_done),
    .evt_error     (evt_error),
    .dma_valid     (dma_valid),
    .dma_desc      (dma_desc),
    .dma_ready     (dma_ready),
    .dma_cpl_valid (dma_cpl_valid),
    .dma_cpl       (dma_cpl),
    .ntx_valid     (ntx_valid),
    .ntx_desc      (ntx_desc),
    .ntx_ready     (ntx_ready),
    .ntx_cpl_valid (ntx_cpl_valid),
    .ntx_cpl       (ntx_cpl),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk0     (scan_clk0),
    .scan_clk1     (scan_clk1),
    .scan_clk2     (scan_clk2),
    .scan_clk3     (scan_clk3),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [11:0] ADDR_ID           = 12'h000;
  localparam bit [11:0] ADDR_CONTROL      = 12'h004;
  localparam bit [11:0] ADDR_STATUS       = 12'h008;
  localparam bit [11:0] ADDR_WIN_INDEX    = 12'h010;
  localparam bit [11:0] ADDR_WIN_DATA0    = 12'h014;
  localparam bit [11:0] ADDR_WIN_DATA1    = 12'h018;
  localparam bit [11:0] ADDR_WIN_DATA2    = 12'h01C;
  localparam bit [11:0] ADDR_WIN_DATA3    = 12'h020;
  localparam bit [11:0] ADDR_WIN_COMMAND  = 12'h024;
  localparam bit [11:0] ADDR_BIST_CONTROL = 12'h040;
  localparam bit [11:0] ADDR_BIST_STATUS  = 12'h044;
  localparam bit [11:0] ADDR_SIGNATURE    = 12'h080;
  localparam bit [11:0] ADDR_STALE_COUNT  = 12'h100;
  localparam bit [11:0] ADDR_REJECT_COUNT = 12'h104;
  localparam bit [11:0] ADDR_LAST_REJECT  = 12'h108;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    bit [63:0]  command;
    int         handler;
    bit [127:0] bursts[$];
    int         tag;
    bit         completed;
  } record_t;

  typedef struct {
    bit [63:0] command;
    longint    cycle;
  } retired_t;

  typedef struct {
    longint due;
    int     tag;
    int     status;
    int     record;
    bit     stale;
  } completion_t;

  string       test_name = "latency";
  int          errors = 0;
  longint      cycle = 0;
  bit [63:0]   send_queue [8][$];
  record_t     records [$];
  int          expected [2][8][$];
  int          burst_index [2][8];
  completion_t owed [2][$];
  tag_ring     rings [2];
  int          outstanding [8][4];
  bit          marker_pending [8][4];
  bit          error_flag [8][4];
  int          active [8][$];
  int          completion_delay = 32;
  bit          hold_completions = 0;
  bit          backpressure = 0;
  longint      accept_cycle [8];
  longint      first_valid_cycle = -1;
  int          descriptor_count = 0;
  int          expected_rejects = 0;
  int          last_reject_cause = 0;
  int          last_reject_handler = 0;
  int          last_reject_window = 0;
  int          expected_stale = 0;
  bit [1:0]    core_history = 0;
  bit          armed = 0;
  bit          stall_ports = 0;
  int          error_percent = 0;
  bit          held [bit [63:0]];
  int          accepted [8];
  int          handler_descriptors [8];
  longint      marker_cycle [8][4];
  longint      last_completion [8][4];
  longint      last_reject [8][4];
  longint      counted_cycles [8][4][$];
  retired_t    retired [8][$];
  longint      fewest_release = 1000;
  longint      apb_reset_edges = 0;
  int          event_count = 0;
  int          tracker_entries = 8;
  bit [31:0]   id_value = 32'hDCE0_0108;
  int          error_events = 0;
  longint      event_delay = 0;
  bit          record_cycles = 0;
  longint      handler_cycles [8][$];
  longint      beat_cycles [8][$];
  longint      valid_rise [2] = '{-1, -1};
  bit [1:0]    valid_seen = 0;
  bit [1:0]    port_stalled = 0;
  bit [127:0]  stalled_descriptor [2];

  // Measured timing in bench cycles. An event is seen on the third edge after
  // its marker beat or the seventh after the last completion of its counter is
  // driven, whichever is later. A reject waits in the arbiter, so only its
  // earliest event is known. A command held by another leaves no sooner than
  // twelve cycles after that completion is driven.
  localparam int MARKER_EVENT_CYCLES     = 3;
  localparam int COMPLETION_EVENT_CYCLES = 7;
  localparam int REJECT_EVENT_CYCLES     = 10;
  localparam int RELEASE_CYCLES          = 12;

  function void fail(string message);
    errors++;
    if (errors <= 10)
      $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Handler drivers
  // ==========================================================================
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int h = 0; h < 8; h++) begin
      if (cmd_valid[h] && cmd_ready[h] && rst_n)
        accept_command(h, send_queue[h].pop_front());
    end
    for (int h = 0; h < 8; h++) begin
      cmd_valid[h]          <= send_queue[h].size() != 0 && !(cmd_valid[h] && cmd_ready[h] && send_queue[h].size() == 0);
      cmd_data[64*h +: 64]  <= send_queue[h].size() != 0 ? send_queue[h][0] : 64'd0;
    end
  end

  function void accept_command(int h, bit [63:0] command);
    int cause;
    int counter;
    record_t record;
    accept_cycle[h] = cycle;
    accepted[h]++;
    if (record_cycles)
      beat_cycles[h].push_back(cycle);
    counter = command[60:59];
    if (command[63:62] == 2'd3) begin
      if (!marker_pending[h][counter])
        marker_cycle[h][counter] = cycle;
      marker_pending[h][counter] = 1;
      return;
    end
    outstanding[h][counter]++;
    counted_cycles[h][counter].push_back(cycle);
    while (counted_cycles[h][counter].size() > 4)
      void'(counted_cycles[h][counter].pop_front());
    cause = check_cause(command);
    if (cause != 0) begin
      expected_rejects++;
      last_reject_cause   = cause;
      last_reject_handler = h;
      last_reject_window  = command[58:52];
      outstanding[h][counter]--;
      error_flag[h][counter]  = 1;
      last_reject[h][counter] = cycle;
      return;
    end
    record.command   = command;
    record.handler   = h;
    record.tag       = -1;
    record.completed = 0;
    record.bursts = cut_bursts(command, h);
    records.push_back(record);
    expected[port_of(command)][h].push_back(records.size() - 1);
  endfunction

  // ==========================================================================
  // Fabric models and scoreboard
  // ==========================================================================
  always @(posedge clk) begin
    if (armed && !core_history[1]) begin
      if (dma_valid && dma_ready)
        take_descriptor(0, dma_desc);
      if (ntx_valid && ntx_ready)
        take_descriptor(1, ntx_desc);
    end
    check_port_hold(0, dma_valid, dma_ready, dma_desc);
    check_port_hold(1, ntx_valid, ntx_ready, ntx_desc);
    dma_ready <= !stall_ports && (backpressure ? ($urandom_range(0, 3) != 0) : 1'b1);
    ntx_ready <= !stall_ports && (backpressure ? ($urandom_range(0, 3) != 0) : 1'b1);
    send_completion(0);
    send_completion(1);
  end

  // A descriptor that was not taken stays valid and unchanged
  function void check_port_hold(int port, bit valid, bit ready, bit [127:0] descriptor);
    bit checked;
    checked = armed && rst_n && core_history == 0;
    if (checked && port_stalled[port] && (!valid || descriptor !== stalled_descriptor[port]))
      fail($sformatf("port %0d descriptor %h dropped or changed while the fabric held ready low",
                     port, stalled_descriptor[port]));
    port_stalled[port]       = checked && valid && !ready;
    stalled_descriptor[port] = descriptor;
    if (valid && !valid_seen[port])
      valid_rise[port] = cycle;
    valid_seen[port] = valid;
  endfunction

  function void take_descriptor(int port, bit [127:0] descriptor);
    int h;
    int index;
    int tag;
    int result;
    bit [127:0] masked;
    bit [127:0] wanted;
    if (first_valid_cycle < 0)
      first_valid_cycle = cycle;
    descriptor_count++;
    h = descriptor[99:97];
    handler_descriptors[h]++;
    if (record_cycles)
      handler_cycles[h].push_back(cycle);
    if (expected[port][h].size() == 0) begin
      fail($sformatf("port %0d unexpected descriptor %h", port, descriptor));
      return;
    end
    index  = expected[port][h][0];
    masked = descriptor;
    masked[96:89] = 0;
    wanted = records[index].bursts[burst_index[port][h]];
    if (masked !== wanted) begin
      fail($sformatf("port %0d handler %0d descriptor %h expected %h", port, h, masked, wanted));
      return;
    end
    tag = descriptor[96:89];
    if (descriptor[101]) begin
      result = rings[port].allocate(tag, cycle);
      if (result != tag)
        fail($sformatf("port %0d tag %0d expected %0d", port, tag, -1 - result));
      records[index].tag = tag;
      check_order(index);
      active[h].push_back(index);
    end
    else if (tag != records[index].tag)
      fail($sformatf("port %0d tag %0d within command of tag %0d", port, tag, records[index].tag));
    burst_index[port][h]++;
    if (descriptor[100]) begin
      completion_t completion;
      burst_index[port][h] = 0;
      void'(expected[port][h].pop_front());
      completion.due    = cycle + completion_delay;
      completion.tag    = tag;
      completion.status = 0;
      completion.record = index;
      completion.stale  = 0;
      if ($urandom_range(0, 99) < error_percent)
        completion.status = $urandom_range(1, 255);
      if (held.exists(records[index].command))
        completion.due = 64'h7FFF_FFFF_FFFF;
      owed[port].push_back(completion);
    end
  endfunction

  // Overlap and fence against the commands of the handler still outstanding.
  // A command waiting on one that just completed cannot leave before the free
  // has crossed the scoreboard, the lane and the pipeline.
  function void check_order(int index);
    int h;
    bit [63:0] command;
    h       = records[index].handler;
    command = records[index].command;
    foreach (active[h][k]) begin
      if (command[61])
        fail($sformatf("handler %0d fence issued with command %0d outstanding", h, active[h][k]));
      else if (overlaps(command, records[active[h][k]].command))
        fail($sformatf("handler %0d overlapping commands outstanding", h));
    end
    while (retired[h].size() != 0 && cycle - retired[h][0].cycle > 64)
      void'(retired[h].pop_front());
    foreach (retired[h][k]) begin
      if (command[61] || overlaps(command, retired[h][k].command)) begin
        if (cycle - retired[h][k].cycle < fewest_release)
          fewest_release = cycle - retired[h][k].cycle;
        if (cycle - retired[h][k].cycle < RELEASE_CYCLES)
          fail($sformatf("handler %0d command %h issued %0d cycles after the completion it waits for",
                         h, command, cycle - retired[h][k].cycle));
      end
    end
  endfunction

  function void send_completion(int port);
    int pick;
    pick = -1;
    // The scoreboard ignores completions while it is in reset
    foreach (owed[port][k]) begin
      if (owed[port][k].due <= cycle && !hold_completions && rst_n && core_history == 0) begin
        pick = k;
        break;
      end
    end
    if (port == 0) begin
      dma_cpl_valid <= pick >= 0;
      dma_cpl       <= pick >= 0 ? {owed[port][pick].status[7:0], owed[port][pick].tag[7:0]} : 16'd0;
    end
    else begin
      ntx_cpl_valid <= pick >= 0;
      ntx_cpl       <= pick >= 0 ? {owed[port][pick].status[7:0], owed[port][pick].tag[7:0]} : 16'd0;
    end
    if (pick < 0)
      return;
    if (owed[port][pick].stale)
      expected_stale++;
    else
      retire(port, owed[port][pick]);
    owed[port].delete(pick);
  endfunction

  function void retire(int port, completion_t completion);
    int index;
    int h;
    int counter;
    index   = completion.record;
    h       = records[index].handler;
    counter = records[index].command[60:59];
    rings[port].free(completion.tag, cycle + 1);
    records[index].completed = 1;
    outstanding[h][counter]--;
    last_completion[h][counter] = cycle;
    retired[h].push_back('{command: records[index].command, cycle: cycle});
    if (completion.status != 0)
      error_flag[h][counter] = 1;
    foreach (active[h][k]) begin
      if (active[h][k] == index) begin
        active[h].delete(k);
        break;
      end
    end
  endfunction

  // ==========================================================================
  // Event checking
  // ==========================================================================
  always @(posedge clk) begin
    if (armed && !core_history[1]) begin
      for (int h = 0; h < 8; h++) begin
        if (evt_valid[h] && evt_done[4*h +: 4] == 0)
          fail($sformatf("handler %0d event valid with no counter", h));
        if (evt_valid[h] && (evt_error[4*h +: 4] & ~evt_done[4*h +: 4]) != 0)
          fail($sformatf("handler %0d event error on a counter that does not post", h));
        if (evt_valid[h])
          for (int k = 0; k < 4; k++)
            if (evt_done[4*h + k])
              check_event(h, k);
      end
    end
  end

  // Commands taken on this edge or the one before were not yet counted when
  // the event register was loaded.
  function void check_event(int h, int k);
    int     late;
    longint due;
    longint earliest;
    late = 0;
    foreach (counted_cycles[h][k][n])
      if (counted_cycles[h][k][n] >= cycle - 1)
        late++;
    due = marker_cycle[h][k] + MARKER_EVENT_CYCLES;
    if (last_completion[h][k] + COMPLETION_EVENT_CYCLES > due)
      due = last_completion[h][k] + COMPLETION_EVENT_CYCLES;
    earliest = due;
    if (last_reject[h][k] + REJECT_EVENT_CYCLES > earliest)
      earliest = last_reject[h][k] + REJECT_EVENT_CYCLES;
    if (!marker_pending[h][k])
      fail($sformatf("handler %0d counter %0d event without marker", h, k));
    else if (outstanding[h][k] - late != 0)
      fail($sformatf("handler %0d counter %0d event with %0d outstanding", h, k, outstanding[h][k] - late));
    else if (cycle < earliest)
      fail($sformatf("handler %0d counter %0d event at %0d, earliest %0d", h, k, cycle, earliest));
    else if (cycle != due && last_reject[h][k] < 0)
      fail($sformatf("handler %0d counter %0d event at %0d, due %0d (marker %0d, completion %0d)",
                     h, k, cycle, due, marker_cycle[h][k], last_completion[h][k]));
    if (evt_error[4*h + k] != error_flag[h][k])
      fail($sformatf("handler %0d counter %0d event error %0d expected %0d", h, k, evt_error[4*h + k], error_flag[h][k]));
    event_count++;
    error_events += evt_error[4*h + k];
    event_delay = cycle - marker_cycle[h][k];
    marker_pending[h][k]  = 0;
    error_flag[h][k]      = 0;
    last_reject[h][k]     = -1000;
    last_completion[h][k] = -1000;
  endfunction

  // The reset synchronizer has two flops, so the ports are idle on every edge
  // that follows by two an edge sampling rst_n low.
  always @(posedge clk) begin
    if (core_history[1] && (cmd_ready != 0 || dma_valid || ntx_valid || evt_valid != 0))
      fail($sformatf("port active while core in reset: cmd_ready %b dma_valid %b ntx_valid %b evt_valid %b",
                     cmd_ready, dma_valid, ntx_valid, evt_valid));
    core_history <= {core_history[0], !rst_n};
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr);
    int waited;
    @(posedge pclk);
    apb_sel    <= 1;
    apb_enable <= 0;
    apb_write  <= write;
    apb_addr   <= address;
    apb_wdata  <= wdata;
    @(posedge pclk);
    apb_enable <= 1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_ready && waited < 2000 && presetn);
    rdata      = apb_rdata;
    slverr     = apb_slverr;
    apb_sel    <= 0;
    apb_enable <= 0;
    if (!presetn) begin
      slverr = 1;
      return;
    end
    if (!apb_ready)
      fail($sformatf("APB access to %h never completed", address));
    if (slverr && !write && rdata != 0)
      fail($sformatf("APB read %h ended with slverr and data %h", address, rdata));
  endtask

  // apb_ready low from the third pclk edge that samples presetn low
  always @(posedge pclk) begin
    if (apb_reset_edges >= 2 && apb_ready)
      fail("apb_ready high while the APB domain is in reset");
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
  end

  task automatic apb_expect_error(bit write, bit [11:0] address, bit [31:0] wdata);
    bit [31:0] rdata;
    bit slverr;
    apb_access(write, address, wdata, rdata, slverr);
    if (!slverr)
      fail($sformatf("APB %s %h ended without slverr", write ? "write" : "read", address));
  endtask

  task automatic apb_write_check(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit slverr;
    apb_access(1, address, data, rdata, slverr);
    if (slverr)
      fail($sformatf("APB write %h slverr", address));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit slverr;
    apb_access(0, address, 0, data, slverr);
    if (slverr)
      fail($sformatf("APB read %h slverr", address));
  endtask

  task automatic write_window(int index, bit [47:0] base, bit [15:0] node, int unsigned length, bit [3:0] perms_valid);
    window_word0[index] = make_word0(base, node);
    window_word1[index] = make_word1(length, perms_valid);
    apb_write_check(ADDR_WIN_INDEX, index);
    apb_write_check(ADDR_WIN_DATA0, base[31:0]);
    apb_write_check(ADDR_WIN_DATA1, {node, base[47:32]});
    apb_write_check(ADDR_WIN_DATA2, length);
    apb_write_check(ADDR_WIN_DATA3, perms_valid);
    apb_write_check(ADDR_WIN_COMMAND, 1);
  endtask

  task automatic load_windows();
    for (int w = 0; w < 8; w++)
      write_window(w, 48'h1000_0000_0000 + 48'h10_0000 * w + 48'h300 * w, 16'h100 + w, 25'h100_0000, 4'hF);
    write_window(8, 48'h2000_0000_0000, 16'h200, 25'h10_0000, 4'b1000);
    write_window(9, 48'h3000_0000_0000, 16'h300, 25'h10_0000, 4'b0111);
    write_window(10, 48'h4000_0000_0F00, 16'h400, 4096, 4'hF);
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int pending_work();
    int total;
    total = 0;
    for (int h = 0; h < 8; h++)
      total += send_queue[h].size() + expected[0][h].size() + expected[1][h].size();
    return total + owed[0].size() + owed[1].size();
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((pending_work() != 0 || markers_left() != 0) && waited < limit) begin
      clocks(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("drain timed out with %0d items and %0d markers", pending_work(), markers_left()));
    clocks(20);
  endtask

  function automatic int markers_left();
    int total;
    total = 0;
    foreach (marker_pending[h, k])
      total += marker_pending[h][k];
    return total;
  endfunction

  function automatic void clear_model();
    for (int h = 0; h < 8; h++) begin
      send_queue[h].delete();
      active[h].delete();
      retired[h].delete();
      for (int k = 0; k < 4; k++) begin
        outstanding[h][k]     = 0;
        marker_pending[h][k]  = 0;
        error_flag[h][k]      = 0;
        last_completion[h][k] = -1000;
        last_reject[h][k]     = -1000;
        counted_cycles[h][k].delete();
      end
      for (int p = 0; p < 2; p++) begin
        expected[p][h].delete();
        burst_index[p][h] = 0;
      end
    end
    rings[0].reset();
    rings[1].reset();
  endfunction

  // The pin is sampled low on hold edges
  task automatic core_pulse(int hold);
    rst_n = 0;
    clocks(hold);
    #(period_ns / 4.0);
    rst_n = 1;
  endtask

  task automatic core_reset(int hold);
    @(posedge clk);
    #($urandom_range(1, 9) * period_ns / 10.0);
    core_pulse(hold);
  endtask

  task automatic set_enable(bit value);
    apb_write_check(ADDR_CONTROL, value);
  endtask

  // Single command with its own counter marker
  task automatic send(int h, bit [1:0] opcode, bit fence, bit [1:0] counter, int window,
                      int length, int scratchpad, int offset);
    send_queue[h].push_back(make_command(opcode, fence, counter, window, length, scratchpad, offset));
  endtask

  task automatic send_marker(int h, bit [1:0] counter);
    send_queue[h].push_back(make_command(2'd3, 0, counter, 0, 0, 0, 0));
  endtask

  // Held commands get no completion until released
  task automatic send_held(int h, bit [63:0] command);
    held[command] = 1;
    send_queue[h].push_back(command);
  endtask

  function automatic void release_command(bit [63:0] command);
    held.delete(command);
    foreach (owed[p, k])
      if (records[owed[p][k].record].command == command && owed[p][k].due > cycle)
        owed[p][k].due = cycle;
  endfunction

  function automatic int record_of(bit [63:0] command);
    for (int n = records.size() - 1; n >= 0; n--)
      if (records[n].command == command)
        return n;
    return -1;
  endfunction

  function automatic bit issued(bit [63:0] command);
    int index;
    index = record_of(command);
    return index >= 0 && records[index].tag >= 0;
  endfunction

  task automatic wait_issued(bit [63:0] command, int limit);
    int waited;
    waited = 0;
    while (!issued(command) && waited < limit) begin
      clocks(1);
      waited++;
    end
    if (!issued(command))
      fail($sformatf("command %h not issued within %0d cycles", command, limit));
  endtask

  task automatic random_traffic(int count, int max_length);
    for (int n = 0; n < count; n++) begin
      for (int h = 0; h < 8; h++) begin
        int length;
        length = $urandom_range(1, max_length);
        send(h, n % 3, ($urandom_range(0, 15) == 0), n % 4, h, length,
             h * 2048 + (n % 4) * 512 + $urandom_range(0, 63), n * 16384 + $urandom_range(0, 8191));
      end
    end
    for (int h = 0; h < 8; h++)
      for (int k = 0; k < 4; k++)
        send_marker(h, k);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_latency();
    longint start;
    send(0, 0, 0, 0, 0, 64, 0, 0);
    wait (cmd_valid[0] && cmd_ready[0]);
    @(posedge clk);
    start = cycle;
    while (first_valid_cycle < 0 && cycle < start + 100)
      clocks(1);
    $display("FIGURE first_burst_latency_cycles %0d", first_valid_cycle - start - 1);
    if (first_valid_cycle < 0 || first_valid_cycle - start - 1 > 10)
      fail("first burst latency over 10 cycles");
    send_marker(0, 0);
    drain(2000);
    run_stalled_port();
    run_event_timing();
  endtask

  // With ready held low the first descriptor still shows within the limit,
  // because valid never waits for ready.
  task automatic run_stalled_port();
    int     taken;
    longint latency;
    completion_delay = 20;
    for (int port = 0; port < 2; port++) begin
      stall_ports = 1;
      clocks(4);
      taken = accepted[5];
      send(5, 2'(port), 0, 0, 5, 64, 0, 4096 * port);
      wait (accepted[5] == taken + 1);
      clocks(40);
      latency = valid_rise[port] - accept_cycle[5] - 1;
      $display("FIGURE stalled_port%0d_latency_cycles %0d", port, latency);
      if (!valid_seen[port] || valid_rise[port] <= accept_cycle[5] || latency > 10)
        fail($sformatf("port %0d held at ready low showed no descriptor within 10 cycles", port));
      stall_ports = 0;
      send_marker(5, 0);
      drain(500);
    end
  endtask

  task automatic run_event_timing();
    bit [63:0] command;
    bit [63:0] second;
    int        taken;
    int        events;

    // marker with the count already zero
    for (int k = 0; k < 4; k++) begin
      send_marker(1, k);
      drain(200);
    end
    $display("FIGURE marker_event_cycles %0d", event_delay);
    if (event_delay != MARKER_EVENT_CYCLES)
      fail($sformatf("event %0d cycles after its marker, expected %0d", event_delay, MARKER_EVENT_CYCLES));

    // command on the same counter right behind the marker
    completion_delay = 20;
    for (int gap = -1; gap < 3; gap++) begin
      command = make_command(0, 0, 2, 2, 64, 256 * (gap + 1), 4096 * (gap + 1));
      taken   = accepted[2];
      events  = event_count;
      send_marker(2, 2);
      if (gap < 0)
        send_queue[2].push_back(command);
      else begin
        wait (accepted[2] == taken + 1);
        clocks(gap);
        send_queue[2].push_back(command);
      end
      clocks(60);
      if (event_count != events + 1)
        fail($sformatf("marker then command %0d cycles later gave %0d events", gap, event_count - events));
      if (marker_pending[2][2]) begin
        if (gap >= 0)
          fail("event held back by a command taken after it was due");
      end
      else
        send_marker(2, 2);
      drain(500);
    end

    // two-command message, first completion near the acceptance of the second
    completion_delay = 4;
    for (int gap = 0; gap < 24; gap++) begin
      command = make_command(0, 0, 3, 3, 64, 0, 8192 * gap);
      second  = make_command(1, 0, 3, 3, 64, 1024, 8192 * gap + 4096);
      taken   = accepted[3];
      events  = event_count;
      send_queue[3].push_back(command);
      wait (accepted[3] == taken + 1);
      clocks(gap);
      send_queue[3].push_back(second);
      send_marker(3, 3);
      drain(500);
      if (event_count != events + 1)
        fail($sformatf("two-command message with gap %0d gave %0d events", gap, event_count - events));
    end

    // fabric error status reaches the event
    completion_delay = 12;
    events = error_events;
    error_percent = 100;
    for (int n = 0; n < 3; n++)
      send(4, n, 0, 1, 4, 64, 512 * n, 4096 * n);
    send_marker(4, 1);
    drain(500);
    if (error_events != events + 1)
      fail("completion with error status did not flag the event");
    error_percent = 0;
    send(4, 0, 0, 1, 4, 64, 0, 0);
    send_marker(4, 1);
    drain(500);
    error_percent = 30;
    for (int n = 0; n < 40; n++) begin
      for (int h = 0; h < 8; h++)
        send(h, n % 3, 0, n % 4, h, 64, 1024 * (n % 4) + 64 * (n % 8), 4096 * n);
      if (n % 4 == 3)
        for (int h = 0; h < 8; h++)
          for (int k = 0; k < 4; k++)
            send_marker(h, k);
      drain(2000);
    end
    error_percent = 0;
    $display("FIGURE events %0d", event_count);
    $display("FIGURE error_events %0d", error_events);
  endtask

  task automatic run_workload();
    int start_count;
    int total;
    int shares [8];
    completion_delay = 32;
    for (int n = 0; n < 600; n++)
      for (int h = 0; h < 8; h++)
        send(h, (h + n) % 3, 0, 0, h, 64, h * 2048 + (n % 32) * 64, n * 64);
    for (int h = 0; h < 8; h++)
      send_marker(h, 0);
    clocks(300);
    start_count = descriptor_count;
    for (int h = 0; h < 8; h++)
      shares[h] = handler_descriptors[h];

    // bounds of the sustained section, the power window at peak load
    $display("FIGURE sustained_from_ns %0.1f", $realtime);
    clocks(2000);
    $display("FIGURE sustained_to_ns %0.1f", $realtime);
    total = descriptor_count - start_count;
    $display("FIGURE burst_rate_pct %0.2f", 100.0 * total / 2000.0);
    if (total < 1998)
      fail($sformatf("burst rate %0d of 2000 cycles", total));

    // round robin gives every busy handler an eighth of the grants
    for (int h = 0; h < 8; h++) begin
      shares[h] = handler_descriptors[h] - shares[h];
      if (shares[h] < total / 8 - 4 || shares[h] > total / 8 + 4)
        fail($sformatf("handler %0d got %0d of %0d descriptors", h, shares[h], total));
    end
    drain(20000);
    run_lane_streams();
  endtask

  // Beats of one handler alone find the queue empty and no other request, so
  // every one of its single-burst commands is on the uncontended path.
  task automatic run_lane_streams();
    longint latency;
    longint worst;
    completion_delay = 32;
    record_cycles    = 1;
    worst            = 0;
    for (int h = 0; h < 8; h++) begin
      handler_cycles[h].delete();
      beat_cycles[h].delete();
      for (int n = 0; n < tracker_entries; n++)
        send(h, 0, 0, 1, h, 64, h * 2048 + 64 * n, 'h30_0000 + 4096 * n);
      send_marker(h, 1);
      drain(2000);
      if (handler_cycles[h].size() != tracker_entries)
        fail($sformatf("handler %0d stream gave %0d descriptors", h, handler_cycles[h].size()));
      else
        for (int n = 0; n < tracker_entries; n++) begin
          latency = handler_cycles[h][n] - beat_cycles[h][n] - 1;
          if (latency > worst)
            worst = latency;
          if (latency > 10)
            fail($sformatf("handler %0d stream command %0d took %0d cycles", h, n, latency));
        end
    end
    record_cycles = 0;
    $display("FIGURE stream_latency_cycles %0d", worst);
  endtask

  task automatic run_ordering();
    completion_delay = 40;
    // same window overlap, then disjoint, then fence
    send(0, 0, 0, 0, 0, 512, 0, 0);
    send(0, 0, 0, 0, 0, 64, 1024, 256);
    send(0, 0, 0, 0, 0, 64, 2048, 8192);
    send(0, 1, 1, 0, 0, 64, 3072, 16384);
    send(0, 2, 0, 0, 0, 64, 4096, 20000);
    // scratchpad overlap across windows
    send(1, 1, 0, 1, 1, 256, 512, 0);
    send(1, 2, 0, 1, 2, 256, 600, 0);
    // scratchpad carry case is rejected, then a get at zero
    send(2, 2, 0, 2, 2, 512, 16'h3F00, 0);
    send(2, 1, 0, 2, 3, 64, 0, 0);
    send(2, 0, 0, 2, 3, 64, 16'h3F00, 4096);
    // head bypass: a blocked head on one lane must not hold another
    send(3, 0, 0, 3, 3, 4096, 0, 0);
    send(3, 0, 0, 3, 3, 64, 64, 8192);
    send(4, 1, 0, 0, 4, 64, 0, 0);
    for (int h = 0; h < 5; h++)
      for (int k = 0; k < 4; k++)
        send_marker(h, k);
    error_percent = 10;
    random_traffic(40, 600);
    drain(100000);
    error_percent = 0;
    run_head_cases();
    run_entry_holds();
    run_fence_order();
    run_zero_length();
    $display("FIGURE release_cycles %0d", fewest_release);
  endtask

  // Second command of a handler reaching the next register while the first
  // is the head, is granted, or is freed, swept over the gap between them.
  task automatic run_head_cases();
    bit [63:0] first;
    bit [63:0] second;
    int        taken [8];
    int        base;
    for (int delay = 0; delay <= 3; delay += 3) begin
      completion_delay = delay;
      for (int kind = 0; kind < 3; kind++) begin
        for (int round = 0; round < 2; round++) begin
          base = 8192 * (12 * delay + 2 * kind + round);
          for (int h = 0; h < 8; h++) begin
            taken[h] = accepted[h];
            send(h, 0, 0, 0, h, 200, 0, base);
          end
          for (int h = 0; h < 8; h++)
            wait (accepted[h] > taken[h]);
          for (int step = 0; step < 16; step++) begin
            for (int h = 0; h < 8; h++) begin
              if (h + 8 * round != step)
                continue;
              case (kind)
                0: second = make_command(1, 0, 0, h, 64, 4096, base + 100);
                1: second = make_command(2, 0, 0, (h + 1) % 8, 64, 100, 0);
                default: second = make_command(1, 1, 0, h, 64, 8192, base + 4096);
              endcase
              send_queue[h].push_back(second);
            end
            clocks(1);
          end
          for (int h = 0; h < 8; h++)
            send_marker(h, 0);
          drain(2000);
        end
      end
    end
  endtask

  // A held command parked in each tracker entry in turn. A later disjoint
  // command must pass it and commands overlapping it must wait.
  task automatic run_entry_holds();
    bit [63:0] parked [8];
    bit [63:0] passing [8];
    bit [63:0] blocked [8];
    bit [63:0] pad_blocked [8];
    bit [63:0] filler [$];
    int        start;
    int        lanes;
    int        fillers;
    completion_delay = 8;
    for (int slot = 0; slot < tracker_entries + 8; slot++) begin
      // then entry 0 of one handler at a time, so its grant is uncontended
      lanes   = slot < tracker_entries ? 8 : 1;
      fillers = slot < tracker_entries ? slot : 0;
      start = descriptor_count;
      filler.delete();
      for (int n = 0; n < lanes; n++) begin
        int h;
        h = lanes == 8 ? n : slot - tracker_entries;
        for (int f = 0; f < fillers; f++) begin
          filler.push_back(make_command(f % 2, 0, 1, (h + 4) % 8, 64, 256 * f, 'h10_0000 + 4096 * f));
          send_held(h, filler[$]);
        end
        parked[h]  = make_command(0, 0, 0, h, 64, 4096, 'h80000 + 4096 * slot);
        passing[h] = make_command(1, 0, 2, (h + 4) % 8, 64, 2048, 'h40000 + 4096 * slot);
        blocked[h] = make_command(2, 0, 2, h, 64, 12288, 'h80000 + 4096 * slot + 32);
        pad_blocked[h] = make_command(0, 0, 3, (h + 2) % 8, 64, 4096 + 32, 'h60000 + 4096 * slot);
        send_held(h, parked[h]);
      end
      while (descriptor_count < start + lanes * (fillers + 1) && cycle < 400000)
        clocks(1);
      foreach (filler[n])
        release_command(filler[n]);
      for (int n = 0; n < lanes; n++) begin
        int h;
        h = lanes == 8 ? n : slot - tracker_entries;
        send_queue[h].push_back(passing[h]);
      end
      // the overlapping command is checked only after the passing one was inserted
      clocks(40);
      for (int n = 0; n < lanes; n++) begin
        int h;
        h = lanes == 8 ? n : slot - tracker_entries;
        send_queue[h].push_back(blocked[h]);
        send_queue[h].push_back(pad_blocked[h]);
      end
      clocks(150);
      for (int n = 0; n < lanes; n++) begin
        int h;
        h = lanes == 8 ? n : slot - tracker_entries;
        if (!issued(passing[h]))
          fail($sformatf("handler %0d slot %0d disjoint command held behind a parked one", h, slot));
        if (issued(blocked[h]) || issued(pad_blocked[h]))
          fail($sformatf("handler %0d slot %0d command issued over a parked overlapping one", h, slot));
        release_command(parked[h]);
        for (int k = 0; k < 4; k++)
          send_marker(h, k);
      end
      drain(5000);
    end
  endtask

  // Fence on window offset 0 behind an earlier command, then a disjoint
  // command at offset 4096, then a second fence.
  task automatic run_fence_order();
    bit [63:0] earlier [8];
    bit [63:0] fence [8];
    bit [63:0] after [8];
    bit [63:0] closing [8];
    completion_delay = 8;
    for (int h = 0; h < 8; h++) begin
      earlier[h] = make_command(1, 0, 0, h, 64, 2048, 'h10_0000);
      fence[h]   = make_command(0, 1, 0, h, 64, 0, 0);
      after[h]   = make_command(0, 0, 0, h, 64, 1024, 4096);
      closing[h] = make_command(2, 1, 1, h, 64, 3072, 8192);
      send_held(h, earlier[h]);
      send_held(h, fence[h]);
      send_held(h, after[h]);
    end
    clocks(100);
    for (int h = 0; h < 8; h++) begin
      if (!issued(earlier[h]))
        fail($sformatf("handler %0d first command not issued", h));
      if (issued(fence[h]))
        fail($sformatf("handler %0d fence issued with an earlier command outstanding", h));
      release_command(earlier[h]);
    end
    for (int h = 0; h < 8; h++) begin
      wait_issued(fence[h], 200);
      wait_issued(after[h], 200);
      send_queue[h].push_back(closing[h]);
    end
    clocks(100);
    for (int h = 0; h < 8; h++) begin
      if (issued(closing[h]))
        fail($sformatf("handler %0d second fence issued with commands outstanding", h));
      release_command(fence[h]);
      release_command(after[h]);
      send_marker(h, 0);
      send_marker(h, 1);
    end
    drain(5000);
  endtask

  // A command of length 0 has empty ranges. Behind a held command whose
  // ranges hold its offset or scratchpad address it is still rejected at
  // once, and a later command passes. Once granted, it holds no later
  // command whose ranges hold its own.
  task automatic run_zero_length();
    bit [63:0] parked;
    bit [63:0] empty;
    bit [63:0] later;
    longint    latency;
    int        h;
    int        waited;
    completion_delay = 8;

    // behind a held command: target, scratchpad, both
    for (int shape = 0; shape < 3; shape++) begin
      h      = 5 + shape;
      parked = make_command(0, 0, 1, shape == 1 ? 5 : 4, 256, 1000, 'h1000 + 'h10000 * shape);
      empty  = make_command(1, 0, 1, 4, 0, shape == 0 ? 3000 : 1100, 'h1080 + 'h10000 * shape);
      later  = make_command(2, 0, 1, 4, 64, 5000, 'h8000 + 'h10000 * shape);
      send_held(h, parked);
      send_queue[h].push_back(empty);
      send_queue[h].push_back(later);
      wait_issued(parked, 100);
      waited = 0;
      while (!issued(later) && waited < 80) begin
        clocks(1);
        waited++;
      end
      if (!issued(later))
        fail($sformatf("handler %0d shape %0d command behind a length 0 one not issued 80 cycles after the held one",
                       h, shape));
      check_reject_registers();
      release_command(parked);
      send_marker(h, 1);
      drain(2000);
    end

    // granted first: a later command over its offset, then over its scratchpad address
    record_cycles = 1;
    for (int shape = 0; shape < 2; shape++) begin
      h = 2 + shape;
      handler_cycles[h].delete();
      beat_cycles[h].delete();
      empty = make_command(1, 0, 2, shape == 0 ? 4 : 5, 0, shape == 0 ? 2000 : 3100, 'h2080 + 'h10000 * shape);
      later = make_command(0, 0, 2, 4, 256, 3000, 'h2000 + 'h10000 * shape);
      send_queue[h].push_back(empty);
      send_queue[h].push_back(later);
      send_marker(h, 2);
      drain(2000);
      check_reject_registers();
      if (beat_cycles[h].size() < 2 || handler_cycles[h].size() != 1)
        fail($sformatf("handler %0d shape %0d gave %0d descriptors", h, shape, handler_cycles[h].size()));
      else begin
        latency = handler_cycles[h][0] - beat_cycles[h][1] - 1;
        if (latency > 10)
          fail($sformatf("handler %0d shape %0d command took %0d cycles behind a length 0 one", h, shape, latency));
      end
    end
    record_cycles = 0;
  endtask

  task automatic run_bursts();
    completion_delay = 20;
    backpressure     = 1;
    for (int n = 0; n < 30; n++)
      for (int h = 0; h < 8; h++)
        send(h, (h + n) % 3, 0, n % 4, h, $urandom_range(1, 3000), h * 2048 - (h == 7 ? 2000 : 0),
             n * 16384 + 4096 - $urandom_range(1, 700));
    for (int h = 0; h < 8; h++)
      for (int k = 0; k < 4; k++)
        send_marker(h, k);
    drain(200000);
    backpressure = 0;
  endtask

  task automatic check_reject_registers();
    bit [31:0] value;
    apb_read(ADDR_REJECT_COUNT, value);
    if (value[15:0] != expected_rejects)
      fail($sformatf("REJECT_COUNT %0d expected %0d", value[15:0], expected_rejects));
    apb_read(ADDR_LAST_REJECT, value);
    if (value[2:0] != last_reject_cause || value[6:4] != last_reject_handler || value[14:8] != last_reject_window)
      fail($sformatf("LAST_REJECT %h expected cause %0d handler %0d window %0d", value,
                     last_reject_cause, last_reject_handler, last_reject_window));
  endtask

  task automatic run_rejects();
    int h;
    for (int cause = 1; cause <= 5; cause++) begin
      h = cause;
      case (cause)
        1: send(h, 0, 0, 1, 9, 64, 0, 0);
        2: send(h, 1, 0, 1, 1, 0, 0, 0);
        3: send(h, 2, 0, 1, 8, 64, 0, 0);
        4: send(h, 0, 0, 1, 10, 64, 0, 4090);
        5: send(h, 1, 0, 1, 1, 256, 16300, 0);
      endcase
      send(h, 0, 0, 2, h, 64, 0, 0);
      send_marker(h, 1);
      send_marker(h, 2);
      drain(5000);
      check_reject_registers();
    end
    apb_write_check(ADDR_REJECT_COUNT, 0);
    expected_rejects = 0;
    check_reject_registers();
    run_register_errors();
    run_shift_clock_apb();
  endtask

  // In test_mode the pclk mux selects scan_clk0, which stays low here, so an
  // access driven on pclk must neither finish nor change WIN_INDEX. The select
  // changes while clk and pclk are low, to avoid a clock glitch.
  task automatic run_shift_clock_apb();
    bit [31:0] value;
    bit        answered;
    apb_write_check(ADDR_WIN_INDEX, 32'h21);
    @(negedge pclk);
    @(negedge clk);
    #(period_ns / 10.0);
    test_mode = 1;

    @(posedge pclk);
    apb_sel    <= 1;
    apb_enable <= 0;
    apb_write  <= 1;
    apb_addr   <= ADDR_WIN_INDEX;
    apb_wdata  <= 32'h5A;
    @(posedge pclk);
    apb_enable <= 1;
    answered = 0;
    repeat (20) begin
      @(posedge pclk);
      answered |= apb_ready;
    end
    apb_sel    <= 0;
    apb_enable <= 0;
    if (answered)
      fail("APB access finished on pclk with test_mode high");

    @(negedge pclk);
    @(negedge clk);
    #(period_ns / 10.0);
    test_mode = 0;
    apb_read(ADDR_WIN_INDEX, value);
    if (value != 32'h21)
      fail($sformatf("WIN_INDEX %h after a write on pclk in test_mode", value));
    apb_write_check(ADDR_WIN_INDEX, 0);
  endtask

  task automatic run_register_errors();
    bit [11:0] unmapped [10] = '{12'h00C, 12'h028, 12'h03C, 12'h048, 12'h07C, 12'h0F0, 12'h0F4, 12'h10C, 12'h200, 12'hFFC};
    bit [11:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_BIST_STATUS, ADDR_SIGNATURE, ADDR_SIGNATURE + 12'h06C,
                                 ADDR_LAST_REJECT, ADDR_LAST_REJECT};
    bit [31:0] bad_commands [5] = '{32'd0, 32'd3, 32'd4, 32'h101, 32'hFFFF_FFFF};
    bit [31:0] value;

    // a rejected command leaves LAST_REJECT holding something to compare
    send(6, 0, 0, 1, 9, 64, 0, 0);
    send_marker(6, 1);
    drain(2000);
    foreach (unmapped[n]) begin
      apb_expect_error(0, unmapped[n], 0);
      apb_expect_error(1, unmapped[n], 32'hFFFF_FFFF);
    end
    foreach (read_only[n])
      apb_expect_error(1, read_only[n], 32'h0000_0000);
    apb_read(ADDR_ID, value);
    if (value != id_value)
      fail($sformatf("ID %h after write", value));
    apb_read(ADDR_STATUS, value);
    if (!value[0])
      fail("enable lost after write to STATUS");
    check_reject_registers();

    // bad table commands must not touch the table
    apb_write_check(ADDR_WIN_INDEX, 1);
    apb_write_check(ADDR_WIN_DATA0, 32'hDEAD_0000);
    apb_write_check(ADDR_WIN_DATA1, 32'h0BAD_0BAD);
    apb_write_check(ADDR_WIN_DATA2, 32'h0000_0040);
    apb_write_check(ADDR_WIN_DATA3, 32'h0000_0000);
    foreach (bad_commands[n])
      apb_expect_error(1, ADDR_WIN_COMMAND, bad_commands[n]);
    for (int n = 0; n < 4; n++)
      send(6, n % 3, 0, 2, 1, 256, 512 * n, 4096 * n + 100);
    send_marker(6, 2);
    drain(2000);
    check_reject_registers();
    apb_read(ADDR_STATUS, value);
    if (value != 32'd3)
      fail($sformatf("STATUS %h with the engine enabled and idle", value));
  endtask

  // A host-write holds DMA tag 0 across a core reset, and its completion is
  // returned with the engine disabled before the tag is reissued.
  task automatic run_stale_after_reset();
    bit [63:0] command;
    bit [31:0] value;
    int        index;
    command = make_command(0, 0, 0, 0, 64, 0, 0);
    send_held(0, command);
    wait_issued(command, 100);
    index = record_of(command);
    if (records[index].tag != 0)
      fail($sformatf("first host-write got DMA tag %0d", records[index].tag));
    clocks(20);
    core_reset($urandom_range(2, 10));
    foreach (owed[p, k]) begin
      owed[p][k].stale  = 1;
      owed[p][k].status = 8'h81;
    end
    clear_model();
    held.delete();
    expected_stale = 0;
    clocks(20);
    apb_read(ADDR_CONTROL, value);
    if (value[0])
      fail("enable set after core reset");
    foreach (owed[p, k])
      owed[p][k].due = cycle;
    while (owed[0].size() + owed[1].size() != 0)
      clocks(1);
    clocks(20);
    apb_read(ADDR_STALE_COUNT, value);
    if (value[15:0] != 1 || expected_stale != 1)
      fail($sformatf("STALE_COUNT %0d after one stale completion", value[15:0]));
    set_enable(1);

    // counter 0 was not touched, so its marker posts at once and clean
    send_marker(0, 0);
    drain(200);

    // the reissued tag 0 holds an overlapping command until its own completion
    send_held(0, command);
    send(0, 1, 0, 0, 0, 64, 1024, 32);
    wait_issued(command, 100);
    index = record_of(command);
    if (records[index].tag != 0)
      fail($sformatf("host-write after reset got DMA tag %0d", records[index].tag));
    clocks(60);
    release_command(command);
    send_marker(0, 0);
    drain(2000);
    apb_read(ADDR_STALE_COUNT, value);
    if (value[15:0] != 1)
      fail($sformatf("STALE_COUNT %0d after the reissued tag completed", value[15:0]));
    apb_write_check(ADDR_STALE_COUNT, 0);
  endtask

  // Completions of live tags are taken with the engine disabled
  task automatic run_disabled_completions();
    bit [63:0] commands [$];
    bit [31:0] value;
    completion_delay = 8;
    for (int n = 0; n < 12; n++) begin
      commands.push_back(make_command(n % 3, 0, 2, 3, 64, 512 * n, 4096 * n));
      send_held(3, commands[$]);
    end
    send_marker(3, 2);
    while (send_queue[3].size() != 0)
      clocks(1);
    clocks(60);
    set_enable(0);
    foreach (commands[n])
      release_command(commands[n]);
    drain(5000);
    apb_read(ADDR_STALE_COUNT, value);
    if (value[15:0] != 0)
      fail($sformatf("STALE_COUNT %0d after completions with enable 0", value[15:0]));
    apb_read(ADDR_STATUS, value);
    if (value != 32'd2)
      fail($sformatf("STATUS %h after drain with enable 0", value));
    set_enable(1);
  endtask

  // Core register accesses while the core is in reset, and a CONTROL write
  // hit by a short core reset at phases around its request.
  task automatic run_reset_access();
    bit [31:0] value;
    bit        slverr;
    bit        late_error;
    real       offsets [14] = '{-1.9, -1.4, -0.8, -0.3, 0.4, 1.2, 2.3, 3.1, 3.7, 5.1, 8.6, 13.2, 19.7, 26.4};
    int        hold;

    fork
      begin
        #(0.3 * period_ns);
        core_pulse(500);
      end
      begin
        clocks(40);
        apb_expect_error(0, ADDR_CONTROL, 0);
        apb_expect_error(1, ADDR_CONTROL, 1);
        apb_expect_error(0, ADDR_STALE_COUNT, 0);
        apb_expect_error(1, ADDR_WIN_COMMAND, 2);
        apb_read(ADDR_ID, value);
        if (value != id_value)
          fail($sformatf("ID %h during core reset", value));
        apb_write_check(ADDR_WIN_INDEX, 5);
      end
    join
    clear_model();
    clocks(40);
    apb_read(ADDR_CONTROL, value);
    if (value[0])
      fail("CONTROL write during core reset was performed");

    // The write either ends with slverr and leaves enable at 0, or ends
    // normally. A reset that starts over 2 ns after the access phase edge
    // finds the request already raised, so the write is never performed after it.
    foreach (offsets[n]) begin
      hold = 1 + n % 4;
      fork
        apb_access(1, ADDR_CONTROL, 1, value, slverr);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #(10.0 + offsets[n]);
          core_pulse(hold);
        end
      join
      clear_model();
      clocks(60);
      apb_access(0, ADDR_CONTROL, 0, value, late_error);
      if (late_error)
        fail($sformatf("CONTROL read after reset at %0.1f ns ended with slverr", offsets[n]));
      if (value[0] && slverr)
        fail($sformatf("CONTROL write with core reset at %0.1f ns, hold %0d, ended with slverr and enabled the engine",
                       offsets[n], hold));
      if (value[0] && offsets[n] > 2.0)
        fail($sformatf("CONTROL write with core reset at %0.1f ns, hold %0d, enabled the engine", offsets[n], hold));
    end
  endtask

  // Each reset alone at a random phase in traffic, with an access right after
  task automatic run_reset_phases();
    bit [31:0] value;
    bit        slverr;
    for (int n = 0; n < 3; n++) begin
      set_enable(1);
      completion_delay = 30;
      error_percent    = 10;
      random_traffic(6, 300);
      clocks($urandom_range(50, 300));
      hold_completions = 1;
      core_reset($urandom_range(1, 12));
      foreach (owed[p, k])
        owed[p][k].stale = 1;
      clear_model();
      expected_stale   = 0;
      hold_completions = 0;
      apb_access(0, ADDR_CONTROL, 0, value, slverr);
      if (!slverr && value[0])
        fail("enable set in first access after core reset");
      while (owed[0].size() + owed[1].size() != 0)
        clocks(1);
      clocks(20);
      apb_read(ADDR_STALE_COUNT, value);
      if (value[15:0] != expected_stale)
        fail($sformatf("STALE_COUNT %0d expected %0d", value[15:0], expected_stale));
      apb_write_check(ADDR_STALE_COUNT, 0);

      set_enable(1);
      random_traffic(6, 300);
      clocks($urandom_range(50, 300));
      fork
        apb_access(0, ADDR_STATUS, 0, value, slverr);
        begin
          #($urandom_range(1, 400) / 10.0 + 0.05);
          presetn = 0;
          repeat ($urandom_range(1, 4)) @(posedge pclk);
          #($urandom_range(1, 99) / 10.0 + 0.05);
          presetn = 1;
        end
      join
      apb_access(0, ADDR_CONTROL, 0, value, slverr);
      if (slverr || value != 1)
        fail($sformatf("first access after APB reset: CONTROL %h slverr %0d", value, slverr));
      apb_read(ADDR_WIN_INDEX, value);
      if (value != 0)
        fail("WIN_INDEX not cleared by APB reset");
      drain(100000);
    end
    error_percent = 0;
  endtask

  // Descriptors held in the egress by a stalled fabric are lost with the reset
  task automatic run_egress_reset();
    int count;
    set_enable(1);
    stall_ports = 1;
    for (int h = 0; h < 8; h++)
      for (int n = 0; n < 3; n++)
        send(h, (h + n) % 3, 0, 0, h, 300, 1024 * n, 4096 * n);
    clocks(100);
    count = descriptor_count;
    core_reset(4);
    clear_model();
    clocks(10);
    stall_ports = 0;
    clocks(200);
    if (descriptor_count != count)
      fail($sformatf("%0d descriptors left the egress after a core reset", descriptor_count - count));
    set_enable(1);
    random_traffic(4, 300);
    drain(100000);
  endtask

  task automatic run_resets();
    bit [31:0] value;
    bit slverr;
    run_stale_after_reset();
    run_disabled_completions();

    // core reset mid-traffic with completions owed
    completion_delay = 200;
    random_traffic(20, 300);
    clocks(400);
    hold_completions = 1;
    core_reset(10);
    foreach (owed[p, k])
      owed[p][k].stale = 1;
    clear_model();
    clocks(10);
    expected_stale   = 0;
    hold_completions = 0;
    apb_access(0, ADDR_STATUS, 0, value, slverr);
    if (!slverr && value[0])
      fail("enable set in first access after core reset");
    while (owed[0].size() + owed[1].size() != 0)
      clocks(1);
    clocks(20);
    apb_read(ADDR_STALE_COUNT, value);
    if (value[15:0] != expected_stale)
      fail($sformatf("STALE_COUNT %0d expected %0d", value[15:0], expected_stale));
    apb_write_check(ADDR_STALE_COUNT, 0);
    expected_stale = 0;

    // commands held off until enable
    send(0, 0, 0, 0, 0, 64, 0, 0);
    clocks(200);
    if (send_queue[0].size() != 1)
      fail("command accepted with enable 0");
    set_enable(1);
    completion_delay = 30;
    send_marker(0, 0);
    random_traffic(10, 300);

    // APB reset alone mid-traffic
    clocks(300);
    presetn = 0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    apb_access(0, ADDR_ID, 0, value, slverr);
    if (slverr || value != id_value)
      fail($sformatf("ID %h in first access after APB reset", value));
    apb_read(ADDR_WIN_INDEX, value);
    if (value != 0)
      fail("WIN_INDEX not cleared by APB reset");
    drain(100000);

    // core reset just after idle, access in the first cycle
    core_reset(5);
    clear_model();
    apb_access(0, ADDR_STATUS, 0, value, slverr);
    if (!slverr && value[0])
      fail("enable set after second core reset");
    set_enable(1);
    random_traffic(5, 200);
    drain(100000);
    run_reset_access();
    run_reset_phases();
    run_egress_reset();
  endtask

  // ==========================================================================
  // Core reset against APB core accesses
  // ==========================================================================
  typedef enum int {CONTROL_WRITE, CONTROL_READ, TABLE_WRITE, TABLE_READ, BIST_START} access_kind_t;

  // Reset starts in ns from the pclk edge that samples the setup phase. A
  // pulse starting 1 ns before that edge reaches the core before any request
  // can, and one starting 3 ns after the access phase edge finds the request
  // raised on that edge already inside.
  localparam real BEFORE_REQUEST_NS = -1.0;
  localparam real AFTER_REQUEST_NS  = 13.0;

  task automatic pulsed_access(bit write, bit [11:0] address, bit [31:0] wdata, real start, real width,
                               output bit [31:0] rdata, output bit slverr);
    bit [31:0] data;
    bit        error;
    fork
      apb_access(write, address, wdata, data, error);
      begin
        @(posedge pclk);
        #(10.0 + start);
        rst_n = 0;
        #(width);
        rst_n = 1;
      end
    join
    rdata  = data;
    slverr = error;
    clocks(4);
  endtask

  // Every access ends either with slverr and no trace after the reset, or
  // normally and performed once, before the reset unless the reset was over
  // before the request.
  task automatic sweep_reset(access_kind_t kind, real first, real last, real step, real widths [4]);
    real       start;
    string     label;
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] staged;
    bit [31:0] stored;
    bit [31:0] marker;
    bit        slverr;
    bit        early;
    bit        late;
    bit        disturbed;
    int        index;

    case (kind)
      TABLE_WRITE: begin
        write_window(12, 48'h6000_0000_1200, 16'h600, 25'h1000, 4'b0000);
        stored = window_word0[12][31:0];
      end
      TABLE_READ: begin
        apb_write_check(ADDR_WIN_INDEX, 10);
        apb_write_check(ADDR_WIN_COMMAND, 2);
        staged = window_word0[10][31:0];
      end
      BIST_START: begin
        set_enable(0);
        apb_write_check(ADDR_WIN_INDEX, 0);
        disturbed = 1;
      end
      default: ;
    endcase

    for (int n = 0; first + n * step <= last; n++) begin
      start = first + n * step;
      early = start <= BEFORE_REQUEST_NS;
      late  = start >= AFTER_REQUEST_NS;
      label = $sformatf("reset from %0.1f to %0.1f ns", start, start + widths[n % 4]);
      case (kind)
        CONTROL_WRITE: begin
          pulsed_access(1, ADDR_CONTROL, 1, start, widths[n % 4], value, slverr);
          apb_read(ADDR_CONTROL, value);
          if (slverr && value[0])
            fail({"CONTROL write ended with slverr and took effect, ", label});
          else if (!slverr && !value[0] && early)
            fail({"CONTROL write ended normally and was not performed, ", label});
          else if (value[0] && late)
            fail({"CONTROL write performed after the reset that followed its request, ", label});
        end

        CONTROL_READ: begin
          set_enable(1);
          pulsed_access(0, ADDR_CONTROL, 0, start, widths[n % 4], value, slverr);
          if (!slverr && late && value != 1)
            fail($sformatf("CONTROL read ended normally with %h, expected 1, %s", value, label));
          else if (!slverr && early && value != 0)
            fail($sformatf("CONTROL read ended normally with %h, expected 0, %s", value, label));
        end

        TABLE_WRITE: begin
          apb_write_check(ADDR_WIN_DATA0, 32'hA000_0000 + n);
          pulsed_access(1, ADDR_WIN_COMMAND, 1, start, widths[n % 4], value, slverr);
          apb_write_check(ADDR_WIN_COMMAND, 2);
          apb_read(ADDR_WIN_DATA0, value);
          if (slverr && value != stored)
            fail($sformatf("table write ended with slverr and wrote %h, %s", value, label));
          else if (!slverr && value != 32'hA000_0000 + n)
            fail($sformatf("table write ended normally and window 12 holds %h, expected %h, %s",
                           value, 32'hA000_0000 + n, label));
          stored = value;
        end

        TABLE_READ: begin
          index = staged == window_word0[2][31:0] ? 10 : 2;
          apb_write_check(ADDR_WIN_INDEX, index);
          pulsed_access(1, ADDR_WIN_COMMAND, 2, start, widths[n % 4], value, slverr);
          apb_read(ADDR_WIN_DATA0, value);
          if (slverr && value != staged)
            fail($sformatf("table read of window %0d ended with slverr and loaded WIN_DATA0 %h, %s",
                           index, value, label));
          else if (!slverr && value != window_word0[index][31:0])
            fail($sformatf("table read of window %0d ended normally with WIN_DATA0 %h, expected %h, %s",
                           index, value, window_word0[index][31:0], label));
          staged = value;
        end

        BIST_START: begin
          // stop a run and mark window 0 again
          if (disturbed) begin
            core_reset(2);
            marker = 32'h5A00_0000 + n;
            apb_write_check(ADDR_WIN_DATA0, marker);
            apb_write_check(ADDR_WIN_COMMAND, 1);
            disturbed = 0;
          end
          pulsed_access(1, ADDR_BIST_CONTROL, 1, start, widths[n % 4], value, slverr);
          apb_read(ADDR_BIST_STATUS, status);
          if (status[17:16] != 0) begin
            disturbed = 1;
            if (slverr)
              fail($sformatf("BIST start ended with slverr and BIST ran, status %h, %s", status, label));
            else if (late)
              fail($sformatf("BIST started after the reset that followed its request, status %h, %s", status, label));
          end
          else begin
            if (!slverr && early)
              fail($sformatf("BIST start ended normally and BIST did not run, status %h, %s", status, label));
            apb_write_check(ADDR_WIN_COMMAND, 2);
            apb_read(ADDR_WIN_DATA0, value);
            if (value != marker) begin
              disturbed = 1;
              if (slverr)
                fail($sformatf("BIST start ended with slverr and window 0 was overwritten, %s", label));
            end
          end
        end
      endcase
    end
  endtask

  // Resets over the whole access and its return to idle, in clk steps for
  // the table accesses, then pulses that end before the request at spread
  // times.
  task automatic run_handshake();
    real       whole [4] = '{2.5, 15.0, 1.7, 7.1};
    real       ahead [4] = '{4.1, 12.1, 9.3, 5.7};
    bit [31:0] value;

    // a table write, a BIST start and a table read in a long core reset leave no trace
    apb_write_check(ADDR_WIN_INDEX, 5);
    apb_write_check(ADDR_WIN_DATA0, 32'h0BAD_0005);
    fork
      begin
        #(0.3 * period_ns);
        core_pulse(300);
      end
      begin
        clocks(40);
        apb_expect_error(1, ADDR_WIN_COMMAND, 1);
        apb_expect_error(1, ADDR_BIST_CONTROL, 1);
        apb_expect_error(1, ADDR_WIN_COMMAND, 2);
        apb_read(ADDR_WIN_DATA0, value);
        if (value != 32'h0BAD_0005)
          fail($sformatf("WIN_DATA0 %h after a table read in core reset", value));
      end
    join
    clocks(40);
    apb_read(ADDR_BIST_STATUS, value);
    if (value[17:16] != 0)
      fail($sformatf("BIST started by a write in core reset, status %h", value));
    apb_write_check(ADDR_WIN_COMMAND, 2);
    apb_read(ADDR_WIN_DATA0, value);
    if (value != window_word0[5][31:0])
      fail($sformatf("window 5 base %h after a table write in core reset", value));

    sweep_reset(TABLE_WRITE,   -9.8, 60.2, 1.0, whole);
    sweep_reset(TABLE_WRITE,   -9.7, -1.7, 1.0, ahead);
    sweep_reset(TABLE_READ,    -9.8, 60.2, 1.0, whole);
    sweep_reset(CONTROL_WRITE, -9.8, 60.2, 2.0, whole);
    sweep_reset(CONTROL_WRITE, -9.7, -1.7, 1.0, ahead);
    sweep_reset(CONTROL_READ,  -9.8, 60.2, 2.0, whole);
    sweep_reset(BIST_START,    -9.8, 60.2, 2.0, whole);
    sweep_reset(BIST_START,    -9.7, -1.7, 1.0, ahead);

    // traffic after the sweep, on window 0 as loaded at start
    core_reset(2);
    write_window(0, 48'h1000_0000_0000, 16'h100, 25'h100_0000, 4'hF);
    set_enable(1);
    for (int n = 0; n < 4; n++)
      send(0, n % 3, 0, 0, 0, 64 * (n + 1), 1024 * n, 4096 * n);
    send_marker(0, 0);
    drain(2000);
  endtask

  task automatic run_bist();
    bit [31:0] value;
    bit [31:0] high;
    bit [63:0] wanted;
    int waited;
    completion_delay = 300;
    random_traffic(10, 200);
    clocks(100);
    apb_write_check(ADDR_BIST_CONTROL, 1);
    apb_read(ADDR_BIST_STATUS, value);
    if (!value[18] || value[17])
      fail($sformatf("BIST not refused in traffic, status %h", value));
    set_enable(0);
    drain(200000);

    wanted = bist_signature();
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        sram_fault_pkg::fault_scope = "u_lane_2.u_queue_sram";
        sram_fault_pkg::fault_addr  = 37;
        sram_fault_pkg::fault_bit   = 11;
        sram_fault_pkg::fault_value = 1;
        sram_fault_pkg::fault_on    = 1;
      end
      apb_write_check(ADDR_BIST_CONTROL, 1);
      waited = 0;
      do begin
        apb_read(ADDR_BIST_STATUS, value);
        waited++;
      end while (!value[16] && waited < 200);
      if (!value[16] || value[18])
        fail($sformatf("BIST did not finish, status %h", value));
      if (pass == 0 && value[13:0] != 14'h3FFF)
        fail($sformatf("BIST pass bits %h", value[13:0]));
      if (pass == 1 && value[13:0] != 14'h3FFB)
        fail($sformatf("planted fault pass bits %h expected 3ffb", value[13:0]));
      if (pass == 0) begin
        for (int n = 0; n < 14; n++) begin
          apb_read(ADDR_SIGNATURE + 8 * n, value);
          apb_read(ADDR_SIGNATURE + 8 * n + 4, high);
          if ({high, value} != wanted)
            fail($sformatf("signature %0d %h expected %h", n, {high, value}, wanted));
        end
      end
      sram_fault_pkg::fault_on = 0;
    end
    run_bist_enable();

    // commands refused until enable
    apb_read(ADDR_STATUS, value);
    if (value[0])
      fail("enable still set after BIST");
    send(3, 1, 0, 0, 3, 64, 0, 0);
    clocks(200);
    if (send_queue[3].size() != 1)
      fail("command accepted after BIST before enable");
    load_windows();
    set_enable(1);
    completion_delay = 30;
    send_marker(3, 0);
    random_traffic(10, 300);
    drain(100000);
  endtask

  // A CONTROL write while BIST runs ends with slverr, and no lane takes a
  // beat before BIST is done.
  task automatic run_bist_enable();
    bit [31:0] value;
    bit        slverr;
    bit        watching;
    int        taken;
    int        open_cycles;
    int        waited;
    apb_write_check(ADDR_BIST_CONTROL, 1);
    apb_access(1, ADDR_CONTROL, 1, value, slverr);
    if (!slverr)
      fail("CONTROL write while BIST runs ended without slverr");
    taken = accepted[0];
    send(0, 0, 0, 0, 0, 64, 0, 0);

    open_cycles = 0;
    watching    = 1;
    fork
      while (watching) begin
        @(posedge clk);
        if (cmd_ready != 0)
          open_cycles++;
      end
      begin
        apb_read(ADDR_BIST_STATUS, value);
        if (!value[17])
          fail($sformatf("BIST not running after the CONTROL write, status %h", value));
        waited = 0;
        while (!value[16] && waited < 200) begin
          apb_read(ADDR_BIST_STATUS, value);
          waited++;
        end
        watching = 0;
      end
    join
    if (!value[16] || value[13:0] != 14'h3FFF)
      fail($sformatf("BIST with a CONTROL write in its run ended with status %h", value));
    if (open_cycles != 0)
      fail($sformatf("cmd_ready high on %0d cycles while BIST ran", open_cycles));
    if (accepted[0] != taken)
      fail("beat accepted while BIST ran");
    apb_read(ADDR_CONTROL, value);
    if (value[0])
      fail("enable set by a CONTROL write while BIST ran");
  endtask

  task automatic run_window();
    bit [31:0] value;
    completion_delay = 30;
    random_traffic(60, 300);
    for (int w = 20; w < 24; w++) begin
      write_window(w, 48'h5000_0000_0000 + 48'h1000 * w, 16'h500 + w, 25'h4_0000, 4'hF);
      apb_write_check(ADDR_WIN_INDEX, w);
      apb_write_check(ADDR_WIN_DATA0, 0);
      apb_write_check(ADDR_WIN_COMMAND, 2);
      apb_read(ADDR_WIN_DATA0, value);
      if (value != window_word0[w][31:0])
        fail($sformatf("window %0d read back %h", w, value));
      apb_read(ADDR_WIN_DATA2, value);
      if (value[24:0] != window_word1[w][24:0])
        fail($sformatf("window %0d length read back %h", w, value));
    end
    drain(100000);

    // staged words are changed only by a table read
    apb_write_check(ADDR_WIN_INDEX, 21);
    apb_write_check(ADDR_WIN_COMMAND, 2);
    apb_read(ADDR_WIN_DATA1, value);
    if (value != window_word0[21][63:32])
      fail($sformatf("window 21 word 0 high read back %h", value));
    apb_read(ADDR_WIN_DATA3, value);
    if (value != window_word1[21][28:25])
      fail($sformatf("window 21 permissions read back %h", value));
    apb_write_check(ADDR_WIN_DATA0, 32'h1357_9BDF);
    apb_write_check(ADDR_WIN_DATA1, 32'h2468_ACE0);
    apb_write_check(ADDR_WIN_DATA2, 32'h0012_3456);
    apb_write_check(ADDR_WIN_DATA3, 32'h0000_0005);
    apb_read(ADDR_CONTROL, value);
    apb_write_check(ADDR_STALE_COUNT, 0);
    apb_read(ADDR_STATUS, value);
    apb_read(ADDR_WIN_DATA0, value);
    if (value != 32'h1357_9BDF)
      fail($sformatf("WIN_DATA0 %h after core accesses", value));
    apb_read(ADDR_WIN_DATA1, value);
    if (value != 32'h2468_ACE0)
      fail($sformatf("WIN_DATA1 %h after core accesses", value));
    apb_read(ADDR_WIN_DATA2, value);
    if (value != 32'h0012_3456)
      fail($sformatf("WIN_DATA2 %h after core accesses", value));
    apb_read(ADDR_WIN_DATA3, value);
    if (value != 32'h0000_0005)
      fail($sformatf("WIN_DATA3 %h after core accesses", value));

    for (int h = 0; h < 8; h++)
      send(h, h % 3, 0, 0, 20 + h % 4, 200, h * 2048, 1000);
    for (int h = 0; h < 8; h++)
      send_marker(h, 0);
    drain(10000);
  endtask

  // Two held host-writes, one on each scoreboard bank of the DMA port, while
  // the ring wraps under single-burst traffic from the other handlers.
  task automatic run_tagwrap();
    bit [63:0] lower;
    bit [63:0] upper;
    int        index;
    int        start;
    completion_delay = 10;
    lower = make_command(0, 0, 0, 0, 64, 0, 0);
    upper = make_command(0, 0, 3, 0, 64, 1024, 8192);
    send_held(0, lower);
    wait_issued(lower, 100);
    for (int n = 0; n < 150; n++)
      send(1 + n % 7, 0, 0, 1, 1 + n % 7, 64, (1 + n % 7) * 2048 + (n % 16) * 64, n * 64);
    wait (descriptor_count >= 151);
    send_held(0, upper);
    wait_issued(upper, 100);
    index = record_of(upper);
    if (records[index].tag < 128)
      fail($sformatf("second held command got tag %0d, not in the upper bank", records[index].tag));
    for (int n = 150; n < 1000; n++)
      send(1 + n % 7, 0, 0, 1, 1 + n % 7, 64, (1 + n % 7) * 2048 + (n % 16) * 64, n * 64);
    for (int h = 1; h < 8; h++)
      send_marker(h, 1);

    // the held tags must not slow the ring
    wait (descriptor_count >= 300);
    start = descriptor_count;
    clocks(500);
    $display("FIGURE tagwrap_rate_pct %0.2f", 100.0 * (descriptor_count - start) / 500.0);
    if (descriptor_count - start < 490)
      fail($sformatf("%0d descriptors in 500 cycles with two tags held", descriptor_count - start));
    wait (descriptor_count >= 1002);
    clocks(200);
    if (markers_left() != 0)
      fail("traffic stalled behind the held tags");
    release_command(lower);
    release_command(upper);
    send_marker(0, 0);
    send_marker(0, 3);
    drain(10000);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(400_000);
    $display("BENCH FAIL watchdog in test %s", test_name);
    $finish;
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    bit [31:0] value;
    rings[0] = new();
    rings[1] = new();
    clear_model();
    void'($value$plusargs("test=%s", test_name));
    rst_n   = 0;
    presetn = 0;
    repeat (4) @(posedge pclk);
    rst_n   = 1;
    presetn = 1;
    clocks(10);
    armed = 1;
    apb_read(ADDR_ID, id_value);
    tracker_entries = id_value[7:0];
    if (id_value[31:8] != 24'hDCE0_01 || tracker_entries < 6 || tracker_entries > 12)
      fail($sformatf("ID %h", id_value));
    load_windows();
    set_enable(1);
    apb_read(ADDR_STATUS, value);
    if (!value[0])
      fail("enable not set");

    case (test_name)
      "latency":   run_latency();
      "workload":  run_workload();
      "ordering":  run_ordering();
      "bursts":    run_bursts();
      "rejects":   run_rejects();
      "resets":    run_resets();
      "handshake": run_handshake();
      "bist":      run_bist();
      "window":    run_window();
      "tagwrap":   run_tagwrap();
      default:     fail({"unknown test ", test_name});
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in %s", errors, test_name);
    $finish;
  end

endmodule
