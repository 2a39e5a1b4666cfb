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
  int          slow_tag_record = -1;
  longint      accept_cycle [8];
  longint      first_valid_cycle = -1;
  int          descriptor_count = 0;
  int          expected_rejects = 0;
  int          last_reject_cause = 0;
  int          last_reject_handler = 0;
  int          last_reject_window = 0;
  int          expected_stale = 0;
  bit          core_in_reset = 0;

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
    record_t record;
    accept_cycle[h] = cycle;
    if (command[63:62] == 2'd3) begin
      marker_pending[h][command[60:59]] = 1;
      return;
    end
    outstanding[h][command[60:59]]++;
    cause = check_cause(command);
    if (cause != 0) begin
      expected_rejects++;
      last_reject_cause   = cause;
      last_reject_handler = h;
      last_reject_window  = command[58:52];
      outstanding[h][command[60:59]]--;
      error_flag[h][command[60:59]] = 1;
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
    if (rst_n && !core_in_reset) begin
      if (dma_valid && dma_ready)
        take_descriptor(0, dma_desc);
      if (ntx_valid && ntx_ready)
        take_descriptor(1, ntx_desc);
    end
    dma_ready <= backpressure ? ($urandom_range(0, 3) != 0) : 1'b1;
    ntx_ready <= backpressure ? ($urandom_range(0, 3) != 0) : 1'b1;
    send_completion(0);
    send_completion(1);
  end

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
      if (index == slow_tag_record)
        completion.due = 64'h7FFF_FFFF_FFFF;
      owed[port].push_back(completion);
    end
  endfunction

  // overlap and fence against the commands of the handler still outstanding
  function void check_order(int index);
    int h;
    h = records[index].handler;
    foreach (active[h][k]) begin
      if (records[index].command[61])
        fail($sformatf("handler %0d fence issued with command %0d outstanding", h, active[h][k]));
      else if (overlaps(records[index].command, records[active[h][k]].command))
        fail($sformatf("handler %0d overlapping commands outstanding", h));
    end
  endfunction

  function void send_completion(int port);
    int pick;
    pick = -1;
    foreach (owed[port][k]) begin
      if (owed[port][k].due <= cycle && !hold_completions) begin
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
    if (rst_n && !core_in_reset) begin
      for (int h = 0; h < 8; h++) begin
        if (evt_valid[h]) begin
          for (int k = 0; k < 4; k++) begin
            if (evt_done[4*h + k]) begin
              if (!marker_pending[h][k])
                fail($sformatf("handler %0d counter %0d event without marker", h, k));
              else if (outstanding[h][k] != 0)
                fail($sformatf("handler %0d counter %0d event with %0d outstanding", h, k, outstanding[h][k]));
              if (evt_error[4*h + k] != error_flag[h][k])
                fail($sformatf("handler %0d counter %0d event error %0d expected %0d", h, k, evt_error[4*h + k], error_flag[h][k]));
              marker_pending[h][k] = 0;
              error_flag[h][k]     = 0;
            end
          end
        end
      end
    end
  end

  // ports idle while the core is held in reset
  always @(posedge clk) begin
    if (core_in_reset && (cmd_ready != 0 || dma_valid || ntx_valid || evt_valid != 0))
      fail("port handshake while core in reset");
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
    end while (!apb_ready && waited < 2000);
    if (!apb_ready)
      fail($sformatf("APB access to %h never completed", address));
    rdata      = apb_rdata;
    slverr     = apb_slverr;
    apb_sel    <= 0;
    apb_enable <= 0;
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
      for (int k = 0; k < 4; k++) begin
        outstanding[h][k]    = 0;
        marker_pending[h][k] = 0;
        error_flag[h][k]     = 0;
      end
      for (int p = 0; p < 2; p++) begin
        expected[p][h].delete();
        burst_index[p][h] = 0;
      end
    end
    rings[0].reset();
    rings[1].reset();
  endfunction

  // The ports must be idle once the synchronizer has seen the reset, so the
  // check starts four edges after the pin falls at a random phase.
  task automatic core_reset(int hold);
    #($urandom_range(1, 9) * period_ns / 10.0);
    rst_n         = 0;
    core_in_reset = 0;
    clocks(4);
    core_in_reset = 1;
    clocks(hold);
    core_in_reset = 0;
    @(negedge clk);
    rst_n = 1;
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

  task automatic random_traffic(int count, int max_length);
    for (int n = 0; n < count; n++) begin
      for (int h = 0; h < 8; h++) begin
        int length;
        length = $urandom_range(1, max_length);
        send(h, n % 3, ($urandom_range(0, 15) == 0), n % 4, h, length,
             h * 2048 + (n % 4) * 512, n * 16384 + $urandom_range(0, 8191));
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
  endtask

  task automatic run_workload();
    int start_count;
    int total;
    completion_delay = 32;
    for (int n = 0; n < 600; n++)
      for (int h = 0; h < 8; h++)
        send(h, (h + n) % 3, 0, 0, h, 64, h * 2048 + (n % 32) * 64, n * 64);
    for (int h = 0; h < 8; h++)
      send_marker(h, 0);
    clocks(300);
    start_count = descriptor_count;
    clocks(2000);
    total = descriptor_count - start_count;
    $display("FIGURE burst_rate_pct %0.2f", 100.0 * total / 2000.0);
    if (total < 1998)
      fail($sformatf("burst rate %0d of 2000 cycles", total));
    drain(20000);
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
    random_traffic(40, 600);
    drain(100000);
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
  endtask

  task automatic run_resets();
    bit [31:0] value;
    bit slverr;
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
    if (!slverr && value != 32'hDCE0_0108)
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
    for (int h = 0; h < 8; h++)
      send(h, h % 3, 0, 0, 20 + h % 4, 200, h * 2048, 1000);
    for (int h = 0; h < 8; h++)
      send_marker(h, 0);
    drain(10000);
  endtask

  task automatic run_tagwrap();
    completion_delay = 10;
    send(0, 0, 0, 0, 0, 64, 0, 0);
    wait (records.size() == 1);
    slow_tag_record = 0;
    for (int n = 0; n < 400; n++)
      send(1 + n % 7, 0, 0, 1, 1 + n % 7, 64, (1 + n % 7) * 2048 + (n % 16) * 64, n * 64);
    for (int h = 1; h < 8; h++)
      send_marker(h, 1);
    wait (descriptor_count >= 401);
    clocks(200);
    if (markers_left() != 0)
      fail("traffic stalled behind the slow tag");
    foreach (owed[0][k])
      if (owed[0][k].record == 0)
        owed[0][k].due = cycle;
    send_marker(0, 0);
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
    load_windows();
    set_enable(1);
    apb_read(ADDR_STATUS, value);
    if (!value[0])
      fail("enable not set");

    case (test_name)
      "latency":  run_latency();
      "workload": run_workload();
      "ordering": run_ordering();
      "bursts":   run_bursts();
      "rejects":  run_rejects();
      "resets":   run_resets();
      "bist":     run_bist();
      "window":   run_window();
      "tagwrap":  run_tagwrap();
      default:    fail({"unknown test ", test_name});
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in %s", errors, test_name);
    $finish;
  end

endmodule
