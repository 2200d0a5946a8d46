// ============================================================================
// corr_array.sv    Half-chip correlator lags and lag decision
// ============================================================================

module corr_array #(
  parameter int N_LAGS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,

  // pair control at the unpack register
  input  logic               chip_valid,
  input  logic               chip_first,
  input  logic               chip_pass,
  input  logic [11:0]        chip_pair,

  // derotator output
  input  logic               dr_valid,
  input  logic signed [8:0]  dr_i0,
  input  logic signed [8:0]  dr_q0,
  input  logic signed [8:0]  dr_i1,
  input  logic signed [8:0]  dr_q1,

  // burst context
  input  logic [10:0]        acq_seed,
  input  logic [2:0]         acq_sf,
  input  logic [10:0]        dm_seed,
  input  logic [2:0]         dm_sf,
  input  logic [11:0]        dm_len,

  // prompt symbol
  output logic               prompt_valid,
  output logic               prompt_loop,
  output logic               prompt_pilot,
  output logic               prompt_zero,
  output logic               prompt_last,
  output logic signed [17:0] prompt_i,
  output logic signed [17:0] prompt_q,

  // early and late symbols
  output logic               el_valid,
  output logic               el_loop,
  output logic signed [17:0] early_i,
  output logic signed [17:0] early_q,
  output logic signed [17:0] late_i,
  output logic signed [17:0] late_q,

  // acquisition result
  output logic               acq_done,
  output logic [3:0]         acq_lag,
  output logic [7:0]         acq_amplitude,
  output logic [1:0]         acq_norm_shift,
  output logic signed [7:0]  ref_i,
  output logic signed [7:0]  ref_q,
  output logic               prod_done,
  output logic signed [25:0] prod_re,
  output logic signed [25:0] prod_im
);

  localparam int HALF   = N_LAGS / 2;
  localparam int PROMPT = 2 * (N_LAGS / 4);
  localparam int WIDTH  = HALF + 1;

  localparam logic ACQ   = 1'b0;
  localparam logic DEMOD = 1'b1;

  // ---------------------------------------------------------------------------
  // Normalized symbol: sum >> (log2 SF + 1), saturated to +-127
  // ---------------------------------------------------------------------------

  function automatic logic signed [7:0] normalize(input logic signed [17:0] total,
                                                  input logic [2:0] sf);
    logic signed [17:0] shifted;
    shifted = (total >>> 5) >>> sf;
    if (shifted > 18'sd127) begin
      return 8'sd127;
    end else if (shifted < -18'sd127) begin
      return -8'sd127;
    end else begin
      return shifted[7:0];
    end
  endfunction

  function automatic logic [7:0] magnitude(input logic signed [7:0] value);
    return value[7] ? 8'(-value) : 8'(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Control pipeline to the derotator output
  // ---------------------------------------------------------------------------

  logic        c2_valid;
  logic        c2_first;
  logic        c2_pass;
  logic [11:0] c2_pair;
  logic        c3_valid;
  logic        c3_first;
  logic        c3_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else if (clear) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c2_valid <= chip_valid;
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_first <= chip_first;
    c2_pass  <= chip_pass;
    c2_pair  <= chip_pair;
    c3_first <= c2_first;
    c3_pass  <= c2_pass;
  end

  // ---------------------------------------------------------------------------
  // Symbol ends, decided one cycle ahead of the accumulators
  // ---------------------------------------------------------------------------

  logic [2:0]            sf;
  logic [7:0]            sf_mask;
  logic [11:0]           chip [HALF];
  logic [HALF-1:0]       ends;
  logic                  any_end;
  logic [3:0]            end_k;
  logic [11:0]           end_symbol;
  logic [2:0]            n_switch;
  logic [5:0]            n_pilots;
  logic [8:0]            n_last;

  assign sf       = c2_pass ? dm_sf : acq_sf;
  assign sf_mask  = 8'((16 << sf) - 1);
  assign n_switch = (dm_sf < 3'd2) ? 3'(4 >> dm_sf) : 3'd1;
  assign n_pilots = 6'(32 >> dm_sf);
  assign n_last   = 9'((dm_len >> (4'd4 + 4'(dm_sf))) - 12'd1);

  always_comb begin
    any_end    = 1'b0;
    end_k      = '0;
    end_symbol = '0;
    for (int k = 0; k < HALF; k++) begin
      chip[k] = c2_pair + 12'(k);
      ends[k] = (chip[k][7:0] & sf_mask) == sf_mask;
      if (ends[k]) begin
        any_end    = 1'b1;
        end_k      = 4'(k);
        end_symbol = chip[k] >> (4 + sf);
      end
    end
  end

  logic [HALF-1:0] dump;
  logic            c3_end;
  logic            c3_dump;
  logic [3:0]      c3_k;
  logic [8:0]      c3_symbol;
  logic            c3_pilot;
  logic            c3_zero;
  logic            c3_loop;
  logic            c3_last;

  always_ff @(posedge clk) begin
    c3_end    <= c2_pair == (c2_pass ? 12'(dm_len - 12'd1) : 12'd511);
    dump      <= ends;
    c3_dump   <= any_end;
    c3_k      <= end_k;
    c3_symbol <= end_symbol[8:0];
    c3_pilot  <= end_symbol < 12'(n_pilots);
    c3_zero   <= end_symbol < 12'(n_switch);
    c3_loop   <= end_symbol >= 12'(n_switch) && end_symbol < 12'(n_last);
    c3_last   <= end_symbol == 12'(n_last);
  end

  // ---------------------------------------------------------------------------
  // Code window, aligned with the derotator output
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] window;
  logic [WIDTH-2:0] change;

  code_gen #(
    .WIDTH (WIDTH)
  ) u_code_gen (
    .clk    (clk),
    .rst_n  (rst_n),
    .step   (c2_valid),
    .first  (c2_first),
    .seed   (c2_pass ? dm_seed : acq_seed),
    .window (window),
    .change (change)
  );

  // ---------------------------------------------------------------------------
  // Lag accumulators
  // ---------------------------------------------------------------------------

  logic signed [9:0]  pair_sum_i;
  logic signed [9:0]  pair_sum_q;
  logic signed [9:0]  pair_diff_i;
  logic signed [9:0]  pair_diff_q;

  assign pair_sum_i  = dr_i0 + dr_i1;
  assign pair_sum_q  = dr_q0 + dr_q1;
  assign pair_diff_i = dr_i0 - dr_i1;
  assign pair_diff_q = dr_q0 - dr_q1;

  logic                      gclk;
  logic signed [17:0]        acc_i   [N_LAGS];
  logic signed [17:0]        acc_q   [N_LAGS];
  logic signed [17:0]        total_i [N_LAGS];
  logic signed [17:0]        total_q [N_LAGS];
  logic signed [17:0]        next_i  [N_LAGS];
  logic signed [17:0]        next_q  [N_LAGS];

  // The accumulators change only with a derotated pair, so they are gated off
  // between passes. The gate is also open in reset, so that the accumulators
  // are cleared at a clock edge even when the reset was low from power-up and
  // never fell, as in a simulation that starts from a random state.
  cg_cell u_cg_lags (
    .clk     (clk),
    .enable  (c3_valid || clear || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  for (genvar lag = 0; lag < N_LAGS; lag++) begin : g_lag
    localparam int K   = lag / 2;
    localparam int ODD = lag % 2;

    logic               g0;
    logic               g1;
    logic signed [9:0]  operand_i;
    logic signed [9:0]  operand_q;
    logic signed [9:0]  carry_i;
    logic signed [9:0]  carry_q;

    assign g0 = window[K];
    assign g1 = window[K + ODD];

    // chip bit 1 stands for -1
    always_comb begin
      if (ODD == 1 && dump[K]) begin
        operand_i = 10'(dr_i0);
        operand_q = 10'(dr_q0);
      end else if (ODD == 0 || !change[K]) begin
        operand_i = pair_sum_i;
        operand_q = pair_sum_q;
      end else begin
        operand_i = pair_diff_i;
        operand_q = pair_diff_q;
      end
      carry_i = g1 ? -10'(dr_i1) : 10'(dr_i1);
      carry_q = g1 ? -10'(dr_q1) : 10'(dr_q1);
    end

    assign total_i[lag] = g0 ? acc_i[lag] - 18'(operand_i) : acc_i[lag] + 18'(operand_i);
    assign total_q[lag] = g0 ? acc_q[lag] - 18'(operand_q) : acc_q[lag] + 18'(operand_q);

    // Every pass ends with the accumulators cleared, so its first pair needs
    // no clear of its own in the adder path.
    always_comb begin
      if (clear || c3_end) begin
        next_i[lag] = '0;
        next_q[lag] = '0;
      end else if (!dump[K]) begin
        next_i[lag] = total_i[lag];
        next_q[lag] = total_q[lag];
      end else if (ODD == 1) begin
        next_i[lag] = 18'(carry_i);
        next_q[lag] = 18'(carry_q);
      end else begin
        next_i[lag] = '0;
        next_q[lag] = '0;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        acc_i[lag] <= '0;
        acc_q[lag] <= '0;
      end else begin
        acc_i[lag] <= next_i[lag];
        acc_q[lag] <= next_q[lag];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dump register: the one lag pair that closes a symbol in this cycle
  // ---------------------------------------------------------------------------

  logic signed [17:0]  sel_even_i;
  logic signed [17:0]  sel_even_q;
  logic signed [17:0]  sel_odd_i;
  logic signed [17:0]  sel_odd_q;

  always_comb begin
    sel_even_i = '0;
    sel_even_q = '0;
    sel_odd_i  = '0;
    sel_odd_q  = '0;
    for (int k = 0; k < HALF; k++) begin
      if (dump[k]) begin
        sel_even_i = total_i[2 * k];
        sel_even_q = total_q[2 * k];
        sel_odd_i  = total_i[2 * k + 1];
        sel_odd_q  = total_q[2 * k + 1];
      end
    end
  end

  logic               dump_valid;
  logic               dump_pass;
  logic [3:0]         dump_k;
  logic [8:0]         dump_symbol;
  logic               dump_loop;
  logic               dump_pilot;
  logic               dump_zero;
  logic               dump_last;
  logic signed [17:0] dump_even_i;
  logic signed [17:0] dump_even_q;
  logic signed [17:0] dump_odd_i;
  logic signed [17:0] dump_odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= c3_valid && c3_dump && !clear;
    end
  end

  always_ff @(posedge gclk) begin
    dump_pass   <= c3_pass;
    dump_k      <= c3_k;
    dump_symbol <= c3_symbol;
    dump_pilot  <= c3_pilot;
    dump_zero   <= c3_zero;
    dump_loop   <= c3_loop;
    dump_last   <= c3_last;
    dump_even_i <= sel_even_i;
    dump_even_q <= sel_even_q;
    dump_odd_i  <= sel_odd_i;
    dump_odd_q  <= sel_odd_q;
  end

  // ---------------------------------------------------------------------------
  // Prompt, early and late
  // ---------------------------------------------------------------------------

  logic demod_dump;

  assign demod_dump = dump_valid && dump_pass == DEMOD;

  assign prompt_valid = demod_dump && dump_k == 4'(PROMPT / 2);
  assign prompt_loop  = dump_loop;
  assign prompt_pilot = dump_pilot;
  assign prompt_zero  = dump_zero;
  assign prompt_last  = dump_last;
  assign prompt_i     = dump_even_i;
  assign prompt_q     = dump_even_q;

  assign el_valid = demod_dump && dump_k == 4'(PROMPT / 2 - 1);
  assign el_loop  = dump_loop;
  assign late_i   = dump_odd_i;
  assign late_q   = dump_odd_q;

  always_ff @(posedge clk) begin
    if (prompt_valid) begin
      early_i <= dump_odd_i;
      early_q <= dump_odd_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Normalized pilot symbols
  // ---------------------------------------------------------------------------

  // The normalizers take a local copy of acq_sf, which is static through a
  // pass, to keep its fanout off the shift and saturation path.
  logic [2:0]        norm_sf;
  logic              acq_dump;
  logic              acq_start;
  logic [2:0]        acq_switch;
  logic              last_pilot;
  logic              hat_valid;
  logic [3:0]        hat_k;
  logic              hat_later;
  logic              hat_switch;
  logic              hat_last;
  logic signed [7:0] hat_even_i;
  logic signed [7:0] hat_even_q;
  logic signed [7:0] hat_odd_i;
  logic signed [7:0] hat_odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_sf <= '0;
    end else begin
      norm_sf <= acq_sf;
    end
  end

  assign acq_dump   = dump_valid && dump_pass == ACQ;
  assign acq_start  = c3_valid && c3_first && c3_pass == ACQ;
  assign acq_switch = (norm_sf < 3'd2) ? 3'(4 >> norm_sf) : 3'd1;

  // The last pilot dump of an acquisition pass is lag pair 0 closing symbol
  // 512/SF - 1.
  assign last_pilot = acq_dump && dump_k == 4'd0 && dump_symbol == 9'((32 >> norm_sf) - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hat_valid <= 1'b0;
    end else begin
      hat_valid <= acq_dump && !clear;
    end
  end

  always_ff @(posedge clk) begin
    hat_k      <= dump_k;
    hat_later  <= dump_symbol != 9'd0;
    hat_switch <= dump_symbol == 9'(acq_switch);
    hat_last   <= last_pilot;
    hat_even_i <= normalize(dump_even_i, norm_sf);
    hat_even_q <= normalize(dump_even_q, norm_sf);
    hat_odd_i  <= normalize(dump_odd_i, norm_sf);
    hat_odd_q  <= normalize(dump_odd_q, norm_sf);
  end

  // ---------------------------------------------------------------------------
  // Pilot energy, symbols for the products and the phase reference
  // ---------------------------------------------------------------------------

  logic [12:0]               energy   [N_LAGS];
  logic signed [7:0]         cur_i    [N_LAGS];
  logic signed [7:0]         cur_q    [N_LAGS];
  logic signed [7:0]         prev_i   [N_LAGS];
  logic signed [7:0]         prev_q   [N_LAGS];
  logic signed [7:0]         stored_i [N_LAGS];
  logic signed [7:0]         stored_q [N_LAGS];
  logic [N_LAGS-1:0]         pending;
  logic [N_LAGS-1:0]         taken;

  for (genvar lag = 0; lag < N_LAGS; lag++) begin : g_pilot
    localparam int K = lag / 2;

    logic signed [7:0] hat_i;
    logic signed [7:0] hat_q;
    logic              mine;

    assign hat_i = (lag % 2 == 1) ? hat_odd_i : hat_even_i;
    assign hat_q = (lag % 2 == 1) ? hat_odd_q : hat_even_q;
    assign mine  = hat_valid && hat_k == 4'(K);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        energy[lag]  <= '0;
        pending[lag] <= 1'b0;
      end else if (clear || acq_start) begin
        energy[lag]  <= '0;
        pending[lag] <= 1'b0;
      end else if (mine) begin
        energy[lag]  <= energy[lag] + 13'(magnitude(hat_i)) + 13'(magnitude(hat_q));
        pending[lag] <= hat_later;
      end else if (taken[lag]) begin
        pending[lag] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (mine) begin
        cur_i[lag]  <= hat_i;
        cur_q[lag]  <= hat_q;
        prev_i[lag] <= cur_i[lag];
        prev_q[lag] <= cur_q[lag];
        if (hat_switch) begin
          stored_i[lag] <= hat_i;
          stored_q[lag] <= hat_q;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pilot products, one lag a cycle through one complex multiplier
  // ---------------------------------------------------------------------------

  logic [3:0]                pick;
  logic                      pick_valid;
  logic                      op_valid;
  logic signed [7:0]         op_cur_i;
  logic signed [7:0]         op_cur_q;
  logic signed [7:0]         op_prev_i;
  logic signed [7:0]         op_prev_q;
  logic                      mul_valid;
  logic signed [15:0]        mul_ii;
  logic signed [15:0]        mul_qq;
  logic signed [15:0]        mul_qi;
  logic signed [15:0]        mul_iq;

  always_comb begin
    pick       = '0;
    pick_valid = 1'b0;
    taken      = '0;
    for (int lag = N_LAGS - 1; lag >= 0; lag--) begin
      if (pending[lag]) begin
        pick       = 4'(lag);
        pick_valid = 1'b1;
      end
    end
    if (pick_valid) begin
      taken[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid  <= 1'b0;
      mul_valid <= 1'b0;
    end else if (clear) begin
      op_valid  <= 1'b0;
      mul_valid <= 1'b0;
    end else begin
      op_valid  <= pick_valid;
      mul_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_cur_i  <= cur_i[pick];
    op_cur_q  <= cur_q[pick];
    op_prev_i <= prev_i[pick];
    op_prev_q <= prev_q[pick];
    mul_ii    <= op_cur_i * op_prev_i;
    mul_qq    <= op_cur_q * op_prev_q;
    mul_qi    <= op_cur_q * op_prev_i;
    mul_iq    <= op_cur_i * op_prev_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_re <= '0;
      prod_im <= '0;
    end else if (clear || acq_start) begin
      prod_re <= '0;
      prod_im <= '0;
    end else if (mul_valid) begin
      prod_re <= prod_re + 26'(mul_ii) + 26'(mul_qq);
      prod_im <= prod_im + 26'(mul_qi) - 26'(mul_iq);
    end
  end

  // ---------------------------------------------------------------------------
  // End of the preamble
  // ---------------------------------------------------------------------------

  // The energies are final one edge after the last pilot's normalized sums.
  logic energy_final;
  logic prod_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_final <= 1'b0;
      prod_armed   <= 1'b0;
      prod_done    <= 1'b0;
    end else if (clear) begin
      energy_final <= 1'b0;
      prod_armed   <= 1'b0;
      prod_done    <= 1'b0;
    end else begin
      energy_final <= hat_valid && hat_last;
      prod_done    <= 1'b0;
      if (hat_valid && hat_last) begin
        prod_armed <= 1'b1;
      end else if (prod_armed && !energy_final && pending == '0 && !op_valid && !mul_valid) begin
        prod_armed <= 1'b0;
        prod_done  <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lag decision: first lag of highest energy, two tree levels a cycle
  // ---------------------------------------------------------------------------

  localparam int TREE = 16;

  logic [12:0] level1_value [TREE / 2];
  logic [3:0]  level1_index [TREE / 2];
  logic [12:0] level2_value [TREE / 4];
  logic [3:0]  level2_index [TREE / 4];
  logic [12:0] stage_value  [TREE / 4];
  logic [3:0]  stage_index  [TREE / 4];
  logic [12:0] level3_value [TREE / 8];
  logic [3:0]  level3_index [TREE / 8];
  logic [3:0]  best_index;
  logic [12:0] best_value;
  logic        tree_valid;
  logic        best_valid;

  always_comb begin
    for (int i = 0; i < TREE / 2; i++) begin
      logic [12:0] low;
      logic [12:0] high;
      low  = (2 * i < N_LAGS) ? energy[2 * i] : '0;
      high = (2 * i + 1 < N_LAGS) ? energy[2 * i + 1] : '0;
      level1_value[i] = (high > low) ? high : low;
      level1_index[i] = (high > low) ? 4'(2 * i + 1) : 4'(2 * i);
    end
    for (int i = 0; i < TREE / 4; i++) begin
      level2_value[i] = (level1_value[2 * i + 1] > level1_value[2 * i]) ?
                        level1_value[2 * i + 1] : level1_value[2 * i];
      level2_index[i] = (level1_value[2 * i + 1] > level1_value[2 * i]) ?
                        level1_index[2 * i + 1] : level1_index[2 * i];
    end
    for (int i = 0; i < TREE / 8; i++) begin
      level3_value[i] = (stage_value[2 * i + 1] > stage_value[2 * i]) ?
                        stage_value[2 * i + 1] : stage_value[2 * i];
      level3_index[i] = (stage_value[2 * i + 1] > stage_value[2 * i]) ?
                        stage_index[2 * i + 1] : stage_index[2 * i];
    end
  end

  always_ff @(posedge clk) begin
    if (energy_final) begin
      for (int i = 0; i < TREE / 4; i++) begin
        stage_value[i] <= level2_value[i];
        stage_index[i] <= level2_index[i];
      end
    end
    if (tree_valid) begin
      best_value <= (level3_value[1] > level3_value[0]) ? level3_value[1] : level3_value[0];
      best_index <= (level3_value[1] > level3_value[0]) ? level3_index[1] : level3_index[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Amplitude, normalization shift and phase reference of the chosen lag
  // ---------------------------------------------------------------------------

  logic [7:0] amplitude;
  logic [1:0] norm_shift;

  assign amplitude = 8'(best_value >> (5 - norm_sf));

  always_comb begin
    if (amplitude[7]) begin
      norm_shift = 2'd2;
    end else if (amplitude[6]) begin
      norm_shift = 2'd1;
    end else begin
      norm_shift = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
      best_valid <= 1'b0;
      acq_done   <= 1'b0;
    end else if (clear) begin
      tree_valid <= 1'b0;
      best_valid <= 1'b0;
      acq_done   <= 1'b0;
    end else begin
      tree_valid <= energy_final;
      best_valid <= tree_valid;
      acq_done   <= best_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid) begin
      acq_lag        <= best_index;
      acq_amplitude  <= amplitude;
      acq_norm_shift <= norm_shift;
      ref_i          <= stored_i[best_index];
      ref_q          <= stored_q[best_index];
    end
  end

endmodule
