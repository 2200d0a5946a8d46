// ============================================================================
// bdm_pkg.sv    Shared constants of the burst demodulator
// ============================================================================

package bdm_pkg;

  // Descriptor fields
  localparam int DESC_SEED_LSB = 0;
  localparam int DESC_SEED_W   = 11;
  localparam int DESC_SF_LSB   = 11;
  localparam int DESC_SF_W     = 3;
  localparam int DESC_LEN_LSB  = 14;
  localparam int DESC_LEN_W    = 12;
  localparam int DESC_FREQ_LSB = 26;
  localparam int DESC_FREQ_W   = 24;

  // Spreading-factor codes
  localparam logic [2:0] SF_16  = 3'd0;
  localparam logic [2:0] SF_32  = 3'd1;
  localparam logic [2:0] SF_64  = 3'd2;
  localparam logic [2:0] SF_128 = 3'd3;
  localparam logic [2:0] SF_256 = 3'd4;

  // Unsupported descriptors
  // A burst with an unsupported code or length is demodulated as the nearest
  // supported one, so that its passes, pilots and soft-output count keep the
  // timing of a supported burst and the bursts after it are not disturbed.
  localparam logic [11:0] LEN_MIN = 12'd768;
  localparam logic [11:0] LEN_MAX = 12'd2048;

  function automatic logic [2:0] demod_sf(input logic [2:0] sf);
    return (sf > SF_256) ? SF_256 : sf;
  endfunction

  function automatic logic [11:0] demod_len(input logic [11:0] len);
    if (len < LEN_MIN)
      return LEN_MIN;
    if (len > LEN_MAX)
      return LEN_MAX;
    return {len[11:8], 8'd0};
  endfunction

  // Words of a burst as the channelizer sends them, at least the start word
  function automatic logic [9:0] burst_words(input logic [11:0] len);
    return (len[11:2] == 10'd0) ? 10'd1 : len[11:2];
  endfunction

  // Ring register map
  localparam logic [6:0] RING_ID          = 7'h00;
  localparam logic [6:0] RING_CONTROL     = 7'h01;
  localparam logic [6:0] RING_BIST_STATUS = 7'h02;
  localparam logic [6:0] RING_BIST_FAIL0  = 7'h03;
  localparam logic [6:0] RING_BIST_FAIL1  = 7'h04;
  localparam logic [6:0] RING_BIST_FAIL2  = 7'h05;
  localparam logic [6:0] RING_REVISION    = 7'h06;
  localparam logic [6:0] RING_LOOP_GAIN   = 7'h08;
  localparam logic [6:0] RING_TRACK_GAIN  = 7'h09;

  localparam logic [7:0] RING_ID_VALUE = 8'hBD;

  localparam logic [7:0] RING_REVISION_VALUE = 8'h01;

  // Acquisition marker: a burst whose pilot amplitude lies below
  // ACQ_THRESHOLD reports the lag code ACQ_LOST_LAG in its status. The
  // threshold is a power of two, so the compare reduces to bits 7:6.
  localparam logic [7:0] ACQ_THRESHOLD = 8'd64;
  localparam logic [3:0] ACQ_LOST_LAG  = 4'hF;

  // Loop settings after a ring reset
  localparam logic [3:0] COSTAS_KP_DEFAULT = 4'd2;
  localparam logic [3:0] COSTAS_KI_DEFAULT = 4'd6;
  localparam logic [3:0] DLL_GAIN_DEFAULT  = 4'd3;
  localparam logic [3:0] LLR_SHIFT_DEFAULT = 4'd0;

  // Soft-output buffer
  localparam int SLOT_WORDS = 64;
  localparam int N_SLOTS    = 8;

  // Macro numbering in the BIST result
  localparam int N_MACROS       = 18;
  localparam int MACRO_DESC     = 16;
  localparam int MACRO_SOBUF    = 17;

endpackage
