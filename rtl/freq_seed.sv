// ============================================================================
// freq_seed.sv    Carrier frequency and phase seeds by CORDIC
// ============================================================================

module freq_seed #(
  parameter int N_LAGS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  // acquisition result
  input  logic               acq_done,
  input  logic [3:0]         acq_lag,
  input  logic [7:0]         acq_amplitude,
  input  logic [1:0]         acq_norm_shift,
  input  logic signed [7:0]  ref_i,
  input  logic signed [7:0]  ref_q,
  input  logic               prod_done,
  input  logic signed [25:0] prod_re,
  input  logic signed [25:0] prod_im,

  // burst context and pass control at the issue stage
  input  logic [2:0]         acq_sf,
  input  logic [23:0]        acq_freq,
  input  logic               issue_valid,
  input  logic               issue_first,
  input  logic               issue_pass,
  input  logic               issue_switch,

  // seeds
  output logic [23:0]        base_freq,
  output logic [15:0]        theta_seed,
  output logic signed [3:0]  align_shift,
  output logic               seed_ready,

  // demodulation context and status
  output logic [7:0]         dm_amplitude,
  output logic [1:0]         dm_norm_shift,
  output logic               status_valid,
  output logic [11:0]        status
);

  localparam int PROMPT = 2 * (N_LAGS / 4);

  // atan(2^-step) in units of 2^-16 cycle
  function automatic logic [15:0] arctangent(input logic [3:0] step);
    case (step)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Burst values latched at the decision
  // ---------------------------------------------------------------------------

  logic [2:0]  sf;
  logic [23:0] nominal;
  logic [23:0] shift_term;
  logic [3:0]  shift_size;
  logic [23:0] shift_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= acq_done && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (acq_done) begin
      sf            <= acq_sf;
      nominal       <= acq_freq;
      align_shift   <= 4'(PROMPT) - 4'(acq_lag);
      dm_amplitude  <= acq_amplitude;
      dm_norm_shift <= acq_norm_shift;
      status        <= {acq_amplitude, acq_lag};
    end
  end

  // alignment step times the nominal frequency, |step| <= 6
  assign shift_size = align_shift[3] ? 4'(-align_shift) : 4'(align_shift);
  assign shift_sum  = (shift_size[2] ? nominal << 2 : 24'd0)
                    + (shift_size[1] ? nominal << 1 : 24'd0)
                    + (shift_size[0] ? nominal : 24'd0);

  always_ff @(posedge clk) begin
    shift_term <= align_shift[3] ? -shift_sum : shift_sum;
  end

  // ---------------------------------------------------------------------------
  // Job sequence: phase reference first, then the product sum
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    WAIT_PRODUCTS,
    MEASURE,
    LOAD,
    ROTATE,
    ITERATE,
    FINISH
  } state_t;

  state_t             state;
  logic               job_freq;
  logic               products_ready;
  logic               start;
  logic [3:0]         count;
  logic signed [25:0] in_x;
  logic signed [25:0] in_y;
  logic signed [16:0] x;
  logic signed [16:0] y;
  logic signed [16:0] x_scaled;
  logic signed [16:0] y_scaled;
  logic [15:0]        angle;
  logic [15:0]        ref_angle;

  // The job operands are registered at the start, which keeps the select
  // and its fanout off the bit length and the normalization.
  always_ff @(posedge clk) begin
    if (start) begin
      in_x <= job_freq ? prod_re : 26'(ref_i);
      in_y <= job_freq ? prod_im : 26'(ref_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Normalization to 14 significant bits
  // ---------------------------------------------------------------------------

  logic [25:0]        magnitude_or;
  logic [4:0]         length;
  logic [4:0]         norm_length;
  logic signed [39:0] wide_x;
  logic signed [39:0] wide_y;
  logic signed [16:0] norm_x;
  logic signed [16:0] norm_y;

  always_comb begin
    logic [25:0] abs_x;
    logic [25:0] abs_y;
    abs_x        = in_x[25] ? -in_x : in_x;
    abs_y        = in_y[25] ? -in_y : in_y;
    magnitude_or = abs_x | abs_y;
    length       = '0;
    for (int b = 0; b < 26; b++) begin
      if (magnitude_or[b]) begin
        length = 5'(b + 1);
      end
    end

    // (in << 14) >>> length equals the left shift by 14 - length and floors
    // as the right shift by length - 14, so one shift serves both. It is
    // written as fixed stages because synthesis would otherwise share one
    // shifter with the vectoring step and put the state decode in its path.
    wide_x = {in_x, 14'd0};
    wide_y = {in_y, 14'd0};
    for (int b = 4; b >= 0; b--) begin
      if (norm_length[b]) begin
        wide_x = wide_x >>> (1 << b);
        wide_y = wide_y >>> (1 << b);
      end
    end
    norm_x = wide_x[16:0];
    norm_y = wide_y[16:0];
  end

  // ---------------------------------------------------------------------------
  // One vectoring step a cycle
  // ---------------------------------------------------------------------------

  logic signed [16:0] x_next;
  logic signed [16:0] y_next;
  logic [15:0]        angle_next;

  // x_scaled and y_scaled hold x and y shifted right by count. They are
  // shifted behind the previous step's sums, which keeps the step count and
  // its fanout out of the adder path. The sign of y_scaled equals that of y
  // and steers the x sum, to split the fanout of the direction.
  always_comb begin
    x_next     = y_scaled[16] ? x - y_scaled : x + y_scaled;
    y_next     = y[16] ? y + x_scaled : y - x_scaled;
    angle_next = y[16] ? angle - arctangent(count) : angle + arctangent(count);
  end

  // The bit length and the normalization shift take a cycle each, so a job
  // takes 17 cycles.
  assign start = (state == IDLE && acq_done)
              || (state == WAIT_PRODUCTS && (products_ready || prod_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      job_freq       <= 1'b0;
      products_ready <= 1'b0;
      count          <= '0;
    end else if (clear) begin
      state          <= IDLE;
      job_freq       <= 1'b0;
      products_ready <= 1'b0;
      count          <= '0;
    end else begin
      if (prod_done) begin
        products_ready <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= MEASURE;
          end
        end
        WAIT_PRODUCTS: begin
          if (start) begin
            products_ready <= 1'b0;
            state          <= MEASURE;
          end
        end
        MEASURE: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= ROTATE;
        end
        ROTATE: begin
          count <= '0;
          state <= ITERATE;
        end
        ITERATE: begin
          count <= count + 4'd1;
          if (count == 4'd13 && job_freq) begin
            state    <= FINISH;
            job_freq <= 1'b0;
          end else if (count == 4'd13) begin
            state    <= WAIT_PRODUCTS;
            job_freq <= 1'b1;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == MEASURE) begin
      norm_length <= length;
    end
    // The vectoring step is tested first so that its sums pass through one
    // multiplexer only.
    if (state == ITERATE) begin
      x        <= x_next;
      y        <= y_next;
      x_scaled <= (x_next >>> 1) >>> count;
      y_scaled <= (y_next >>> 1) >>> count;
      angle    <= angle_next;
      if (count == 4'd13 && !job_freq) begin
        ref_angle <= angle_next;
      end
    end else if (state == LOAD) begin
      x <= norm_x;
      y <= norm_y;
    end else if (state == ROTATE) begin
      if (x[16]) begin
        x        <= -x;
        y        <= -y;
        x_scaled <= -x;
        y_scaled <= -y;
        angle    <= 16'h8000;
      end else begin
        x_scaled <= x;
        y_scaled <= y;
        angle    <= 16'h0000;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Seeds
  // ---------------------------------------------------------------------------

  logic signed [23:0] freq_offset;
  logic [23:0]        phase_seed;

  assign freq_offset = 24'(signed'({angle, 8'd0}) >>> (5 + sf));
  assign phase_seed  = {ref_angle, 8'd0} - 24'h200000 + shift_term
                     - 24'(freq_offset <<< (4 + sf)) + 24'(freq_offset >>> 1);

  logic [23:0] seed_freq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_ready <= 1'b0;
    end else if (clear || (issue_valid && issue_first && !issue_pass)) begin
      seed_ready <= 1'b0;
    end else if (state == FINISH) begin
      seed_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      seed_freq  <= freq_offset;
      theta_seed <= phase_seed[23:8];
    end
  end

  // The base frequency changes two edges before the pair that uses it, because
  // the NCO registers base plus integral before its lookup cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_freq <= '0;
    end else if (issue_valid && issue_first && !issue_pass) begin
      base_freq <= acq_freq;
    end else if (issue_valid && issue_switch) begin
      base_freq <= nominal + seed_freq;
    end
  end

endmodule
