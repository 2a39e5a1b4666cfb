// ============================================================================
// dce_apb.sv : APB slave and window staging, pclk side
// ============================================================================

module dce_apb #(
  parameter int TRACKER_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  output logic [6:0]  request_index,
  output logic [63:0] window_word0,
  output logic [63:0] window_word1,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        response_window,
  input  logic [63:0] response_word0,
  input  logic [28:0] response_word1
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_WIN_INDEX = 12'h010;
  localparam logic [11:0] ADDRESS_WIN_DATA0 = 12'h014;
  localparam logic [11:0] ADDRESS_WIN_DATA1 = 12'h018;
  localparam logic [11:0] ADDRESS_WIN_DATA2 = 12'h01C;
  localparam logic [11:0] ADDRESS_WIN_DATA3 = 12'h020;
  localparam logic [31:0] ID_VALUE          = {16'hDCE0, 8'h01, 8'(TRACKER_ENTRIES)};

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t      state;
  logic        ready_q;
  logic        access;
  logic        local_access;
  logic        acknowledge_sync;
  logic [6:0]  window_index;
  logic [31:0] window_data0;
  logic [31:0] window_data1;
  logic [24:0] window_data2;
  logic [3:0]  window_data3;
  logic [31:0] local_rdata;

  // --------------------------------------------------------------------------
  // Acknowledge crossing
  // --------------------------------------------------------------------------
  dce_sync u_acknowledge_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Local decode
  // --------------------------------------------------------------------------
  assign access = apb_sel && apb_enable && !ready_q;

  always_comb begin
    local_access = 1'b1;
    local_rdata  = 32'd0;
    case (apb_addr)
      ADDRESS_ID:        local_rdata = ID_VALUE;
      ADDRESS_WIN_INDEX: local_rdata = {25'd0, window_index};
      ADDRESS_WIN_DATA0: local_rdata = window_data0;
      ADDRESS_WIN_DATA1: local_rdata = window_data1;
      ADDRESS_WIN_DATA2: local_rdata = {7'd0, window_data2};
      ADDRESS_WIN_DATA3: local_rdata = {28'd0, window_data3};
      default:           local_access = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      ready_q         <= 1'b0;
      apb_rdata       <= 32'd0;
      apb_slverr      <= 1'b0;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= 12'd0;
      request_wdata   <= 32'd0;
      window_index    <= 7'd0;
      window_data0    <= 32'd0;
      window_data1    <= 32'd0;
      window_data2    <= 25'd0;
      window_data3    <= 4'd0;
    end else begin
      ready_q    <= 1'b0;
      apb_slverr <= 1'b0;

      case (state)
        IDLE: begin
          if (access && local_access) begin
            ready_q   <= 1'b1;
            apb_rdata <= apb_write ? 32'd0 : local_rdata;
            if (apb_write) begin
              apb_slverr <= (apb_addr == ADDRESS_ID);
              case (apb_addr)
                ADDRESS_WIN_INDEX: window_index <= apb_wdata[6:0];
                ADDRESS_WIN_DATA0: window_data0 <= apb_wdata;
                ADDRESS_WIN_DATA1: window_data1 <= apb_wdata;
                ADDRESS_WIN_DATA2: window_data2 <= apb_wdata[24:0];
                ADDRESS_WIN_DATA3: window_data3 <= apb_wdata[3:0];
                default: ;
              endcase
            end
          end else if (access && !acknowledge_sync) begin
            state           <= WAIT_ACK;
            request         <= 1'b1;
            request_write   <= apb_write;
            request_address <= apb_addr;
            request_wdata   <= apb_wdata;
          end
        end

        // The core side answers every request, in reset too, so a core reset is
        // judged there alone and arrives here as response_error.
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            state      <= WAIT_RELEASE;
            request    <= 1'b0;
            ready_q    <= 1'b1;
            apb_rdata  <= response_error ? 32'd0 : response_rdata;
            apb_slverr <= response_error;
            if (!response_error && response_window) begin
              window_data0 <= response_word0[31:0];
              window_data1 <= response_word0[63:32];
              window_data2 <= response_word1[24:0];
              window_data3 <= response_word1[28:25];
            end
          end
        end

        WAIT_RELEASE: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Staged window words
  // --------------------------------------------------------------------------
  assign window_word0 = {window_data1, window_data0};
  assign window_word1 = {35'd0, window_data3, window_data2};

  assign request_index = window_index;

  assign apb_ready = ready_q & ~rst;

endmodule
