// ============================================================================
// nco.sv    Carrier NCO, two samples a cycle
// ============================================================================

module nco (
  input  logic        clk,
  input  logic        rst_n,

  // next pair, from rd_sched
  input  logic        nx_valid,
  input  logic        nx_first,
  input  logic [1:0]  nx_slip,

  // frequency and phase correction
  input  logic [23:0] base_freq,
  input  logic [23:0] freq_int,
  input  logic [15:0] theta,

  // sine and cosine of the unpacked pair
  output logic [7:0]  cos0,
  output logic [7:0]  sin0,
  output logic [7:0]  cos1,
  output logic [7:0]  sin1
);

  // --------------------------------------------------------------------------
  // Quarter-wave table
  // --------------------------------------------------------------------------

  // round(127 sin(2 pi (i + 0.5) / 1024)), i = 0 .. 255
  localparam logic [6:0] SINE [256] = '{
      0,   1,   2,   3,   4,   4,   5,   6,   7,   7,   8,   9,  10,  11,  11,  12,
     13,  14,  14,  15,  16,  17,  17,  18,  19,  20,  21,  21,  22,  23,  24,  24,
     25,  26,  27,  27,  28,  29,  30,  30,  31,  32,  33,  33,  34,  35,  36,  36,
     37,  38,  39,  39,  40,  41,  42,  42,  43,  44,  45,  45,  46,  47,  48,  48,
     49,  50,  50,  51,  52,  53,  53,  54,  55,  55,  56,  57,  57,  58,  59,  60,
     60,  61,  62,  62,  63,  64,  64,  65,  66,  66,  67,  68,  68,  69,  70,  70,
     71,  72,  72,  73,  73,  74,  75,  75,  76,  77,  77,  78,  78,  79,  80,  80,
     81,  81,  82,  83,  83,  84,  84,  85,  86,  86,  87,  87,  88,  88,  89,  90,
     90,  91,  91,  92,  92,  93,  93,  94,  94,  95,  95,  96,  96,  97,  97,  98,
     98,  99,  99, 100, 100, 101, 101, 102, 102, 103, 103, 104, 104, 105, 105, 105,
    106, 106, 107, 107, 108, 108, 108, 109, 109, 110, 110, 110, 111, 111, 111, 112,
    112, 113, 113, 113, 114, 114, 114, 115, 115, 115, 116, 116, 116, 117, 117, 117,
    117, 118, 118, 118, 119, 119, 119, 119, 120, 120, 120, 120, 121, 121, 121, 121,
    122, 122, 122, 122, 123, 123, 123, 123, 123, 123, 124, 124, 124, 124, 124, 124,
    125, 125, 125, 125, 125, 125, 125, 126, 126, 126, 126, 126, 126, 126, 126, 126,
    126, 126, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127
  };

  // {cos, sin} of a 10-bit phase
  function automatic logic [15:0] sine_cosine(input logic [9:0] address);
    logic [7:0] direct;
    logic [7:0] mirror;
    direct = {1'b0, SINE[address[7:0]]};
    mirror = {1'b0, SINE[~address[7:0]]};
    case (address[9:8])
      2'd0:    sine_cosine = {mirror, direct};
      2'd1:    sine_cosine = {-direct, mirror};
      2'd2:    sine_cosine = {-mirror, -direct};
      default: sine_cosine = {direct, -mirror};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------

  logic        cur_valid;
  logic [23:0] freq;
  logic [23:0] acc;
  logic [9:0]  acc1;
  logic        restart;
  logic [23:0] freq_next;
  logic [23:0] step;
  logic [23:0] acc_next;
  logic [23:0] acc1_next;

  assign restart   = !nx_valid || nx_first;
  assign freq_next = base_freq + (nx_first ? 24'd0 : freq_int);

  // slip +1 skips a sample and slip -1 repeats one
  always_comb begin
    case (nx_slip)
      2'b01:   step = freq + {freq[22:0], 1'b0};
      2'b11:   step = freq;
      default: step = {freq[22:0], 1'b0};
    endcase
  end

  assign acc_next  = restart ? 24'd0 : acc + step;
  assign acc1_next = acc_next + freq_next;

  // acc1 holds the address bits of sample 1, so that the lookup cycle only
  // adds theta.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      freq      <= '0;
      acc       <= '0;
      acc1      <= '0;
    end else begin
      cur_valid <= nx_valid;
      freq      <= freq_next;
      acc       <= acc_next;
      acc1      <= acc1_next[23:14];
    end
  end

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------

  logic [9:0] address0;
  logic [9:0] address1;

  assign address0 = acc[23:14] + theta[15:6];
  assign address1 = acc1 + theta[15:6];

  always_ff @(posedge clk) begin
    if (cur_valid) begin
      {cos0, sin0} <= sine_cosine(address0);
      {cos1, sin1} <= sine_cosine(address1);
    end
  end

endmodule
