// ============================================================================
// bdm_top.sv    Burst demodulator top level
// ============================================================================

module bdm_top (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // channelizer
  input  logic [127:0] ch_data,
  input  logic         ch_valid,
  input  logic         ch_start,
  input  logic [7:0]   ch_tag,
  output logic         ch_credit,

  // decoder link
  output logic [31:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  input  logic         dec_ready,

  // descriptor port
  input  logic         desc_valid,
  input  logic [7:0]   desc_addr,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,

  // register ring
  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_valid,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_valid,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  // CONTENT TO BE WRITTEN

endmodule
