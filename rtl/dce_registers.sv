// ============================================================================
// dce_registers.sv : core-side registers and APB handshake
// ============================================================================

module dce_registers (
  input  logic              clk,
  input  logic              rst,

  input  logic              request,
  input  logic              request_write,
  input  logic [11:0]       request_address,
  input  logic [31:0]       request_wdata,
  input  logic [6:0]        request_index,
  input  logic [63:0]       window_word0,
  input  logic [63:0]       window_word1,
  output logic              acknowledge,
  output logic [31:0]       response_rdata,
  output logic              response_error,
  output logic              response_window,
  output logic [63:0]       response_word0,
  output logic [63:0]       response_word1,

  output logic              enable,
  input  logic              engine_idle,

  output logic              table_request,
  output logic              table_write,
  output logic [6:0]        table_index,
  output logic [63:0]       table_word0,
  output logic [63:0]       table_word1,
  input  logic              table_done,
  input  logic [63:0]       table_read_word0,
  input  logic [63:0]       table_read_word1,

  output logic              bist_start,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic [13:0]       bist_pass,
  input  logic [13:0][63:0] bist_signature,

  input  logic [1:0]        stale_valid,
  input  logic              reject_valid,
  input  logic [2:0]        reject_cause,
  input  logic [2:0]        reject_handler,
  input  logic [6:0]        reject_window
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDRESS_CONTROL      = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
  localparam logic [11:0] ADDRESS_WIN_COMMAND  = 12'h024;
  localparam logic [11:0] ADDRESS_BIST_CONTROL = 12'h040;
  localparam logic [11:0] ADDRESS_BIST_STATUS  = 12'h044;
  localparam logic [11:0] ADDRESS_STALE_COUNT  = 12'h100;
  localparam logic [11:0] ADDRESS_REJECT_COUNT = 12'h104;
  localparam logic [11:0] ADDRESS_LAST_REJECT  = 12'h108;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    DECODE,
    TABLE,
    RELEASE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        bist_refused;
  logic [15:0] stale_count;
  logic [15:0] reject_count;
  logic [12:0] last_reject;
  logic        signature_hit;
  logic [3:0]  signature_index;
  logic [63:0] signature_word;
  logic [31:0] read_value;
  logic        read_error;
  logic        write_error;
  logic        register_write;
  logic        idle_seen;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic [1:0]  stale_total;
  logic [16:0] stale_sum;

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------
  // The synchronizer keeps running through a core reset, so that a request is
  // answered in reset as well.
  dce_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (request),
    .data_out (request_sync)
  );

  // --------------------------------------------------------------------------
  // Engine idle
  // --------------------------------------------------------------------------
  // The idle term gathers every unit across the die, so it is registered here.
  // With enable at 0 no new work can start, so a cycle of lag never lets BIST
  // start on a busy engine.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= engine_idle;
    end
  end

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------
  assign signature_hit   = (access_address[11:7] == 5'b00001) && (access_address[6:3] < 4'd14) && (access_address[1:0] == 2'b00);
  assign signature_index = access_address[6:3];

  // The signatures come from collars across the die, so the selected word is
  // registered for one cycle ahead of the decode.
  always_ff @(posedge clk) begin
    signature_word <= bist_signature[signature_index];
  end

  always_comb begin
    read_value  = 32'd0;
    read_error  = 1'b0;
    write_error = 1'b1;
    if (signature_hit) begin
      read_value = access_address[2] ? signature_word[63:32] : signature_word[31:0];
    end else begin
      case (access_address)
        // BIST owns the queues while it runs, so the enable is not written then.
        ADDRESS_CONTROL: begin
          read_value  = {31'd0, enable};
          write_error = bist_running;
        end
        ADDRESS_STATUS: begin
          read_value = {30'd0, idle_seen, enable};
        end
        ADDRESS_WIN_COMMAND: begin
          write_error = (access_wdata != 32'd1) && (access_wdata != 32'd2);
        end
        ADDRESS_BIST_CONTROL: begin
          write_error = 1'b0;
        end
        ADDRESS_BIST_STATUS: begin
          read_value = {13'd0, bist_refused, bist_running, bist_done, 2'd0, bist_pass};
        end
        ADDRESS_STALE_COUNT: begin
          read_value  = {16'd0, stale_count};
          write_error = 1'b0;
        end
        ADDRESS_REJECT_COUNT: begin
          read_value  = {16'd0, reject_count};
          write_error = 1'b0;
        end
        ADDRESS_LAST_REJECT: begin
          read_value = {17'd0, last_reject[12:6], 1'b0, last_reject[5:3], 1'b0, last_reject[2:0]};
        end
        default: begin
          read_error = 1'b1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Handshake and register writes
  // --------------------------------------------------------------------------
  // Every core access is decided here, a core reset included. In reset an answer
  // already given is held until the request falls, a window write on its SRAM
  // edge is answered as performed, and any other request is refused with an error
  // and never performed. A request first seen after the reset is performed.
  always_ff @(posedge clk) begin
    table_request <= 1'b0;
    bist_start    <= 1'b0;

    if (rst) begin
      enable       <= 1'b0;
      bist_refused <= 1'b0;
      if (!request_sync) begin
        state       <= IDLE;
        acknowledge <= 1'b0;
      end else if (state == TABLE && table_done) begin
        state           <= RELEASE;
        acknowledge     <= 1'b1;
        response_error  <= 1'b0;
        response_window <= !table_write;
        response_word0  <= table_read_word0;
        response_word1  <= table_read_word1;
      end else if (state != RELEASE && !(state == TABLE && table_write && !table_request)) begin
        state           <= RELEASE;
        acknowledge     <= 1'b1;
        response_rdata  <= 32'd0;
        response_error  <= 1'b1;
        response_window <= 1'b0;
      end
    end else begin
      case (state)
        // The APB fields are held by the four-phase handshake, so they are copied
        // once into this domain and decoded from the copies on the next edge.
        IDLE: begin
          if (request_sync) begin
            state          <= SELECT;
            access_write   <= request_write;
            access_address <= request_address;
            access_wdata   <= request_wdata;
          end
        end

        SELECT: begin
          state <= DECODE;
        end

        DECODE: begin
          response_window <= 1'b0;
          response_rdata  <= 32'd0;
          if (!access_write) begin
            state          <= RELEASE;
            acknowledge    <= 1'b1;
            response_rdata <= read_value;
            response_error <= read_error;
          end else if (write_error) begin
            state          <= RELEASE;
            acknowledge    <= 1'b1;
            response_error <= 1'b1;
          end else if (access_address == ADDRESS_WIN_COMMAND) begin
            state         <= TABLE;
            table_request <= 1'b1;
            table_write   <= (access_wdata == 32'd1);
            table_index   <= request_index;
            table_word0   <= window_word0;
            table_word1   <= window_word1;
          end else begin
            state          <= RELEASE;
            acknowledge    <= 1'b1;
            response_error <= 1'b0;
            if (access_address == ADDRESS_CONTROL) begin
              enable <= access_wdata[0];
            end
            if (access_address == ADDRESS_BIST_CONTROL && access_wdata[0]) begin
              if (!enable && idle_seen && !bist_running) begin
                bist_start   <= 1'b1;
                bist_refused <= 1'b0;
                enable       <= 1'b0;
              end else begin
                bist_refused <= 1'b1;
              end
            end
          end
        end

        TABLE: begin
          if (table_done) begin
            state           <= RELEASE;
            acknowledge     <= 1'b1;
            response_error  <= 1'b0;
            response_window <= !table_write;
            response_word0  <= table_read_word0;
            response_word1  <= table_read_word1;
          end
        end

        RELEASE: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Error log
  // --------------------------------------------------------------------------
  assign register_write = (state == DECODE) && access_write && !write_error;
  assign stale_total    = {1'b0, stale_valid[0]} + {1'b0, stale_valid[1]};
  assign stale_sum      = {1'b0, stale_count} + {15'd0, stale_total};

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_count  <= 16'd0;
      reject_count <= 16'd0;
      last_reject  <= 13'd0;
    end else begin
      if (register_write && access_address == ADDRESS_STALE_COUNT) begin
        stale_count <= 16'd0;
      end else if (stale_sum[16]) begin
        stale_count <= 16'hFFFF;
      end else begin
        stale_count <= stale_sum[15:0];
      end

      if (register_write && access_address == ADDRESS_REJECT_COUNT) begin
        reject_count <= 16'd0;
      end else if (reject_valid && reject_count != 16'hFFFF) begin
        reject_count <= reject_count + 16'd1;
      end

      if (reject_valid) begin
        last_reject <= {reject_window, reject_handler, reject_cause};
      end
    end
  end

endmodule
