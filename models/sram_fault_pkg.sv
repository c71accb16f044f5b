// ============================================================================
// sram_fault_pkg.sv: stuck-at and coupling faults for the SRAM models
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

  // Coupling fault: a write that takes the aggressor row's bit from 0 to 1
  // (rising) or from 1 to 0 forces the same bit of the victim row. The
  // reference model knows only the stuck bits, so a coupling fault is set
  // only while no traffic runs.
  bit          coupling_enable    [MACRO_COUNT];
  int unsigned coupling_bit       [MACRO_COUNT];
  logic [5:0]  coupling_aggressor [MACRO_COUNT];
  logic [5:0]  coupling_victim    [MACRO_COUNT];
  bit          coupling_rising    [MACRO_COUNT];
  bit          coupling_value     [MACRO_COUNT];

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
      coupling_enable[m]    = 1'b0;
      coupling_bit[m]       = 0;
      coupling_aggressor[m] = 6'd0;
      coupling_victim[m]    = 6'd0;
      coupling_rising[m]    = 1'b0;
      coupling_value[m]     = 1'b0;
    end
  endfunction

  function automatic void set_stuck(macro_t macro, int unsigned position, bit level);
    stuck_enable[macro] = 1'b1;
    stuck_bit[macro]    = position;
    stuck_value[macro]  = level;
  endfunction

  function automatic void set_coupling(macro_t macro, int unsigned position, logic [5:0] aggressor,
                                       logic [5:0] victim, bit rising, bit level);
    coupling_enable[macro]    = 1'b1;
    coupling_bit[macro]       = position;
    coupling_aggressor[macro] = aggressor;
    coupling_victim[macro]    = victim;
    coupling_rising[macro]    = rising;
    coupling_value[macro]     = level;
  endfunction

  // An unknown old or new bit is no transition
  function automatic bit coupling_trigger(macro_t macro, logic [5:0] address, logic old_bit, logic new_bit);
    if (!coupling_enable[macro] || address != coupling_aggressor[macro]) return 1'b0;
    if (coupling_rising[macro]) return old_bit === 1'b0 && new_bit === 1'b1;
    return old_bit === 1'b1 && new_bit === 1'b0;
  endfunction

endpackage
