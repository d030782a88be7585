// ============================================================================
// clock_mux_cells.v : clock select built from one AO22 for synthesis
// ============================================================================

// Synthesis builds the behavioural select with a consensus term, through
// which the deselected clock still reaches the registers under case
// analysis. This text of the same function keeps the two clock arcs apart.
module bme_clock_mux (
  input  clk_func,
  input  clk_test,
  input  select_test,
  output clk_out
);

  wire select_func;

  INVx2_ASAP7_75t_R u_select (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_func),
    .B2 (select_func),
    .Y  (clk_out)
  );

endmodule
