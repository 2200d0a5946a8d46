// ============================================================================
// sched_pair.sv    Write control and read scheduler as in bdm_part
// ============================================================================

module SCHED_PAIR (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                wr_valid,
  input  logic                wr_start,
  input  logic [127:0]        wr_data,
  input  logic [10:0]         bd_seed,
  input  logic [2:0]          bd_sf,
  input  logic [11:0]         bd_len,
  input  logic [23:0]         bd_freq,
  input  logic [3:0]          cfg_costas_kp,
  input  logic [3:0]          cfg_costas_ki,
  input  logic [3:0]          cfg_dll_gain,
  input  logic [3:0]          cfg_llr_shift,
  input  logic                bist_clear,
  input  logic                bist_busy,
  input  logic [3:0][63:0]    rd_dout,
  input  logic signed [3:0]   align_shift,
  input  logic                seed_ready,
  input  logic                slip_valid,
  input  logic                slip_dir,
  output logic                bank_free,
  output logic [1:0]          bank_wen,
  output logic [8:0]          bank_waddr,
  output logic [127:0]        bank_wdata,
  output logic [3:0]          rd_en,
  output logic [3:0][8:0]     rd_addr,
  output logic [11:0]         probe_switch
);

  logic [1:0]        bank_full;
  logic              read_bank;
  logic              bank_release;
  logic [1:0][10:0]  bank_seed;
  logic [1:0][2:0]   bank_sf;
  logic [1:0][11:0]  bank_len;
  logic [1:0][23:0]  bank_freq;
  logic [1:0][3:0]   bank_costas_kp;
  logic [1:0][3:0]   bank_costas_ki;
  logic [1:0][3:0]   bank_dll_gain;
  logic [1:0][3:0]   bank_llr_shift;
  logic              probe_running;
  logic              probe_bank;
  logic              probe_consistent;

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
    .read_bank      (read_bank),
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

  RD_SCHED #(
    .N_LAGS (6)
  ) u_rd_sched (
    .probe_switch     (probe_switch),
    .probe_running    (probe_running),
    .probe_bank       (probe_bank),
    .probe_consistent (probe_consistent),
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (bist_clear),
    .bank_full        (bank_full),
    .bank_release     (bank_release),
    .bank_seed        (bank_seed),
    .bank_sf          (bank_sf),
    .bank_len         (bank_len),
    .bank_freq        (bank_freq),
    .bank_costas_kp   (bank_costas_kp),
    .bank_costas_ki   (bank_costas_ki),
    .bank_dll_gain    (bank_dll_gain),
    .bank_llr_shift   (bank_llr_shift),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .rd_dout          (rd_dout),
    .rd_data          (),
    .align_shift      (align_shift),
    .seed_ready       (seed_ready),
    .slip_valid       (slip_valid),
    .slip_dir         (slip_dir),
    .issue_valid      (),
    .issue_first      (),
    .issue_pass       (),
    .issue_switch     (),
    .nx_valid         (),
    .nx_first         (),
    .nx_switch        (),
    .nx_slip          (),
    .chip_valid       (),
    .chip_first       (),
    .chip_pass        (),
    .chip_pair        (),
    .chip_s0          (),
    .chip_s1          (),
    .acq_seed         (),
    .acq_sf           (),
    .acq_freq         (),
    .dm_seed          (),
    .dm_sf            (),
    .dm_len           (),
    .dm_kp            (),
    .dm_ki            (),
    .dm_dll_gain      (),
    .dm_llr_shift     ()
  );

  // Bank handover between the two units
  always_comb begin
    if (rst_n) begin
      assert (!probe_running || bank_full[probe_bank]);
      assert (read_bank == (probe_bank ^ bank_release));
      assert (!bank_release || bank_full[read_bank]);
      assert (probe_consistent);
    end
  end

endmodule
