// ============================================================================
// dll.sv    Early-late code tracking loop
// ============================================================================

module dll (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        nx_first,

  // early and late dumps, from corr_array
  input  logic        el_valid,
  input  logic        el_loop,
  input  logic [17:0] early_i,
  input  logic [17:0] early_q,
  input  logic [17:0] late_i,
  input  logic [17:0] late_q,

  // burst settings
  input  logic [2:0]  dm_sf,
  input  logic [3:0]  dm_dll_gain,
  input  logic [7:0]  dm_amplitude,

  // half-chip slip, to rd_sched
  output logic        slip_valid,
  output logic        slip_dir
);

  // --------------------------------------------------------------------------
  // Symbol magnitude
  // --------------------------------------------------------------------------

  // |sat(sum >>> (log2 SF + 1), 127)|, with the saturation taken from the
  // upper bits so that only the low seven bits are negated
  function automatic logic [6:0] magnitude(input logic signed [17:0] sum,
                                           input logic [2:0]         sf_code);
    logic signed [17:0] scaled;
    scaled = (sum >>> 5) >>> sf_code;
    if (!scaled[17]) begin
      magnitude = (scaled[16:7] != '0) ? 7'd127 : scaled[6:0];
    end else if (scaled[16:7] != '1 || scaled[6:0] == '0) begin
      magnitude = 7'd127;
    end else begin
      magnitude = 7'(-scaled[6:0]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Discriminator
  // --------------------------------------------------------------------------

  // The magnitudes and the early and late sums take a cycle of their own.
  // rd_sched delays the slip one edge less to keep the slip at pair j + 12.
  logic [2:0]        track_sf;
  logic [7:0]        early_sum;
  logic [7:0]        late_sum;
  logic              sum_valid;
  logic signed [9:0] disc;
  logic              disc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_sf   <= '0;
      sum_valid  <= 1'b0;
      disc_valid <= 1'b0;
    end else begin
      track_sf   <= dm_sf;
      sum_valid  <= el_valid & el_loop;
      disc_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    early_sum <= 8'(magnitude(early_i, track_sf)) + 8'(magnitude(early_q, track_sf));
    late_sum  <= 8'(magnitude(late_i, track_sf)) + 8'(magnitude(late_q, track_sf));
    disc      <= $signed({2'd0, early_sum}) - $signed({2'd0, late_sum});
  end

  // --------------------------------------------------------------------------
  // Accumulator and slip decision
  // --------------------------------------------------------------------------

  logic signed [10:0] acc;
  logic signed [10:0] acc_next;
  logic signed [10:0] threshold;
  logic               repeat_sample;
  logic               skip_sample;

  assign acc_next      = acc + (11'(disc) >>> dm_dll_gain);
  assign threshold     = $signed({3'd0, dm_amplitude});
  assign repeat_sample = acc_next > threshold;
  assign skip_sample   = acc_next < -threshold;

  // A positive sum means that the early arm is the stronger one, and a sample
  // is then repeated (slip -1). Either slip clears the accumulator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc        <= '0;
      slip_valid <= 1'b0;
      slip_dir   <= 1'b0;
    end else begin
      slip_valid <= 1'b0;
      if (nx_first) begin
        acc <= '0;
      end else if (disc_valid) begin
        slip_valid <= repeat_sample | skip_sample;
        slip_dir   <= repeat_sample;
        if (repeat_sample || skip_sample) begin
          acc <= '0;
        end else begin
          acc <= acc_next;
        end
      end
    end
  end

endmodule
