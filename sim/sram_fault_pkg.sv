// ============================================================================
// sram_fault_pkg.sv : stuck-at fault planting for SRAM models
// ============================================================================

package sram_fault_pkg;

  bit    fault_on    = 1'b0;
  string fault_scope = "";
  int    fault_addr  = 0;
  /* verilator lint_off UNUSEDSIGNAL */
  int    fault_bit   = 0;
  /* verilator lint_on UNUSEDSIGNAL */
  bit    fault_value = 1'b0;

  // Scope match
  function automatic bit scope_matches(string path);
    int scope_length;
    int path_length;
    scope_length = fault_scope.len();
    path_length  = path.len();
    if (!fault_on) begin
      return 1'b0;
    end
    if (scope_length == 0) begin
      return 1'b1;
    end
    for (int start = 0; start + scope_length <= path_length; start++) begin
      if (path.substr(start, start + scope_length - 1) == fault_scope) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Stuck bit applied on read
  function automatic logic [63:0] apply(string path, int address, logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (scope_matches(path) && address == fault_addr) begin
      result[fault_bit[5:0]] = fault_value;
    end
    return result;
  endfunction

endpackage
