// ============================================================================
// cg_cell.sv    Wrapper of the kit's scan clock-gate cell
// ============================================================================

module cg_cell (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
