// ============================================================================
// sram_fault_pkg.sv: stuck-at fault settings for the SRAM models
// ============================================================================

package sram_fault_pkg;

  // Macro index is 2 * bank + kind, with kind 0 for the data SRAM and 1 for
  // the predecode SRAM, the order of the MBIST status bits. The testbench may
  // change these settings at any time, and the models read them at every access.
  localparam int MACRO_COUNT = 16;

  typedef logic [3:0] macro_t;

  bit          stuck_enable [MACRO_COUNT];
  int unsigned stuck_bit    [MACRO_COUNT];
  bit          stuck_value  [MACRO_COUNT];

  // Bank number from the last "u_bank<N>" or "u_bank[N]" in the path
  function automatic macro_t macro_index(string path, bit predecode);
    int bank;
    int position;
    byte digit;
    bank = 0;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank") begin
        position = (path[i + 6] == "[") ? i + 7 : i + 6;
        digit = (position < path.len()) ? path[position] : 8'd0;
        if (digit >= "0" && digit <= "7") begin
          bank = int'(digit) - int'("0");
        end
      end
    end
    return macro_t'(2 * bank + int'(predecode));
  endfunction

  function automatic void clear_all();
    for (int m = 0; m < MACRO_COUNT; m++) begin
      stuck_enable[m] = 1'b0;
      stuck_bit[m]    = 0;
      stuck_value[m]  = 1'b0;
    end
  endfunction

  function automatic void set_stuck(macro_t macro, int unsigned position, bit level);
    stuck_enable[macro] = 1'b1;
    stuck_bit[macro]    = position;
    stuck_value[macro]  = level;
  endfunction

endpackage
