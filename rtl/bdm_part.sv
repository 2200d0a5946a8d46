// ============================================================================
// bdm_part.sv    Demodulator partition: two banks and despreader
// ============================================================================

module bdm_part #(
  parameter int N_LAGS = 6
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

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // BIST
  logic                bist_clear;
  logic                mem_bist_en;
  logic                mem_bist_men;
  logic                mem_bist_wen;
  logic                mem_bist_ren;
  logic [8:0]          mem_bist_addr;
  logic [63:0]         mem_bist_din;

  // banks
  logic [1:0]          bank_wen;
  logic [8:0]          bank_waddr;
  logic [127:0]        bank_wdata;
  logic [1:0]          bank_full;
  logic                bank_release;
  logic [1:0][10:0]    bank_seed;
  logic [1:0][2:0]     bank_sf;
  logic [1:0][11:0]    bank_len;
  logic [1:0][23:0]    bank_freq;
  logic [1:0][3:0]     bank_costas_kp;
  logic [1:0][3:0]     bank_costas_ki;
  logic [1:0][3:0]     bank_dll_gain;
  logic [1:0][3:0]     bank_llr_shift;
  logic [3:0]          rd_en;
  logic [3:0][8:0]     rd_addr;
  logic [3:0][63:0]    rd_dout;
  logic [3:0][63:0]    rd_data;

  // pass control and context
  logic                issue_valid;
  logic                issue_first;
  logic                issue_pass;
  logic                issue_switch;
  logic                nx_valid;
  logic                nx_first;
  logic                nx_switch;
  logic [1:0]          nx_slip;
  logic                chip_valid;
  logic                chip_first;
  logic                chip_pass;
  logic [11:0]         chip_pair;
  logic [15:0]         chip_s0;
  logic [15:0]         chip_s1;
  logic [10:0]         acq_seed;
  logic [2:0]          acq_sf;
  logic [23:0]         acq_freq;
  logic [10:0]         dm_seed;
  logic [2:0]          dm_sf;
  logic [11:0]         dm_len;
  logic [3:0]          dm_kp;
  logic [3:0]          dm_ki;
  logic [3:0]          dm_dll_gain;
  logic [3:0]          dm_llr_shift;

  // carrier
  logic [23:0]         base_freq;
  logic [23:0]         freq_int;
  logic [15:0]         theta;
  logic [15:0]         theta_seed;
  logic [7:0]          cos0;
  logic [7:0]          sin0;
  logic [7:0]          cos1;
  logic [7:0]          sin1;
  logic                dr_valid;
  logic signed [8:0]   dr_i0;
  logic signed [8:0]   dr_q0;
  logic signed [8:0]   dr_i1;
  logic signed [8:0]   dr_q1;

  // correlator
  logic                prompt_valid;
  logic                prompt_loop;
  logic                prompt_pilot;
  logic                prompt_zero;
  logic                prompt_last;
  logic signed [17:0]  prompt_i;
  logic signed [17:0]  prompt_q;
  logic                el_valid;
  logic                el_loop;
  logic signed [17:0]  early_i;
  logic signed [17:0]  early_q;
  logic signed [17:0]  late_i;
  logic signed [17:0]  late_q;
  logic                acq_done;
  logic [3:0]          acq_lag;
  logic [7:0]          acq_amplitude;
  logic [1:0]          acq_norm_shift;
  logic signed [7:0]   ref_i;
  logic signed [7:0]   ref_q;
  logic                prod_done;
  logic signed [25:0]  prod_re;
  logic signed [25:0]  prod_im;

  // seeds, code tracking and soft output
  logic signed [3:0]   align_shift;
  logic                seed_ready;
  logic [7:0]          dm_amplitude;
  logic [1:0]          dm_norm_shift;
  logic                status_valid;
  logic [11:0]         status;
  logic                slip_valid;
  logic                slip_dir;
  logic                llr_valid;
  logic [5:0]          llr_i;
  logic [5:0]          llr_q;
  logic                llr_last;

  // ---------------------------------------------------------------------------
  // Write path and banks
  // ---------------------------------------------------------------------------

  wr_ctrl u_wr_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_valid       (wr_valid),
    .wr_start       (wr_start),
    .wr_data        (wr_data),
    .bd_seed        (bd_seed),
    .bd_sf          (bd_sf),
    .bd_len         (bd_len),
    .bd_freq        (bd_freq),
    .cfg_costas_kp  (cfg_costas_kp),
    .cfg_costas_ki  (cfg_costas_ki),
    .cfg_dll_gain   (cfg_dll_gain),
    .cfg_llr_shift  (cfg_llr_shift),
    .bank_free      (bank_free),
    .bist_clear     (bist_clear),
    .bist_busy      (bist_busy),
    .bank_wen       (bank_wen),
    .bank_waddr     (bank_waddr),
    .bank_wdata     (bank_wdata),
    .bank_full      (bank_full),
    .read_bank      (),
    .bank_release   (bank_release),
    .bank_seed      (bank_seed),
    .bank_sf        (bank_sf),
    .bank_len       (bank_len),
    .bank_freq      (bank_freq),
    .bank_costas_kp (bank_costas_kp),
    .bank_costas_ki (bank_costas_ki),
    .bank_dll_gain  (bank_dll_gain),
    .bank_llr_shift (bank_llr_shift)
  );

  // Macro k is half k[0] of bank k[1]. A bank being written is never read,
  // and every functional enable is held off while BIST owns the macros.
  logic [3:0]       mem_men;
  logic [3:0]       mem_wen;
  logic [3:0]       mem_ren;
  logic [3:0][8:0]  mem_addr;
  logic [3:0][63:0] mem_din;

  for (genvar k = 0; k < 4; k++) begin : g_mem
    localparam int B = k / 2;
    localparam int H = k % 2;

    assign mem_men[k]  = !bist_busy && (bank_wen[B] || rd_en[k]);
    assign mem_wen[k]  = bank_wen[B];
    assign mem_ren[k]  = rd_en[k] && !bank_wen[B];
    assign mem_addr[k] = bank_wen[B] ? bank_waddr : rd_addr[k];
    assign mem_din[k]  = bank_wdata[64 * H +: 64];
  end

  sram_512x64 u_bank0_lo (
    .clk       (clk),
    .men       (mem_men[0]),
    .wen       (mem_wen[0]),
    .ren       (mem_ren[0]),
    .addr      (mem_addr[0]),
    .din       (mem_din[0]),
    .dout      (rd_dout[0]),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  (mem_bist_din)
  );

  sram_512x64 u_bank0_hi (
    .clk       (clk),
    .men       (mem_men[1]),
    .wen       (mem_wen[1]),
    .ren       (mem_ren[1]),
    .addr      (mem_addr[1]),
    .din       (mem_din[1]),
    .dout      (rd_dout[1]),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  (mem_bist_din)
  );

  sram_512x64 u_bank1_lo (
    .clk       (clk),
    .men       (mem_men[2]),
    .wen       (mem_wen[2]),
    .ren       (mem_ren[2]),
    .addr      (mem_addr[2]),
    .din       (mem_din[2]),
    .dout      (rd_dout[2]),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  (mem_bist_din)
  );

  sram_512x64 u_bank1_hi (
    .clk       (clk),
    .men       (mem_men[3]),
    .wen       (mem_wen[3]),
    .ren       (mem_ren[3]),
    .addr      (mem_addr[3]),
    .din       (mem_din[3]),
    .dout      (rd_dout[3]),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  (mem_bist_din)
  );

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_clear    (bist_clear),
    .mem_bist_en   (mem_bist_en),
    .mem_bist_men  (mem_bist_men),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din),
    .macro_rdata   (rd_data)
  );

  // ---------------------------------------------------------------------------
  // Read scheduler
  // ---------------------------------------------------------------------------

  rd_sched #(
    .N_LAGS (N_LAGS)
  ) u_rd_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (bist_clear),
    .bank_full      (bank_full),
    .bank_release   (bank_release),
    .bank_seed      (bank_seed),
    .bank_sf        (bank_sf),
    .bank_len       (bank_len),
    .bank_freq      (bank_freq),
    .bank_costas_kp (bank_costas_kp),
    .bank_costas_ki (bank_costas_ki),
    .bank_dll_gain  (bank_dll_gain),
    .bank_llr_shift (bank_llr_shift),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_dout        (rd_dout),
    .rd_data        (rd_data),
    .align_shift    (align_shift),
    .seed_ready     (seed_ready),
    .slip_valid     (slip_valid),
    .slip_dir       (slip_dir),
    .issue_valid    (issue_valid),
    .issue_first    (issue_first),
    .issue_pass     (issue_pass),
    .issue_switch   (issue_switch),
    .nx_valid       (nx_valid),
    .nx_first       (nx_first),
    .nx_switch      (nx_switch),
    .nx_slip        (nx_slip),
    .chip_valid     (chip_valid),
    .chip_first     (chip_first),
    .chip_pass      (chip_pass),
    .chip_pair      (chip_pair),
    .chip_s0        (chip_s0),
    .chip_s1        (chip_s1),
    .acq_seed       (acq_seed),
    .acq_sf         (acq_sf),
    .acq_freq       (acq_freq),
    .dm_seed        (dm_seed),
    .dm_sf          (dm_sf),
    .dm_len         (dm_len),
    .dm_kp          (dm_kp),
    .dm_ki          (dm_ki),
    .dm_dll_gain    (dm_dll_gain),
    .dm_llr_shift   (dm_llr_shift)
  );

  // ---------------------------------------------------------------------------
  // Carrier loop
  // ---------------------------------------------------------------------------

  nco u_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .nx_valid  (nx_valid),
    .nx_first  (nx_first),
    .nx_slip   (nx_slip),
    .base_freq (base_freq),
    .freq_int  (freq_int),
    .theta     (theta),
    .cos0      (cos0),
    .sin0      (sin0),
    .cos1      (cos1),
    .sin1      (sin1)
  );

  derot u_derot (
    .clk        (clk),
    .rst_n      (rst_n),
    .chip_valid (chip_valid),
    .chip_s0    (chip_s0),
    .chip_s1    (chip_s1),
    .cos0       (cos0),
    .sin0       (sin0),
    .cos1       (cos1),
    .sin1       (sin1),
    .dr_valid   (dr_valid),
    .dr_i0      (dr_i0),
    .dr_q0      (dr_q0),
    .dr_i1      (dr_i1),
    .dr_q1      (dr_q1)
  );

  corr_array #(
    .N_LAGS (N_LAGS)
  ) u_corr_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (bist_clear),
    .chip_valid     (chip_valid),
    .chip_first     (chip_first),
    .chip_pass      (chip_pass),
    .chip_pair      (chip_pair),
    .dr_valid       (dr_valid),
    .dr_i0          (dr_i0),
    .dr_q0          (dr_q0),
    .dr_i1          (dr_i1),
    .dr_q1          (dr_q1),
    .acq_seed       (acq_seed),
    .acq_sf         (acq_sf),
    .dm_seed        (dm_seed),
    .dm_sf          (dm_sf),
    .dm_len         (dm_len),
    .prompt_valid   (prompt_valid),
    .prompt_loop    (prompt_loop),
    .prompt_pilot   (prompt_pilot),
    .prompt_zero    (prompt_zero),
    .prompt_last    (prompt_last),
    .prompt_i       (prompt_i),
    .prompt_q       (prompt_q),
    .el_valid       (el_valid),
    .el_loop        (el_loop),
    .early_i        (early_i),
    .early_q        (early_q),
    .late_i         (late_i),
    .late_q         (late_q),
    .acq_done       (acq_done),
    .acq_lag        (acq_lag),
    .acq_amplitude  (acq_amplitude),
    .acq_norm_shift (acq_norm_shift),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .prod_done      (prod_done),
    .prod_re        (prod_re),
    .prod_im        (prod_im)
  );

  freq_seed #(
    .N_LAGS (N_LAGS)
  ) u_freq_seed (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (bist_clear),
    .acq_done       (acq_done),
    .acq_lag        (acq_lag),
    .acq_amplitude  (acq_amplitude),
    .acq_norm_shift (acq_norm_shift),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .prod_done      (prod_done),
    .prod_re        (prod_re),
    .prod_im        (prod_im),
    .acq_sf         (acq_sf),
    .acq_freq       (acq_freq),
    .issue_valid    (issue_valid),
    .issue_first    (issue_first),
    .issue_pass     (issue_pass),
    .issue_switch   (issue_switch),
    .base_freq      (base_freq),
    .theta_seed     (theta_seed),
    .align_shift    (align_shift),
    .seed_ready     (seed_ready),
    .dm_amplitude   (dm_amplitude),
    .dm_norm_shift  (dm_norm_shift),
    .status_valid   (status_valid),
    .status         (status)
  );

  costas u_costas (
    .clk           (clk),
    .rst_n         (rst_n),
    .nx_first      (nx_first),
    .nx_switch     (nx_switch),
    .theta_seed    (theta_seed),
    .prompt_valid  (prompt_valid),
    .prompt_loop   (prompt_loop),
    .prompt_pilot  (prompt_pilot),
    .prompt_i      (prompt_i),
    .prompt_q      (prompt_q),
    .dm_sf         (dm_sf),
    .dm_norm_shift (dm_norm_shift),
    .dm_kp         (dm_kp),
    .dm_ki         (dm_ki),
    .theta         (theta),
    .freq_int      (freq_int)
  );

  // ---------------------------------------------------------------------------
  // Code tracking and soft output
  // ---------------------------------------------------------------------------

  dll u_dll (
    .clk          (clk),
    .rst_n        (rst_n),
    .nx_first     (nx_first),
    .el_valid     (el_valid),
    .el_loop      (el_loop),
    .early_i      (early_i),
    .early_q      (early_q),
    .late_i       (late_i),
    .late_q       (late_q),
    .dm_sf        (dm_sf),
    .dm_dll_gain  (dm_dll_gain),
    .dm_amplitude (dm_amplitude),
    .slip_valid   (slip_valid),
    .slip_dir     (slip_dir)
  );

  demap u_demap (
    .clk           (clk),
    .rst_n         (rst_n),
    .prompt_valid  (prompt_valid),
    .prompt_zero   (prompt_zero),
    .prompt_last   (prompt_last),
    .prompt_i      (prompt_i),
    .prompt_q      (prompt_q),
    .dm_sf         (dm_sf),
    .dm_norm_shift (dm_norm_shift),
    .dm_llr_shift  (dm_llr_shift),
    .llr_valid     (llr_valid),
    .llr_i         (llr_i),
    .llr_q         (llr_q),
    .llr_last      (llr_last)
  );

  // Results still in the pipeline when BIST starts are dropped here, as the
  // packer has already been cleared.
  so_pack u_so_pack (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (bist_clear),
    .status_valid (status_valid && !bist_busy),
    .status       (status),
    .llr_valid    (llr_valid && !bist_busy),
    .llr_i        (llr_i),
    .llr_q        (llr_q),
    .llr_last     (llr_last),
    .so_valid     (so_valid),
    .so_data      (so_data),
    .so_last      (so_last),
    .so_ready     (so_ready)
  );

endmodule
