// ============================================================================
// demap.sv    QPSK soft demapper to 6-bit LLRs
// ============================================================================

module demap (
  input  logic        clk,
  input  logic        rst_n,

  // prompt dump, from corr_array
  input  logic        prompt_valid,
  input  logic        prompt_zero,
  input  logic        prompt_last,
  input  logic [17:0] prompt_i,
  input  logic [17:0] prompt_q,

  // burst settings
  input  logic [2:0]  dm_sf,
  input  logic [1:0]  dm_norm_shift,
  input  logic [3:0]  dm_llr_shift,

  // LLRs, to so_pack
  output logic        llr_valid,
  output logic [5:0]  llr_i,
  output logic [5:0]  llr_q,
  output logic        llr_last
);

  // --------------------------------------------------------------------------
  // Scaling
  // --------------------------------------------------------------------------

  // The two right shifts of y and of the LLR scale are done as one, which
  // gives the same floor.
  function automatic logic [5:0] soft_value(input logic signed [17:0] sum,
                                            input logic [2:0]         sf_code,
                                            input logic [4:0]         shift);
    logic signed [17:0] scaled;
    logic signed [7:0]  limited;
    logic signed [7:0]  value;
    scaled = sum >>> ({1'b0, sf_code} + 4'd5);
    if (scaled > 18'sd127) begin
      limited = 8'sd127;
    end else if (scaled < -18'sd127) begin
      limited = -8'sd127;
    end else begin
      limited = scaled[7:0];
    end
    value = limited >>> shift;
    if (value > 8'sd31) begin
      soft_value = 6'd31;
    end else if (value < -8'sd31) begin
      soft_value = 6'(-31);
    end else begin
      soft_value = value[5:0];
    end
  endfunction

  logic [4:0] shift;

  assign shift = 5'(dm_norm_shift) + 5'(dm_llr_shift);

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_last  <= 1'b0;
    end else begin
      llr_valid <= prompt_valid;
      llr_last  <= prompt_valid & prompt_last;
    end
  end

  always_ff @(posedge clk) begin
    if (prompt_valid) begin
      llr_i <= prompt_zero ? 6'd0 : soft_value(prompt_i, dm_sf, shift);
      llr_q <= prompt_zero ? 6'd0 : soft_value(prompt_q, dm_sf, shift);
    end
  end

endmodule
