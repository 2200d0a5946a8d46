// ============================================================================
// derot.sv    Derotator, two complex multipliers
// ============================================================================

module derot (
  input  logic        clk,
  input  logic        rst_n,

  // unpacked pair, {Q, I}
  input  logic        chip_valid,
  input  logic [15:0] chip_s0,
  input  logic [15:0] chip_s1,

  // NCO
  input  logic [7:0]  cos0,
  input  logic [7:0]  sin0,
  input  logic [7:0]  cos1,
  input  logic [7:0]  sin1,

  // derotated pair
  output logic        dr_valid,
  output logic [8:0]  dr_i0,
  output logic [8:0]  dr_q0,
  output logic [8:0]  dr_i1,
  output logic [8:0]  dr_q1
);

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic               prod_valid;
  logic signed [15:0] i_cos0;
  logic signed [15:0] q_sin0;
  logic signed [15:0] q_cos0;
  logic signed [15:0] i_sin0;
  logic signed [15:0] i_cos1;
  logic signed [15:0] q_sin1;
  logic signed [15:0] q_cos1;
  logic signed [15:0] i_sin1;

  always_ff @(posedge clk) begin
    i_cos0 <= $signed(chip_s0[7:0]) * $signed(cos0);
    q_sin0 <= $signed(chip_s0[15:8]) * $signed(sin0);
    q_cos0 <= $signed(chip_s0[15:8]) * $signed(cos0);
    i_sin0 <= $signed(chip_s0[7:0]) * $signed(sin0);
    i_cos1 <= $signed(chip_s1[7:0]) * $signed(cos1);
    q_sin1 <= $signed(chip_s1[15:8]) * $signed(sin1);
    q_cos1 <= $signed(chip_s1[15:8]) * $signed(cos1);
    i_sin1 <= $signed(chip_s1[7:0]) * $signed(sin1);
  end

  // --------------------------------------------------------------------------
  // Sum and round
  // --------------------------------------------------------------------------

  logic signed [16:0] sum_i0;
  logic signed [16:0] sum_q0;
  logic signed [16:0] sum_i1;
  logic signed [16:0] sum_q1;

  assign sum_i0 = i_cos0 + q_sin0 + 17'sd64;
  assign sum_q0 = q_cos0 - i_sin0 + 17'sd64;
  assign sum_i1 = i_cos1 + q_sin1 + 17'sd64;
  assign sum_q1 = q_cos1 - i_sin1 + 17'sd64;

  // |cos| + |sin| <= 180 keeps every result within -182 .. 182, so bit 16
  // is a sign copy and is dropped.
  always_ff @(posedge clk) begin
    dr_i0 <= sum_i0[15:7];
    dr_q0 <= sum_q0[15:7];
    dr_i1 <= sum_i1[15:7];
    dr_q1 <= sum_q1[15:7];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      dr_valid   <= 1'b0;
    end else begin
      prod_valid <= chip_valid;
      dr_valid   <= prod_valid;
    end
  end

endmodule
