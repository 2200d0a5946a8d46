// ============================================================================
// ring_tb.sv    RTL top driven by the BIST ring host
// ============================================================================

`timescale 1ns / 1ps

module bist_rtl_tb;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_rx_data;
  logic        ring_rx_valid;
  logic [7:0]  ring_tx_data;
  logic        ring_tx_valid;
  logic        ch_credit;
  logic [31:0] dec_data;
  logic        dec_valid;
  logic        dec_last;
  logic        desc_ready;
  logic [40:0] scan_out;

  bist_ring_host u_host (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_valid (ring_rx_valid),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_valid (ring_tx_valid)
  );

  bdm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ch_data       (128'd0),
    .ch_valid      (1'b0),
    .ch_start      (1'b0),
    .ch_tag        (8'd0),
    .ch_credit     (ch_credit),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_ready     (1'b1),
    .desc_valid    (1'b0),
    .desc_addr     (8'd0),
    .desc_data     (64'd0),
    .desc_ready    (desc_ready),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_valid (ring_rx_valid),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_valid (ring_tx_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (41'd0),
    .scan_out      (scan_out)
  );

endmodule
