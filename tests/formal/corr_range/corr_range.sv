// ============================================================================
// corr_range.sv    Range of the correlator sums behind the scheduler
// ============================================================================

module corr_range #(
  parameter int LIMIT = 180
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic [1:0]          bank_full,
  input  logic [1:0][10:0]    bank_seed,
  input  logic [1:0][2:0]     bank_sf,
  input  logic [1:0][11:0]    bank_len,
  input  logic signed [3:0]   align_shift,
  input  logic                seed_ready,
  input  logic                slip_valid,
  input  logic                slip_dir,
  input  logic signed [8:0]   dr_i0,
  input  logic signed [8:0]   dr_q0,
  input  logic signed [8:0]   dr_i1,
  input  logic signed [8:0]   dr_q1
);

  localparam int HALF = 3;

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

  // Burst lengths within the range of the interface
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      assume (bank_len[b] >= 12'd768 && bank_len[b] <= 12'd2048);
    end
  end

  // Scheduler and correlator as connected in bdm_part
  logic              chip_valid;
  logic              chip_first;
  logic              chip_pass;
  logic [11:0]       chip_pair;
  logic [10:0]       acq_seed;
  logic [2:0]        acq_sf;
  logic [10:0]       dm_seed;
  logic [2:0]        dm_sf;
  logic [11:0]       dm_len;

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
    .bank_freq      ('0),
    .bank_costas_kp ('0),
    .bank_costas_ki ('0),
    .bank_dll_gain  ('0),
    .bank_llr_shift ('0),
    .rd_en          (),
    .rd_addr        (),
    .rd_dout        ('0),
    .rd_data        (),
    .align_shift    (align_shift),
    .seed_ready     (seed_ready),
    .slip_valid     (slip_valid),
    .slip_dir       (slip_dir),
    .issue_valid    (),
    .issue_first    (),
    .issue_pass     (),
    .issue_switch   (),
    .nx_valid       (),
    .nx_first       (),
    .nx_switch      (),
    .nx_slip        (),
    .chip_valid     (chip_valid),
    .chip_first     (chip_first),
    .chip_pass      (chip_pass),
    .chip_pair      (chip_pair),
    .chip_s0        (),
    .chip_s1        (),
    .acq_seed       (acq_seed),
    .acq_sf         (acq_sf),
    .acq_freq       (),
    .dm_seed        (dm_seed),
    .dm_sf          (dm_sf),
    .dm_len         (dm_len),
    .dm_kp          (),
    .dm_ki          (),
    .dm_dll_gain    (),
    .dm_llr_shift   ()
  );

  corr_array #(
    .N_LAGS (6)
  ) u_corr_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .clear          (clear),
    .chip_valid     (chip_valid),
    .chip_first     (chip_first),
    .chip_pass      (chip_pass),
    .chip_pair      (chip_pair),
    .dr_valid       (1'b0),
    .dr_i0          (dr_i0),
    .dr_q0          (dr_q0),
    .dr_i1          (dr_i1),
    .dr_q1          (dr_q1),
    .acq_seed       (acq_seed),
    .acq_sf         (acq_sf),
    .dm_seed        (dm_seed),
    .dm_sf          (dm_sf),
    .dm_len         (dm_len),
    .prompt_valid   (),
    .prompt_loop    (),
    .prompt_pilot   (),
    .prompt_zero    (),
    .prompt_last    (),
    .prompt_i       (),
    .prompt_q       (),
    .el_valid       (),
    .el_loop        (),
    .early_i        (),
    .early_q        (),
    .late_i         (),
    .late_q         (),
    .acq_done       (),
    .acq_lag        (),
    .acq_amplitude  (),
    .acq_norm_shift (),
    .ref_i          (),
    .ref_q          (),
    .prod_done      (),
    .prod_re        (),
    .prod_im        ()
  );

  // Derotator range of a valid pair, proved by derot_range
  logic valid_d1 = 1'b0;
  logic valid_d2 = 1'b0;

  always_ff @(posedge clk) begin
    valid_d1 <= chip_valid;
    valid_d2 <= valid_d1;
  end

  function automatic logic sample_ok(input logic signed [8:0] value);
    return value <= 9'sd180 && value >= -9'sd180;
  endfunction

  always_comb begin
    assert (!u_corr_array.c2_valid || valid_d1);
    assert (!u_corr_array.c3_valid || valid_d2);
    if (valid_d2) begin
      assume (sample_ok(dr_i0) && sample_ok(dr_q0) && sample_ok(dr_i1) && sample_ok(dr_q1));
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Pass length of the scheduler matches the correlator's pass end
  always_comb begin
    if (u_rd_sched.pass == 1'b0) begin
      assert (u_rd_sched.pair_count == 12'd511);
    end else begin
      assert (u_rd_sched.pair_count == dm_len - 12'd1);
      assert (dm_len >= 12'd768 && dm_len <= 12'd2048);
    end
  end

  // Pair, pass and symbol mask at the accumulators
  logic [11:0] pair_c3;
  logic        pass_c3;
  logic [7:0]  mask_c3;

  always_ff @(posedge clk) begin
    pair_c3 <= u_corr_array.c2_pair;
    pass_c3 <= u_corr_array.c2_pass;
    mask_c3 <= u_corr_array.sf_mask;
  end

  // Stages from the pair counter to the accumulators, newest first
  localparam int STAGES = 7;

  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0]       stage_pass;
  logic [STAGES-1:0][11:0] stage_pair;

  assign stage_valid = {u_corr_array.c3_valid, u_corr_array.c2_valid, chip_valid,
                        u_rd_sched.s0_valid, u_rd_sched.nx_valid, u_rd_sched.issue_valid,
                        u_rd_sched.running};
  assign stage_pass  = {pass_c3, u_corr_array.c2_pass, chip_pass, u_rd_sched.s0_pass,
                        u_rd_sched.s1_pass, u_rd_sched.issue_pass, u_rd_sched.pass};
  assign stage_pair  = {pair_c3, u_corr_array.c2_pair, chip_pair, u_rd_sched.s0_pair,
                        u_rd_sched.s1_pair, u_rd_sched.s2_pair, u_rd_sched.pair};

  function automatic logic [11:0] last_pair(input logic pass);
    return pass ? dm_len - 12'd1 : 12'd511;
  endfunction

  // Consecutive pairs, a run starting at pair 0 of an acquisition pass, and
  // no burst context change while a pair of its pass is on the way
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_comb begin
      if (stage_valid[s - 1] && stage_valid[s]) begin
        if (stage_pair[s] == last_pair(stage_pass[s])) begin
          assert (stage_pair[s - 1] == 12'd0 && stage_pass[s - 1] != stage_pass[s]);
        end else begin
          assert (stage_pair[s - 1] == stage_pair[s] + 12'd1 && stage_pass[s - 1] == stage_pass[s]);
        end
      end
      if (stage_valid[s - 1] && !stage_valid[s]) begin
        assert (stage_pair[s - 1] == 12'd0 && stage_pass[s - 1] == 1'b0);
      end
      if (!stage_valid[s - 1] && stage_valid[s]) begin
        assert (stage_pair[s] == last_pair(1'b1) && stage_pass[s] == 1'b1);
      end
      if (stage_valid[s] && stage_pass[s] == 1'b0) begin
        assert (u_rd_sched.running && (u_rd_sched.pass == 1'b0 || u_rd_sched.pair < 12'(s)));
      end
      if (stage_valid[s] && stage_pass[s] == 1'b1) begin
        assert (!u_rd_sched.running || u_rd_sched.pass == 1'b1 || u_rd_sched.pair < 12'(s));
      end
    end
  end

  always_comb begin
    if (u_corr_array.c3_valid) begin
      assert (u_corr_array.c3_end == (pair_c3 == last_pair(pass_c3)));
    end
    if (u_corr_array.c2_valid && u_corr_array.c3_valid && u_corr_array.c2_pass == pass_c3) begin
      assert (u_corr_array.sf_mask == mask_c3);
    end
    if (u_corr_array.c3_valid && pass_c3 == 1'b0) begin
      assert (mask_c3 == 8'((16 << acq_sf) - 1) && u_corr_array.norm_sf == acq_sf);
    end
  end

  // An even lag holds at most the pairs of its symbol ahead of the one being
  // added, each within +-360, and is zero between runs.
  function automatic logic bounded(input logic signed [17:0] value, input logic signed [17:0] bound);
    return value <= bound && value >= -bound;
  endfunction

  for (genvar k = 0; k < HALF; k++) begin : g_bound
    logic [7:0]         position;
    logic signed [17:0] even_bound;

    assign position   = 8'(pair_c3 + 12'(k)) & mask_c3;
    assign even_bound = 18'sd360 * $signed({10'd0, position});

    always_comb begin
      if (u_corr_array.c3_valid) begin
        assert (u_corr_array.dump[k] == (position == mask_c3));
        assert (bounded(u_corr_array.acc_i[2 * k], even_bound));
        assert (bounded(u_corr_array.acc_q[2 * k], even_bound));
      end else begin
        assert (u_corr_array.acc_i[2 * k] == '0 && u_corr_array.acc_q[2 * k] == '0);
      end
    end
  end

  // ==========================================================================
  // Normalized pilot sums of the even lags, as hat_even_i and hat_even_q
  // ==========================================================================

  function automatic logic normalized_ok(input logic signed [17:0] total, input logic [2:0] sf);
    logic signed [17:0] shifted;
    shifted = (total >>> 5) >>> sf;
    return shifted <= 18'(LIMIT) && shifted >= -18'(LIMIT);
  endfunction

  always_comb begin
    if (u_corr_array.acq_dump) begin
      assert (normalized_ok(u_corr_array.dump_even_i, u_corr_array.norm_sf));
      assert (normalized_ok(u_corr_array.dump_even_q, u_corr_array.norm_sf));
    end
  end

endmodule
