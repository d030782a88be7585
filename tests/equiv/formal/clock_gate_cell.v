// ============================================================================
// clock_gate_cell.v : library clock gate, pins only
// ============================================================================

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
