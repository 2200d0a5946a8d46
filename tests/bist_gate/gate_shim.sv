// ============================================================================
// gate_shim.sv    BIST monitors and cell timing nets for gate runs
// ============================================================================

`timescale 1ns / 1ps

// Prints each response to a read of the BIST registers. The response bytes
// are taken at the falling edge of ring_clk, away from the rising edge at
// which the gates update them.
module bist_ring_monitor (
  input logic       ring_clk,
  input logic       ring_tx_valid,
  input logic [7:0] ring_tx_data
);

  logic       second = 1'b0;
  logic [7:0] command;

  always @(negedge ring_clk) begin
    if (!ring_tx_valid) begin
      second <= 1'b0;
    end else if (!second) begin
      second  <= 1'b1;
      command <= ring_tx_data;
    end else begin
      second <= 1'b0;
      if (command >= 8'h02 && command <= 8'h05)
        $display("RING READ %02h %02h at %0d ns", command, ring_tx_data, $time);
    end
  end

endmodule

bind bdm_tb bist_ring_monitor u_bist_ring_monitor (
  .ring_clk      (ring_clk),
  .ring_tx_valid (ring_tx_valid),
  .ring_tx_data  (ring_tx_data)
);

// Prints the fail flags at the pins of a partition when its run ends. The
// ring registers decide the result, and these lines name the failing macro
// when the testbench stops before it reads them.
module bist_part_monitor #(
  parameter int PART = 0
) (
  input logic       clk,
  input logic       done,
  input logic [3:0] fail
);

  always @(negedge clk) begin
    if (done)
      $display("PART %0d FAIL %b at %0d ns", PART, fail, $time);
  end

endmodule

bind bdm_tb bist_part_monitor #(0) u_part0_monitor (
  .clk (clk), .done (dut.u_part0.bist_done), .fail (dut.u_part0.bist_fail));
bind bdm_tb bist_part_monitor #(1) u_part1_monitor (
  .clk (clk), .done (dut.u_part1.bist_done), .fail (dut.u_part1.bist_fail));
bind bdm_tb bist_part_monitor #(2) u_part2_monitor (
  .clk (clk), .done (dut.u_part2.bist_done), .fail (dut.u_part2.bist_fail));
bind bdm_tb bist_part_monitor #(3) u_part3_monitor (
  .clk (clk), .done (dut.u_part3.bist_done), .fail (dut.u_part3.bist_fail));

// Driver of the delayed nets of $recrem, bound into each flop with a reset
module scan_delay (input original, output delayed);
  assign delayed = original;
endmodule
