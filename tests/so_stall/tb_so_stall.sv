// ============================================================================
// tb_so_stall.sv    Soft output of bdm_part across a so_ready stall
// ============================================================================

module tb_so_stall;

  localparam int BURSTS     = 3;
  localparam int LINES      = 16384;
  localparam int WAIT_LIMIT = 20000;
  localparam int RUN_LIMIT  = 200000;
  localparam int SHOWN      = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Partition
  // ---------------------------------------------------------------------------

  logic         wr_valid = 1'b0;
  logic         wr_start = 1'b0;
  logic [127:0] wr_data = '0;
  logic [10:0]  bd_seed = '0;
  logic [2:0]   bd_sf = '0;
  logic [11:0]  bd_len = '0;
  logic [23:0]  bd_freq = '0;
  logic [3:0]   costas_kp = '0;
  logic [3:0]   costas_ki = '0;
  logic [3:0]   dll_gain = '0;
  logic [3:0]   llr_shift = '0;
  logic         so_ready = 1'b1;
  logic         so_valid;
  logic [31:0]  so_data;
  logic         so_last;
  logic         bank_free;
  logic [7:0]   scan_out;
  logic         bist_busy;
  logic         bist_done;
  logic [3:0]   bist_fail;

  bdm_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .wr_valid      (wr_valid),
    .wr_start      (wr_start),
    .wr_data       (wr_data),
    .bd_seed       (bd_seed),
    .bd_sf         (bd_sf),
    .bd_len        (bd_len),
    .bd_freq       (bd_freq),
    .cfg_costas_kp (costas_kp),
    .cfg_costas_ki (costas_ki),
    .cfg_dll_gain  (dll_gain),
    .cfg_llr_shift (llr_shift),
    .so_valid      (so_valid),
    .so_data       (so_data),
    .so_last       (so_last),
    .so_ready      (so_ready),
    .bank_free     (bank_free),
    .bist_start    (1'b0),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Vectors and the group in progress
  // ---------------------------------------------------------------------------

  logic [127:0] vectors [0:LINES-1];
  string        path;
  int           sf;
  int           stall_cycles;
  int           expect_count = 0;
  int           expect_line [$];
  int           expect_burst [$];
  int           burst_first [BURSTS];
  int           failures = 0;
  int           group_failures = 0;

  function automatic string word_name(int index);
    int burst = expect_burst[index];
    return $sformatf("word %0d (%c %0d)", index, 8'("A" + burst), index - burst_first[burst]);
  endfunction

  task automatic failure(string message);
    if (group_failures < SHOWN) begin
      $display("SF %0d: %s", sf, message);
    end
    group_failures++;
  endtask

  // ---------------------------------------------------------------------------
  // Stall from A's bank_free at edge F
  // ---------------------------------------------------------------------------

  int         cycle = 0;
  int         free_cycle = -1;
  int         stall_left = 0;
  bit         stall_armed = 1'b0;
  logic [1:0] ready_seen = 2'b11;

  // so_ready is set just after an edge and sampled at the next, so it rises
  // after the last edge of the stall.
  always @(posedge clk) begin
    cycle      <= cycle + 1;
    ready_seen <= {ready_seen[0], so_ready};
    if (!rst_n) begin
      free_cycle  <= -1;
      stall_armed <= 1'b1;
      stall_left  <= 0;
      so_ready    <= 1'b1;
    end else if (stall_armed && bank_free) begin
      $display("SF %0d: F at %0t", sf, $time);
      free_cycle  <= cycle;
      stall_armed <= 1'b0;
      stall_left  <= stall_cycles;
      so_ready    <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      if (stall_left == 1) begin
        so_ready <= 1'b1;
      end
    end
    if (cycle == RUN_LIMIT) begin
      $display("SO_STALL FAIL: time-out after %0d cycles", cycle);
      $finish;
    end
  end

  function automatic string at_edge();
    if (free_cycle < 0) begin
      return $sformatf("edge %0d, before F", cycle);
    end
    return $sformatf("F+%0d", cycle - free_cycle);
  endfunction

  // ---------------------------------------------------------------------------
  // Soft-output check
  // ---------------------------------------------------------------------------

  int taken = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      taken <= 0;
    end else if (so_valid) begin
      if (!ready_seen[1]) begin
        failure($sformatf("word sent at %s with so_ready low two edges before", at_edge()));
      end
      if (taken >= expect_count) begin
        failure($sformatf("extra word 0x%08h last %0b at %s", so_data, so_last, at_edge()));
      end else if ({so_last, so_data} != vectors[expect_line[taken]][32:0]) begin
        failure($sformatf("%s at %s: 0x%08h last %0b, expected 0x%08h last %0b",
                          word_name(taken), at_edge(), so_data, so_last,
                          vectors[expect_line[taken]][31:0], vectors[expect_line[taken]][32]));
      end
      taken <= taken + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bursts
  // ---------------------------------------------------------------------------

  task automatic write_burst(int first);
    logic [127:0] header = vectors[first];
    int           words  = int'(header[25:14]) / 4;

    for (int w = 0; w < words; w++) begin
      wr_valid  <= 1'b1;
      wr_start  <= (w == 0);
      wr_data   <= vectors[first + 1 + w];
      bd_seed   <= header[10:0];
      bd_sf     <= header[13:11];
      bd_len    <= header[25:14];
      bd_freq   <= header[49:26];
      costas_kp <= header[83:80];
      costas_ki <= header[87:84];
      dll_gain  <= header[91:88];
      llr_shift <= header[95:92];
      @(posedge clk);
    end
    wr_valid <= 1'b0;
    wr_start <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Groups
  // ---------------------------------------------------------------------------

  initial begin
    int groups;
    int p;

    $timeformat(-12, 0, " ps", 0);
    if (!$value$plusargs("cases=%s", path)) begin
      $display("SO_STALL FAIL: no +cases file");
      $finish;
    end
    vectors[0] = 'x;
    $readmemh(path, vectors);
    if ($isunknown(vectors[0])) begin
      $display("SO_STALL FAIL: cannot read %s", path);
      $finish;
    end
    groups = int'(vectors[0]);
    p = 1;

    for (int g = 0; g < groups; g++) begin
      int first [BURSTS];
      int words;
      int count;
      int wait_cycles;

      // Expected words of A, B and C
      stall_cycles = int'(vectors[p][15:0]);
      if (int'(vectors[p][23:16]) != BURSTS) begin
        $display("SO_STALL FAIL: group %0d has %0d bursts", g, int'(vectors[p][23:16]));
        $finish;
      end
      p++;
      expect_line.delete();
      expect_burst.delete();
      for (int b = 0; b < BURSTS; b++) begin
        words          = int'(vectors[p][25:14]) / 4;
        count          = int'(vectors[p][79:64]);
        first[b]       = p;
        burst_first[b] = expect_line.size();
        for (int w = 0; w < count; w++) begin
          expect_line.push_back(p + 1 + words + w);
          expect_burst.push_back(b);
        end
        p += 1 + words + count;
      end
      sf             = 16 << vectors[first[0]][13:11];
      expect_count   = expect_line.size();
      group_failures = 0;

      // Reset at falling edges. Released at a rising edge, rst_n races the
      // lag accumulators' gated clock in simulation, and they then take the
      // last derotated pair of the group before.
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (4) @(posedge clk);

      // A and B back to back, C as soon as A's bank is free
      write_burst(first[0]);
      write_burst(first[1]);
      wait_cycles = 0;
      do begin
        @(posedge clk);
        wait_cycles++;
      end while (!bank_free && wait_cycles < WAIT_LIMIT);
      if (!bank_free) begin
        failure("no bank_free after the writes of A and B");
      end else begin
        write_burst(first[2]);
      end

      // Every word, then room for one too many
      wait_cycles = 0;
      while (taken < expect_count && wait_cycles < WAIT_LIMIT) begin
        @(posedge clk);
        wait_cycles++;
      end
      repeat (200) @(posedge clk);

      if (taken != expect_count) begin
        failure($sformatf("%0d of %0d words arrived", taken, expect_count));
      end
      if (group_failures > SHOWN) begin
        $display("SF %0d: %0d further failures", sf, group_failures - SHOWN);
      end
      $display("SF %0d: so_ready low for %0d edges from F+1, %0d words expected, %0d failures", sf,
               stall_cycles, expect_count, group_failures);
      failures += group_failures;
    end

    if (groups == 0 || failures != 0) begin
      $display("SO_STALL FAIL");
    end else begin
      $display("SO_STALL PASS");
    end
    $finish;
  end

endmodule
