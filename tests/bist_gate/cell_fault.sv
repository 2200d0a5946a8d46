// ============================================================================
// cell_fault.sv    Stuck cells in the bank macros for the BIST
// ============================================================================

`timescale 1ns / 1ps

module cell_fault (
  input logic bist_clk,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen
);

  typedef struct {
    string macro;
    int    address;
    int    position;
    logic  value;
  } fault_t;

  // Macro below the top             address  bit  stuck at
  fault_t faults [3] = '{
    '{"u_part0.u_bank0_hi.u_macro",  511,     63,  1'b1},
    '{"u_part0.u_bank1_lo.u_macro",  300,     17,  1'b0},
    '{"u_part3.u_bank0_lo.u_macro",  0,       0,   1'b0}
  };

  function automatic string parent(input string path);
    for (int index = path.len() - 1; index > 0; index--)
      if (path[index] == ".")
        return path.substr(0, index - 1);
    return path;
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    if (tail.len() > text.len())
      return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  string  macro;
  int     pick    = -1;
  fault_t fault;

  initial begin
    macro = parent($sformatf("%m"));
    if ($test$plusargs("cell_faults"))
      foreach (faults[index])
        if (ends_with(macro, {".", faults[index].macro}))
          pick = index;

    if (pick >= 0) begin
      fault = faults[pick];

      // The cell breaks at the first BIST write, not at time zero, so that the
      // bursts sent before the BIST cannot trip the bench's frame compare first.
      @(posedge bist_clk iff (bist_en && bist_men && bist_wen));
      $display("CELL FAULT %s address %0d bit %0d stuck at %b at %0d ns",
               macro, fault.address, fault.position, fault.value, $time);

      // Stuck across every write
      forever begin
        i_SRAM_1P_behavioral_bm_bist.memory[fault.address][fault.position] = fault.value;
        @(i_SRAM_1P_behavioral_bm_bist.memory[fault.address]);
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist cell_fault u_cell_fault (
  .bist_clk (A_BIST_CLK),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN)
);
