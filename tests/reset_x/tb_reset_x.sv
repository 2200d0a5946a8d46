// ============================================================================
// tb_reset_x.sv    Four-state reset test of bdm_top
// ============================================================================

`timescale 1ns/1ps

module tb_reset_x;

  // Release edges
  localparam int          R_EDGE      = 2;
  localparam int          Q_EDGE      = 2;

  // Test burst, SF 16 and 768 chips, sent as a header and 96 LLRs
  localparam logic [63:0] DESCRIPTOR  = {14'd0, 24'd0, 12'd768, 3'd0, 11'h5a5};
  localparam int          BURST_WORDS = 192;
  localparam int          DEC_WORDS   = 21;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #4.167 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  logic         rst_n;
  logic         ring_rst_n;
  logic [127:0] ch_data;
  logic         ch_valid;
  logic         ch_start;
  logic [7:0]   ch_tag;
  logic         ch_credit;
  logic [31:0]  dec_data;
  logic         dec_valid;
  logic         dec_last;
  logic         dec_ready;
  logic         desc_valid;
  logic [7:0]   desc_addr;
  logic [63:0]  desc_data;
  logic         desc_ready;
  logic [7:0]   ring_rx_data;
  logic         ring_rx_valid;
  logic [7:0]   ring_tx_data;
  logic         ring_tx_valid;
  logic         scan_en;
  logic         test_mode;
  logic [40:0]  scan_in;
  logic [40:0]  scan_out;

  bdm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ch_data       (ch_data),
    .ch_valid      (ch_valid),
    .ch_start      (ch_start),
    .ch_tag        (ch_tag),
    .ch_credit     (ch_credit),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .dec_ready     (dec_ready),
    .desc_valid    (desc_valid),
    .desc_addr     (desc_addr),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_valid (ring_rx_valid),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_valid (ring_tx_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Partition ports
  wire [3:0] part_so_valid  = {dut.u_part3.so_valid,  dut.u_part2.so_valid,
                               dut.u_part1.so_valid,  dut.u_part0.so_valid};
  wire [3:0] part_so_last   = {dut.u_part3.so_last,   dut.u_part2.so_last,
                               dut.u_part1.so_last,   dut.u_part0.so_last};
  wire [3:0] part_so_ready  = {dut.u_part3.so_ready,  dut.u_part2.so_ready,
                               dut.u_part1.so_ready,  dut.u_part0.so_ready};
  wire [3:0] part_bank_free = {dut.u_part3.bank_free, dut.u_part2.bank_free,
                               dut.u_part1.bank_free, dut.u_part0.bank_free};
  wire [3:0] part_bist_busy = {dut.u_part3.bist_busy, dut.u_part2.bist_busy,
                               dut.u_part1.bist_busy, dut.u_part0.bist_busy};
  wire [3:0] part_bist_done = {dut.u_part3.bist_done, dut.u_part2.bist_done,
                               dut.u_part1.bist_done, dut.u_part0.bist_done};

  wire [3:0][31:0] part_so_data = {dut.u_part3.so_data, dut.u_part2.so_data,
                                   dut.u_part1.so_data, dut.u_part0.so_data};

  // Core copy of the ring settings
  wire [15:0] settings = {dut.cfg_llr_shift, dut.cfg_dll_gain,
                          dut.cfg_costas_ki, dut.cfg_costas_kp};

  // ==========================================================================
  // Unknown-value checkers
  // ==========================================================================

  logic check_core = 1'b0;
  logic check_ring = 1'b0;
  logic check_settings = 1'b0;
  int   core_checked = 0;
  int   ring_checked = 0;
  int   errors = 0;
  int   reported = 0;

  function automatic void fail(input string message);
    errors++;
    if (reported < 10) begin
      $display("  %.1f ns: %s", $realtime, message);
      reported++;
    end
  endfunction

  function automatic void known(input logic [31:0] value, input string name);
    if ($isunknown(value)) begin
      fail({name, " unknown"});
    end
  endfunction

  always @(negedge clk) begin
    if (check_core) begin
      core_checked++;
      known(ch_credit, "ch_credit");
      known(dec_valid, "dec_valid");
      known(dec_last, "dec_last");
      known(desc_ready, "desc_ready");
      known(scan_out[31:0], "scan_out[31:0]");
      known(scan_out[40:32], "scan_out[40:32]");
      if (dec_valid === 1'b1) begin
        known(dec_data, "dec_data with dec_valid");
      end
      for (int p = 0; p < 4; p++) begin
        known(part_so_valid[p], $sformatf("u_part%0d.so_valid", p));
        known(part_so_last[p], $sformatf("u_part%0d.so_last", p));
        known(part_so_ready[p], $sformatf("u_part%0d.so_ready", p));
        known(part_bank_free[p], $sformatf("u_part%0d.bank_free", p));
        known(part_bist_busy[p], $sformatf("u_part%0d.bist_busy", p));
        known(part_bist_done[p], $sformatf("u_part%0d.bist_done", p));
        if (part_so_valid[p] === 1'b1) begin
          known(part_so_data[p], $sformatf("u_part%0d.so_data with so_valid", p));
        end
      end
    end
  end

  always @(negedge clk) begin
    if (check_settings) begin
      known(settings, "loop settings");
      known(dut.bist_request, "bist_request");
    end
  end

  always @(negedge ring_clk) begin
    if (check_ring) begin
      ring_checked++;
      known(ring_tx_valid, "ring_tx_valid");
      if (ring_tx_valid === 1'b1) begin
        known(ring_tx_data, "ring_tx_data with ring_tx_valid");
      end
    end
  end

  // ==========================================================================
  // Channelizer credits and decoder transfers
  // ==========================================================================

  int credits_held = 0;
  int dec_words = 0;
  int dec_bursts = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      credits_held <= 0;
    end else begin
      credits_held <= credits_held
                      + int'(ch_credit === 1'b1)
                      - int'(ch_valid === 1'b1 && ch_start === 1'b1 && credits_held > 0);
    end
  end

  always @(posedge clk) begin
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      dec_words <= dec_words + 1;
      if (dec_last === 1'b1) begin
        dec_bursts <= dec_bursts + 1;
      end
    end
  end

  // ==========================================================================
  // Input drivers
  // ==========================================================================

  // Drivers use nonblocking assignments just after a rising edge, so a value
  // is sampled at the next edge of its clock. A domain in reset sees unknown
  // inputs until a few edges before its release. The domain that keeps
  // running gets idle inputs, because unknown inputs there are no reset fault.
  task automatic core_inputs_unknown();
    ch_data    <= 'x;
    ch_valid   <= 1'bx;
    ch_start   <= 1'bx;
    ch_tag     <= 'x;
    dec_ready  <= 1'bx;
    desc_valid <= 1'bx;
    desc_addr  <= 'x;
    desc_data  <= 'x;
  endtask

  task automatic core_inputs_idle();
    ch_data    <= '0;
    ch_valid   <= 1'b0;
    ch_start   <= 1'b0;
    ch_tag     <= '0;
    dec_ready  <= 1'b1;
    desc_valid <= 1'b0;
    desc_addr  <= '0;
    desc_data  <= '0;
  endtask

  task automatic ring_inputs_unknown();
    ring_rx_valid <= 1'bx;
    ring_rx_data  <= 'x;
  endtask

  task automatic ring_inputs_idle();
    ring_rx_valid <= 1'b0;
    ring_rx_data  <= '0;
  endtask

  // ==========================================================================
  // Core transactions
  // ==========================================================================

  task automatic write_descriptor(input logic [7:0] address, input logic [63:0] value);
    desc_valid <= 1'b1;
    desc_addr  <= address;
    desc_data  <= value;
    do begin
      @(posedge clk);
    end while (desc_ready !== 1'b1);
    desc_valid <= 1'b0;
  endtask

  // Returns at the edge that samples the last word and leaves it driven.
  task automatic send_words(input logic [7:0] tag, input int words);
    do begin
      @(posedge clk);
    end while (credits_held == 0);
    for (int w = 0; w < words; w++) begin
      ch_valid <= 1'b1;
      ch_start <= (w == 0);
      ch_tag   <= tag;
      ch_data  <= {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
    end
  endtask

  task automatic hold_core_reset(input int cycles);
    for (int n = 1; n <= cycles; n++) begin
      @(posedge clk);
      if (n >= 2 && (ch_credit !== 1'b0 || desc_ready !== 1'b0 || dec_valid !== 1'b0)) begin
        fail("core output not low in reset");
      end
    end
  endtask

  // Called just after an edge, which is then the last edge with rst_n low.
  task automatic release_core();
    int credits;
    credits = 0;
    rst_n <= 1'b1;
    for (int n = 1; n <= R_EDGE + 10; n++) begin
      @(posedge clk);
      if (n <= R_EDGE && (ch_credit !== 1'b0 || desc_ready !== 1'b0 || dec_valid !== 1'b0)) begin
        fail($sformatf("core output not low at edge %0d after release", n));
      end
      if (n == R_EDGE + 2 && desc_ready !== 1'b1) begin
        fail("desc_ready not high at edge R+2");
      end
      if (ch_credit === 1'b1) begin
        credits++;
        if (n < R_EDGE + 2 || n > R_EDGE + 9) begin
          fail($sformatf("credit at edge %0d after release", n));
        end
      end
    end
    if (credits != 8) begin
      fail($sformatf("%0d credits after release, 8 expected", credits));
    end
  endtask

  // ==========================================================================
  // Ring transactions
  // ==========================================================================

  // Called just after a ring_clk edge. Returns at edge T, which samples the
  // data byte.
  task automatic ring_send(input logic [7:0] command, input logic [7:0] data);
    ring_rx_valid <= 1'b1;
    ring_rx_data  <= command;
    @(posedge ring_clk);
    ring_rx_data  <= data;
    @(posedge ring_clk);
    ring_rx_valid <= 1'b0;
    ring_rx_data  <= '0;
  endtask

  task automatic ring_expect(input logic [7:0] command, input logic [7:0] value);
    repeat (2) @(posedge ring_clk);
    if (ring_tx_valid !== 1'b1 || ring_tx_data !== command) begin
      fail($sformatf("ring response %b/%h at T+2, command %h expected",
                     ring_tx_valid, ring_tx_data, command));
    end
    @(posedge ring_clk);
    if (ring_tx_valid !== 1'b1 || ring_tx_data !== value) begin
      fail($sformatf("ring response %b/%h at T+3, value %h expected",
                     ring_tx_valid, ring_tx_data, value));
    end
    @(posedge ring_clk);
    if (ring_tx_valid !== 1'b0) begin
      fail("ring_tx_valid high at T+4");
    end
  endtask

  task automatic ring_request(input logic [7:0] command, input logic [7:0] data,
                              input logic [7:0] value);
    ring_send(command, data);
    ring_expect(command, value);
  endtask

  task automatic hold_ring_reset(input int cycles);
    for (int n = 1; n <= cycles; n++) begin
      @(posedge ring_clk);
      if (n >= 2 && ring_tx_valid !== 1'b0) begin
        fail("ring_tx_valid not low in reset");
      end
    end
  endtask

  // Called just after a ring_clk edge. The first request goes in at Q+1.
  task automatic release_ring();
    ring_rst_n <= 1'b1;
    for (int n = 1; n <= Q_EDGE; n++) begin
      @(posedge ring_clk);
      if (ring_tx_valid !== 1'b0) begin
        fail($sformatf("ring_tx_valid not low at edge %0d after release", n));
      end
    end
    ring_request({1'b0, bdm_pkg::RING_ID}, 8'h00, bdm_pkg::RING_ID_VALUE);
  endtask

  // ==========================================================================
  // Case bookkeeping
  // ==========================================================================

  int    case_errors;
  int    case_core;
  int    case_ring;
  int    failed_cases = 0;
  int    passed_cases = 0;

  task automatic case_begin();
    reported    = 0;
    case_errors = errors;
    case_core   = core_checked;
    case_ring   = ring_checked;
  endtask

  task automatic case_end(input string name);
    int count;
    count = errors - case_errors;
    $display("%-5s  clk cycles %5d  ring_clk cycles %4d  errors %0d  %s",
             name, core_checked - case_core, ring_checked - case_ring, count,
             count == 0 ? "PASS" : "FAIL");
    if (count == 0) begin
      passed_cases++;
    end else begin
      failed_cases++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin

    // --------------------------------------------------------------------------
    // Both resets from power-up
    // --------------------------------------------------------------------------

    // The resets fall before the first edge of either clock. A register
    // clocked while its reset is unknown takes the else branch in
    // simulation and could leave X through it, which hides a missing reset.
    case_begin();
    #1;
    rst_n      <= 1'b0;
    ring_rst_n <= 1'b0;
    $display("resets asserted at %.1f ns", $realtime);

    // Checks of each domain start at the falling edge after its first rising
    // edge in reset, because an output register on a synchronous path is
    // only cleared by that edge. The core's settings copy and bist_request
    // reset on a copy of rst_n retimed to clk edges and are checked from the
    // second edge. From here on every domain is checked in every cycle.
    fork
      begin
        @(posedge clk);
        check_core = 1'b1;
        @(posedge clk);
        check_settings = 1'b1;
      end
      begin
        @(posedge ring_clk);
        check_ring = 1'b1;
      end
    join

    // scan_en and test_mode are shared by the domains, so they are driven
    // with the other idle inputs.
    hold_core_reset(40);
    core_inputs_idle();
    ring_inputs_idle();
    scan_en   <= 1'b0;
    test_mode <= 1'b0;
    hold_core_reset(24);

    @(posedge clk);
    fork
      begin
        release_core();
        repeat (600) @(posedge clk);
      end
      begin
        @(posedge ring_clk);
        release_ring();
        ring_request({1'b0, bdm_pkg::RING_LOOP_GAIN}, 8'h00, 8'h62);
        repeat (100) @(posedge ring_clk);
      end
    join
    case_end("both");

    // --------------------------------------------------------------------------
    // Core reset in a burst, ring running
    // --------------------------------------------------------------------------

    // The first burst is in its acquisition pass and the second is being
    // written when rst_n falls.
    case_begin();
    write_descriptor(8'd5, DESCRIPTOR);
    send_words(8'd5, BURST_WORDS);
    send_words(8'd5, 40);
    rst_n <= 1'b0;
    core_inputs_unknown();

    fork
      begin
        hold_core_reset(60);
        core_inputs_idle();
        hold_core_reset(3);
        release_core();
        repeat (600) @(posedge clk);
      end
      begin
        @(posedge ring_clk);
        ring_request({1'b1, bdm_pkg::RING_LOOP_GAIN}, 8'h35, 8'h35);
        repeat (40) @(posedge ring_clk);
        ring_request({1'b0, bdm_pkg::RING_LOOP_GAIN}, 8'h00, 8'h35);
      end
    join
    case_end("core");

    // --------------------------------------------------------------------------
    // Ring reset in a settings write, burst running
    // --------------------------------------------------------------------------

    // The ring reset cuts the response and the settings transfer of a
    // TRACK_GAIN write. The second burst takes the settings sent after it.
    case_begin();
    fork
      begin
        int waited;
        int words_before;
        int bursts_before;
        words_before  = dec_words;
        bursts_before = dec_bursts;
        write_descriptor(8'd9, DESCRIPTOR);
        for (int b = 1; b <= 2; b++) begin
          send_words(8'd9, BURST_WORDS);
          core_inputs_idle();
          waited = 0;
          while (dec_bursts - bursts_before < b && waited < 10000) begin
            @(posedge clk);
            waited++;
          end
        end
        if (dec_bursts - bursts_before != 2 || dec_words - words_before != 2 * DEC_WORDS) begin
          fail($sformatf("%0d bursts and %0d words on the decoder link, 2 and %0d expected",
                         dec_bursts - bursts_before, dec_words - words_before, 2 * DEC_WORDS));
        end
        repeat (300) @(posedge clk);
      end
      begin
        repeat (10) @(posedge ring_clk);
        ring_send({1'b1, bdm_pkg::RING_TRACK_GAIN}, 8'h14);
        ring_rst_n <= 1'b0;
        ring_inputs_unknown();
        hold_ring_reset(6);
        ring_inputs_idle();
        hold_ring_reset(2);
        release_ring();
        ring_request({1'b0, bdm_pkg::RING_TRACK_GAIN}, 8'h00, 8'h03);
        repeat (100) @(posedge ring_clk);
      end
    join
    case_end("ring");

    if (failed_cases == 0 && passed_cases == 3) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
    end
    $finish;
  end

  initial begin
    #200_000;
    $display("RESET_X FAIL: time-out");
    $finish;
  end

endmodule
