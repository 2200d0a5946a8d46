// ============================================================================
// code_gen.sv    Gold code window for the correlator lags
// ============================================================================

module code_gen #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step,
  input  logic             first,
  input  logic [10:0]      seed,
  output logic [WIDTH-1:0] window,
  output logic [WIDTH-2:0] change
);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // The state of a Fibonacci register is its next eleven output chips, so the
  // window of chips m .. m+WIDTH-1 is read straight from the two states.
  logic [10:0] state1;
  logic [10:0] state2;
  logic [10:0] start1;
  logic [10:0] start2;
  logic [10:0] next1;
  logic [10:0] next2;
  logic [10:0] chips;

  assign start1 = first ? 11'h7FF : state1;
  assign start2 = first ? seed : state2;

  // x^11 + x^2 + 1 and x^11 + x^8 + x^5 + x^2 + 1
  assign next1 = {start1[0] ^ start1[2], start1[10:1]};
  assign next2 = {start2[0] ^ start2[2] ^ start2[5] ^ start2[8], start2[10:1]};
  assign chips = start1 ^ start2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state1 <= 11'h7FF;
      state2 <= '0;
      window <= '0;
      change <= '0;
    end else if (step) begin
      state1 <= next1;
      state2 <= next2;
      window <= chips[WIDTH-1:0];
      change <= chips[WIDTH-2:0] ^ chips[WIDTH-1:1];
    end
  end

endmodule
