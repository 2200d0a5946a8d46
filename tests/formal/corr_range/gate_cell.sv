// ============================================================================
// gate_cell.sv    Clock-gate cell left as a box for the formal model
// ============================================================================

(* blackbox *)
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule
