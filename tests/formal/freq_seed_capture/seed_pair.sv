// ============================================================================
// seed_pair.sv    Write control, scheduler, correlator and frequency seed
// ============================================================================

module SEED_PAIR (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                bist_busy,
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
  input  logic [3:0][63:0]    rd_dout,
  input  logic signed [8:0]   dr_i0,
  input  logic signed [8:0]   dr_q0,
  input  logic signed [8:0]   dr_i1,
  input  logic signed [8:0]   dr_q1,
  input  logic                slip_valid,
  input  logic                slip_dir,
  input  logic [3:0]          acq_lag,
  input  logic [7:0]          acq_amplitude,
  input  logic [1:0]          acq_norm_shift,
  input  logic signed [7:0]   ref_i,
  input  logic signed [7:0]   ref_q,
  input  logic signed [25:0]  prod_re,
  input  logic signed [25:0]  prod_im,
  output logic [23:0]         base_freq,
  output logic [15:0]         theta_seed,
  output logic [23:0]         probe_term,
  output logic [26:0]         probe_held
);

  localparam logic ACQ   = 1'b0;
  localparam logic DEMOD = 1'b1;

  localparam logic [2:0] IDLE          = 3'd0;
  localparam logic [2:0] WAIT_PRODUCTS = 3'd1;
  localparam logic [2:0] MEASURE       = 3'd2;
  localparam logic [2:0] LOAD          = 3'd3;
  localparam logic [2:0] ROTATE        = 3'd4;
  localparam logic [2:0] ITERATE       = 3'd5;
  localparam logic [2:0] FINISH        = 3'd6;

  // Write control
  logic              bank_release;
  logic [1:0]        bank_full;
  logic              read_bank;
  logic [1:0][10:0]  bank_seed;
  logic [1:0][2:0]   bank_sf;
  logic [1:0][11:0]  bank_len;
  logic [1:0][23:0]  bank_freq;
  logic [1:0][3:0]   bank_costas_kp;
  logic [1:0][3:0]   bank_costas_ki;
  logic [1:0][3:0]   bank_dll_gain;
  logic [1:0][3:0]   bank_llr_shift;
  logic              probe_filling;
  logic              probe_fill_bank;
  logic              probe_start_q;
  logic [11:0]       probe_len_q;
  logic [2:0]        probe_sf_q;

  // Scheduler
  logic              issue_valid;
  logic              issue_first;
  logic              issue_pass;
  logic              issue_switch;
  logic              nx_valid;
  logic              chip_valid;
  logic              chip_first;
  logic              chip_pass;
  logic [11:0]       chip_pair;
  logic [10:0]       acq_seed;
  logic [2:0]        acq_sf;
  logic [23:0]       acq_freq;
  logic [10:0]       dm_seed;
  logic [2:0]        dm_sf;
  logic [11:0]       dm_len;
  logic              probe_running;
  logic              probe_pass;
  logic              probe_bank;
  logic              probe_start;
  logic              probe_at_switch;
  logic [11:0]       probe_pair;
  logic [11:0]       probe_pair_count;
  logic [11:0]       probe_switch_ahead;
  logic [11:0]       probe_issue_pair;
  logic              probe_next_pass;
  logic [11:0]       probe_next_pair;
  logic              probe_stage_valid;
  logic              probe_stage_pass;
  logic [11:0]       probe_stage_pair;

  // Correlator
  logic              acq_done;
  logic              prod_done;
  logic              probe_c2_valid;
  logic              probe_c2_pass;
  logic [11:0]       probe_c2_pair;
  logic              probe_c3_valid;
  logic              probe_c3_pass;
  logic              probe_c3_last;
  logic              probe_dump_acq;
  logic              probe_last_pilot;
  logic [2:0]        probe_norm_sf;
  logic              probe_hat_valid;
  logic              probe_hat_last;
  logic              probe_energy_final;
  logic              probe_tree_valid;
  logic              probe_best_valid;
  logic [5:0]        probe_pending;
  logic              probe_op_valid;
  logic              probe_mul_valid;
  logic              probe_prod_armed;

  // Frequency seed
  logic signed [3:0] align_shift;
  logic              seed_ready;
  logic [2:0]        probe_state;
  logic              probe_job_freq;
  logic [3:0]        probe_count;
  logic              probe_products_ready;
  logic              probe_sf_equal;
  logic              probe_nominal_equal;
  logic [2:0]        probe_sf;
  logic [23:0]       probe_nominal;
  logic [23:0]       probe_shift_term;

  WR_CTRL u_wr_ctrl (
    .probe_filling   (probe_filling),
    .probe_fill_bank (probe_fill_bank),
    .probe_start_q   (probe_start_q),
    .probe_len_q     (probe_len_q),
    .probe_sf_q      (probe_sf_q),
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_valid        (wr_valid),
    .wr_start        (wr_start),
    .wr_data         (wr_data),
    .bd_seed         (bd_seed),
    .bd_sf           (bd_sf),
    .bd_len          (bd_len),
    .bd_freq         (bd_freq),
    .cfg_costas_kp   (cfg_costas_kp),
    .cfg_costas_ki   (cfg_costas_ki),
    .cfg_dll_gain    (cfg_dll_gain),
    .cfg_llr_shift   (cfg_llr_shift),
    .bank_free       (),
    .bist_clear      (clear),
    .bist_busy       (bist_busy),
    .bank_wen        (),
    .bank_waddr      (),
    .bank_wdata      (),
    .bank_full       (bank_full),
    .read_bank       (read_bank),
    .bank_release    (bank_release),
    .bank_seed       (bank_seed),
    .bank_sf         (bank_sf),
    .bank_len        (bank_len),
    .bank_freq       (bank_freq),
    .bank_costas_kp  (bank_costas_kp),
    .bank_costas_ki  (bank_costas_ki),
    .bank_dll_gain   (bank_dll_gain),
    .bank_llr_shift  (bank_llr_shift)
  );

  RD_SCHED #(
    .N_LAGS (6)
  ) u_rd_sched (
    .probe_running      (probe_running),
    .probe_pass         (probe_pass),
    .probe_bank         (probe_bank),
    .probe_start        (probe_start),
    .probe_at_switch    (probe_at_switch),
    .probe_pair         (probe_pair),
    .probe_pair_count   (probe_pair_count),
    .probe_switch_ahead (probe_switch_ahead),
    .probe_issue_pair   (probe_issue_pair),
    .probe_next_pass    (probe_next_pass),
    .probe_next_pair    (probe_next_pair),
    .probe_stage_valid  (probe_stage_valid),
    .probe_stage_pass   (probe_stage_pass),
    .probe_stage_pair   (probe_stage_pair),
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .bank_full          (bank_full),
    .bank_release       (bank_release),
    .bank_seed          (bank_seed),
    .bank_sf            (bank_sf),
    .bank_len           (bank_len),
    .bank_freq          (bank_freq),
    .bank_costas_kp     (bank_costas_kp),
    .bank_costas_ki     (bank_costas_ki),
    .bank_dll_gain      (bank_dll_gain),
    .bank_llr_shift     (bank_llr_shift),
    .rd_en              (),
    .rd_addr            (),
    .rd_dout            (rd_dout),
    .rd_data            (),
    .align_shift        (align_shift),
    .seed_ready         (seed_ready),
    .slip_valid         (slip_valid),
    .slip_dir           (slip_dir),
    .issue_valid        (issue_valid),
    .issue_first        (issue_first),
    .issue_pass         (issue_pass),
    .issue_switch       (issue_switch),
    .nx_valid           (nx_valid),
    .nx_first           (),
    .nx_switch          (),
    .nx_slip            (),
    .chip_valid         (chip_valid),
    .chip_first         (chip_first),
    .chip_pass          (chip_pass),
    .chip_pair          (chip_pair),
    .chip_s0            (),
    .chip_s1            (),
    .acq_seed           (acq_seed),
    .acq_sf             (acq_sf),
    .acq_freq           (acq_freq),
    .dm_seed            (dm_seed),
    .dm_sf              (dm_sf),
    .dm_len             (dm_len),
    .dm_kp              (),
    .dm_ki              (),
    .dm_dll_gain        (),
    .dm_llr_shift       ()
  );

  CORR_ARRAY #(
    .N_LAGS (6)
  ) u_corr_array (
    .probe_c2_valid     (probe_c2_valid),
    .probe_c2_pass      (probe_c2_pass),
    .probe_c2_pair      (probe_c2_pair),
    .probe_c3_valid     (probe_c3_valid),
    .probe_c3_pass      (probe_c3_pass),
    .probe_c3_last      (probe_c3_last),
    .probe_dump_acq     (probe_dump_acq),
    .probe_last_pilot   (probe_last_pilot),
    .probe_norm_sf      (probe_norm_sf),
    .probe_hat_valid    (probe_hat_valid),
    .probe_hat_last     (probe_hat_last),
    .probe_energy_final (probe_energy_final),
    .probe_tree_valid   (probe_tree_valid),
    .probe_best_valid   (probe_best_valid),
    .probe_pending      (probe_pending),
    .probe_op_valid     (probe_op_valid),
    .probe_mul_valid    (probe_mul_valid),
    .probe_prod_armed   (probe_prod_armed),
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .clear              (clear),
    .chip_valid         (chip_valid),
    .chip_first         (chip_first),
    .chip_pass          (chip_pass),
    .chip_pair          (chip_pair),
    .dr_valid           (1'b0),
    .dr_i0              (dr_i0),
    .dr_q0              (dr_q0),
    .dr_i1              (dr_i1),
    .dr_q1              (dr_q1),
    .acq_seed           (acq_seed),
    .acq_sf             (acq_sf),
    .dm_seed            (dm_seed),
    .dm_sf              (dm_sf),
    .dm_len             (dm_len),
    .prompt_valid       (),
    .prompt_loop        (),
    .prompt_pilot       (),
    .prompt_zero        (),
    .prompt_last        (),
    .prompt_i           (),
    .prompt_q           (),
    .el_valid           (),
    .el_loop            (),
    .early_i            (),
    .early_q            (),
    .late_i             (),
    .late_q             (),
    .acq_done           (acq_done),
    .acq_lag            (),
    .acq_amplitude      (),
    .acq_norm_shift     (),
    .ref_i              (),
    .ref_q              (),
    .prod_done          (prod_done),
    .prod_re            (),
    .prod_im            ()
  );

  // The lag, amplitude, phase reference and products come in on pins that
  // both copies share. They are correlator registers, and the correlator is
  // the same in both copies, so only its control is kept.
  FREQ_SEED #(
    .N_LAGS (6)
  ) u_freq_seed (
    .probe_state          (probe_state),
    .probe_job_freq       (probe_job_freq),
    .probe_count          (probe_count),
    .probe_products_ready (probe_products_ready),
    .probe_sf_equal       (probe_sf_equal),
    .probe_nominal_equal  (probe_nominal_equal),
    .probe_sf             (probe_sf),
    .probe_nominal        (probe_nominal),
    .probe_shift_term     (probe_shift_term),
    .clk                  (clk),
    .rst_n                (rst_n),
    .clear                (clear),
    .acq_done             (acq_done),
    .acq_lag              (acq_lag),
    .acq_amplitude        (acq_amplitude),
    .acq_norm_shift       (acq_norm_shift),
    .ref_i                (ref_i),
    .ref_q                (ref_q),
    .prod_done            (prod_done),
    .prod_re              (prod_re),
    .prod_im              (prod_im),
    .acq_sf               (acq_sf),
    .acq_freq             (acq_freq),
    .issue_valid          (issue_valid),
    .issue_first          (issue_first),
    .issue_pass           (issue_pass),
    .issue_switch         (issue_switch),
    .base_freq            (base_freq),
    .theta_seed           (theta_seed),
    .align_shift          (align_shift),
    .seed_ready           (seed_ready),
    .dm_amplitude         (),
    .dm_norm_shift        (),
    .status_valid         (),
    .status               ()
  );

  // Legal descriptors
  function automatic logic legal(input logic [11:0] length, input logic [2:0] sf);
    return length >= 12'd768 && length <= 12'd2048 && length[7:0] == 8'd0 && sf <= 3'd4;
  endfunction

  always_comb begin
    if (wr_start) begin
      assume (legal(bd_len, bd_sf));
    end
  end

  // Captured values against the current burst context
  // capture_current tells whether a value taken at acq_done equals acq_sf and
  // acq_freq, follow_current whether a value taken in every other cycle does.
  // term_ok marks a shift term computed from a nominal that both agree on.
  logic capture_current;
  logic follow_current;
  logic term_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_current <= 1'b0;
      follow_current  <= 1'b0;
      term_ok         <= 1'b0;
    end else begin
      capture_current <= !probe_start && (acq_done || capture_current);
      follow_current  <= !probe_start && (!acq_done || follow_current);
      term_ok         <= capture_current && follow_current;
    end
  end

  assign probe_term = term_ok ? probe_shift_term : 24'd0;
  assign probe_held = 27'd0;

  // Pass position, the demodulation pass counted on from the acquisition pass
  logic        in_demod;
  logic [12:0] position;

  assign in_demod = probe_running && probe_pass == DEMOD;
  assign position = (probe_pass == DEMOD) ? 13'd512 + 13'(probe_pair) : 13'(probe_pair);

  function automatic logic behind(input logic valid, input logic pass, input logic [11:0] pair,
                                  input logic running, input logic [12:0] position,
                                  input logic [12:0] depth);
    return !(valid && pass == ACQ) || (running && pair <= 12'd511 && position == 13'(pair) + depth);
  endfunction

  // Pair expected for each step of the seed jobs
  // The last acquisition pair raises acq_done at demodulation pair 11, and
  // the two jobs of 18 cycles each put FINISH at pair 47, ahead of the
  // earliest switch at pair 64.
  logic [11:0] job_pair;
  logic [11:0] job_offset;

  assign job_offset = probe_job_freq ? 12'd18 : 12'd0;

  always_comb begin
    case (probe_state)
      WAIT_PRODUCTS: job_pair = 12'd29;
      MEASURE:       job_pair = 12'd12 + job_offset;
      LOAD:          job_pair = 12'd13 + job_offset;
      ROTATE:        job_pair = 12'd14 + job_offset;
      ITERATE:       job_pair = 12'd15 + 12'(probe_count) + job_offset;
      FINISH:        job_pair = 12'd47;
      default:       job_pair = 12'd0;
    endcase
  end

  // Pending products
  logic [11:0] pending_count;
  logic [11:0] pending_limit;

  always_comb begin
    pending_count = '0;
    for (int lag = 0; lag < 6; lag++) begin
      pending_count = pending_count + 12'(probe_pending[lag]);
    end
  end

  assign pending_limit = (probe_pair >= 12'd14) ? 12'd0 : 12'd14 - probe_pair;

  always_comb begin
    if (rst_n) begin
      // Bank handover and descriptors
      assert (!probe_running || bank_full[probe_bank]);
      assert (read_bank == (probe_bank ^ bank_release));
      assert (!bank_release || bank_full[read_bank]);
      assert (!bank_release || (probe_pair == '0 && !in_demod));
      assert (!probe_filling || !bank_full[probe_fill_bank]);
      assert (!probe_start_q || legal(probe_len_q, probe_sf_q));
      for (int b = 0; b < 2; b++) begin
        assert (!(bank_full[b] || (probe_filling && probe_fill_bank == b)) || legal(bank_len[b], bank_sf[b]));
      end

      // Pass length and context
      assert (!probe_running || probe_pair <= probe_pair_count);
      assert (!(probe_running && probe_pass == ACQ) || probe_pair_count == 12'd511);
      assert (!in_demod || probe_pair_count >= 12'd767);
      assert (acq_sf <= 3'd4);
      assert (!in_demod || (probe_switch_ahead >= 12'd62 && probe_switch_ahead <= 12'd254));
      assert (!(probe_running && !(probe_pass == ACQ && probe_pair == '0)) || probe_norm_sf == acq_sf);

      // Acquisition pairs down the pipeline
      assert (behind(issue_valid, issue_pass, probe_issue_pair, probe_running, position, 13'd1));
      assert (behind(nx_valid, probe_next_pass, probe_next_pair, probe_running, position, 13'd2));
      assert (behind(probe_stage_valid, probe_stage_pass, probe_stage_pair, probe_running, position, 13'd3));
      assert (behind(chip_valid, chip_pass, chip_pair, probe_running, position, 13'd4));
      assert (behind(probe_c2_valid, probe_c2_pass, probe_c2_pair, probe_running, position, 13'd5));
      assert (!(probe_c3_valid && probe_c3_pass == ACQ) || (probe_running && (probe_pass == ACQ || probe_pair <= 12'd5)));
      assert (!probe_dump_acq || (probe_running && (probe_pass == ACQ || probe_pair <= 12'd6)));
      assert (!probe_hat_valid || (probe_running && (probe_pass == ACQ || probe_pair <= 12'd7)));

      // Last acquisition pair, stage by stage, to acq_done
      assert ((in_demod && probe_pair == 12'd0) == (issue_valid && issue_pass == ACQ && probe_issue_pair == 12'd511));
      assert ((in_demod && probe_pair == 12'd1) == (nx_valid && probe_next_pass == ACQ && probe_next_pair == 12'd511));
      assert ((in_demod && probe_pair == 12'd2) == (probe_stage_valid && probe_stage_pass == ACQ && probe_stage_pair == 12'd511));
      assert ((in_demod && probe_pair == 12'd3) == (chip_valid && chip_pass == ACQ && chip_pair == 12'd511));
      assert ((in_demod && probe_pair == 12'd4) == (probe_c2_valid && probe_c2_pass == ACQ && probe_c2_pair == 12'd511));
      assert ((in_demod && probe_pair == 12'd5) == (probe_c3_valid && probe_c3_pass == ACQ && probe_c3_last));
      assert ((in_demod && probe_pair == 12'd6) == probe_last_pilot);
      assert ((in_demod && probe_pair == 12'd7) == (probe_hat_valid && probe_hat_last));
      assert ((in_demod && probe_pair == 12'd8) == probe_energy_final);
      assert ((in_demod && probe_pair == 12'd9) == probe_tree_valid);
      assert ((in_demod && probe_pair == 12'd10) == probe_best_valid);
      assert ((in_demod && probe_pair == 12'd11) == acq_done);

      // Products ready before the second job
      assert (!(in_demod && probe_pair >= 12'd8) || pending_count <= pending_limit);
      assert (!(in_demod && probe_pair >= 12'd15) || !probe_op_valid);
      assert (!(in_demod && probe_pair >= 12'd16) || !probe_mul_valid);
      assert (!(in_demod && probe_pair >= 12'd8 && probe_pair <= 12'd29)
              || probe_prod_armed || prod_done || probe_products_ready);
      assert (!(in_demod && probe_pair >= 12'd17) || !probe_prod_armed);
      assert (!(in_demod && probe_pair >= 12'd18) || !prod_done);

      // Seed jobs
      assert (probe_state <= FINISH);
      assert (probe_state != IDLE || !probe_job_freq);
      assert (probe_state != WAIT_PRODUCTS || probe_job_freq);
      assert (probe_state != FINISH || !probe_job_freq);
      assert (probe_state != ITERATE || probe_count <= 4'd13);
      assert (probe_state == IDLE || (in_demod && probe_pair == job_pair));

      // Switch
      assert (!probe_at_switch || (in_demod && probe_pair == probe_switch_ahead + 12'd1));
      assert (!issue_switch || (in_demod && probe_pair == probe_switch_ahead + 12'd2));

      // Flags
      assert (!(in_demod && probe_pair >= 12'd12) || capture_current);
      assert (!(probe_running && probe_pair != '0) || follow_current);

      // Own capture rule, and the reads of sf and nominal
      assert (!SF_CURRENT || probe_sf_equal);
      assert (!NOMINAL_CURRENT || probe_nominal_equal);
      assert (probe_state != FINISH || (capture_current && follow_current && term_ok));
      assert (!issue_switch || (capture_current && follow_current));
    end
  end

endmodule
