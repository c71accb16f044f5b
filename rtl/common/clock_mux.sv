// ============================================================================
// clock_mux.sv: ring clock select for test mode
// ============================================================================

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // Kit cells, because the kit has no MUX2 cell. Left to synthesis, the mux
  // could be merged into other logic, and the clock path would lose the fixed
  // cell that clock tree synthesis and the case analysis on select_test need.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_func)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_func),
    .B2 (select_func),
    .Y  (clk_out)
  );

endmodule
