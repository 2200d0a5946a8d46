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

  // round(127 sin(2 pi (i + 0.5) / 1024)) in bits 8i+7:8i, entry 255 first
  localparam logic [2047:0] SINE = {
    8'd127, 8'd127, 8'd127, 8'd127, 8'd127, 8'd127, 8'd127, 8'd127, 8'd127, 8'd127, 8'd127, 8'd127, 8'd127, 8'd127, 8'd126, 8'd126,
    8'd126, 8'd126, 8'd126, 8'd126, 8'd126, 8'd126, 8'd126, 8'd126, 8'd126, 8'd125, 8'd125, 8'd125, 8'd125, 8'd125, 8'd125, 8'd125,
    8'd124, 8'd124, 8'd124, 8'd124, 8'd124, 8'd124, 8'd123, 8'd123, 8'd123, 8'd123, 8'd123, 8'd123, 8'd122, 8'd122, 8'd122, 8'd122,
    8'd121, 8'd121, 8'd121, 8'd121, 8'd120, 8'd120, 8'd120, 8'd120, 8'd119, 8'd119, 8'd119, 8'd119, 8'd118, 8'd118, 8'd118, 8'd117,
    8'd117, 8'd117, 8'd117, 8'd116, 8'd116, 8'd116, 8'd115, 8'd115, 8'd115, 8'd114, 8'd114, 8'd114, 8'd113, 8'd113, 8'd113, 8'd112,
    8'd112, 8'd111, 8'd111, 8'd111, 8'd110, 8'd110, 8'd110, 8'd109, 8'd109, 8'd108, 8'd108, 8'd108, 8'd107, 8'd107, 8'd106, 8'd106,
    8'd105, 8'd105, 8'd105, 8'd104, 8'd104, 8'd103, 8'd103, 8'd102, 8'd102, 8'd101, 8'd101, 8'd100, 8'd100, 8'd99, 8'd99, 8'd98,
    8'd98, 8'd97, 8'd97, 8'd96, 8'd96, 8'd95, 8'd95, 8'd94, 8'd94, 8'd93, 8'd93, 8'd92, 8'd92, 8'd91, 8'd91, 8'd90,
    8'd90, 8'd89, 8'd88, 8'd88, 8'd87, 8'd87, 8'd86, 8'd86, 8'd85, 8'd84, 8'd84, 8'd83, 8'd83, 8'd82, 8'd81, 8'd81,
    8'd80, 8'd80, 8'd79, 8'd78, 8'd78, 8'd77, 8'd77, 8'd76, 8'd75, 8'd75, 8'd74, 8'd73, 8'd73, 8'd72, 8'd72, 8'd71,
    8'd70, 8'd70, 8'd69, 8'd68, 8'd68, 8'd67, 8'd66, 8'd66, 8'd65, 8'd64, 8'd64, 8'd63, 8'd62, 8'd62, 8'd61, 8'd60,
    8'd60, 8'd59, 8'd58, 8'd57, 8'd57, 8'd56, 8'd55, 8'd55, 8'd54, 8'd53, 8'd53, 8'd52, 8'd51, 8'd50, 8'd50, 8'd49,
    8'd48, 8'd48, 8'd47, 8'd46, 8'd45, 8'd45, 8'd44, 8'd43, 8'd42, 8'd42, 8'd41, 8'd40, 8'd39, 8'd39, 8'd38, 8'd37,
    8'd36, 8'd36, 8'd35, 8'd34, 8'd33, 8'd33, 8'd32, 8'd31, 8'd30, 8'd30, 8'd29, 8'd28, 8'd27, 8'd27, 8'd26, 8'd25,
    8'd24, 8'd24, 8'd23, 8'd22, 8'd21, 8'd21, 8'd20, 8'd19, 8'd18, 8'd17, 8'd17, 8'd16, 8'd15, 8'd14, 8'd14, 8'd13,
    8'd12, 8'd11, 8'd11, 8'd10, 8'd9, 8'd8, 8'd7, 8'd7, 8'd6, 8'd5, 8'd4, 8'd4, 8'd3, 8'd2, 8'd1, 8'd0
  };

  // {cos, sin} of a 10-bit phase
  function automatic logic [15:0] sine_cosine(input logic [9:0] address);
    logic [7:0] direct;
    logic [7:0] mirror;
    direct = SINE[{address[7:0], 3'b000} +: 8];
    mirror = SINE[{~address[7:0], 3'b000} +: 8];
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
