// ============================================================================
// bdm_tb.sv    Self-checking testbench of bdm_top
// ============================================================================

`timescale 1ns / 1ps

module bdm_tb;

  // ==========================================================================
  // Sizes, register map and limits
  // ==========================================================================

  localparam int MAX_WORDS    = 32768;
  localparam int MAX_SETS     = 64;
  localparam int MAX_DESCS    = 128;
  localparam int MAX_SETTINGS = 8;
  localparam int MAX_BURSTS   = 64;
  localparam int MAX_WRITES   = 128;
  localparam int MAX_VARIANTS = 128;
  localparam int MAX_EXPECT   = 8192;
  localparam int MAX_SIGNS    = 2048;
  localparam int QUEUE_DEPTH  = 64;
  localparam int MAX_QUEUED   = 16;
  localparam int NO_SIGNS     = 'hffff;

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CONTROL     = 7'h01;
  localparam logic [6:0] REG_BIST_STATUS = 7'h02;
  localparam logic [6:0] REG_BIST_FAIL0  = 7'h03;
  localparam logic [6:0] REG_BIST_FAIL1  = 7'h04;
  localparam logic [6:0] REG_BIST_FAIL2  = 7'h05;
  localparam logic [6:0] REG_REVISION    = 7'h06;
  localparam logic [6:0] REG_LOOP_GAIN   = 7'h08;
  localparam logic [6:0] REG_TRACK_GAIN  = 7'h09;

  localparam logic [7:0] ID_VALUE       = 8'hBD;
  localparam logic [7:0] REVISION_VALUE = 8'h01;
  localparam logic [7:0] LOOP_DEFAULT   = 8'h62;
  localparam logic [7:0] TRACK_DEFAULT  = 8'h03;

  localparam int CREDITS          = 8;
  localparam int BURST_PERIOD     = 2560;
  localparam int SLOT_WORDS       = 64;
  localparam int CREDIT_PATIENCE  = 4 * BURST_PERIOD;
  localparam int SETTINGS_MARGIN  = 64;
  localparam int RESET_MARGIN     = 100;
  localparam real RING_PERIOD_NS  = 50.0;

  // Edges after R at which each event is sampled
  localparam int DESC_READY_FIRST = 2;
  localparam int CREDIT_FIRST     = 2;
  localparam int START_FIRST      = 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b1;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b1;
  logic [127:0] ch_data       = '0;
  logic         ch_valid      = 1'b0;
  logic         ch_start      = 1'b0;
  logic [7:0]   ch_tag        = '0;
  logic         ch_credit;
  logic [31:0]  dec_data;
  logic         dec_valid;
  logic         dec_last;
  logic         dec_ready     = 1'b0;
  logic         desc_valid    = 1'b0;
  logic [7:0]   desc_addr     = '0;
  logic [63:0]  desc_data     = '0;
  logic         desc_ready;
  logic [7:0]   ring_rx_data  = '0;
  logic         ring_rx_valid = 1'b0;
  logic [7:0]   ring_tx_data;
  logic         ring_tx_valid;
  logic [40:0]  scan_out;
  logic         test_mode     = 1'b0;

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
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (41'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0]  meta         [0:15];
  logic [127:0] words        [0:MAX_WORDS-1];
  logic [63:0]  sets         [0:MAX_SETS-1];
  logic [63:0]  descs        [0:MAX_DESCS-1];
  logic [15:0]  settings     [0:MAX_SETTINGS-1];
  logic [15:0]  bursts       [0:MAX_BURSTS-1];
  logic [15:0]  writes       [0:MAX_WRITES-1];
  logic [63:0]  variants     [0:MAX_VARIANTS-1];
  logic [31:0]  expect_words [0:MAX_EXPECT-1];
  logic [15:0]  signs        [0:MAX_SIGNS-1];

  int n_settings     = 0;
  int n_bursts       = 0;
  int n_writes       = 0;
  int initial_writes = 0;
  int n_variants     = 0;
  int frames_wanted  = 0;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string test_name  = "";
  real   period_ns  = 8.333;
  real   ring_phase = 0.0;
  int    max_cycles = 30000;

  // Core clock and reset
  int cycle          = 0;
  bit armed          = 1'b0;
  bit ring_armed     = 1'b0;
  int release_edges  = 0;
  int release_edge   = 0;
  bit core_in_reset  = 1'b1;

  // Channelizer model
  int credits           = 0;
  int refill_left       = CREDITS;
  int frames_unreturned = 0;
  bit bist_window       = 1'b0;
  bit bist_watch        = 1'b0;
  int bist_close_edge   = 0;
  bit start_gate        = 1'b0;
  bit ch_hold           = 1'b0;
  int drive_set         = 0;
  int drive_burst       = 0;
  int drive_start_edge  = 0;
  int last_start_edge   = -100;
  int last_start_burst  = 0;
  int start_edges [0:MAX_BURSTS-1];
  int next_burst        = 0;
  int bursts_sent       = 0;
  bit sending           = 1'b0;
  int starts_discarded  = 0;

  // Throughput window
  int  window_burst  = -1;
  int  window_start  = 0;
  int  window_cycles = 0;
  int  window_chips  = 0;
  bit  window_seen   = 1'b0;

  // Descriptor table and settings model
  int table_desc [0:255];
  int drive_desc_id    = 0;
  int desc_accepts     = 0;
  int desc_accept_edge = 0;
  bit desc_closed      = 1'b0;
  int queued_edge [0:MAX_QUEUED-1];
  int core_settings    = 0;
  bit settings_unsure  = 1'b0;
  logic [7:0] ring_loop  = LOOP_DEFAULT;
  logic [7:0] ring_track = TRACK_DEFAULT;

  // Decoder monitor, variant -1 for an unsupported burst
  int queue_variant [0:QUEUE_DEPTH-1];
  int queue_signs   [0:QUEUE_DEPTH-1];
  int queue_burst   [0:QUEUE_DEPTH-1];
  int queue_head     = 0;
  int queue_tail     = 0;
  bit in_frame       = 1'b0;
  int frame_offset   = 0;
  int frame_count    = 0;
  int frame_signs    = 0;
  int word_index     = 0;
  int frame_burst    = 0;
  int frames_done    = 0;
  bit stall_prev     = 1'b0;
  logic [31:0] data_prev = '0;
  logic        last_prev = 1'b0;
  bit cut_pending    = 1'b0;
  bit frames_blocked = 1'b0;
  bit frame_skipped  = 1'b0;
  int frames_skipped = 0;
  int frames_absent  = 0;
  int loose_credits  = 0;

  // Decoder ready pattern
  typedef enum int {READY_ON, READY_OFF, READY_RANDOM, READY_STOP} ready_mode_t;
  ready_mode_t ready_mode = READY_OFF;
  int ready_percent = 100;
  int stop_frame    = 0;
  int stop_word     = 0;

  // Register ring
  int ring_cycle         = 0;
  int ring_release_edges = 0;
  int ring_q_edge        = 0;
  bit ring_in_reset      = 1'b1;
  int resp_edge          = -10;
  logic [7:0] resp_command = '0;
  logic [7:0] resp_value   = '0;
  int ring_data_edge     = 0;
  int ring_data_cycle    = 0;

  // Stimulus randomness, one stream for each user
  logic [31:0] random_gap   = 32'h1234_5679;
  logic [31:0] random_junk  = 32'h0BAD_5EED;
  logic [31:0] random_ready = 32'h7777_1111;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [127:0] junk_word();
    logic [127:0] value;
    for (int part = 0; part < 4; part++) begin
      random_junk = xorshift(random_junk);
      value[32*part +: 32] = random_junk;
    end
    return value;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic void fail(input string why);
    $display("BENCH FAIL %s (clk edge %0d)", why, cycle);
    $fatal(1, "bench check failed");
  endfunction

  // ==========================================================================
  // Failure context
  // ==========================================================================

  function automatic logic [7:0] burst_tag(input int burst);
    return bursts[burst][7:0];
  endfunction

  function automatic string describe_burst(input int burst);
    logic [63:0] desc;
    string text;
    int desc_id;
    text = $sformatf("burst %0d on tag %02h", burst, burst_tag(burst));
    desc_id = table_desc[burst_tag(burst)];
    if (desc_id >= 0) begin
      desc = descs[desc_id];
      text = {text, $sformatf(", sf code %0d, %0d chips", desc[13:11], desc[25:14])};
    end
    if (bursts[burst][15])
      text = {text, ", unsupported"};
    return text;
  endfunction

  // Unsupported bursts among the eight starts before. In round-robin order,
  // those four and eight starts back went to the same partition.
  function automatic void report_after(input int burst);
    for (int back = 1; back <= CREDITS && back <= burst; back++) begin
      if (bursts[burst - back][15])
        $display("%0d starts after %s", back, describe_burst(burst - back));
    end
  endfunction

  function automatic void report_frame(input logic [31:0] wanted);
    $display("frame %0d is %s", frames_done, describe_burst(frame_burst));
    if (word_index == 0)
      $display("header tag %02h length %0d status %03h, expected tag %02h length %0d status %03h",
               dec_data[7:0], dec_data[19:8], dec_data[31:20],
               wanted[7:0], wanted[19:8], wanted[31:20]);
    report_after(frame_burst);
  endfunction

  function automatic void report_outstanding();
    $display("channelizer holds %0d credits, %0d frames checked, %0d bursts outstanding",
             credits, frames_done, queue_tail - queue_head);
    for (int entry = queue_head; entry < queue_tail && entry < queue_head + CREDITS; entry++)
      $display("outstanding %s", describe_burst(queue_burst[entry % QUEUE_DEPTH]));
  endfunction

  // ==========================================================================
  // Expected frames
  // ==========================================================================

  function automatic int find_variant(input int set_id, input int desc_id,
                                      input int settings_id, input int tag);
    for (int index = 0; index < n_variants; index++) begin
      if (variants[index][31:24] == set_id[7:0] && variants[index][23:16] == desc_id[7:0]
          && variants[index][15:8] == settings_id[7:0] && variants[index][7:0] == tag[7:0])
        return index;
    end
    return -1;
  endfunction

  function automatic int find_settings(input logic [7:0] loop_gain, input logic [7:0] track_gain);
    for (int index = 0; index < n_settings; index++) begin
      if (settings[index] == {track_gain, loop_gain})
        return index;
    end
    return -1;
  endfunction

  function automatic void flush_queue();
    queue_head = queue_tail;
  endfunction

  // Burst accepted at this edge: name its frame and queue it
  function automatic void accept_start();
    int desc_id;
    int variant;

    last_start_edge = cycle;
    last_start_burst = drive_burst;
    start_edges[drive_burst] = cycle;
    if (bist_window) begin
      starts_discarded++;
      return;
    end
    if (settings_unsure)
      fail("burst started while the settings were in transfer");

    desc_id = table_desc[ch_tag];
    if (desc_id < 0)
      fail($sformatf("burst on tag %02h with no valid descriptor", ch_tag));
    if (core_settings < 0)
      fail("burst started with unknown settings");
    if (queue_tail - queue_head >= QUEUE_DEPTH)
      fail("expected queue overflow");

    // Any frame or none for an unsupported burst, but its credit comes back
    if (bursts[drive_burst][15]) begin
      variant = -1;
      loose_credits++;
    end else begin
      variant = find_variant(drive_set, desc_id, core_settings, ch_tag);
      if (variant < 0)
        fail($sformatf("no expected frame for set %0d desc %0d settings %0d tag %02h",
                       drive_set, desc_id, core_settings, ch_tag));
    end

    queue_variant[queue_tail % QUEUE_DEPTH] = variant;
    queue_signs[queue_tail % QUEUE_DEPTH] = int'(sets[drive_set][63:48]);
    queue_burst[queue_tail % QUEUE_DEPTH] = drive_burst;
    queue_tail++;

    if (drive_burst == window_burst) begin
      window_start = cycle;
      window_seen = 1'b1;
    end
    if (window_seen && cycle < window_start + window_cycles)
      window_chips += 4 * int'(sets[drive_set][47:32]);
  endfunction

  // One word taken by the decoder
  function automatic void take_word();
    logic [31:0] wanted;
    logic [15:0] sign_row;
    bit          last_wanted;

    if (!in_frame) begin
      if (frames_blocked)
        fail("frame sent after the BIST request");

      // A header with another tag means the unsupported burst sent no frame
      while (queue_head != queue_tail && queue_variant[queue_head % QUEUE_DEPTH] < 0
             && dec_data[7:0] != burst_tag(queue_burst[queue_head % QUEUE_DEPTH])) begin
        $display("burst %0d, unsupported on tag %02h, sent no frame",
                 queue_burst[queue_head % QUEUE_DEPTH],
                 burst_tag(queue_burst[queue_head % QUEUE_DEPTH]));
        frames_absent++;
        queue_head++;
      end
      if (queue_head == queue_tail) begin
        report_outstanding();
        fail($sformatf("frame with header %08h sent with no burst outstanding", dec_data));
      end
      frame_burst = queue_burst[queue_head % QUEUE_DEPTH];
      frame_skipped = (queue_variant[queue_head % QUEUE_DEPTH] < 0);
      if (!frame_skipped) begin
        frame_offset = int'(variants[queue_variant[queue_head % QUEUE_DEPTH]][63:48]);
        frame_count = int'(variants[queue_variant[queue_head % QUEUE_DEPTH]][47:32]);
        frame_signs = queue_signs[queue_head % QUEUE_DEPTH];
      end
      queue_head++;
      word_index = 0;
      in_frame = 1'b1;
    end

    // Frame of an unsupported burst, taken up to the length of a slot
    if (frame_skipped) begin
      word_index++;
      if (!dec_last && word_index >= SLOT_WORDS)
        fail($sformatf("frame of unsupported burst %0d on tag %02h runs past %0d words",
                       frame_burst, burst_tag(frame_burst), SLOT_WORDS));
      if (dec_last) begin
        $display("burst %0d, unsupported on tag %02h, sent a %0d-word frame, skipped",
                 frame_burst, burst_tag(frame_burst), word_index);
        in_frame = 1'b0;
        frames_skipped++;
        if (cut_pending) begin
          cut_pending = 1'b0;
          frames_blocked = 1'b1;
          flush_queue();
        end
      end
      return;
    end

    // LLR signs against the sent bits
    if (word_index > 0 && frame_signs != NO_SIGNS) begin
      sign_row = signs[frame_signs + word_index - 1];
      for (int field = 0; field < 5; field++) begin
        if (sign_row[8 + field] && dec_data[6*field + 5] != sign_row[field])
          fail($sformatf("frame %0d word %0d LLR %0d has the wrong sign",
                         frames_done, word_index, field));
      end
    end

    wanted = expect_words[frame_offset + word_index];
    if (dec_data != wanted) begin
      report_frame(wanted);
      fail($sformatf("frame %0d word %0d is %08h, expected %08h",
                     frames_done, word_index, dec_data, wanted));
    end
    last_wanted = (word_index == frame_count - 1);
    if (dec_last != last_wanted) begin
      report_frame(wanted);
      fail($sformatf("frame %0d word %0d has dec_last %0b", frames_done, word_index, dec_last));
    end

    word_index++;
    if (last_wanted) begin
      in_frame = 1'b0;
      frames_done++;
      frames_unreturned++;
      if (cut_pending) begin
        cut_pending = 1'b0;
        frames_blocked = 1'b1;
        flush_queue();
      end
    end
  endfunction

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > max_cycles)
      fail("watchdog");

    // Reset release, R is the second edge with rst_n high
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 1000)
      release_edges++;
    if (release_edges == 2)
      release_edge = cycle;
    core_in_reset = !rst_n || release_edges <= 2;

    if (armed && core_in_reset && (ch_credit || desc_ready || dec_valid))
      fail("ch_credit, desc_ready or dec_valid high in core reset");
    if (release_edges == 2 + DESC_READY_FIRST && !desc_ready)
      fail($sformatf("desc_ready low at R + %0d", DESC_READY_FIRST));
    if (release_edges >= 2 + CREDIT_FIRST && release_edges < 2 + CREDIT_FIRST + CREDITS
        && !ch_credit)
      fail($sformatf("no credit at R + %0d", release_edges - 2));
    if (release_edges == 2 + CREDIT_FIRST + CREDITS && ch_credit)
      fail("more than eight credits after reset");

    // Channelizer, shares rst_n
    if (!rst_n) begin
      credits = 0;
      refill_left = CREDITS;
      frames_unreturned = 0;
      loose_credits = 0;
    end else begin
      if (ch_valid && ch_start) begin
        if (credits == 0)
          fail("bench started a burst without a credit");
        credits--;
        if (!core_in_reset)
          accept_start();
      end
      if (ch_credit) begin
        credits++;
        if (credits > CREDITS)
          fail("channelizer holds more than eight credits");
        if (refill_left > 0)
          refill_left--;
        else if (frames_unreturned > 0)
          frames_unreturned--;
        else if (loose_credits > 0)
          loose_credits--;
        else if (!bist_window)
          fail("credit returned for a bank whose frame was not sent");
      end
    end

    // Descriptor port
    if (desc_ready && cycle == last_start_edge + 2) begin
      report_after(last_start_burst);
      fail($sformatf("desc_ready high two edges after the ch_start of %s",
                     describe_burst(last_start_burst)));
    end
    if (desc_ready && desc_closed)
      fail("desc_ready high during BIST");
    if (bist_watch && !desc_ready) begin
      bist_watch = 1'b0;
      bist_close_edge = cycle;
    end
    if (desc_valid && desc_ready) begin
      table_desc[desc_addr] = drive_desc_id;
      desc_accepts++;
      desc_accept_edge = cycle;
    end

    // Decoder link
    if (!rst_n) begin
      in_frame = 1'b0;
      cut_pending = 1'b0;
      flush_queue();
      stall_prev = 1'b0;
    end else if (!core_in_reset) begin
      if (stall_prev && !(dec_valid && dec_data == data_prev && dec_last == last_prev))
        fail("decoder word changed before it was taken");
      if (dec_valid && dec_ready)
        take_word();
      stall_prev = dec_valid && !dec_ready;
      data_prev = dec_data;
      last_prev = dec_last;
    end
  end

  // Ready pattern, changed between edges
  always @(negedge clk) begin
    case (ready_mode)
      READY_ON:  dec_ready = 1'b1;
      READY_OFF: dec_ready = 1'b0;
      READY_RANDOM: begin
        random_ready = xorshift(random_ready);
        dec_ready = (random_ready % 100) < ready_percent;
      end
      READY_STOP:
        dec_ready = !(frames_done > stop_frame
                      || (frames_done == stop_frame && in_frame && word_index >= stop_word));
      default: dec_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n)
      ring_release_edges = 0;
    else if (ring_release_edges < 1000)
      ring_release_edges++;
    if (ring_release_edges == 2)
      ring_q_edge = ring_cycle;
    ring_in_reset = !ring_rst_n || ring_release_edges <= 2;
    if (ring_cycle == ring_data_edge)
      ring_data_cycle = cycle;

    if (ring_in_reset) begin
      if (ring_armed && ring_tx_valid)
        fail("ring_tx_valid high in ring reset");
    end else if (ring_cycle == resp_edge) begin
      if (!ring_tx_valid || ring_tx_data != resp_command)
        fail($sformatf("ring response to %02h: no command byte at T + 2", resp_command));
    end else if (ring_cycle == resp_edge + 1) begin
      if (!ring_tx_valid)
        fail($sformatf("ring response to %02h: no value byte at T + 3", resp_command));
      resp_value = ring_tx_data;
    end else if (ring_tx_valid) begin
      fail("ring byte with no request");
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_clocks();
    real high_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    fork
      forever begin
        #(high_ns) clk = 1'b1;
        #(period_ns - high_ns) clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
        end
      end
    join_none
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_edge(input int edge_number);
    while (cycle + 1 < edge_number)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Channelizer driver
  // ==========================================================================

  function automatic bit gap_now(input int percent);
    random_gap = xorshift(random_gap);
    return (random_gap % 100) < percent;
  endfunction

  // Sends the next burst of the plan; returns early if rst_n falls
  task automatic send_burst(input int gap_percent);
    int index;
    int set_id;
    int offset;
    int count;
    logic [7:0] tag;

    index = next_burst;
    if (index >= n_bursts)
      fail("burst plan exhausted");
    next_burst++;
    set_id = int'(bursts[index][14:8]);
    tag = bursts[index][7:0];
    offset = int'(sets[set_id][31:0]);
    count = int'(sets[set_id][47:32]);

    sending = 1'b1;
    while (credits == 0 || start_gate || !rst_n)
      @(negedge clk);

    for (int word = 0; word < count; word++) begin
      while (word > 0 && (ch_hold || gap_now(gap_percent))) begin
        ch_valid = 1'b0;
        ch_start = 1'b0;
        ch_data = junk_word();
        @(negedge clk);
        if (!rst_n) begin
          ch_valid = 1'b0;
          sending = 1'b0;
          return;
        end
      end
      ch_valid = 1'b1;
      ch_start = (word == 0);
      ch_tag = (word == 0) ? tag : ~tag;
      ch_data = words[offset + word];
      if (word == 0) begin
        drive_set = set_id;
        drive_burst = index;
        drive_start_edge = cycle + 1;
      end
      @(negedge clk);
      if (!rst_n) begin
        ch_valid = 1'b0;
        ch_start = 1'b0;
        sending = 1'b0;
        return;
      end
    end
    ch_valid = 1'b0;
    ch_start = 1'b0;
    ch_data = junk_word();
    bursts_sent++;
    sending = 1'b0;
  endtask

  task automatic send_bursts(input int count, input int gap_percent);
    repeat (count)
      send_burst(gap_percent);
  endtask

  // Words with ch_valid and no ch_start, which the block must discard
  task automatic send_stray_words(input int count);
    repeat (count) begin
      ch_valid = 1'b1;
      ch_start = 1'b0;
      ch_tag = 8'hFF;
      ch_data = junk_word();
      @(negedge clk);
    end
    ch_valid = 1'b0;
  endtask

  // ==========================================================================
  // Descriptor driver
  // ==========================================================================

  // Presents a write and waits for its edge, leaving desc_valid high
  task automatic desc_offer(input int index, output int accepted_edge);
    int accepts_seen;
    int waited;
    if (index >= n_writes)
      fail("descriptor write plan exhausted");
    accepts_seen = desc_accepts;
    desc_valid = 1'b1;
    desc_addr = writes[index][7:0];
    desc_data = descs[writes[index][15:8]];
    drive_desc_id = int'(writes[index][15:8]);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        fail("descriptor write never accepted");
    end while (desc_accepts == accepts_seen);
    accepted_edge = desc_accept_edge;
  endtask

  task automatic desc_release();
    desc_valid = 1'b0;
    desc_addr = ~desc_addr;
    desc_data = ~desc_data;
  endtask

  task automatic desc_write(input int index, output int accepted_edge);
    desc_offer(index, accepted_edge);
    desc_release();
  endtask

  task automatic desc_writes(input int first, input int count);
    int accepted_edge;
    for (int index = first; index < first + count; index++)
      desc_write(index, accepted_edge);
  endtask

  // Writes back to back, desc_valid high from the first to the last
  task automatic desc_queue(input int first, input int count);
    int accepted_edge;
    if (count > MAX_QUEUED)
      fail("descriptor queue longer than the bench records");
    for (int index = 0; index < count; index++) begin
      desc_offer(first + index, accepted_edge);
      queued_edge[index] = accepted_edge;
    end
    desc_release();
  endtask

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  // Request frame from the next ring_clk falling edge; returns the value byte
  task automatic ring_access(input logic [7:0] command, input logic [7:0] data,
                             output logic [7:0] value);
    logic [127:0] junk;
    @(negedge ring_clk);
    ring_rx_valid = 1'b1;
    ring_rx_data = command;
    @(negedge ring_clk);
    ring_rx_data = data;
    ring_data_edge = ring_cycle + 1;
    resp_command = command;
    resp_edge = ring_data_edge + 2;
    @(negedge ring_clk);
    ring_rx_valid = 1'b0;
    junk = junk_word();
    ring_rx_data = junk[7:0];
    while (ring_cycle <= resp_edge)
      @(negedge ring_clk);
    value = resp_value;

    // Core-side drivers expect to resume at a clk falling edge
    @(negedge clk);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [7:0] value);
    logic [127:0] junk;
    junk = junk_word();
    ring_access({1'b0, address}, junk[7:0], value);
  endtask

  task automatic ring_expect(input logic [6:0] address, input logic [7:0] wanted);
    logic [7:0] value;
    ring_read(address, value);
    if (value != wanted)
      fail($sformatf("ring register %02h reads %02h, expected %02h", address, value, wanted));
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [7:0] data,
                            input logic [7:0] wanted);
    logic [7:0] value;
    ring_access({1'b1, address}, data, value);
    if (value != wanted)
      fail($sformatf("ring write %02h to %02h returns %02h, expected %02h",
                     data, address, value, wanted));
  endtask

  // Two gain writes; bursts start again only after the transfer is complete
  task automatic ring_settings(input int settings_id);
    logic [7:0] loop_gain;
    logic [7:0] track_gain;
    loop_gain = settings[settings_id][7:0];
    track_gain = settings[settings_id][15:8];
    start_gate = 1'b1;
    settings_unsure = 1'b1;
    ring_write(REG_LOOP_GAIN, loop_gain, loop_gain);
    ring_write(REG_TRACK_GAIN, track_gain, track_gain);
    ring_loop = loop_gain;
    ring_track = track_gain;
    idle(SETTINGS_MARGIN);
    core_settings = settings_id;
    settings_unsure = 1'b0;
    start_gate = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core reset from just after a rising edge; returns between R and R + 1
  task automatic core_reset(input int low_cycles);
    bit ring_changed;
    ring_changed = (ring_loop != LOOP_DEFAULT || ring_track != TRACK_DEFAULT);
    if (ring_changed) begin
      start_gate = 1'b1;
      settings_unsure = 1'b1;
    end

    #(period_ns * 0.1) rst_n = 1'b0;
    ch_valid = 1'b0;
    ch_start = 1'b0;
    repeat (low_cycles) @(negedge clk);
    #(period_ns * 0.27) rst_n = 1'b1;
    while (release_edges < 2)
      @(negedge clk);

    // Settings of the ring arrive again after the release
    if (ring_changed) begin
      fork
        begin
          idle(RESET_MARGIN);
          settings_unsure = 1'b0;
          start_gate = 1'b0;
        end
      join_none
    end
  endtask

  // Ring reset with a read of first_address in the first cycle after Q
  task automatic ring_reset(input int low_cycles, input logic [6:0] first_address,
                            input logic [7:0] first_value);
    logic [7:0] value;
    start_gate = 1'b1;
    settings_unsure = 1'b1;
    @(negedge ring_clk);
    #(RING_PERIOD_NS * 0.31) ring_rst_n = 1'b0;
    ring_loop = LOOP_DEFAULT;
    ring_track = TRACK_DEFAULT;
    repeat (low_cycles) @(negedge ring_clk);
    #(RING_PERIOD_NS * 0.17) ring_rst_n = 1'b1;
    while (ring_release_edges < 1)
      @(negedge ring_clk);

    ring_read(first_address, value);
    if (ring_data_edge != ring_q_edge + 2)
      fail("ring request not taken at Q + 1");
    if (value != first_value)
      fail($sformatf("ring register %02h reads %02h after ring reset, expected %02h",
                     first_address, value, first_value));
    ring_expect(REG_LOOP_GAIN, LOOP_DEFAULT);
    ring_expect(REG_TRACK_GAIN, TRACK_DEFAULT);
    ring_expect(REG_REVISION, REVISION_VALUE);

    idle(SETTINGS_MARGIN);
    core_settings = find_settings(LOOP_DEFAULT, TRACK_DEFAULT);
    settings_unsure = 1'b0;
    start_gate = 1'b0;
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  // Start over the ring: the frame in progress finishes, the rest is dropped
  task automatic bist_request();
    start_gate = 1'b1;
    bist_window = 1'b1;
    if (in_frame)
      cut_pending = 1'b1;
    else begin
      frames_blocked = 1'b1;
      flush_queue();
    end
    for (int tag = 0; tag < 256; tag++)
      table_desc[tag] = -1;
    ring_write(REG_CONTROL, 8'h01, 8'h00);
  endtask

  task automatic bist_wait_busy();
    logic [7:0] value;
    int polls;
    polls = 0;
    do begin
      ring_read(REG_BIST_STATUS, value);
      polls++;
      if (polls > 50)
        fail("BIST never busy");
    end while (!value[1]);
    if (value[0])
      fail("BIST done and busy together");
  endtask

  task automatic bist_wait_done();
    logic [7:0] value;
    int polls;
    polls = 0;
    do begin
      idle(200);
      ring_read(REG_BIST_STATUS, value);
      polls++;
      if (polls > 400)
        fail("BIST never done");
    end while (!value[0]);
    if (value != 8'h01)
      fail($sformatf("BIST_STATUS reads %02h after the run", value));
  endtask

  task automatic bist_results();
    ring_expect(REG_BIST_FAIL0, 8'h00);
    ring_expect(REG_BIST_FAIL1, 8'h00);
    ring_expect(REG_BIST_FAIL2, 8'h00);
    ring_expect(REG_BIST_STATUS, 8'h01);
    ring_expect(REG_CONTROL, 8'h00);
  endtask

  // Ports closed while busy
  task automatic bist_check_closed();
    desc_closed = 1'b1;
    idle(200);
    desc_closed = 1'b0;
  endtask

  task automatic bist_close();
    idle(60);
    if (credits != CREDITS)
      fail($sformatf("channelizer holds %0d credits after BIST", credits));
    bist_window = 1'b0;
    frames_blocked = 1'b0;
    frames_unreturned = 0;
    start_gate = 1'b0;
  endtask

  // ==========================================================================
  // Run end
  // ==========================================================================

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (queue_head != queue_tail || in_frame) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        report_outstanding();
        fail($sformatf("%0d frames missing", queue_tail - queue_head));
      end
    end
  endtask

  task automatic finish_run();
    int waited;
    waited = 0;
    while (next_burst < n_bursts || sending) begin
      @(negedge clk);
      waited++;
      if (waited > 30000)
        fail("bursts never sent");
    end
    drain(20000);
    idle(50);
    if (frames_done != frames_wanted)
      fail($sformatf("%0d frames arrived, %0d expected", frames_done, frames_wanted));
    if (next_burst != n_bursts)
      fail($sformatf("%0d of %0d bursts sent", next_burst, n_bursts));
    $display("frames %0d, clk edges %0d", frames_done, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    real mchip_s;
    ready_mode = READY_ON;
    window_burst = 16;
    window_cycles = 2 * BURST_PERIOD;
    send_bursts(n_bursts, 0);
    if (!window_seen || cycle < window_start + window_cycles)
      fail("traffic ended before the measurement window");
    drain(20000);
    mchip_s = window_chips / (window_cycles * period_ns) * 1000.0;
    $display("window from clk edge %0d, %0d cycles, %0d chips",
             window_start, window_cycles, window_chips);
    $display("FIGURE sustained_mchip_s %.1f", mchip_s);
  endtask

  task automatic run_sf();
    ready_mode = READY_ON;
    send_bursts(n_bursts, 10);
  endtask

  task automatic run_backpressure();
    ready_mode = READY_OFF;
    fork
      send_bursts(n_bursts, 5);
    join_none

    // Long stall with a frame waiting, then random ready
    while (!dec_valid)
      @(negedge clk);
    idle(3200);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    idle(1500);
    ready_mode = READY_OFF;
    idle(800);
    ready_percent = 30;
    ready_mode = READY_RANDOM;
    while (next_burst < n_bursts || ch_valid)
      @(negedge clk);
    ready_percent = 70;
  endtask

  task automatic run_lags();
    ready_mode = READY_ON;
    send_bursts(n_bursts, 0);
  endtask

  task automatic run_phase();
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    send_bursts(n_bursts, 3);
  endtask

  task automatic run_core_reset();
    int accepted [0:2];
    int held_edge;

    // Frame 0 sent, frame 1 stalled after three words
    ready_mode = READY_STOP;
    stop_frame = 1;
    stop_word = 3;
    send_bursts(3, 0);

    // Fourth burst stopped halfway
    fork
      send_burst(0);
    join_none
    while (drive_burst != 3 || cycle < drive_start_edge + 100)
      @(negedge clk);
    ch_hold = 1'b1;
    while (!(frames_done == 1 && in_frame && word_index >= 3))
      @(negedge clk);
    idle(20);
    if (!ch_hold || bursts_sent != 3)
      fail("channelizer not in mid-burst");

    // Writes accepted 2, 1 and 0 edges before rst_n falls
    for (int index = 0; index < 3; index++)
      desc_write(initial_writes + index, accepted[index]);
    if (accepted[1] != accepted[0] + 1 || accepted[2] != accepted[1] + 1)
      fail("descriptor writes before reset not on consecutive edges");

    // A write held from before the fall is taken at the first ready edge
    fork
      desc_write(initial_writes + 3, held_edge);
    join_none
    core_reset(7);
    ch_hold = 1'b0;
    ready_mode = READY_ON;

    // Stray words up to R + 1, then ch_start at R + 2
    send_stray_words(1);
    send_burst(0);
    if (drive_start_edge != release_edge + START_FIRST)
      fail($sformatf("first ch_start at R + %0d", drive_start_edge - release_edge));
    if (held_edge != release_edge + DESC_READY_FIRST)
      fail($sformatf("held descriptor write accepted at R + %0d", held_edge - release_edge));

    // Words after a burst's last word are dropped
    send_burst(0);
    send_stray_words(5);
    send_bursts(n_bursts - next_burst, 8);
  endtask

  task automatic run_ring();
    // Every register after reset, and writes to read-only addresses
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_CONTROL, 8'h00);
    ring_expect(REG_BIST_STATUS, 8'h00);
    ring_expect(REG_BIST_FAIL0, 8'h00);
    ring_expect(REG_BIST_FAIL1, 8'h00);
    ring_expect(REG_BIST_FAIL2, 8'h00);
    ring_expect(REG_REVISION, REVISION_VALUE);
    ring_expect(7'h07, 8'h00);
    ring_expect(REG_LOOP_GAIN, LOOP_DEFAULT);
    ring_expect(REG_TRACK_GAIN, TRACK_DEFAULT);
    ring_expect(7'h0A, 8'h00);
    ring_expect(7'h7F, 8'h00);
    ring_write(REG_ID, 8'h5A, ID_VALUE);
    ring_write(REG_BIST_STATUS, 8'hFF, 8'h00);
    ring_write(REG_REVISION, ~REVISION_VALUE, REVISION_VALUE);
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_REVISION, REVISION_VALUE);

    // REVISION in the first frame after a ring reset, on an idle block
    ring_reset(3, REG_REVISION, REVISION_VALUE);

    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // Gain writes while the second burst is sent
    send_burst(5);
    fork
      send_burst(5);
    join_none
    while (drive_burst != 1 || cycle < drive_start_edge + 30)
      @(negedge clk);

    // REVISION while the first burst is demodulated and the second is sent
    ring_expect(REG_REVISION, REVISION_VALUE);
    if (frames_done != 0 || !sending)
      fail("REVISION read outside the traffic");
    ring_settings(1);
    while (bursts_sent < 2)
      @(negedge clk);
    send_burst(5);

    // Ring reset while the fourth burst is sent
    fork
      send_burst(5);
    join_none
    while (drive_burst != 3 || cycle < drive_start_edge + 20)
      @(negedge clk);
    ring_reset(3, REG_LOOP_GAIN, LOOP_DEFAULT);
    while (bursts_sent < 4)
      @(negedge clk);
    send_bursts(2, 5);

    // Two writes, then a core reset alone
    ring_settings(2);
    send_burst(5);
    drain(20000);
    idle(100);
    core_reset(6);
    ring_expect(REG_LOOP_GAIN, settings[2][7:0]);
    ring_expect(REG_TRACK_GAIN, settings[2][15:8]);
    ring_expect(REG_REVISION, REVISION_VALUE);
    send_bursts(2, 5);
  endtask

  task automatic run_desc_race();
    int start_edge;
    int accepted_edge;
    int wanted_edge;

    ready_mode = READY_ON;
    for (int offset = -3; offset <= 3; offset++) begin
      while (credits == 0)
        @(negedge clk);
      idle(8);
      start_edge = cycle + 5;
      fork
        begin
          wait_until_edge(start_edge);
          send_burst(0);
        end
        begin
          wait_until_edge(start_edge + offset);
          desc_write(initial_writes + offset + 3, accepted_edge);
        end
      join
      if (drive_start_edge != start_edge)
        fail("race burst started late");
      wanted_edge = (offset == 2) ? start_edge + 3 : start_edge + offset;
      if (accepted_edge != wanted_edge)
        fail($sformatf("write presented at S + %0d accepted at S + %0d",
                       offset, accepted_edge - start_edge));
    end
    send_bursts(n_bursts - next_burst, 0);
  endtask

  task automatic run_bist();
    int request_cycle;
    int close_delay;
    int start_edge;

    ready_mode = READY_ON;
    send_bursts(4, 0);
    drain(20000);
    idle(20);
    if (credits != CREDITS)
      fail("credits missing before BIST");
    ring_expect(REG_BIST_STATUS, 8'h00);

    // First run from idle, timing the close of the ports
    bist_watch = 1'b1;
    bist_request();
    request_cycle = ring_data_cycle;
    bist_wait_busy();
    if (bist_watch)
      fail("desc_ready still high with BIST busy");
    close_delay = bist_close_edge - request_cycle;
    bist_check_closed();
    bist_wait_done();
    bist_results();
    ring_expect(REG_ID, ID_VALUE);
    bist_close();

    desc_writes(initial_writes, 4);
    send_bursts(4, 5);
    drain(20000);
    idle(20);

    // Second run with a ch_start three edges before the ports closed in the
    // first run. The burst is dropped, and its partition must take the first
    // burst after the run as usual.
    ring_data_cycle = -1;
    fork
      begin
        while (ring_data_cycle < 0)
          @(negedge clk);
        start_edge = ring_data_cycle + close_delay - 3;
        wait_until_edge(start_edge);
        start_gate = 1'b0;
        send_burst(0);
      end
    join_none
    bist_request();
    bist_wait_busy();
    if (drive_start_edge != start_edge)
      fail($sformatf("burst before the BIST request started at %0d, not %0d",
                     drive_start_edge, start_edge));
    if (starts_discarded != 1)
      fail("burst before the BIST request not started");
    bist_wait_done();
    bist_results();
    bist_close();

    desc_writes(initial_writes + 4, 4);
    send_bursts(4, 5);
  endtask

  task automatic run_bist_abort();
    logic [7:0] value;
    int polls;

    ready_mode = READY_ON;
    send_bursts(2, 0);
    drain(20000);

    // Request at Q + 1 of a ring reset, ahead of the status that the core
    // sends again after the reset
    @(negedge ring_clk);
    #(RING_PERIOD_NS * 0.31) ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    #(RING_PERIOD_NS * 0.17) ring_rst_n = 1'b1;
    while (ring_release_edges < 1)
      @(negedge ring_clk);
    bist_request();
    if (ring_data_edge != ring_q_edge + 2)
      fail("BIST request not taken at Q + 1");
    bist_wait_busy();
    idle(1500);
    core_reset(5);
    bist_window = 1'b0;
    frames_blocked = 1'b0;
    start_gate = 1'b0;

    // Status is sent again after the reset
    polls = 0;
    do begin
      ring_read(REG_BIST_STATUS, value);
      polls++;
      if (polls > 20)
        fail("BIST abort never reported");
    end while (!value[2]);
    if (value[2:0] != 3'b100)
      fail($sformatf("BIST_STATUS reads %02h after abort", value));
    ring_expect(REG_REVISION, REVISION_VALUE);

    desc_writes(initial_writes, 4);
    send_bursts(4, 5);
  endtask

  task automatic run_bist_traffic();
    // Six bursts in flight, frame 1 stalled after its fourth word
    ready_mode = READY_STOP;
    stop_frame = 1;
    stop_word = 4;
    fork
      send_bursts(6, 0);
    join_none
    while (bursts_sent < 6 || !(frames_done == 1 && in_frame && word_index >= 4))
      @(negedge clk);
    idle(10);

    // Frame 1 completes, nothing follows it
    bist_request();
    idle(SETTINGS_MARGIN);
    ready_mode = READY_ON;
    bist_wait_busy();
    for (int wait_edges = 0; wait_edges < 1000 && in_frame; wait_edges++)
      @(negedge clk);
    if (frames_done != 2 || in_frame)
      fail("frame in progress not completed after the BIST request");
    bist_check_closed();

    // A burst started during the run is discarded and its credit returned
    start_gate = 1'b0;
    send_burst(0);
    start_gate = 1'b1;
    if (starts_discarded != 1)
      fail("burst during BIST not started");
    bist_wait_done();
    bist_results();
    bist_close();

    desc_writes(initial_writes, 6);
    send_bursts(n_bursts - next_burst, 5);
  endtask

  task automatic wait_credits(input int wanted, input string waiting_for);
    int waited;
    waited = 0;
    while (credits < wanted) begin
      @(negedge clk);
      waited++;
      if (waited > CREDIT_PATIENCE) begin
        report_outstanding();
        fail($sformatf("%0d credits held after %0d cycles waiting for %s",
                       credits, CREDIT_PATIENCE, waiting_for));
      end
    end
  endtask

  // Each start on the edge after the previous burst's last word, when a
  // credit allows
  task automatic send_in_turn(input int last);
    while (next_burst < last) begin
      wait_credits(1, $sformatf("burst %0d", next_burst));
      send_burst(0);
    end
  endtask

  // First run of two or more one-word bursts in the plan
  task automatic find_train(output int first, output int count);
    first = 0;
    count = 0;
    for (int index = 0; index < n_bursts; index++) begin
      if (sets[bursts[index][14:8]][47:32] == 1) begin
        if (count == 0)
          first = index;
        count++;
      end else if (count >= 2) begin
        return;
      end else begin
        count = 0;
      end
    end
    if (count < 2)
      fail("no train of one-word bursts in the vectors");
  endtask

  // Bursts after the train are supported and use tags of the queued writes
  function automatic void check_after_train(input int first, input int first_write);
    bit queued_tag;
    if (first >= n_bursts)
      fail("no burst after the one-word bursts");
    for (int index = first; index < n_bursts; index++) begin
      queued_tag = 1'b0;
      for (int write = first_write; write < n_writes; write++)
        queued_tag |= (writes[write][7:0] == burst_tag(index));
      if (bursts[index][15] || !queued_tag)
        fail($sformatf("burst %0d after the one-word bursts uses no queued descriptor", index));
    end
  endfunction

  // One-word bursts start at S to S + count - 1 while the queued writes are
  // presented from S - 1. desc_ready is low at S + 2 to S + count + 1, so
  // the writes accepted at S and S + 1 meet the reads of two consecutive
  // starts and the rest wait until S + count + 2.
  task automatic one_word_train(input int count, input int first_write);
    int start_edge;
    int queued;
    int wanted_edge;

    queued = n_writes - first_write;
    if (queued < 3)
      fail($sformatf("%0d queued descriptor writes, at least 3 needed", queued));
    wait_credits(count, "the one-word bursts");
    idle(8);
    start_edge = cycle + 4;
    fork
      begin
        wait_until_edge(start_edge);
        send_bursts(count, 0);
      end
      begin
        wait_until_edge(start_edge - 1);
        desc_queue(first_write, queued);
      end
    join

    if (drive_start_edge != start_edge + count - 1)
      fail($sformatf("%0d one-word bursts took edges S to S + %0d",
                     count, drive_start_edge - start_edge));
    wanted_edge = start_edge - 1;
    for (int index = 0; index < queued; index++) begin
      if (wanted_edge == start_edge + 2)
        wanted_edge = start_edge + count + 2;
      if (queued_edge[index] != wanted_edge)
        fail($sformatf("queued write %0d accepted at S + %0d, expected S + %0d",
                       index, queued_edge[index] - start_edge, wanted_edge - start_edge));
      wanted_edge++;
    end
    $display("%0d one-word bursts from clk edge %0d, %0d queued writes", count,
             start_edge, queued);
  endtask

  // Unsupported burst of the given words whose next burst is on the tag of
  // the last of as many writes from first_write
  function automatic int find_late_start(input int words, input int first_write);
    int last_write;
    last_write = first_write + words - 1;
    if (last_write >= n_writes)
      fail($sformatf("no descriptor write for the start after a %0d-word burst", words));
    for (int index = 0; index + 1 < n_bursts; index++) begin
      if (bursts[index][15] && sets[bursts[index][14:8]][47:32] == words
          && !bursts[index + 1][15] && burst_tag(index + 1) == writes[last_write][7:0])
        return index;
    end
    fail($sformatf("no %0d-word burst before a start on tag %02h in the vectors",
                   words, writes[last_write][7:0]));
    return -1;
  endfunction

  // The start after the short burst and the four bursts after it are supported
  function automatic void check_followers(input int first);
    for (int index = first + 1; index <= first + 5; index++) begin
      if (index >= n_bursts || bursts[index][15])
        fail($sformatf("burst %0d after the short burst %0d is missing or unsupported",
                       index, first));
    end
  endfunction

  // An unsupported burst of one or two words starts at P with all banks
  // free, a descriptor write is accepted at each of its edges, and the next
  // burst starts at S, the edge after its last word. That burst must use the
  // last write, which changes the descriptor of its tag. Round-robin order
  // then puts the four bursts after it on every partition once.
  task automatic late_start(input int first, input int words, input int first_write);
    int start_edge;
    int last_write;
    int old_desc;
    logic [7:0] tag;

    // Stale descriptor told apart
    last_write = first_write + words - 1;
    tag = writes[last_write][7:0];
    old_desc = table_desc[tag];
    if (old_desc < 0 || descs[old_desc] == descs[writes[last_write][15:8]])
      fail($sformatf("tag %02h holds no other descriptor before its write at S - 1", tag));

    // Bursts and writes from P
    wait_credits(CREDITS, $sformatf("all banks free before burst %0d", first));
    idle(8);
    start_edge = cycle + 4;
    fork
      begin
        wait_until_edge(start_edge);
        send_bursts(2, 0);
      end
      begin
        wait_until_edge(start_edge);
        desc_queue(first_write, words);
      end
    join

    // Edges seen by the monitor
    if (start_edges[first] != start_edge)
      fail($sformatf("%0d-word burst %0d started at P + %0d", words, first,
                     start_edges[first] - start_edge));
    if (start_edges[first + 1] != start_edge + words)
      fail($sformatf("burst %0d on tag %02h started at P + %0d, expected P + %0d",
                     first + 1, tag, start_edges[first + 1] - start_edge, words));
    for (int index = 0; index < words; index++) begin
      if (queued_edge[index] != start_edge + index)
        fail($sformatf("write %0d at the %0d-word burst accepted at P + %0d, expected P + %0d",
                       index, words, queued_edge[index] - start_edge, index));
    end
    $display("%0d-word burst from clk edge %0d, burst on tag %02h at P + %0d, %0d writes from P",
             words, start_edge, tag, words, words);
  endtask

  task automatic run_unsupported();
    int unsupported;
    int one_word;
    int two_word;
    int one_word_write;
    int two_word_write;
    int train_write;
    int train_first;
    int train_count;

    ready_mode = READY_ON;
    unsupported = 0;
    for (int index = 0; index < n_bursts; index++)
      unsupported += bursts[index][15];
    if (unsupported == 0)
      fail("no unsupported burst in the vectors");

    // Writes in the run, in order
    one_word_write = initial_writes;
    two_word_write = one_word_write + 1;
    train_write = two_word_write + 2;

    one_word = find_late_start(1, one_word_write);
    two_word = find_late_start(2, two_word_write);
    find_train(train_first, train_count);
    if (!(one_word < two_word && two_word < train_first))
      fail("short bursts before a late start are not ahead of the one-word train");
    check_followers(one_word);
    check_followers(two_word);
    check_after_train(train_first + train_count, train_write);

    send_in_turn(one_word);
    late_start(one_word, 1, one_word_write);
    send_in_turn(two_word);
    late_start(two_word, 2, two_word_write);
    send_in_turn(train_first);
    one_word_train(train_count, train_write);
    send_in_turn(n_bursts);

    drain(CREDIT_PATIENCE);
    wait_credits(CREDITS, "all credits after the last frame");
    if (frames_skipped + frames_absent != unsupported)
      fail($sformatf("%0d of %0d unsupported bursts accounted for",
                     frames_skipped + frames_absent, unsupported));
    $display("unsupported bursts %0d, %0d sent a frame and %0d none",
             unsupported, frames_skipped, frames_absent);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic load_vectors();
    string directory;
    directory = {"tests/cases/", test_name, "/"};
    for (int index = 0; index < 16; index++)
      meta[index] = '0;
    $readmemh({directory, "meta.hex"}, meta);
    if (meta[0] == 0)
      fail($sformatf("no vectors in %s", directory));
    if (meta[0] > MAX_SETS || meta[1] > MAX_DESCS || meta[2] > MAX_SETTINGS
        || meta[3] > MAX_BURSTS || meta[4] > MAX_WRITES || meta[6] > MAX_VARIANTS
        || meta[8] > MAX_WORDS || meta[9] > MAX_EXPECT || meta[10] > MAX_SIGNS)
      fail("vectors larger than the bench arrays");
    n_settings = int'(meta[2]);
    n_bursts = int'(meta[3]);
    n_writes = int'(meta[4]);
    initial_writes = int'(meta[5]);
    n_variants = int'(meta[6]);
    frames_wanted = int'(meta[7]);

    $readmemh({directory, "words.hex"}, words, 0, meta[8] - 1);
    $readmemh({directory, "sets.hex"}, sets, 0, meta[0] - 1);
    $readmemh({directory, "descs.hex"}, descs, 0, meta[1] - 1);
    $readmemh({directory, "settings.hex"}, settings, 0, meta[2] - 1);
    $readmemh({directory, "bursts.hex"}, bursts, 0, meta[3] - 1);
    $readmemh({directory, "writes.hex"}, writes, 0, meta[4] - 1);
    $readmemh({directory, "variants.hex"}, variants, 0, meta[6] - 1);
    $readmemh({directory, "expect.hex"}, expect_words, 0, meta[9] - 1);
    $readmemh({directory, "signs.hex"}, signs);
    if (settings[0] != {TRACK_DEFAULT, LOOP_DEFAULT})
      fail("settings 0 of the vectors are not the defaults");
  endtask

  initial begin
    int run_number;

    for (int tag = 0; tag < 256; tag++)
      table_desc[tag] = -1;
    for (int index = 0; index < MAX_BURSTS; index++)
      start_edges[index] = -1;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      queue_variant[index] = 0;
      queue_signs[index] = NO_SIGNS;
    end

    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");

    // A run's number sets its ring phase, so numbers stay as first given
    // and 3 is unused
    case (test_name)
      "workload":     run_number = 0;
      "sf":           run_number = 1;
      "backpressure": run_number = 2;
      "lags":         run_number = 4;
      "phase":        run_number = 5;
      "core_reset":   run_number = 6;
      "ring":         run_number = 7;
      "desc_race":    run_number = 8;
      "bist":         run_number = 9;
      "bist_abort":   run_number = 10;
      "bist_traffic": run_number = 11;
      "unsupported":  run_number = 12;
      default:        fail({"unknown test ", test_name});
    endcase
    if (test_name == "workload" || test_name == "lags" || test_name == "unsupported")
      max_cycles = 40000;
    else if (test_name.substr(0, 3) == "bist")
      max_cycles = 60000;

    // Ring phase differs per run and never lines up with clk
    ring_phase = 3.7 + 3.9 * run_number;
    load_vectors();
    run_clocks();

    // Both resets, released apart. Gate-level runs begin from random state,
    // so the reset checks start only after two clock edges in reset.
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        @(negedge clk);
        armed = 1'b1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_armed = 1'b1;
      end
    join_none

    // Test mode while both resets are low, so the reset pins reach the
    // registers past the synchronizers
    if (run_number == 6) begin
      fork
        begin
          idle(3);
          test_mode = 1'b1;
          idle(3);
          test_mode = 1'b0;
        end
      join_none
    end
    #(7.0 * period_ns + 1.3);
    ring_rst_n = 1'b1;
    #(3.0 * period_ns + 2.9);
    rst_n = 1'b1;
    while (release_edges < 3 || ring_release_edges < 3)
      @(negedge clk);
    desc_writes(0, initial_writes);

    case (run_number)
      0:  run_workload();
      1:  run_sf();
      2:  run_backpressure();
      4:  run_lags();
      5:  run_phase();
      6:  run_core_reset();
      7:  run_ring();
      8:  run_desc_race();
      9:  run_bist();
      10: run_bist_abort();
      11: run_bist_traffic();
      default: run_unsupported();
    endcase
    finish_run();
  end

endmodule
