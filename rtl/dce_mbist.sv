// ============================================================================
// dce_mbist.sv : memory BIST sequencer and background generator
// ============================================================================

module dce_mbist (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,

  output logic              bist_active,
  output logic              bist_write,
  output logic              bist_read,
  output logic [6:0]        bist_address,
  output logic [63:0]       bist_data,
  output logic              bist_start,

  input  logic [13:0][63:0] collar_signature,
  input  logic [13:0]       collar_fail,

  output logic              running,
  output logic              done,
  output logic [13:0]       pass,
  output logic [13:0][63:0] signature
);

  // --------------------------------------------------------------------------
  // Background generator
  // --------------------------------------------------------------------------
  // Fibonacci form of x^64 + x^63 + x^61 + x^60 + 1, as in "Test Pattern
  // Generation: LFSR Principle, Pseudo-Random and Weighted Random Patterns",
  // section 3.1. Each collar compacts into a MISR as in "Test Pattern
  // Generation: LFSR, Pseudo-Random, Weighted Random and Deterministic Patterns
  // Combined with BIST", section 4.4, cleared once at start and kept across
  // the two read passes.
  localparam logic [63:0] SEED = 64'h0123_4567_89AB_CDEF;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    FILL,
    VERIFY_READ,
    VERIFY_WRITE,
    CHECK,
    DRAIN,
    FINISHED
  } state_t;

  state_t      state;
  logic [63:0] lfsr;
  logic [63:0] lfsr_next;
  logic [6:0]  address;
  logic [2:0]  drain_count;

  assign lfsr_next = {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59]};

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      lfsr         <= SEED;
      address      <= 7'd0;
      drain_count  <= 3'd0;
      bist_active  <= 1'b0;
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      bist_address <= 7'd0;
      bist_data    <= 64'd0;
      bist_start   <= 1'b0;
      done         <= 1'b0;
      pass         <= 14'd0;
    end else begin
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
      bist_start <= 1'b0;

      case (state)
        IDLE, FINISHED: begin
          if (start) begin
            state       <= CLEAR;
            done        <= 1'b0;
            pass        <= 14'd0;
            bist_active <= 1'b1;
            bist_start  <= 1'b1;
            lfsr        <= SEED;
            address     <= 7'd0;
          end
        end

        // P1: write background
        CLEAR,
        FILL: begin
          state        <= FILL;
          bist_write   <= 1'b1;
          bist_address <= address;
          bist_data    <= lfsr;
          lfsr         <= lfsr_next;
          address      <= address + 7'd1;
          if (state == FILL && address == 7'd127) begin
            state <= VERIFY_READ;
            lfsr  <= SEED;
          end
        end

        // P2: read expectation, write complement
        VERIFY_READ: begin
          state        <= VERIFY_WRITE;
          bist_read    <= 1'b1;
          bist_address <= address;
          bist_data    <= lfsr;
        end

        VERIFY_WRITE: begin
          state        <= VERIFY_READ;
          bist_write   <= 1'b1;
          bist_address <= address;
          bist_data    <= ~lfsr;
          lfsr         <= lfsr_next;
          address      <= address + 7'd1;
          if (address == 7'd127) begin
            state <= CHECK;
            lfsr  <= SEED;
          end
        end

        // P3: read complement
        CHECK: begin
          bist_read    <= 1'b1;
          bist_address <= address;
          bist_data    <= ~lfsr;
          lfsr         <= lfsr_next;
          address      <= address + 7'd1;
          if (address == 7'd127) begin
            state       <= DRAIN;
            drain_count <= 3'd0;
          end
        end

        // Collar pipeline drain
        // The collars compare three edges after the last read leaves here.
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd4) begin
            state       <= FINISHED;
            bist_active <= 1'b0;
            done        <= 1'b1;
            pass        <= ~collar_fail;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign running   = (state != IDLE) && (state != FINISHED);
  assign signature = collar_signature;

endmodule
