// ============================================================================
// cell_fault.sv    Stuck cells in the SRAM macros for the BIST
// ============================================================================

`timescale 1ns / 1ps

module cell_fault #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 64
) (
  input logic bist_clk,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen
);

  // One macro of each partition, each at its own bank position, and both
  // macros of the top. Macro 0 breaks at the march's last access. Plain
  // arrays hold the list, since a struct type in a module bound at both
  // levels is declared twice in Verilator's C++.
  localparam int FAULTS = 6;

  string macros    [FAULTS] = '{"u_part0.u_bank0_lo.u_macro",
                                 "u_part1.u_bank0_hi.u_macro",
                                 "u_part2.u_bank1_lo.u_macro",
                                 "u_part3.u_bank1_hi.u_macro",
                                 "u_desc_table.u_desc.u_macro",
                                 "u_so_buffer.u_sobuf.u_macro"};
  int    addresses [FAULTS] = '{511, 300, 0, 128, 255, 77};
  int    positions [FAULTS] = '{63,  17,  0, 40,  5,   31};
  bit    values    [FAULTS] = '{1,   0,   0, 1,   1,   0};

  // Netlist instance names are escaped, so the path is compared without
  // backslashes and blanks.
  function automatic string plain(input string path);
    string text = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        text = {text, path.substr(index, index)};
    return text;
  endfunction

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

  // The event on the stuck word is evaluated in every instance, so its index
  // is as wide as the macro's address and never leaves the array. The
  // initial block declares nothing, since a scope of its own would show in %m.
  string                    macro;
  string                    single;
  int                       pick     = -1;
  int                       address  = 0;
  int                       position = 0;
  bit                       value    = 1'b0;
  logic [$clog2(DEPTH)-1:0] row      = '0;
  logic [$clog2(WIDTH)-1:0] column   = '0;

  // +cell_faults places the list, +fault_macro with its address, bit and
  // value a single stuck cell instead
  initial begin
    macro = parent(plain($sformatf("%m")));
    if ($value$plusargs("fault_macro=%s", single)) begin
      if (ends_with(macro, {".", single})) begin
        pick = 0;
        if (!$value$plusargs("fault_address=%d", address)
            || !$value$plusargs("fault_bit=%d", position)
            || !$value$plusargs("fault_value=%d", value))
          $fatal(1, "+fault_macro needs +fault_address, +fault_bit and +fault_value");
      end
    end else if ($test$plusargs("cell_faults")) begin
      for (int index = 0; index < FAULTS; index++)
        if (ends_with(macro, {".", macros[index]})) begin
          pick     = index;
          address  = addresses[index];
          position = positions[index];
          value    = values[index];
        end
    end

    if (pick >= 0) begin
      if (address >= DEPTH || position >= WIDTH)
        $fatal(1, "%s has no cell at address %0d bit %0d", macro, address, position);
      row    = address[$clog2(DEPTH)-1:0];
      column = position[$clog2(WIDTH)-1:0];

      // The cell breaks at the first BIST write, not at time zero, so that the
      // bursts sent before the BIST cannot trip the bench's frame compare first.
      @(posedge bist_clk iff (bist_en && bist_men && bist_wen));
      $display("CELL FAULT %s address %0d bit %0d stuck at %b at %0d ns",
               macro, address, position, value, $time);

      // Stuck across every write
      forever begin
        i_SRAM_1P_behavioral_bm_bist.memory[row][column] = value;
        @(i_SRAM_1P_behavioral_bm_bist.memory[row]);
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist cell_fault #(512, 64) u_cell_fault (
  .bist_clk (A_BIST_CLK),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist cell_fault #(256, 64) u_cell_fault (
  .bist_clk (A_BIST_CLK),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist cell_fault #(512, 32) u_cell_fault (
  .bist_clk (A_BIST_CLK),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN)
);
