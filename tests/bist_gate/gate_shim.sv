// ============================================================================
// gate_shim.sv    Port switch, BIST monitors and cell timing nets
// ============================================================================

`timescale 1ns / 1ps

// The netlist's top is renamed bdm_top_gates and placed under this module,
// which the testbench instantiates as bdm_top. With +ring_host the ring host
// drives the clocks, resets and ring of the block and the testbench sees
// idle outputs. The testbench must be the top of the build for the other
// runs, so the ring run gives it +period_ns of a millisecond, which holds
// it in reset until well after the host has finished.
module bdm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [127:0] ch_data,
  input  logic         ch_valid,
  input  logic         ch_start,
  input  logic [7:0]   ch_tag,
  output logic         ch_credit,
  output logic [31:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  input  logic         dec_ready,
  input  logic         desc_valid,
  input  logic [7:0]   desc_addr,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,
  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_valid,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out
);

  bit host_mode;
  initial host_mode = $test$plusargs("ring_host");

  logic       host_clk;
  logic       host_rst_n;
  logic       host_ring_clk;
  logic       host_ring_rst_n;
  logic [7:0] host_rx_data;
  logic       host_rx_valid;

  logic        block_clk;
  logic        block_ring_clk;
  logic        block_credit;
  logic [31:0] block_dec_data;
  logic        block_dec_valid;
  logic        block_dec_last;
  logic        block_desc_ready;
  logic [7:0]  block_tx_data;
  logic        block_tx_valid;

  assign block_clk      = host_mode ? host_clk : clk;
  assign block_ring_clk = host_mode ? host_ring_clk : ring_clk;

  bist_ring_host u_host (
    .clk           (host_clk),
    .rst_n         (host_rst_n),
    .ring_clk      (host_ring_clk),
    .ring_rst_n    (host_ring_rst_n),
    .ring_rx_data  (host_rx_data),
    .ring_rx_valid (host_rx_valid),
    .ring_tx_data  (block_tx_data),
    .ring_tx_valid (block_tx_valid)
  );

  bdm_top_gates u_gates (
    .clk           (block_clk),
    .rst_n         (host_mode ? host_rst_n : rst_n),
    .ring_clk      (block_ring_clk),
    .ring_rst_n    (host_mode ? host_ring_rst_n : ring_rst_n),
    .ch_data       (host_mode ? 128'd0 : ch_data),
    .ch_valid      (host_mode ? 1'b0 : ch_valid),
    .ch_start      (host_mode ? 1'b0 : ch_start),
    .ch_tag        (host_mode ? 8'd0 : ch_tag),
    .ch_credit     (block_credit),
    .dec_data      (block_dec_data),
    .dec_valid     (block_dec_valid),
    .dec_last      (block_dec_last),
    .dec_ready     (host_mode ? 1'b1 : dec_ready),
    .desc_valid    (host_mode ? 1'b0 : desc_valid),
    .desc_addr     (host_mode ? 8'd0 : desc_addr),
    .desc_data     (host_mode ? 64'd0 : desc_data),
    .desc_ready    (block_desc_ready),
    .ring_rx_data  (host_mode ? host_rx_data : ring_rx_data),
    .ring_rx_valid (host_mode ? host_rx_valid : ring_rx_valid),
    .ring_tx_data  (block_tx_data),
    .ring_tx_valid (block_tx_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign ch_credit     = !host_mode && block_credit;
  assign dec_data      = host_mode ? 32'd0 : block_dec_data;
  assign dec_valid     = !host_mode && block_dec_valid;
  assign dec_last      = !host_mode && block_dec_last;
  assign desc_ready    = !host_mode && block_desc_ready;
  assign ring_tx_data  = host_mode ? 8'd0 : block_tx_data;
  assign ring_tx_valid = !host_mode && block_tx_valid;

endmodule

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

bind bdm_top bist_part_monitor #(0) u_part0_monitor (
  .clk (block_clk), .done (u_gates.u_part0.bist_done), .fail (u_gates.u_part0.bist_fail));
bind bdm_top bist_part_monitor #(1) u_part1_monitor (
  .clk (block_clk), .done (u_gates.u_part1.bist_done), .fail (u_gates.u_part1.bist_fail));
bind bdm_top bist_part_monitor #(2) u_part2_monitor (
  .clk (block_clk), .done (u_gates.u_part2.bist_done), .fail (u_gates.u_part2.bist_fail));
bind bdm_top bist_part_monitor #(3) u_part3_monitor (
  .clk (block_clk), .done (u_gates.u_part3.bist_done), .fail (u_gates.u_part3.bist_fail));

// Driver of the delayed nets of $recrem, bound into each flop with a reset
module scan_delay (input original, output delayed);
  assign delayed = original;
endmodule
