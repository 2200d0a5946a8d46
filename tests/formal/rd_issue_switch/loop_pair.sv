// ============================================================================
// loop_pair.sv    Read scheduler and Costas loop as in bdm_part
// ============================================================================

module LOOP_PAIR (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic [1:0]          bank_full,
  input  logic [1:0][10:0]    bank_seed,
  input  logic [1:0][2:0]     bank_sf,
  input  logic [1:0][11:0]    bank_len,
  input  logic [1:0][23:0]    bank_freq,
  input  logic [1:0][3:0]     bank_costas_kp,
  input  logic [1:0][3:0]     bank_costas_ki,
  input  logic [1:0][3:0]     bank_dll_gain,
  input  logic [1:0][3:0]     bank_llr_shift,
  input  logic [3:0][63:0]    rd_dout,
  input  logic signed [3:0]   align_shift,
  input  logic                seed_ready,
  input  logic                slip_valid,
  input  logic                slip_dir,
  input  logic [15:0]         theta_seed,
  input  logic [1:0]          dm_norm_shift,
  input  logic                prompt_valid,
  input  logic                prompt_loop,
  input  logic                prompt_pilot,
  input  logic [17:0]         prompt_i,
  input  logic [17:0]         prompt_q,
  output logic                probe_issue_switch,
  output logic                probe_nx_switch,
  output logic [15:0]         probe_theta,
  output logic [23:0]         probe_freq_int
);

  logic              issue_valid;
  logic              issue_first;
  logic              issue_switch;
  logic              nx_valid;
  logic              nx_first;
  logic              nx_switch;
  logic [1:0]        nx_slip;
  logic [2:0]        dm_sf;
  logic [3:0]        dm_kp;
  logic [3:0]        dm_ki;
  logic [15:0]       theta;
  logic [23:0]       freq_int;
  logic              lookup_valid;
  logic              probe_running;
  logic              probe_pair_zero;

  RD_SCHED #(
    .N_LAGS (6)
  ) u_rd_sched (
    .probe_running   (probe_running),
    .probe_pair_zero (probe_pair_zero),
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .bank_full      (bank_full),
    .bank_release   (),
    .bank_seed      (bank_seed),
    .bank_sf        (bank_sf),
    .bank_len       (bank_len),
    .bank_freq      (bank_freq),
    .bank_costas_kp (bank_costas_kp),
    .bank_costas_ki (bank_costas_ki),
    .bank_dll_gain  (bank_dll_gain),
    .bank_llr_shift (bank_llr_shift),
    .rd_en          (),
    .rd_addr        (),
    .rd_dout        (rd_dout),
    .rd_data        (),
    .align_shift    (align_shift),
    .seed_ready     (seed_ready),
    .slip_valid     (slip_valid),
    .slip_dir       (slip_dir),
    .issue_valid    (issue_valid),
    .issue_first    (issue_first),
    .issue_pass     (),
    .issue_switch   (issue_switch),
    .nx_valid       (nx_valid),
    .nx_first       (nx_first),
    .nx_switch      (nx_switch),
    .nx_slip        (nx_slip),
    .chip_valid     (),
    .chip_first     (),
    .chip_pass      (),
    .chip_pair      (),
    .chip_s0        (),
    .chip_s1        (),
    .acq_seed       (),
    .acq_sf         (),
    .acq_freq       (),
    .dm_seed        (),
    .dm_sf          (dm_sf),
    .dm_len         (),
    .dm_kp          (dm_kp),
    .dm_ki          (dm_ki),
    .dm_dll_gain    (),
    .dm_llr_shift   ()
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


  // The switch flags where the frequency seed and the Costas loop take
  // them, and the loop state where the NCO reads it. The NCO uses theta only
  // in its lookup, which its cur_valid enables one edge after nx_valid, as
  // lookup_valid does here, and freq_int only for a pair that is not first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= nx_valid;
    end
  end

  assign probe_issue_switch = issue_switch && issue_valid;
  assign probe_nx_switch    = nx_switch && nx_valid;
  assign probe_theta        = lookup_valid ? theta : 16'd0;
  assign probe_freq_int     = (nx_valid && !nx_first) ? freq_int : 24'd0;

  // Every pass enters the pipeline with its first pair
  always_comb begin
    if (rst_n) begin
      assert (!probe_running || issue_valid || probe_pair_zero);
      assert (!issue_valid || nx_valid || issue_first);
      assert (!nx_valid || lookup_valid || nx_first);
    end
  end

endmodule
