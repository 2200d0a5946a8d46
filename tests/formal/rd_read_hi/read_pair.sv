// ============================================================================
// read_pair.sv    Write control, BIST, read scheduler and bank macros
// ============================================================================

module READ_PAIR (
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
  input  logic                bist_start,
  input  logic [3:0][63:0]    read_word,
  input  logic [3:0][63:0]    bist_word,
  input  logic signed [3:0]   align_shift,
  input  logic                seed_ready,
  input  logic                slip_valid,
  input  logic                slip_dir,
  output logic [770:0]        probe_read,
  output logic [31:0]         probe_chip,
  output logic [191:0]        probe_hi
);

  logic              bist_clear;
  logic              bist_busy;
  logic              mem_bist_en;
  logic              mem_bist_men;
  logic              mem_bist_wen;
  logic              mem_bist_ren;
  logic [8:0]        mem_bist_addr;
  logic [63:0]       mem_bist_din;
  logic              probe_bist_state;
  logic [1:0]        probe_check;
  logic [1:0]        bank_wen;
  logic [8:0]        bank_waddr;
  logic [127:0]      bank_wdata;
  logic [1:0]        bank_full;
  logic              read_bank;
  logic              bank_release;
  logic              probe_filling;
  logic              probe_fill_bank;
  logic [1:0][10:0]  bank_seed;
  logic [1:0][2:0]   bank_sf;
  logic [1:0][11:0]  bank_len;
  logic [1:0][23:0]  bank_freq;
  logic [1:0][3:0]   bank_costas_kp;
  logic [1:0][3:0]   bank_costas_ki;
  logic [1:0][3:0]   bank_dll_gain;
  logic [1:0][3:0]   bank_llr_shift;
  logic [3:0]        rd_en;
  logic [3:0][8:0]   rd_addr;
  logic [3:0][63:0]  rd_dout;
  logic [3:0][63:0]  rd_data;
  logic              chip_valid;
  logic [15:0]       chip_s0;
  logic [15:0]       chip_s1;
  logic              probe_running;
  logic              probe_bank;
  logic              probe_issued_hi;
  logic [2:0]        probe_fresh;
  logic [2:0]        probe_stage_bank;
  logic [2:0]        probe_stage_valid;
  logic [2:0]        probe_stage_ok;
  logic [2:0]        probe_stage_need;
  logic              probe_tag_valid;
  logic [63:0]       probe_hold_hi;

  MBIST u_mbist (
    .probe_state   (probe_bist_state),
    .probe_check   (probe_check),
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (),
    .bist_fail     (),
    .bist_clear    (bist_clear),
    .mem_bist_en   (mem_bist_en),
    .mem_bist_men  (mem_bist_men),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_din  (mem_bist_din),
    .macro_rdata   (rd_data)
  );

  WR_CTRL u_wr_ctrl (
    .probe_filling   (probe_filling),
    .probe_fill_bank (probe_fill_bank),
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
    .bist_clear      (bist_clear),
    .bist_busy       (bist_busy),
    .bank_wen        (bank_wen),
    .bank_waddr      (bank_waddr),
    .bank_wdata      (bank_wdata),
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
    .probe_running  (probe_running),
    .probe_bank      (probe_bank),
    .probe_issued_hi   (probe_issued_hi),
    .probe_fresh       (probe_fresh),
    .probe_stage_bank  (probe_stage_bank),
    .probe_stage_valid (probe_stage_valid),
    .probe_stage_ok    (probe_stage_ok),
    .probe_stage_need  (probe_stage_need),
    .probe_tag_valid   (probe_tag_valid),
    .probe_hold_hi     (probe_hold_hi),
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
    .issue_valid    (),
    .issue_first    (),
    .issue_pass     (),
    .issue_switch   (),
    .nx_valid       (),
    .nx_first       (),
    .nx_switch      (),
    .nx_slip        (),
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

  // Macro read ports
  // A functional read returns read_word, which both copies share because
  // they always present the same address. A macro that is not read keeps
  // its output, so a read that one copy alone makes stays visible.
  logic [3:0] mem_men;
  logic [3:0] mem_ren;

  for (genvar k = 0; k < 4; k++) begin : g_mem
    assign mem_men[k] = !bist_busy && (bank_wen[k / 2] || rd_en[k]);
    assign mem_ren[k] = rd_en[k] && !bank_wen[k / 2];

    always_ff @(posedge clk) begin
      if (mem_bist_en) begin
        if (mem_bist_men && mem_bist_ren) begin
          rd_dout[k] <= bist_word[k];
        end
      end else if (mem_men[k] && mem_ren[k]) begin
        rd_dout[k] <= read_word[k];
      end
    end
  end

  // Bank 1 high half
  // shared_out is set by a read that both copies make, which is a BIST read
  // or one that the unmutated enable asks for, and cleared by any other read
  // that either copy can make. shared_data and shared_hold follow it to the
  // read register and the hold.
  logic shared_out;
  logic shared_data;
  logic shared_hold;
  logic any_read;

  assign any_read = !mem_bist_en && !bist_busy && !bank_wen[1];

  always_ff @(posedge clk) begin
    if (mem_bist_en) begin
      if (mem_bist_men && mem_bist_ren) begin
        shared_out <= 1'b1;
      end
    end else if (any_read) begin
      shared_out <= probe_issued_hi;
    end
    shared_data <= shared_out;
    if (probe_fresh[2]) begin
      shared_hold <= !probe_stage_bank[2] || shared_data;
    end
  end

  assign probe_hi = {shared_out ? rd_dout[3] : 64'd0,
                     shared_data ? rd_data[3] : 64'd0,
                     shared_hold ? probe_hold_hi : 64'd0};

  // Compared outputs
  assign probe_read = {rd_en[2:0], rd_dout[2:0], rd_data[2:0]};
  assign probe_chip = chip_valid ? {chip_s1, chip_s0} : 32'd0;

  // hold_next[s] tells whether the hold that a pair behind stage s sees is
  // shared, stage 0 being the issue register and 3 the hold itself
  logic [3:0] hold_next;

  always_comb begin
    hold_next[3] = shared_hold;
    for (int s = 2; s >= 0; s--) begin
      hold_next[s] = probe_fresh[s] ? probe_stage_ok[s] : hold_next[s + 1];
    end
  end

  // Bank handover, BIST ownership, high-half pipeline
  always_comb begin
    if (rst_n) begin
      assert (!probe_running || bank_full[probe_bank]);
      assert (read_bank == (probe_bank ^ bank_release));
      assert (!bank_release || bank_full[read_bank]);
      assert (!probe_filling || !bank_full[probe_fill_bank]);
      assert (!bist_busy || (!probe_running && !probe_filling && bank_full == 2'b00));
      assert (probe_bist_state);
      assert (!probe_issued_hi || rd_en[3]);
      assert ((probe_stage_valid & ~probe_stage_ok) == 3'b000);
      assert (!probe_tag_valid || hold_next[0]);
      assert (probe_issued_hi == (probe_fresh[0] && probe_stage_bank[0] && probe_stage_ok[0]));
      assert (!probe_issued_hi || (!bank_wen[1] && !bist_busy && !mem_bist_en));
      assert (!(probe_fresh[1] && probe_stage_bank[1] && probe_stage_ok[1]) || shared_out);
      assert (!(probe_fresh[2] && probe_stage_bank[2] && probe_stage_ok[2]) || shared_data);
      assert (!probe_check[0] || shared_out);
      assert (!probe_check[1] || shared_data);
      for (int s = 0; s < 3; s++) begin
        assert (!(probe_stage_valid[s] && !probe_fresh[s] && probe_stage_need[s]) || hold_next[s + 1]);
      end
    end
  end

endmodule
