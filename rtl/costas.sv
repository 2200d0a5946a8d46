// ============================================================================
// costas.sv    Costas discriminator and carrier loop filter
// ============================================================================

module costas (
  input  logic        clk,
  input  logic        rst_n,

  // pass control, from rd_sched
  input  logic        nx_first,
  input  logic        nx_switch,
  input  logic [15:0] theta_seed,

  // prompt dump, from corr_array
  input  logic        prompt_valid,
  input  logic        prompt_loop,
  input  logic        prompt_pilot,
  input  logic [17:0] prompt_i,
  input  logic [17:0] prompt_q,

  // burst settings
  input  logic [2:0]  dm_sf,
  input  logic [1:0]  dm_norm_shift,
  input  logic [3:0]  dm_kp,
  input  logic [3:0]  dm_ki,

  // NCO correction
  output logic [15:0] theta,
  output logic [23:0] freq_int
);

  // --------------------------------------------------------------------------
  // Symbol normalization
  // --------------------------------------------------------------------------

  function automatic logic signed [7:0] normalize(input logic signed [17:0] sum,
                                                  input logic [2:0]         sf_code,
                                                  input logic [1:0]         norm_shift);
    logic signed [17:0] scaled;
    logic signed [7:0]  limited;
    scaled = (sum >>> 5) >>> sf_code;
    if (scaled > 18'sd127) begin
      limited = 8'sd127;
    end else if (scaled < -18'sd127) begin
      limited = -8'sd127;
    end else begin
      limited = scaled[7:0];
    end
    normalize = limited >>> norm_shift;
  endfunction

  // --------------------------------------------------------------------------
  // Discriminator
  // --------------------------------------------------------------------------

  // Local copies of the pass settings, which are static through a
  // demodulation pass, with the integral shift summed in advance
  logic [2:0]        loop_sf;
  logic [4:0]        freq_shift;
  logic signed [7:0] y_i;
  logic signed [7:0] y_q;
  logic signed [8:0] term_i;
  logic signed [8:0] term_q;
  logic signed [8:0] err;
  logic              err_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_sf    <= '0;
      freq_shift <= '0;
    end else begin
      loop_sf    <= dm_sf;
      freq_shift <= 5'(dm_ki) + 5'(dm_sf);
    end
  end

  assign y_i = normalize(prompt_i, loop_sf, dm_norm_shift);
  assign y_q = normalize(prompt_q, loop_sf, dm_norm_shift);

  // Pilots are 1+j, so their error is y_q - y_i. Data symbols are decided
  // on the sign of the raw sums, which is the sign of y with sgn(0) = +1.
  always_comb begin
    if (prompt_pilot) begin
      term_q = 9'(y_q);
      term_i = -9'(y_i);
    end else begin
      term_q = prompt_i[17] ? -9'(y_q) : 9'(y_q);
      term_i = prompt_q[17] ? 9'(y_i) : -9'(y_i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= prompt_valid & prompt_loop;
    end
  end

  always_ff @(posedge clk) begin
    err <= term_q + term_i;
  end

  // --------------------------------------------------------------------------
  // Loop filter
  // --------------------------------------------------------------------------

  logic signed [17:0] theta_scaled;
  logic signed [20:0] freq_scaled;

  // (err << 17) >>> (ki + log2 SF + 1) is formed as (err << 12) >>> (ki + sf
  // code), which floors the same.
  assign theta_scaled = $signed({err, 9'd0}) >>> dm_kp;
  assign freq_scaled  = $signed({err, 12'd0}) >>> freq_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta    <= '0;
      freq_int <= '0;
    end else if (nx_first) begin
      theta    <= '0;
      freq_int <= '0;
    end else if (nx_switch) begin
      theta    <= theta_seed;
    end else if (err_valid) begin
      theta    <= theta + theta_scaled[15:0];
      freq_int <= freq_int + 24'(freq_scaled);
    end
  end

endmodule
