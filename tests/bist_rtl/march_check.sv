// ============================================================================
// march_check.sv    March C- order at every macro's BIST port
// ============================================================================

// Each access of a run must be the next one of March C-, a read or a write
// but never both, with w1 writing the complement of the w0 background. The
// two elements that may run either way take their direction from their
// first address. A run reports its first wrong access, and a complete run
// reports its access count when the port is handed back. The port is read
// only once its enable has been seen low, since the registers start at
// random values ahead of the reset.
module march_check #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input logic                 clk,
  input logic                 enable,
  input logic                 men,
  input logic                 wen,
  input logic                 ren,
  input logic [ADDR_BITS-1:0] addr,
  input logic [DATA_BITS-1:0] din
);

  localparam int WORDS = 1 << ADDR_BITS;

  int                   step;
  bit                   idle_seen;
  bit                   running;
  bit                   wrong;
  bit                   down_first;
  bit                   down_last;
  logic [DATA_BITS-1:0] background;

  function automatic void report(input string why);
    if (!wrong)
      $display("MARCH FAIL %m access %0d %s (at %0t)", step, why, $time);
    wrong = 1'b1;
  endfunction

  always @(posedge clk) begin
    int    element;
    int    index;
    int    address;
    logic  write;
    logic  ones;
    string kind;

    if (enable !== 1'b1) begin
      if (running && !wrong && step == 10 * WORDS)
        $display("MARCH DONE %m %0d accesses", step);
      else if (running && !wrong)
        $display("MARCH CUT %m after %0d accesses", step);
      idle_seen = 1'b1;
      running = 1'b0;
      wrong   = 1'b0;
      step    = 0;
    end else if (idle_seen && men === 1'b1) begin
      running = 1'b1;
      if (step >= 10 * WORDS)
        report("after the last access of the run");

      // Element, address index and operation of this step
      if (step < WORDS) begin
        element = 0;
        index   = step;
        write   = 1'b1;
      end else if (step < 9 * WORDS) begin
        element = 1 + (step - WORDS) / (2 * WORDS);
        index   = ((step - WORDS) % (2 * WORDS)) / 2;
        write   = ((step - WORDS) % 2) == 1;
      end else begin
        element = 5;
        index   = step - 9 * WORDS;
        write   = 1'b0;
      end
      ones = write ? (element == 1 || element == 3) : (element == 2 || element == 4);
      kind = write ? "write" : "read";

      if (element == 0 && index == 0)
        down_first = (addr == ADDR_BITS'(WORDS - 1));
      if (element == 5 && index == 0)
        down_last = (addr == ADDR_BITS'(WORDS - 1));
      if (element == 3 || element == 4 || (element == 0 && down_first) || (element == 5 && down_last))
        address = WORDS - 1 - index;
      else
        address = index;

      // Checks
      if (wen !== write || ren !== !write)
        report($sformatf("has write and read enables %b%b, element %0d expects a %0s",
                         wen, ren, element, kind));
      if (addr !== ADDR_BITS'(address))
        report($sformatf("at address %0d, element %0d expects %0d", addr, element, address));
      if (write) begin
        if (element == 0 && index == 0)
          background = din;
        if (din !== (ones ? ~background : background))
          report($sformatf("writes %h, element %0d expects the %0s of background %h",
                           din, element, ones ? "complement" : "copy", background));
      end
      step++;
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist march_check #(.ADDR_BITS(9), .DATA_BITS(64)) u_march_check (
  .clk(A_BIST_CLK), .enable(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
  .addr(A_BIST_ADDR), .din(A_BIST_DIN));

bind RM_IHPSG13_1P_256x64_c2_bm_bist march_check #(.ADDR_BITS(8), .DATA_BITS(64)) u_march_check (
  .clk(A_BIST_CLK), .enable(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
  .addr(A_BIST_ADDR), .din(A_BIST_DIN));

bind RM_IHPSG13_1P_512x32_c2_bm_bist march_check #(.ADDR_BITS(9), .DATA_BITS(32)) u_march_check (
  .clk(A_BIST_CLK), .enable(A_BIST_EN), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN),
  .addr(A_BIST_ADDR), .din(A_BIST_DIN));
