// ============================================================================
// bdm_part.sv    Demodulator partition: two banks and despreader
// ============================================================================

module bdm_part #(
  parameter int N_LAGS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // burst write
  input  logic         wr_valid,
  input  logic         wr_start,
  input  logic [127:0] wr_data,
  input  logic [10:0]  bd_seed,
  input  logic [2:0]   bd_sf,
  input  logic [11:0]  bd_len,
  input  logic [23:0]  bd_freq,

  // loop settings, taken with wr_start
  input  logic [3:0]   cfg_costas_kp,
  input  logic [3:0]   cfg_costas_ki,
  input  logic [3:0]   cfg_dll_gain,
  input  logic [3:0]   cfg_llr_shift,

  // soft output
  output logic         so_valid,
  output logic [31:0]  so_data,
  output logic         so_last,
  input  logic         so_ready,
  output logic         bank_free,

  // memory BIST
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [3:0]   bist_fail
);

  // CONTENT TO BE WRITTEN

endmodule
