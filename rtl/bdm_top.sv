// ============================================================================
// bdm_top.sv    Burst demodulator top level
// ============================================================================

module bdm_top (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // channelizer
  input  logic [127:0] ch_data,
  input  logic         ch_valid,
  input  logic         ch_start,
  input  logic [7:0]   ch_tag,
  output logic         ch_credit,

  // decoder link
  output logic [31:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  input  logic         dec_ready,

  // descriptor port
  input  logic         desc_valid,
  input  logic [7:0]   desc_addr,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,

  // register ring
  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_valid,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_valid,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic rst_core_n;
  logic rst_retimed_n;

  rst_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // Edge-aligned copy for the macro request registers, which have no reset.
  rst_sync_assert u_rst_retime (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_retimed_n)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [3:0]  cfg_costas_kp;
  logic [3:0]  cfg_costas_ki;
  logic [3:0]  cfg_dll_gain;
  logic [3:0]  cfg_llr_shift;
  logic        bist_request;
  logic        bist_busy;
  logic        bist_done;
  logic [17:0] bist_fail;

  ring_node u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_valid (ring_rx_valid),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_valid (ring_tx_valid),
    .cfg_costas_kp (cfg_costas_kp),
    .cfg_costas_ki (cfg_costas_ki),
    .cfg_dll_gain  (cfg_dll_gain),
    .cfg_llr_shift (cfg_llr_shift),
    .bist_request  (bist_request),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic        bist_hold;
  logic        bist_active;
  logic        bist_end;
  logic        top_idle;
  logic        part_bist_start;
  logic [3:0]  part_bist_busy;
  logic [3:0]  part_bist_done;
  logic [15:0] part_bist_fail;

  logic        desc_bist_en;
  logic        desc_bist_men;
  logic        desc_bist_wen;
  logic        desc_bist_ren;
  logic [7:0]  desc_bist_addr;
  logic [63:0] desc_bist_din;
  logic [63:0] desc_word;
  logic [63:0] desc_macro_dout;

  logic        sobuf_bist_en;
  logic        sobuf_bist_men;
  logic        sobuf_bist_wen;
  logic        sobuf_bist_ren;
  logic [8:0]  sobuf_bist_addr;
  logic [31:0] sobuf_bist_din;
  logic [31:0] sobuf_word;
  logic [31:0] sobuf_macro_dout;

  mbist_top u_mbist (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .bist_request    (bist_request),
    .bist_hold       (bist_hold),
    .dec_idle        (top_idle),
    .bist_active     (bist_active),
    .part_bist_start (part_bist_start),
    .part_bist_busy  (part_bist_busy),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail),
    .desc_bist_en    (desc_bist_en),
    .desc_bist_men   (desc_bist_men),
    .desc_bist_wen   (desc_bist_wen),
    .desc_bist_ren   (desc_bist_ren),
    .desc_bist_addr  (desc_bist_addr),
    .desc_bist_din   (desc_bist_din),
    .desc_dout       (desc_macro_dout),
    .sobuf_bist_en   (sobuf_bist_en),
    .sobuf_bist_men  (sobuf_bist_men),
    .sobuf_bist_wen  (sobuf_bist_wen),
    .sobuf_bist_ren  (sobuf_bist_ren),
    .sobuf_bist_addr (sobuf_bist_addr),
    .sobuf_bist_din  (sobuf_bist_din),
    .sobuf_dout      (sobuf_macro_dout),
    .bist_end        (bist_end),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // ==========================================================================
  // Channelizer port and descriptor table
  // ==========================================================================

  logic [127:0] word_data;
  logic         word_valid;
  logic         word_start;
  logic [1:0]   word_part;
  logic         desc_read;
  logic [7:0]   desc_tag;
  logic         burst_new;
  logic [2:0]   burst_slot;
  logic         info_valid;
  logic [2:0]   info_slot;
  logic [7:0]   info_tag;
  logic [3:0]   bank_free;
  logic         drain_valid;
  logic [2:0]   drain_slot;
  logic         desc_idle;

  ch_rx u_ch_rx (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .ch_data     (ch_data),
    .ch_valid    (ch_valid),
    .ch_start    (ch_start),
    .ch_tag      (ch_tag),
    .ch_credit   (ch_credit),
    .word_data   (word_data),
    .word_valid  (word_valid),
    .word_start  (word_start),
    .word_part   (word_part),
    .desc_read   (desc_read),
    .desc_tag    (desc_tag),
    .desc_len    (desc_word[bdm_pkg::DESC_LEN_LSB +: bdm_pkg::DESC_LEN_W]),
    .burst_new   (burst_new),
    .burst_slot  (burst_slot),
    .info_valid  (info_valid),
    .info_slot   (info_slot),
    .info_tag    (info_tag),
    .bank_free   (bank_free),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .bist_hold   (bist_hold),
    .bist_end    (bist_end)
  );

  desc_table u_desc_table (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rst_retimed_n (rst_retimed_n),
    .desc_valid    (desc_valid),
    .desc_addr     (desc_addr),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .read_req      (desc_read),
    .read_addr     (desc_tag),
    .read_data     (desc_word),
    .macro_dout    (desc_macro_dout),
    .bist_hold     (bist_hold),
    .bist_active   (bist_active),
    .bist_en       (desc_bist_en),
    .bist_men      (desc_bist_men),
    .bist_wen      (desc_bist_wen),
    .bist_ren      (desc_bist_ren),
    .bist_addr     (desc_bist_addr),
    .bist_din      (desc_bist_din),
    .idle          (desc_idle)
  );

  // ==========================================================================
  // Sample pipeline
  // ==========================================================================

  logic [3:0]        wr_valid;
  logic [3:0]        wr_start;
  logic [1:0][127:0] wr_data;
  logic [1:0][10:0]  bd_seed;
  logic [1:0][2:0]   bd_sf;
  logic [1:0][11:0]  bd_len;
  logic [1:0][23:0]  bd_freq;
  logic [1:0][3:0]   part_costas_kp;
  logic [1:0][3:0]   part_costas_ki;
  logic [1:0][3:0]   part_dll_gain;
  logic [1:0][3:0]   part_llr_shift;

  sample_pipe u_sample_pipe (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .word_data      (word_data),
    .word_valid     (word_valid),
    .word_start     (word_start),
    .word_part      (word_part),
    .desc_word      (desc_word),
    .cfg_costas_kp  (cfg_costas_kp),
    .cfg_costas_ki  (cfg_costas_ki),
    .cfg_dll_gain   (cfg_dll_gain),
    .cfg_llr_shift  (cfg_llr_shift),
    .wr_valid       (wr_valid),
    .wr_start       (wr_start),
    .wr_data        (wr_data),
    .bd_seed        (bd_seed),
    .bd_sf          (bd_sf),
    .bd_len         (bd_len),
    .bd_freq        (bd_freq),
    .part_costas_kp (part_costas_kp),
    .part_costas_ki (part_costas_ki),
    .part_dll_gain  (part_dll_gain),
    .part_llr_shift (part_llr_shift)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0]       so_valid;
  logic [3:0][31:0] so_data;
  logic [3:0]       so_last;
  logic [3:0]       so_ready;
  logic [31:0]      part_scan_out;

  bdm_part u_part0 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (part_scan_out[7:0]),
    .wr_valid      (wr_valid[0]),
    .wr_start      (wr_start[0]),
    .wr_data       (wr_data[0]),
    .bd_seed       (bd_seed[0]),
    .bd_sf         (bd_sf[0]),
    .bd_len        (bd_len[0]),
    .bd_freq       (bd_freq[0]),
    .cfg_costas_kp (part_costas_kp[0]),
    .cfg_costas_ki (part_costas_ki[0]),
    .cfg_dll_gain  (part_dll_gain[0]),
    .cfg_llr_shift (part_llr_shift[0]),
    .so_valid      (so_valid[0]),
    .so_data       (so_data[0]),
    .so_last       (so_last[0]),
    .so_ready      (so_ready[0]),
    .bank_free     (bank_free[0]),
    .bist_start    (part_bist_start),
    .bist_busy     (part_bist_busy[0]),
    .bist_done     (part_bist_done[0]),
    .bist_fail     (part_bist_fail[3:0])
  );

  bdm_part u_part1 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (part_scan_out[15:8]),
    .wr_valid      (wr_valid[1]),
    .wr_start      (wr_start[1]),
    .wr_data       (wr_data[0]),
    .bd_seed       (bd_seed[0]),
    .bd_sf         (bd_sf[0]),
    .bd_len        (bd_len[0]),
    .bd_freq       (bd_freq[0]),
    .cfg_costas_kp (part_costas_kp[0]),
    .cfg_costas_ki (part_costas_ki[0]),
    .cfg_dll_gain  (part_dll_gain[0]),
    .cfg_llr_shift (part_llr_shift[0]),
    .so_valid      (so_valid[1]),
    .so_data       (so_data[1]),
    .so_last       (so_last[1]),
    .so_ready      (so_ready[1]),
    .bank_free     (bank_free[1]),
    .bist_start    (part_bist_start),
    .bist_busy     (part_bist_busy[1]),
    .bist_done     (part_bist_done[1]),
    .bist_fail     (part_bist_fail[7:4])
  );

  bdm_part u_part2 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (part_scan_out[23:16]),
    .wr_valid      (wr_valid[2]),
    .wr_start      (wr_start[2]),
    .wr_data       (wr_data[1]),
    .bd_seed       (bd_seed[1]),
    .bd_sf         (bd_sf[1]),
    .bd_len        (bd_len[1]),
    .bd_freq       (bd_freq[1]),
    .cfg_costas_kp (part_costas_kp[1]),
    .cfg_costas_ki (part_costas_ki[1]),
    .cfg_dll_gain  (part_dll_gain[1]),
    .cfg_llr_shift (part_llr_shift[1]),
    .so_valid      (so_valid[2]),
    .so_data       (so_data[2]),
    .so_last       (so_last[2]),
    .so_ready      (so_ready[2]),
    .bank_free     (bank_free[2]),
    .bist_start    (part_bist_start),
    .bist_busy     (part_bist_busy[2]),
    .bist_done     (part_bist_done[2]),
    .bist_fail     (part_bist_fail[11:8])
  );

  bdm_part u_part3 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (part_scan_out[31:24]),
    .wr_valid      (wr_valid[3]),
    .wr_start      (wr_start[3]),
    .wr_data       (wr_data[1]),
    .bd_seed       (bd_seed[1]),
    .bd_sf         (bd_sf[1]),
    .bd_len        (bd_len[1]),
    .bd_freq       (bd_freq[1]),
    .cfg_costas_kp (part_costas_kp[1]),
    .cfg_costas_ki (part_costas_ki[1]),
    .cfg_dll_gain  (part_dll_gain[1]),
    .cfg_llr_shift (part_llr_shift[1]),
    .so_valid      (so_valid[3]),
    .so_data       (so_data[3]),
    .so_last       (so_last[3]),
    .so_ready      (so_ready[3]),
    .bank_free     (bank_free[3]),
    .bist_start    (part_bist_start),
    .bist_busy     (part_bist_busy[3]),
    .bist_done     (part_bist_done[3]),
    .bist_fail     (part_bist_fail[15:12])
  );

  // ==========================================================================
  // Soft output and decoder link
  // ==========================================================================

  logic        sobuf_write;
  logic [8:0]  sobuf_write_addr;
  logic [31:0] sobuf_write_data;
  logic        sobuf_read;
  logic [8:0]  sobuf_read_addr;
  logic        sobuf_grant;
  logic        sobuf_idle;
  logic        done_valid;
  logic [2:0]  done_slot;
  logic [5:0]  done_last;
  logic        dec_idle;

  so_collect u_so_collect (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .so_valid   (so_valid),
    .so_data    (so_data),
    .so_last    (so_last),
    .so_ready   (so_ready),
    .info_valid (info_valid),
    .info_slot  (info_slot),
    .info_tag   (info_tag),
    .info_len   (desc_word[bdm_pkg::DESC_LEN_LSB +: bdm_pkg::DESC_LEN_W]),
    .write_req  (sobuf_write),
    .write_addr (sobuf_write_addr),
    .write_data (sobuf_write_data),
    .done_valid (done_valid),
    .done_slot  (done_slot),
    .done_last  (done_last),
    .bist_hold  (bist_hold),
    .bist_end   (bist_end)
  );

  so_buffer u_so_buffer (
    .clk           (clk),
    .rst_retimed_n (rst_retimed_n),
    .write_req     (sobuf_write),
    .write_addr    (sobuf_write_addr),
    .write_data    (sobuf_write_data),
    .read_req      (sobuf_read),
    .read_addr     (sobuf_read_addr),
    .read_grant    (sobuf_grant),
    .read_data     (sobuf_word),
    .macro_dout    (sobuf_macro_dout),
    .bist_active   (bist_active),
    .bist_en       (sobuf_bist_en),
    .bist_men      (sobuf_bist_men),
    .bist_wen      (sobuf_bist_wen),
    .bist_ren      (sobuf_bist_ren),
    .bist_addr     (sobuf_bist_addr),
    .bist_din      (sobuf_bist_din),
    .idle          (sobuf_idle)
  );

  dec_tx u_dec_tx (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_last    (dec_last),
    .dec_ready   (dec_ready),
    .burst_new   (burst_new),
    .burst_slot  (burst_slot),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .done_last   (done_last),
    .read_req    (sobuf_read),
    .read_addr   (sobuf_read_addr),
    .read_grant  (sobuf_grant),
    .read_data   (sobuf_word),
    .drain_valid (drain_valid),
    .drain_slot  (drain_slot),
    .bist_hold   (bist_hold),
    .bist_end    (bist_end),
    .idle        (dec_idle)
  );

  // BIST waits until the decoder frame, the descriptor writes and both
  // macro ports have gone quiet, so that A_BIST_EN never switches under an
  // access.
  assign top_idle = dec_idle & desc_idle & sobuf_idle;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched by the flow, so the top's own chains are tied off here.
  assign scan_out = {9'd0, part_scan_out};

endmodule
