// ============================================================================
// dce_model.sv : reference model of engine behaviour
// ============================================================================
package dce_model_pkg;

  // ==========================================================================
  // Window table copy
  // ==========================================================================
  bit [63:0] window_word0 [128];
  bit [63:0] window_word1 [128];

  function automatic bit [63:0] make_word0(bit [47:0] base, bit [15:0] node);
    return {node, base};
  endfunction

  function automatic bit [63:0] make_word1(int unsigned length, bit [3:0] perms_valid);
    return {35'd0, perms_valid, length[24:0]};
  endfunction

  // ==========================================================================
  // Command fields
  // ==========================================================================
  function automatic bit [63:0] make_command(bit [1:0] opcode, bit fence, bit [1:0] counter,
                                             bit [6:0] window, int unsigned length,
                                             int unsigned scratchpad, int unsigned offset);
    bit [63:0] command;
    command[63:62] = opcode;
    command[61]    = fence;
    command[60:59] = counter;
    command[58:52] = window;
    command[51:38] = length[13:0];
    command[37:24] = scratchpad[13:0];
    command[23:0]  = offset[23:0];
    return command;
  endfunction

  // ==========================================================================
  // Window stage checks
  // ==========================================================================
  // Cause codes 1..5, zero when the command passes.
  function automatic int check_cause(bit [63:0] command);
    bit [63:0] word1;
    bit [1:0]  opcode;
    longint    length;
    word1  = window_word1[command[58:52]];
    opcode = command[63:62];
    length = command[51:38];
    if (!word1[28])
      return 1;
    if (length == 0)
      return 2;
    if (!word1[25 + opcode])
      return 3;
    if (longint'(command[23:0]) + length > longint'(word1[24:0]))
      return 4;
    if (longint'(command[37:24]) + length > 16384)
      return 5;
    return 0;
  endfunction

  function automatic bit port_of(bit [63:0] command);
    return command[63:62] != 2'd0;
  endfunction

  // ==========================================================================
  // Burst cutting
  // ==========================================================================
  typedef bit [127:0] burst_list_t [$];

  // Descriptors come back with the tag field zero; the bench checks tags apart.
  function automatic burst_list_t cut_bursts(bit [63:0] command, int handler);
    burst_list_t bursts;
    bit [47:0] address;
    bit [13:0] scratchpad;
    longint    remaining;
    longint    size;
    longint    to_boundary;
    bit        first;
    bit [127:0] descriptor;
    address    = window_word0[command[58:52]][47:0] + command[23:0];
    scratchpad = command[37:24];
    remaining  = command[51:38];
    first      = 1;
    while (remaining > 0) begin
      to_boundary = 4096 - (address % 4096);
      size        = remaining;
      if (size > 256)
        size = 256;
      if (size > to_boundary)
        size = to_boundary;
      descriptor          = '0;
      descriptor[47:0]    = address;
      descriptor[56:48]   = size[8:0];
      descriptor[70:57]   = scratchpad;
      descriptor[86:71]   = window_word0[command[58:52]][63:48];
      descriptor[88:87]   = command[63:62];
      descriptor[99:97]   = handler[2:0];
      descriptor[100]     = (remaining == size);
      descriptor[101]     = first;
      bursts.push_back(descriptor);
      address    = address + size[47:0];
      scratchpad = scratchpad + size[13:0];
      remaining  = remaining - size;
      first      = 0;
    end
    return bursts;
  endfunction

  // ==========================================================================
  // Ordering tracker ranges
  // ==========================================================================
  function automatic bit overlaps(bit [63:0] a, bit [63:0] b);
    longint a_start;
    longint b_start;
    longint a_pad;
    longint b_pad;
    longint a_length;
    longint b_length;
    a_start  = a[23:0];
    b_start  = b[23:0];
    a_pad    = a[37:24];
    b_pad    = b[37:24];
    a_length = a[51:38];
    b_length = b[51:38];
    // a range of length 0 is empty
    if (a_length == 0 || b_length == 0)
      return 0;
    if (a[58:52] == b[58:52] && a_start < b_start + b_length && b_start < a_start + a_length)
      return 1;
    if (a_pad < b_pad + b_length && b_pad < a_pad + a_length)
      return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Tag ring per port, skipping live tags
  // ==========================================================================
  // A tag freed within the last few cycles may or may not be seen free yet,
  // so either choice is accepted for it.
  localparam int FREE_MARGIN = 16;

  class tag_ring;
    bit     live [256];
    longint freed_cycle [256];
    int     pointer;

    function new();
      reset();
    endfunction

    function void reset();
      pointer = 0;
      foreach (live[t]) begin
        live[t]        = 0;
        freed_cycle[t] = -1000;
      end
    endfunction

    // returns the expected tag or -1 on mismatch
    function int allocate(int tag, longint now);
      for (int step = 0; step < 256; step++) begin
        int candidate;
        candidate = (pointer + step) % 256;
        if (live[candidate])
          continue;
        if (candidate == tag) begin
          live[tag] = 1;
          pointer   = (tag + 1) % 256;
          return tag;
        end
        if (now - freed_cycle[candidate] >= FREE_MARGIN)
          return -1 - candidate;
      end
      return -1000;
    endfunction

    function void free(int tag, longint now);
      live[tag]        = 0;
      freed_cycle[tag] = now;
    endfunction
  endclass

  // ==========================================================================
  // Memory BIST signatures
  // ==========================================================================
  localparam bit [63:0] MISR_POLY = 64'hB000_0000_0000_0001;
  localparam bit [63:0] LFSR_SEED = 64'h0123_4567_89AB_CDEF;

  function automatic bit [63:0] lfsr_step(bit [63:0] state);
    return {state[62:0], state[63] ^ state[62] ^ state[60] ^ state[59]};
  endfunction

  function automatic bit [63:0] misr_step(bit [63:0] signature, bit [63:0] data);
    return {signature[62:0], 1'b0} ^ (signature[63] ? MISR_POLY : 64'd0) ^ data;
  endfunction

  // Word at address a is the seed stepped a times; every SRAM gets the same signature.
  function automatic bit [63:0] bist_signature();
    bit [63:0] signature;
    bit [63:0] state;
    signature = 0;
    state     = LFSR_SEED;
    for (int address = 0; address < 128; address++) begin
      signature = misr_step(signature, state);
      state     = lfsr_step(state);
    end
    state = LFSR_SEED;
    for (int address = 0; address < 128; address++) begin
      signature = misr_step(signature, ~state);
      state     = lfsr_step(state);
    end
    return signature;
  endfunction

endpackage
