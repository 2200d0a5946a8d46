// ============================================================================
// tb_loop_latency.sv    Carrier-loop latency inside bdm_part
// ============================================================================

// Two partitions take the same burst, except that one prompt symbol of the
// second is turned by 25 degrees. The derotator outputs differ first for that
// symbol's own pairs and then again from the first pair derotated with the
// changed correction. The latency is counted from the edge at which the read
// register captures the re-read word that holds the symbol's last sample.
//
// A burst whose code phase steps by a half-chip after the preamble makes the
// DLL slip once before the measured symbol. Both partitions must slip alike,
// and the slip moves the last sample to word positions that no lag reaches.
// The copies may differ in at most one symbol's pairs before the correction
// arrives, which rejects a pair of partitions that parted earlier.

module tb_loop_latency;

  localparam int LIMIT = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  logic         wr_valid = 1'b0;
  logic         wr_start = 1'b0;
  logic [127:0] data_a = '0;
  logic [127:0] data_b = '0;
  logic [10:0]  bd_seed = '0;
  logic [2:0]   bd_sf = '0;
  logic [11:0]  bd_len = '0;
  logic [23:0]  bd_freq = '0;
  logic [3:0]   dll_gain = 4'd3;
  logic [1:0]   so_valid;
  logic [1:0]   so_last;
  logic [1:0]   bank_free;
  logic [31:0]  so_data_a;
  logic [31:0]  so_data_b;
  logic [7:0]   scan_a;
  logic [7:0]   scan_b;
  logic [1:0]   bist_busy;
  logic [1:0]   bist_done;
  logic [3:0]   bist_fail_a;
  logic [3:0]   bist_fail_b;

  bdm_part dut_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_a),
    .wr_valid      (wr_valid),
    .wr_start      (wr_start),
    .wr_data       (data_a),
    .bd_seed       (bd_seed),
    .bd_sf         (bd_sf),
    .bd_len        (bd_len),
    .bd_freq       (bd_freq),
    .cfg_costas_kp (4'd2),
    .cfg_costas_ki (4'd6),
    .cfg_dll_gain  (dll_gain),
    .cfg_llr_shift (4'd0),
    .so_valid      (so_valid[0]),
    .so_data       (so_data_a),
    .so_last       (so_last[0]),
    .so_ready      (1'b1),
    .bank_free     (bank_free[0]),
    .bist_start    (1'b0),
    .bist_busy     (bist_busy[0]),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail_a)
  );

  bdm_part dut_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_b),
    .wr_valid      (wr_valid),
    .wr_start      (wr_start),
    .wr_data       (data_b),
    .bd_seed       (bd_seed),
    .bd_sf         (bd_sf),
    .bd_len        (bd_len),
    .bd_freq       (bd_freq),
    .cfg_costas_kp (4'd2),
    .cfg_costas_ki (4'd6),
    .cfg_dll_gain  (dll_gain),
    .cfg_llr_shift (4'd0),
    .so_valid      (so_valid[1]),
    .so_data       (so_data_b),
    .so_last       (so_last[1]),
    .so_ready      (1'b1),
    .bank_free     (bank_free[1]),
    .bist_start    (1'b0),
    .bist_busy     (bist_busy[1]),
    .bist_done     (bist_done[1]),
    .bist_fail     (bist_fail_b)
  );

  // ---------------------------------------------------------------------------
  // Measurement
  // ---------------------------------------------------------------------------

  typedef enum int {IDLE, SEEK_EQUAL, SEEK_DIFFER, DONE} phase_t;

  phase_t      phase = IDLE;
  int          cycle = 0;
  int          capture_cycle;
  int          latency;
  int          position;
  bit          reread;
  int          slips_a;
  int          slips_b;
  int          turned;
  logic [11:0] last_pair;
  logic [2:0]  select_b;
  logic        differ;

  assign select_b = dut_a.u_rd_sched.s0_select + 3'd1;
  assign differ   = dut_a.dr_valid
                 && {dut_a.dr_i0, dut_a.dr_q0, dut_a.dr_i1, dut_a.dr_q1}
                 != {dut_b.dr_i0, dut_b.dr_q0, dut_b.dr_i1, dut_b.dr_q1};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    case (phase)
      SEEK_EQUAL: begin
        turned <= turned + int'(differ);
        if (capture_cycle < 0) begin
          slips_a <= slips_a + int'(dut_a.u_rd_sched.slip_now);
          slips_b <= slips_b + int'(dut_b.u_rd_sched.slip_now);
          if (dut_a.u_rd_sched.s0_valid && dut_a.u_rd_sched.s0_pass
              && dut_a.u_rd_sched.s0_pair == last_pair) begin
            capture_cycle <= cycle;
            position      <= int'(select_b);
            reread        <= dut_a.u_rd_sched.s0_fresh[select_b[2]];
          end
        end else if (!differ) begin
          phase <= SEEK_DIFFER;
        end
      end
      SEEK_DIFFER: begin
        if (differ) begin
          latency <= cycle - capture_cycle;
          phase   <= DONE;
        end
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  logic [127:0] vectors [0:20000];
  string        path;
  int           failures = 0;
  bit [7:0]     seen [2];

  initial begin
    int count;
    int p;

    if (!$value$plusargs("cases=%s", path)) begin
      $display("LOOP_LATENCY FAIL: no +cases file");
      $finish;
    end
    vectors[0] = 'x;
    $readmemh(path, vectors);
    if ($isunknown(vectors[0])) begin
      $display("LOOP_LATENCY FAIL: cannot read %s", path);
      $finish;
    end
    count = int'(vectors[0]);
    p = 1;
    seen = '{default: '0};

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int c = 0; c < count; c++) begin
      logic [127:0] header;
      int           words;
      int           lag;
      int           sf_index;
      int           step;
      int           sf;
      int           wait_cycles;

      header   = vectors[p];
      words    = int'(header[25:14]) / 4;
      lag      = int'(header[67:64]);
      sf_index = (header[13:11] == 3'd0) ? 0 : 1;
      step     = int'($signed(header[93:92]));
      sf       = 16 << header[13:11];

      last_pair     = header[83:72];
      capture_cycle = -1;
      latency       = -1;
      reread        = 1'b0;
      slips_a       = 0;
      slips_b       = 0;
      turned        = 0;
      phase         = SEEK_EQUAL;

      for (int w = 0; w < words; w++) begin
        wr_valid <= 1'b1;
        wr_start <= (w == 0);
        data_a   <= vectors[p + 1 + w];
        data_b   <= vectors[p + 1 + words + w];
        bd_seed  <= header[10:0];
        bd_sf    <= header[13:11];
        bd_len   <= header[25:14];
        bd_freq  <= header[49:26];
        dll_gain <= header[91:88];
        @(posedge clk);
      end
      wr_valid <= 1'b0;
      wr_start <= 1'b0;
      p += 1 + 2 * words;

      wait_cycles = 0;
      while (!(so_valid[0] && so_last[0]) && wait_cycles < 20000) begin
        @(posedge clk);
        wait_cycles++;
      end
      repeat (20) @(posedge clk);

      $display("SF %0d lag %0d step %0d slips %0d/%0d turned %0d, last sample at position %0d, re-read %0d: %0d cycles",
               sf, lag, step, slips_a, slips_b, turned, position, reread, latency);
      if (phase != DONE || latency < 0 || latency > LIMIT || !reread || turned > sf
          || slips_a != slips_b || slips_a != (step != 0 ? 1 : 0)) begin
        failures++;
      end else begin
        seen[sf_index][position] = 1'b1;
      end
      phase = IDLE;
    end

    for (int s = 0; s < 2; s++) begin
      if (seen[s] != 8'hFF) begin
        $display("positions measured at SF %0d: %b", s == 0 ? 16 : 256, seen[s]);
        failures++;
      end
    end
    if (count == 0 || failures != 0) begin
      $display("LOOP_LATENCY FAIL");
    end else begin
      $display("LOOP_LATENCY PASS");
    end
    $finish;
  end

endmodule
