// ============================================================================
// dce.sv : Acklins-DCE top level
// ============================================================================

module dce #(
  parameter int TRACKER_ENTRIES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [7:0]   cmd_valid,
  input  logic [511:0] cmd_data,
  output logic [7:0]   cmd_ready,

  output logic [7:0]   evt_valid,
  output logic [31:0]  evt_done,
  output logic [31:0]  evt_error,

  output logic         dma_valid,
  output logic [127:0] dma_desc,
  input  logic         dma_ready,
  input  logic         dma_cpl_valid,
  input  logic [15:0]  dma_cpl,

  output logic         ntx_valid,
  output logic [127:0] ntx_desc,
  input  logic         ntx_ready,
  input  logic         ntx_cpl_valid,
  input  logic [15:0]  ntx_cpl,

  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic [3:0] clock_group;
  logic       clock_apb;
  logic       core_rst;
  logic       core_port_rst;
  logic       apb_rst;

  dce_clock_mux u_clock_mux_0 (.clock_functional(clk), .clock_test(scan_clk0), .select(test_mode), .clock_out(clock_group[0]));
  dce_clock_mux u_clock_mux_1 (.clock_functional(clk), .clock_test(scan_clk1), .select(test_mode), .clock_out(clock_group[1]));
  dce_clock_mux u_clock_mux_2 (.clock_functional(clk), .clock_test(scan_clk2), .select(test_mode), .clock_out(clock_group[2]));
  dce_clock_mux u_clock_mux_3 (.clock_functional(clk), .clock_test(scan_clk3), .select(test_mode), .clock_out(clock_group[3]));

  dce_clock_mux u_clock_mux_pclk (
    .clock_functional (pclk),
    .clock_test       (scan_clk0),
    .select           (test_mode),
    .clock_out        (clock_apb)
  );

  dce_reset_sync u_core_reset_sync (
    .clk         (clock_group[0]),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset       (core_rst),
    .reset_port  (core_port_rst)
  );

  dce_reset_sync u_apb_reset_sync (
    .clk         (clock_apb),
    .reset_n_pin (presetn),
    .test_mode   (test_mode),
    .reset       (apb_rst),
    .reset_port  ()
  );

  // --------------------------------------------------------------------------
  // Shared buses
  // --------------------------------------------------------------------------
  logic                  enable;
  logic                  engine_idle;

  logic [2:0]            free_valid;
  logic [2:0][2:0]       free_handler;
  logic [2:0][3:0]       free_entry;
  logic [2:0][1:0]       free_counter;
  logic [2:0]            free_error;

  logic                  bist_active;
  logic                  bist_write;
  logic                  bist_read;
  logic [6:0]            bist_address;
  logic [63:0]           bist_data;
  logic                  bist_start;
  logic [13:0][63:0]     collar_signature;
  logic [13:0]           collar_fail;

  logic [7:0]            lane_request;
  logic [7:0]            lane_grant;
  logic [7:0][63:0]      lane_head_command;
  logic [7:0][3:0]       lane_head_entry;
  logic [7:0]            lane_idle;
  logic [7:0]            lane_cmd_ready;
  logic [7:0]            lane_evt_valid;

  // --------------------------------------------------------------------------
  // Handler lanes
  // --------------------------------------------------------------------------
  dce_lane #(
    .HANDLER         (0),
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_lane_0 (
    .clk            (clock_group[0]),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .enable         (enable),
    .cmd_valid      (cmd_valid[0]),
    .cmd_data       (cmd_data[0 +: 64]),
    .cmd_ready      (lane_cmd_ready[0]),
    .request        (lane_request[0]),
    .grant          (lane_grant[0]),
    .head_command   (lane_head_command[0]),
    .head_entry     (lane_head_entry[0]),
    .free_valid     (free_valid),
    .free_handler   (free_handler),
    .free_entry     (free_entry),
    .free_counter   (free_counter),
    .free_error     (free_error),
    .evt_valid      (lane_evt_valid[0]),
    .evt_done       (evt_done[0 +: 4]),
    .evt_error      (evt_error[0 +: 4]),
    .idle           (lane_idle[0]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_start     (bist_start),
    .bist_signature (collar_signature[0]),
    .bist_fail      (collar_fail[0])
  );

  dce_lane #(
    .HANDLER         (1),
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_lane_1 (
    .clk            (clock_group[1]),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .enable         (enable),
    .cmd_valid      (cmd_valid[1]),
    .cmd_data       (cmd_data[64 +: 64]),
    .cmd_ready      (lane_cmd_ready[1]),
    .request        (lane_request[1]),
    .grant          (lane_grant[1]),
    .head_command   (lane_head_command[1]),
    .head_entry     (lane_head_entry[1]),
    .free_valid     (free_valid),
    .free_handler   (free_handler),
    .free_entry     (free_entry),
    .free_counter   (free_counter),
    .free_error     (free_error),
    .evt_valid      (lane_evt_valid[1]),
    .evt_done       (evt_done[4 +: 4]),
    .evt_error      (evt_error[4 +: 4]),
    .idle           (lane_idle[1]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_start     (bist_start),
    .bist_signature (collar_signature[1]),
    .bist_fail      (collar_fail[1])
  );

  dce_lane #(
    .HANDLER         (2),
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_lane_2 (
    .clk            (clock_group[2]),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .enable         (enable),
    .cmd_valid      (cmd_valid[2]),
    .cmd_data       (cmd_data[128 +: 64]),
    .cmd_ready      (lane_cmd_ready[2]),
    .request        (lane_request[2]),
    .grant          (lane_grant[2]),
    .head_command   (lane_head_command[2]),
    .head_entry     (lane_head_entry[2]),
    .free_valid     (free_valid),
    .free_handler   (free_handler),
    .free_entry     (free_entry),
    .free_counter   (free_counter),
    .free_error     (free_error),
    .evt_valid      (lane_evt_valid[2]),
    .evt_done       (evt_done[8 +: 4]),
    .evt_error      (evt_error[8 +: 4]),
    .idle           (lane_idle[2]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_start     (bist_start),
    .bist_signature (collar_signature[2]),
    .bist_fail      (collar_fail[2])
  );

  dce_lane #(
    .HANDLER         (3),
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_lane_3 (
    .clk            (clock_group[3]),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .enable         (enable),
    .cmd_valid      (cmd_valid[3]),
    .cmd_data       (cmd_data[192 +: 64]),
    .cmd_ready      (lane_cmd_ready[3]),
    .request        (lane_request[3]),
    .grant          (lane_grant[3]),
    .head_command   (lane_head_command[3]),
    .head_entry     (lane_head_entry[3]),
    .free_valid     (free_valid),
    .free_handler   (free_handler),
    .free_entry     (free_entry),
    .free_counter   (free_counter),
    .free_error     (free_error),
    .evt_valid      (lane_evt_valid[3]),
    .evt_done       (evt_done[12 +: 4]),
    .evt_error      (evt_error[12 +: 4]),
    .idle           (lane_idle[3]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_start     (bist_start),
    .bist_signature (collar_signature[3]),
    .bist_fail      (collar_fail[3])
  );

  dce_lane #(
    .HANDLER         (4),
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_lane_4 (
    .clk            (clock_group[0]),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .enable         (enable),
    .cmd_valid      (cmd_valid[4]),
    .cmd_data       (cmd_data[256 +: 64]),
    .cmd_ready      (lane_cmd_ready[4]),
    .request        (lane_request[4]),
    .grant          (lane_grant[4]),
    .head_command   (lane_head_command[4]),
    .head_entry     (lane_head_entry[4]),
    .free_valid     (free_valid),
    .free_handler   (free_handler),
    .free_entry     (free_entry),
    .free_counter   (free_counter),
    .free_error     (free_error),
    .evt_valid      (lane_evt_valid[4]),
    .evt_done       (evt_done[16 +: 4]),
    .evt_error      (evt_error[16 +: 4]),
    .idle           (lane_idle[4]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_start     (bist_start),
    .bist_signature (collar_signature[4]),
    .bist_fail      (collar_fail[4])
  );

  dce_lane #(
    .HANDLER         (5),
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_lane_5 (
    .clk            (clock_group[1]),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .enable         (enable),
    .cmd_valid      (cmd_valid[5]),
    .cmd_data       (cmd_data[320 +: 64]),
    .cmd_ready      (lane_cmd_ready[5]),
    .request        (lane_request[5]),
    .grant          (lane_grant[5]),
    .head_command   (lane_head_command[5]),
    .head_entry     (lane_head_entry[5]),
    .free_valid     (free_valid),
    .free_handler   (free_handler),
    .free_entry     (free_entry),
    .free_counter   (free_counter),
    .free_error     (free_error),
    .evt_valid      (lane_evt_valid[5]),
    .evt_done       (evt_done[20 +: 4]),
    .evt_error      (evt_error[20 +: 4]),
    .idle           (lane_idle[5]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_start     (bist_start),
    .bist_signature (collar_signature[5]),
    .bist_fail      (collar_fail[5])
  );

  dce_lane #(
    .HANDLER         (6),
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_lane_6 (
    .clk            (clock_group[2]),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .enable         (enable),
    .cmd_valid      (cmd_valid[6]),
    .cmd_data       (cmd_data[384 +: 64]),
    .cmd_ready      (lane_cmd_ready[6]),
    .request        (lane_request[6]),
    .grant          (lane_grant[6]),
    .head_command   (lane_head_command[6]),
    .head_entry     (lane_head_entry[6]),
    .free_valid     (free_valid),
    .free_handler   (free_handler),
    .free_entry     (free_entry),
    .free_counter   (free_counter),
    .free_error     (free_error),
    .evt_valid      (lane_evt_valid[6]),
    .evt_done       (evt_done[24 +: 4]),
    .evt_error      (evt_error[24 +: 4]),
    .idle           (lane_idle[6]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_start     (bist_start),
    .bist_signature (collar_signature[6]),
    .bist_fail      (collar_fail[6])
  );

  dce_lane #(
    .HANDLER         (7),
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_lane_7 (
    .clk            (clock_group[3]),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .enable         (enable),
    .cmd_valid      (cmd_valid[7]),
    .cmd_data       (cmd_data[448 +: 64]),
    .cmd_ready      (lane_cmd_ready[7]),
    .request        (lane_request[7]),
    .grant          (lane_grant[7]),
    .head_command   (lane_head_command[7]),
    .head_entry     (lane_head_entry[7]),
    .free_valid     (free_valid),
    .free_handler   (free_handler),
    .free_entry     (free_entry),
    .free_counter   (free_counter),
    .free_error     (free_error),
    .evt_valid      (lane_evt_valid[7]),
    .evt_done       (evt_done[28 +: 4]),
    .evt_error      (evt_error[28 +: 4]),
    .idle           (lane_idle[7]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_start     (bist_start),
    .bist_signature (collar_signature[7]),
    .bist_fail      (collar_fail[7])
  );

  assign cmd_ready = lane_cmd_ready & {8{~core_port_rst}};
  assign evt_valid = lane_evt_valid & {8{~core_port_rst}};

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------
  logic        accept;
  logic        bus_valid;
  logic [63:0] bus_command;
  logic [2:0]  bus_handler;
  logic [3:0]  bus_entry;
  logic        arbiter_idle;

  dce_arbiter u_arbiter (
    .clk          (clock_group[1]),
    .rst          (core_rst),
    .request      (lane_request),
    .head_command (lane_head_command),
    .head_entry   (lane_head_entry),
    .accept       (accept),
    .grant        (lane_grant),
    .bus_valid    (bus_valid),
    .bus_command  (bus_command),
    .bus_handler  (bus_handler),
    .bus_entry    (bus_entry),
    .idle         (arbiter_idle)
  );

  // --------------------------------------------------------------------------
  // Window stage
  // --------------------------------------------------------------------------
  logic        table_request;
  logic        table_write;
  logic [6:0]  table_index;
  logic [63:0] table_word0;
  logic [63:0] table_word1;
  logic        table_done;
  logic [63:0] table_read_word0;
  logic [63:0] table_read_word1;

  logic        checked_valid;
  logic [47:0] checked_address;
  logic [13:0] checked_length;
  logic [13:0] checked_scratchpad;
  logic [15:0] checked_node;
  logic [1:0]  checked_opcode;
  logic [2:0]  checked_handler;
  logic [3:0]  checked_entry;
  logic [1:0]  checked_counter;
  logic        splitter_ready;

  logic        reject_valid;
  logic [2:0]  reject_cause;
  logic [2:0]  reject_handler;
  logic [6:0]  reject_window;
  logic        window_idle;

  dce_window u_window (
    .clk                (clock_group[1]),
    .rst                (core_rst),
    .test_mode          (test_mode),
    .bus_valid          (bus_valid),
    .bus_command        (bus_command),
    .bus_handler        (bus_handler),
    .bus_entry          (bus_entry),
    .accept             (accept),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_word0        (table_word0),
    .table_word1        (table_word1),
    .table_done         (table_done),
    .table_read_word0   (table_read_word0),
    .table_read_word1   (table_read_word1),
    .checked_valid      (checked_valid),
    .checked_address    (checked_address),
    .checked_length     (checked_length),
    .checked_scratchpad (checked_scratchpad),
    .checked_node       (checked_node),
    .checked_opcode     (checked_opcode),
    .checked_handler    (checked_handler),
    .checked_entry      (checked_entry),
    .checked_counter    (checked_counter),
    .splitter_ready     (splitter_ready),
    .free_valid         (free_valid[2]),
    .free_handler       (free_handler[2]),
    .free_entry         (free_entry[2]),
    .free_counter       (free_counter[2]),
    .free_error         (free_error[2]),
    .reject_valid       (reject_valid),
    .reject_cause       (reject_cause),
    .reject_handler     (reject_handler),
    .reject_window      (reject_window),
    .idle               (window_idle),
    .bist_active        (bist_active),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_start         (bist_start),
    .bist_signature     (collar_signature[9:8]),
    .bist_fail          (collar_fail[9:8])
  );

  // --------------------------------------------------------------------------
  // Splitter
  // --------------------------------------------------------------------------
  logic         alloc_dma;
  logic         alloc_ntx;
  logic [2:0]   alloc_handler;
  logic [3:0]   alloc_entry;
  logic [1:0]   alloc_counter;
  logic [1:0]   alloc_opcode;
  logic [7:0]   dma_tag;
  logic [7:0]   ntx_tag;
  logic         dma_tag_available;
  logic         ntx_tag_available;
  logic         dma_push;
  logic [127:0] dma_descriptor;
  logic         ntx_push;
  logic [127:0] ntx_descriptor;
  logic         dma_space;
  logic         ntx_space;
  logic         splitter_idle;

  dce_splitter u_splitter (
    .clk                (clock_group[2]),
    .rst                (core_rst),
    .checked_valid      (checked_valid),
    .checked_address    (checked_address),
    .checked_length     (checked_length),
    .checked_scratchpad (checked_scratchpad),
    .checked_node       (checked_node),
    .checked_opcode     (checked_opcode),
    .checked_handler    (checked_handler),
    .checked_entry      (checked_entry),
    .checked_counter    (checked_counter),
    .splitter_ready     (splitter_ready),
    .alloc_dma          (alloc_dma),
    .alloc_ntx          (alloc_ntx),
    .alloc_handler      (alloc_handler),
    .alloc_entry        (alloc_entry),
    .alloc_counter      (alloc_counter),
    .alloc_opcode       (alloc_opcode),
    .dma_tag            (dma_tag),
    .ntx_tag            (ntx_tag),
    .dma_tag_available  (dma_tag_available),
    .ntx_tag_available  (ntx_tag_available),
    .dma_push           (dma_push),
    .dma_descriptor     (dma_descriptor),
    .ntx_push           (ntx_push),
    .ntx_descriptor     (ntx_descriptor),
    .dma_space          (dma_space),
    .ntx_space          (ntx_space),
    .idle               (splitter_idle)
  );

  // --------------------------------------------------------------------------
  // Egress ports
  // --------------------------------------------------------------------------
  logic dma_port_valid;
  logic ntx_port_valid;
  logic dma_egress_idle;
  logic ntx_egress_idle;

  dce_egress u_egress_dma (
    .clk             (clock_group[2]),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .push            (dma_push),
    .descriptor      (dma_descriptor),
    .space           (dma_space),
    .port_valid      (dma_port_valid),
    .port_descriptor (dma_desc),
    .port_ready      (dma_ready),
    .idle            (dma_egress_idle)
  );

  dce_egress u_egress_ntx (
    .clk             (clock_group[2]),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .push            (ntx_push),
    .descriptor      (ntx_descriptor),
    .space           (ntx_space),
    .port_valid      (ntx_port_valid),
    .port_descriptor (ntx_desc),
    .port_ready      (ntx_ready),
    .idle            (ntx_egress_idle)
  );

  assign dma_valid = dma_port_valid & ~core_port_rst;
  assign ntx_valid = ntx_port_valid & ~core_port_rst;

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  logic [1:0] stale_valid;
  logic       scoreboard_idle;

  dce_scoreboard u_scoreboard (
    .clk               (clock_group[3]),
    .rst               (core_rst),
    .test_mode         (test_mode),
    .alloc_dma         (alloc_dma),
    .alloc_ntx         (alloc_ntx),
    .alloc_handler     (alloc_handler),
    .alloc_entry       (alloc_entry),
    .alloc_counter     (alloc_counter),
    .alloc_opcode      (alloc_opcode),
    .dma_tag           (dma_tag),
    .ntx_tag           (ntx_tag),
    .dma_tag_available (dma_tag_available),
    .ntx_tag_available (ntx_tag_available),
    .dma_cpl_valid     (dma_cpl_valid),
    .dma_cpl           (dma_cpl),
    .ntx_cpl_valid     (ntx_cpl_valid),
    .ntx_cpl           (ntx_cpl),
    .free_valid        (free_valid[1:0]),
    .free_handler      (free_handler[1:0]),
    .free_entry        (free_entry[1:0]),
    .free_counter      (free_counter[1:0]),
    .free_error        (free_error[1:0]),
    .stale_valid       (stale_valid),
    .idle              (scoreboard_idle),
    .bist_active       (bist_active),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_start        (bist_start),
    .bist_signature    (collar_signature[13:10]),
    .bist_fail         (collar_fail[13:10])
  );

  assign engine_idle = (&lane_idle) & arbiter_idle & window_idle & splitter_idle & dma_egress_idle & ntx_egress_idle & scoreboard_idle;

  // --------------------------------------------------------------------------
  // APB and core registers
  // --------------------------------------------------------------------------
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [6:0]  request_index;
  logic [63:0] window_word0;
  logic [63:0] window_word1;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        response_window;
  logic [63:0] response_word0;
  logic [63:0] response_word1;

  dce_apb #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_apb (
    .clk             (clock_apb),
    .rst             (apb_rst),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_index   (request_index),
    .window_word0    (window_word0),
    .window_word1    (window_word1),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .response_window (response_window),
    .response_word0  (response_word0),
    .response_word1  (response_word1[28:0])
  );

  logic              bist_request;
  logic              bist_running;
  logic              bist_done;
  logic [13:0]       bist_pass;
  logic [13:0][63:0] bist_signature;

  dce_registers u_registers (
    .clk              (clock_group[0]),
    .rst              (core_rst),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .request_index    (request_index),
    .window_word0     (window_word0),
    .window_word1     (window_word1),
    .acknowledge      (acknowledge),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .response_window  (response_window),
    .response_word0   (response_word0),
    .response_word1   (response_word1),
    .enable           (enable),
    .engine_idle      (engine_idle),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_word0      (table_word0),
    .table_word1      (table_word1),
    .table_done       (table_done),
    .table_read_word0 (table_read_word0),
    .table_read_word1 (table_read_word1),
    .bist_start       (bist_request),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_signature   (bist_signature),
    .stale_valid      (stale_valid),
    .reject_valid     (reject_valid),
    .reject_cause     (reject_cause),
    .reject_handler   (reject_handler),
    .reject_window    (reject_window)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  dce_mbist u_mbist (
    .clk              (clock_group[0]),
    .rst              (core_rst),
    .start            (bist_request),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_start       (bist_start),
    .collar_signature (collar_signature),
    .collar_fail      (collar_fail),
    .running          (bist_running),
    .done             (bist_done),
    .pass             (bist_pass),
    .signature        (bist_signature)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched after synthesis, which rewires these outputs.
  assign scan_out = 16'd0;

endmodule
