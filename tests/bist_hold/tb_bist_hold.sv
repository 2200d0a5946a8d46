// ============================================================================
// tb_bist_hold.sv    Sample words ignored while the partition runs BIST
// ============================================================================

module tb_bist_hold;

  localparam int LENGTH     = 768;
  localparam int WORDS      = LENGTH / 4;
  localparam int BURSTS     = 20;
  localparam int QUIET      = 20000;
  localparam int LLR_WORDS  = (2 * LENGTH / 16 + 4) / 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Partition
  // ---------------------------------------------------------------------------

  logic         wr_valid = 1'b0;
  logic         wr_start = 1'b0;
  logic [127:0] wr_data = '0;
  logic         bist_start = 1'b0;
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
    .bd_seed       (11'd77),
    .bd_sf         (3'd0),
    .bd_len        (12'(LENGTH)),
    .bd_freq       (24'h010000),
    .cfg_costas_kp (4'd2),
    .cfg_costas_ki (4'd6),
    .cfg_dll_gain  (4'd3),
    .cfg_llr_shift (4'd0),
    .so_valid      (so_valid),
    .so_data       (so_data),
    .so_last       (so_last),
    .so_ready      (1'b1),
    .bank_free     (bank_free),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Output counts
  // ---------------------------------------------------------------------------

  int cycle = 0;
  int start_edge = -1;
  int so_words = 0;
  int so_lasts = 0;
  int frees = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (start_edge >= 0 && cycle >= start_edge + 2) begin
      so_words <= so_words + int'(so_valid);
      so_lasts <= so_lasts + int'(so_valid & so_last);
      frees    <= frees + int'(bank_free);
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("BIST_HOLD error: %s (edge %0d)", message, cycle);
      errors++;
    end
  endtask

  task automatic send_burst();
    for (int word = 0; word < WORDS; word++) begin
      wr_valid = 1'b1;
      wr_start = word == 0;
      wr_data  = {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
    end
    wr_valid = 1'b0;
    wr_start = 1'b0;
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Bursts from the start edge on, all inside the run
    bist_start = 1'b1;
    start_edge = cycle;
    fork
      begin
        @(negedge clk);
        bist_start = 1'b0;
      end
      repeat (BURSTS) send_burst();
    join
    check(bist_busy, "run ended while the bursts were sent");
    while (!bist_done)
      @(negedge clk);
    check(bist_fail == 4'd0, $sformatf("BIST fails %b", bist_fail));
    $display("BIST_HOLD run of %0d cycles, %0d bursts sent during it", cycle - start_edge, BURSTS);

    repeat (QUIET) @(negedge clk);
    check(so_words == 0, $sformatf("%0d soft-output words from the bursts sent during BIST", so_words));
    check(frees == 0, $sformatf("%0d bank_free pulses from the bursts sent during BIST", frees));

    // One burst after the run is demodulated as usual
    send_burst();
    repeat (QUIET) @(negedge clk);
    check(frees == 1, $sformatf("%0d bank_free pulses for the burst after BIST", frees));
    check(so_words == 1 + LLR_WORDS && so_lasts == 1,
          $sformatf("%0d soft-output words and %0d last words for the burst after BIST, expected %0d and 1",
                    so_words, so_lasts, 1 + LLR_WORDS));

    if (errors == 0)
      $display("BIST_HOLD PASS");
    else
      $display("BIST_HOLD FAIL %0d errors", errors);
    $finish;
  end

endmodule
