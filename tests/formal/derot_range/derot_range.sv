// ============================================================================
// derot_range.sv    Derotator output range from the scheduler onwards
// ============================================================================

module derot_range #(
  parameter int LIMIT = 180
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic [1:0]          bank_full,
  input  logic [1:0][10:0]    bank_seed,
  input  logic [1:0][2:0]     bank_sf,
  input  logic [1:0][11:0]    bank_len,
  input  logic [1:0][23:0]    bank_freq,
  input  logic [1:0][3:0]     bank_gain,
  input  logic [3:0][63:0]    rd_dout,
  input  logic signed [3:0]   align_shift,
  input  logic                seed_ready,
  input  logic                slip_valid,
  input  logic                slip_dir,
  input  logic [23:0]         base_freq,
  input  logic [23:0]         freq_int,
  input  logic [15:0]         theta
);

  // scheduler, NCO and derotator as connected in bdm_part
  logic              nx_valid;
  logic              nx_first;
  logic [1:0]        nx_slip;
  logic              chip_valid;
  logic [15:0]       chip_s0;
  logic [15:0]       chip_s1;
  logic [7:0]        cos0;
  logic [7:0]        sin0;
  logic [7:0]        cos1;
  logic [7:0]        sin1;
  logic              dr_valid;
  logic signed [8:0] dr_i0;
  logic signed [8:0] dr_q0;
  logic signed [8:0] dr_i1;
  logic signed [8:0] dr_q1;

  rd_sched #(
    .N_LAGS (6)
  ) u_rd_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .bank_full      (bank_full),
    .bank_release   (),
    .bank_seed      (bank_seed),
    .bank_sf        (bank_sf),
    .bank_len       (bank_len),
    .bank_freq      (bank_freq),
    .bank_costas_kp (bank_gain),
    .bank_costas_ki (bank_gain),
    .bank_dll_gain  (bank_gain),
    .bank_llr_shift (bank_gain),
    .rd_en          (),
    .rd_addr        (),
    .rd_dout        (rd_dout),
    .rd_data        (),
    .align_shift    (align_shift),
    .seed_ready     (seed_ready),
    .slip_valid     (slip_valid),
    .slip_dir       (slip_dir),
    .issue_valid    (),
    .issue_first    (),
    .issue_pass     (),
    .issue_switch   (),
    .nx_valid       (nx_valid),
    .nx_first       (nx_first),
    .nx_switch      (),
    .nx_slip        (nx_slip),
    .chip_valid     (chip_valid),
    .chip_first     (),
    .chip_pass      (),
    .chip_pair      (),
    .chip_s0        (chip_s0),
    .chip_s1        (chip_s1),
    .acq_seed       (),
    .acq_sf         (),
    .acq_freq       (),
    .dm_seed        (),
    .dm_sf          (),
    .dm_len         (),
    .dm_kp          (),
    .dm_ki          (),
    .dm_dll_gain    (),
    .dm_llr_shift   ()
  );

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

  // Reset in the first cycle, as at power-up
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Unpack valid two edges on, which is when corr_array adds the pair
  logic valid_d1 = 1'b0;
  logic valid_d2 = 1'b0;

  always_ff @(posedge clk) begin
    valid_d1 <= chip_valid;
    valid_d2 <= valid_d1;
  end

  function automatic logic inside_limit(input logic signed [8:0] value);
    return value <= 9'(LIMIT) && value >= -9'(LIMIT);
  endfunction

  // Range of every derotated sample of a valid pair
  always_comb begin
    if (valid_d2) begin
      assert (inside_limit(dr_i0));
      assert (inside_limit(dr_q0));
      assert (inside_limit(dr_i1));
      assert (inside_limit(dr_q1));
    end
  end

endmodule
