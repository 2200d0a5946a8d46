// ============================================================================
// rd_sched.sv    Pass scheduler, bank reads and chip unpacking
// ============================================================================

module rd_sched #(
  parameter int N_LAGS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,

  // banks
  input  logic [1:0]          bank_full,
  output logic                bank_release,
  input  logic [1:0][10:0]    bank_seed,
  input  logic [1:0][2:0]     bank_sf,
  input  logic [1:0][11:0]    bank_len,
  input  logic [1:0][23:0]    bank_freq,
  input  logic [1:0][3:0]     bank_costas_kp,
  input  logic [1:0][3:0]     bank_costas_ki,
  input  logic [1:0][3:0]     bank_dll_gain,
  input  logic [1:0][3:0]     bank_llr_shift,

  // macro read ports and read registers, macro 2b is the low half of bank b
  output logic [3:0]          rd_en,
  output logic [3:0][8:0]     rd_addr,
  input  logic [3:0][63:0]    rd_dout,
  output logic [3:0][63:0]    rd_data,

  // alignment
  input  logic signed [3:0]   align_shift,
  input  logic                seed_ready,
  input  logic                slip_valid,
  input  logic                slip_dir,

  // issue stage, three edges before the unpack
  output logic                issue_valid,
  output logic                issue_first,
  output logic                issue_pass,
  output logic                issue_switch,

  // next-pair stage, two edges before the unpack
  output logic                nx_valid,
  output logic                nx_first,
  output logic                nx_switch,
  output logic [1:0]          nx_slip,

  // unpack register
  output logic                chip_valid,
  output logic                chip_first,
  output logic                chip_pass,
  output logic [11:0]         chip_pair,
  output logic [15:0]         chip_s0,
  output logic [15:0]         chip_s1,

  // burst context
  output logic [10:0]         acq_seed,
  output logic [2:0]          acq_sf,
  output logic [23:0]         acq_freq,
  output logic [10:0]         dm_seed,
  output logic [2:0]          dm_sf,
  output logic [11:0]         dm_len,
  output logic [3:0]          dm_kp,
  output logic [3:0]          dm_ki,
  output logic [3:0]          dm_dll_gain,
  output logic [3:0]          dm_llr_shift
);

  localparam int PROMPT = 2 * (N_LAGS / 4);

  localparam logic ACQ   = 1'b0;
  localparam logic DEMOD = 1'b1;

  // ---------------------------------------------------------------------------
  // Pass scheduler
  // ---------------------------------------------------------------------------

  logic        running;
  logic        pass;
  logic        bank;
  logic [11:0] pair;
  logic        pair_zero;
  logic [11:0] pair_count;
  logic        at_last;
  logic        start_acq;
  logic        other_full;

  assign at_last    = running && pair == pair_count;
  assign other_full = bank_full[!bank];

  // A new burst starts when idle with its bank full, or straight after the
  // last pair of the previous demodulation pass.
  always_comb begin
    if (!running) begin
      start_acq = bank_full[bank];
    end else begin
      start_acq = at_last && pass == DEMOD && other_full;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      pass         <= ACQ;
      bank         <= 1'b0;
      pair         <= '0;
      bank_release <= 1'b0;
    end else if (clear) begin
      running      <= 1'b0;
      pass         <= ACQ;
      bank         <= 1'b0;
      pair         <= '0;
      bank_release <= 1'b0;
    end else begin
      bank_release <= at_last && pass == DEMOD;
      if (start_acq) begin
        running <= 1'b1;
        pass    <= ACQ;
        bank    <= running ? !bank : bank;
        pair    <= '0;
      end else if (at_last && pass == ACQ) begin
        pass <= DEMOD;
        pair <= '0;
      end else if (at_last) begin
        running <= 1'b0;
        bank    <= !bank;
        pair    <= '0;
      end else if (running) begin
        pair <= pair + 12'd1;
      end
    end
  end

  // Registered pair == 0. The pair only counts up while running and short of
  // the last pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_zero <= 1'b1;
    end else begin
      pair_zero <= clear || !running || at_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Burst context
  // ---------------------------------------------------------------------------

  logic               load_bank;
  logic [2:0]         next_sf;
  logic [11:0]        next_len;
  logic signed [13:0] room;
  logic [7:0]         symbol_mask;
  logic [11:0]        switch_ahead;

  assign load_bank = running ? !bank : bank;
  assign next_sf   = bank_sf[bank];
  assign next_len  = bank_len[bank];

  // Pass length, symbol mask and switch pair follow pass and dm_sf exactly,
  // but come from registers to keep them off the read path. room is the
  // sample limit of the pass (1,024 or 2*dm_len) less 2*pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 12'd511;
      room       <= 14'sd1024;
    end else if (clear || start_acq) begin
      pair_count <= 12'd511;
      room       <= 14'sd1024;
    end else if (at_last && pass == ACQ) begin
      pair_count <= next_len - 12'd1;
      room       <= {1'b0, next_len, 1'b0};
    end else if (at_last) begin
      room <= {1'b0, dm_len, 1'b0};
    end else if (running) begin
      room <= room - 14'sd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_mask  <= 8'd15;
      switch_ahead <= 12'd63 - 12'(PROMPT / 2);
    end else if (at_last && pass == ACQ) begin
      symbol_mask  <= 8'((16 << next_sf) - 1);
      switch_ahead <= ((next_sf < 3'd2) ? 12'd64 : (12'd16 << next_sf)) - 12'(PROMPT / 2 + 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_seed     <= '0;
      acq_sf       <= '0;
      acq_freq     <= '0;
      dm_seed      <= '0;
      dm_sf        <= '0;
      dm_len       <= '0;
      dm_kp        <= '0;
      dm_ki        <= '0;
      dm_dll_gain  <= '0;
      dm_llr_shift <= '0;
    end else begin
      if (start_acq) begin
        acq_seed <= bank_seed[load_bank];
        acq_sf   <= bank_sf[load_bank];
        acq_freq <= bank_freq[load_bank];
      end
      if (at_last && pass == ACQ) begin
        dm_seed      <= bank_seed[bank];
        dm_sf        <= next_sf;
        dm_len       <= next_len;
        dm_kp        <= bank_costas_kp[bank];
        dm_ki        <= bank_costas_ki[bank];
        dm_dll_gain  <= bank_dll_gain[bank];
        dm_llr_shift <= bank_llr_shift[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment: zero until the switch, then the decision and the slips
  // ---------------------------------------------------------------------------

  logic              at_switch;
  logic              at_reread;
  logic              slip_sign;
  logic              slip_now;
  logic signed [5:0] align;
  logic signed [5:0] align_next;
  logic [1:0]        slip_code;

  // The switch and the slip are registered a pair ahead, because they select
  // the alignment at the head of the read address path. A slip from the DLL
  // reaches the issue stage two edges after slip_valid, which is the pair
  // twelve after the symbol's last pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_switch <= 1'b0;
      slip_now  <= 1'b0;
      slip_sign <= 1'b0;
    end else if (clear) begin
      at_switch <= 1'b0;
      slip_now  <= 1'b0;
    end else begin
      at_switch <= running && !at_last && pass == DEMOD && pair == switch_ahead;
      slip_now  <= running && !at_last && pass == DEMOD && slip_valid;
      if (slip_valid) begin
        slip_sign <= slip_dir;
      end
    end
  end

  // pair + PROMPT/2 + 1 is a multiple of SF
  assign at_reread = running && pass == DEMOD
                  && ((pair[7:0] ^ 8'(-(PROMPT / 2 + 1))) & symbol_mask) == 8'd0;

  always_comb begin
    align_next = align;
    slip_code  = 2'b00;
    if (pair_zero) begin
      align_next = '0;
    end
    if (at_switch) begin
      align_next = 6'(align_shift);
    end else if (slip_now) begin
      align_next = slip_sign ? align - 6'sd1 : align + 6'sd1;
      slip_code  = slip_sign ? 2'b11 : 2'b01;
    end
  end

  // The seeds must be ready three edges before the switch pair is unpacked.
  always_ff @(posedge clk) begin
    if (rst_n && at_switch) begin
      assert (seed_ready) else $error("rd_sched: switch before the seeds are ready");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align <= '0;
    end else if (clear) begin
      align <= '0;
    end else if (running) begin
      align <= align_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Samples of the pair and the halves to read
  // ---------------------------------------------------------------------------

  logic signed [7:0]  near_start;
  logic signed [7:0]  near_end;
  logic signed [7:0]  align_wide;
  logic signed [13:0] sample0;
  logic signed [13:0] sample1;
  logic               inside0;
  logic               inside1;
  logic               need_lo;
  logic               need_hi;
  logic [8:0]         word0;
  logic [8:0]         word1;
  logic [8:0]         word_lo;
  logic [8:0]         word_hi;
  logic [8:0]         tag_lo;
  logic [8:0]         tag_hi;
  logic               tag_lo_valid;
  logic               tag_hi_valid;
  logic               read_lo;
  logic               read_hi;

  // The samples lie inside the burst when 0 <= 2*pair + align < limit. The
  // alignment is within +-32, so 2*pair and room are clipped to 8 bits and
  // the tests do not wait for the address adders.
  always_comb begin
    if (pair[11:4] != '0) begin
      near_start = 8'sd32;
    end else begin
      near_start = 8'({pair[3:0], 1'b0});
    end
    if (!room[13] && room[12:6] != '0) begin
      near_end = 8'sd64;
    end else if (room[13] && room[12:6] != '1) begin
      near_end = -8'sd64;
    end else begin
      near_end = room[7:0];
    end
  end

  assign align_wide = 8'(align_next);
  assign sample0    = 14'({pair, 1'b0}) + 14'(align_next);
  assign sample1    = 14'({pair, 1'b1}) + 14'(align_next);
  assign inside0    = near_start + align_wide >= 8'sd0 && align_wide < near_end;
  assign inside1    = near_start + align_wide >= -8'sd1 && align_wide + 8'sd1 < near_end;
  assign word0      = sample0[11:3];
  assign word1      = sample1[11:3];

  always_comb begin
    need_lo = (inside0 && !sample0[2]) || (inside1 && !sample1[2]);
    need_hi = (inside0 && sample0[2]) || (inside1 && sample1[2]);
    word_lo = sample0[2] ? word1 : word0;
    word_hi = (inside0 && sample0[2]) ? word0 : word1;
  end

  // The word that holds a prompt symbol's last sample is read again, so the
  // read register captures it in the cycle before the chip is unpacked.
  // A high half that is needed always lies in word0, so its tag is compared
  // with word0 and not with word_hi, which waits for inside0.
  assign read_lo = running && need_lo
                && (pair_zero || !tag_lo_valid || tag_lo != word_lo || at_reread);
  assign read_hi = running && need_hi
                && (pair_zero || !tag_hi_valid || tag_hi != word0 || at_reread);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_lo_valid <= 1'b0;
      tag_hi_valid <= 1'b0;
    end else if (clear) begin
      tag_lo_valid <= 1'b0;
      tag_hi_valid <= 1'b0;
    end else if (running && pair_zero) begin
      tag_lo_valid <= read_lo;
      tag_hi_valid <= read_hi;
    end else begin
      tag_lo_valid <= tag_lo_valid || read_lo;
      tag_hi_valid <= tag_hi_valid || read_hi;
    end
  end

  // A half that is needed but not read already holds its word, so the tags
  // are written without waiting for the compare.
  always_ff @(posedge clk) begin
    if (running && need_lo) begin
      tag_lo <= word_lo;
    end
    if (running && need_hi) begin
      tag_hi <= word0;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------

  logic        s2_bank;
  logic [11:0] s2_pair;
  logic [1:0]  s2_slip;
  logic [2:0]  s2_select;
  logic [1:0]  s2_fresh;
  logic [1:0]  s2_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_first  <= 1'b0;
      issue_pass   <= ACQ;
      issue_switch <= 1'b0;
      rd_en        <= '0;
    end else if (clear) begin
      issue_valid  <= 1'b0;
      issue_first  <= 1'b0;
      issue_switch <= 1'b0;
      rd_en        <= '0;
    end else begin
      issue_valid  <= running;
      issue_first  <= running && pair_zero;
      issue_pass   <= pass;
      issue_switch <= at_switch;
      rd_en        <= {read_hi && bank, read_lo && bank, read_hi && !bank, read_lo && !bank};
    end
  end

  always_ff @(posedge clk) begin
    rd_addr   <= {word_hi, word_lo, word_hi, word_lo};
    s2_bank   <= bank;
    s2_pair   <= pair;
    s2_slip   <= slip_code;
    s2_select <= sample0[2:0];
    s2_fresh  <= {read_hi, read_lo};
    s2_inside <= {inside1, inside0};
  end

  // ---------------------------------------------------------------------------
  // Macro access and read registers
  // ---------------------------------------------------------------------------

  logic        s1_bank;
  logic [11:0] s1_pair;
  logic [2:0]  s1_select;
  logic [1:0]  s1_fresh;
  logic [1:0]  s1_inside;
  logic        s1_pass;
  logic        s0_valid;
  logic        s0_first;
  logic        s0_pass;
  logic        s0_bank;
  logic [11:0] s0_pair;
  logic [2:0]  s0_select;
  logic [1:0]  s0_fresh;
  logic [1:0]  s0_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nx_valid  <= 1'b0;
      nx_first  <= 1'b0;
      nx_switch <= 1'b0;
      nx_slip   <= '0;
      s0_valid  <= 1'b0;
      s0_first  <= 1'b0;
    end else if (clear) begin
      nx_valid  <= 1'b0;
      nx_first  <= 1'b0;
      nx_switch <= 1'b0;
      nx_slip   <= '0;
      s0_valid  <= 1'b0;
      s0_first  <= 1'b0;
    end else begin
      nx_valid  <= issue_valid;
      nx_first  <= issue_first;
      nx_switch <= issue_switch;
      nx_slip   <= s2_slip;
      s0_valid  <= nx_valid;
      s0_first  <= nx_first;
    end
  end

  always_ff @(posedge clk) begin
    s1_pass   <= issue_pass;
    s1_bank   <= s2_bank;
    s1_pair   <= s2_pair;
    s1_select <= s2_select;
    s1_fresh  <= s2_fresh;
    s1_inside <= s2_inside;
    s0_pass   <= s1_pass;
    s0_bank   <= s1_bank;
    s0_pair   <= s1_pair;
    s0_select <= s1_select;
    s0_fresh  <= s1_fresh;
    s0_inside <= s1_inside;
  end

  // The read registers take the macro outputs at every edge with no logic in
  // front, as the macro clock-to-output leaves no room for any.
  always_ff @(posedge clk) begin
    rd_data <= rd_dout;
  end

  // ---------------------------------------------------------------------------
  // Chip unpack
  // ---------------------------------------------------------------------------

  logic [63:0]  hold_lo;
  logic [63:0]  hold_hi;
  logic [63:0]  word_lo_now;
  logic [63:0]  word_hi_now;
  logic [127:0] word_now;
  logic [2:0]   select_b;
  logic [15:0]  sample_a;
  logic [15:0]  sample_b;

  assign word_lo_now = s0_fresh[0] ? rd_data[{s0_bank, 1'b0}] : hold_lo;
  assign word_hi_now = s0_fresh[1] ? rd_data[{s0_bank, 1'b1}] : hold_hi;
  assign word_now    = {word_hi_now, word_lo_now};
  assign select_b    = s0_select + 3'd1;
  assign sample_a    = word_now[16 * s0_select +: 16];
  assign sample_b    = word_now[16 * select_b +: 16];

  always_ff @(posedge clk) begin
    if (s0_fresh[0]) begin
      hold_lo <= rd_data[{s0_bank, 1'b0}];
    end
    if (s0_fresh[1]) begin
      hold_hi <= rd_data[{s0_bank, 1'b1}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_first <= 1'b0;
    end else if (clear) begin
      chip_valid <= 1'b0;
      chip_first <= 1'b0;
    end else begin
      chip_valid <= s0_valid;
      chip_first <= s0_first;
    end
  end

  always_ff @(posedge clk) begin
    chip_pass <= s0_pass;
    chip_pair <= s0_pair;
    chip_s0   <= s0_inside[0] ? sample_a : 16'd0;
    chip_s1   <= s0_inside[1] ? sample_b : 16'd0;
  end

endmodule
