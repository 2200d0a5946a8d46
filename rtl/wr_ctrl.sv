// ============================================================================
// wr_ctrl.sv    Burst write into the two banks, bank state
// ============================================================================

module wr_ctrl (
  input  logic              clk,
  input  logic              rst_n,

  // partition pins
  input  logic              wr_valid,
  input  logic              wr_start,
  input  logic [127:0]      wr_data,
  input  logic [10:0]       bd_seed,
  input  logic [2:0]        bd_sf,
  input  logic [11:0]       bd_len,
  input  logic [23:0]       bd_freq,
  input  logic [3:0]        cfg_costas_kp,
  input  logic [3:0]        cfg_costas_ki,
  input  logic [3:0]        cfg_dll_gain,
  input  logic [3:0]        cfg_llr_shift,
  output logic              bank_free,

  // memory BIST
  input  logic              bist_clear,
  input  logic              bist_busy,

  // bank write port
  output logic [1:0]        bank_wen,
  output logic [8:0]        bank_waddr,
  output logic [127:0]      bank_wdata,

  // read scheduler
  output logic [1:0]        bank_full,
  output logic              read_bank,
  input  logic              bank_release,
  output logic [1:0][10:0]  bank_seed,
  output logic [1:0][2:0]   bank_sf,
  output logic [1:0][11:0]  bank_len,
  output logic [1:0][23:0]  bank_freq,
  output logic [1:0][3:0]   bank_costas_kp,
  output logic [1:0][3:0]   bank_costas_ki,
  output logic [1:0][3:0]   bank_dll_gain,
  output logic [1:0][3:0]   bank_llr_shift
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic         valid_q;
  logic         start_q;
  logic [127:0] data_q;
  logic [10:0]  seed_q;
  logic [2:0]   sf_q;
  logic [11:0]  len_q;
  logic [23:0]  freq_q;
  logic [3:0]   costas_kp_q;
  logic [3:0]   costas_ki_q;
  logic [3:0]   dll_gain_q;
  logic [3:0]   llr_shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= wr_valid;
      start_q <= wr_start;
    end
  end

  always_ff @(posedge clk) begin
    data_q      <= wr_data;
    seed_q      <= bd_seed;
    sf_q        <= bd_sf;
    len_q       <= bd_len;
    freq_q      <= bd_freq;
    costas_kp_q <= cfg_costas_kp;
    costas_ki_q <= cfg_costas_ki;
    dll_gain_q  <= cfg_dll_gain;
    llr_shift_q <= cfg_llr_shift;
  end

  // --------------------------------------------------------------------------
  // Word acceptance
  // --------------------------------------------------------------------------

  logic       filling_q;
  logic       fill_bank_q;
  logic [9:0] word_q;
  logic [9:0] last_word_q;
  logic       bist_hold;
  logic       accept_start;
  logic       accept_word;
  logic       write;
  logic       burst_end;

  assign bist_hold    = bist_clear | bist_busy;
  assign accept_start = valid_q & start_q & ~filling_q & ~bank_full[fill_bank_q] & ~bist_hold;
  assign accept_word  = valid_q & ~start_q & filling_q & ~bist_hold;
  assign write        = accept_start | accept_word;

  // A one-word burst ends on its start word
  assign burst_end = accept_start ? (bdm_pkg::burst_words(len_q) == 10'd1)
                                  : (accept_word & (word_q == last_word_q));

  // A burst longer than a bank wraps onto its own first words.
  assign bank_wen[0] = write & ~fill_bank_q;
  assign bank_wen[1] = write & fill_bank_q;
  assign bank_waddr  = word_q[8:0];
  assign bank_wdata  = data_q;

  // --------------------------------------------------------------------------
  // Fill state and write address
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling_q   <= 1'b0;
      fill_bank_q <= 1'b0;
      word_q      <= '0;
    end else if (bist_clear) begin
      filling_q   <= 1'b0;
      fill_bank_q <= 1'b0;
      word_q      <= '0;
    end else if (burst_end) begin
      filling_q   <= 1'b0;
      fill_bank_q <= ~fill_bank_q;
      word_q      <= '0;
    end else if (write) begin
      filling_q   <= 1'b1;
      word_q      <= word_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_start) begin
      last_word_q <= bdm_pkg::burst_words(len_q) - 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stored descriptor and settings per bank
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (accept_start && fill_bank_q == b) begin
        bank_seed[b]      <= seed_q;
        bank_sf[b]        <= bdm_pkg::demod_sf(sf_q);
        bank_len[b]       <= bdm_pkg::demod_len(len_q);
        bank_freq[b]      <= freq_q;
        bank_costas_kp[b] <= costas_kp_q;
        bank_costas_ki[b] <= costas_ki_q;
        bank_dll_gain[b]  <= dll_gain_q;
        bank_llr_shift[b] <= llr_shift_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Full flags, release and bank_free
  // --------------------------------------------------------------------------

  logic release_ok;

  assign release_ok = bank_release & bank_full[read_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= '0;
      read_bank <= 1'b0;
      bank_free <= 1'b0;
    end else if (bist_clear) begin
      bank_full <= '0;
      read_bank <= 1'b0;
      bank_free <= 1'b0;
    end else begin
      if (burst_end) begin
        bank_full[fill_bank_q] <= 1'b1;
      end
      if (release_ok) begin
        bank_full[read_bank] <= 1'b0;
        read_bank            <= ~read_bank;
      end
      bank_free <= release_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The top sends a word only into a started burst with a free bank.
  always @(posedge clk) begin
    if (rst_n && valid_q && !bist_hold) begin
      assert (write)
        else $error("wr_ctrl: word ignored (start %0b, filling %0b, full %b)",
                    start_q, filling_q, bank_full);
    end
    if (rst_n && bank_release && !bist_hold) begin
      assert (bank_full[read_bank])
        else $error("wr_ctrl: release of bank %0d, which is not full", read_bank);
    end
  end

endmodule
