// ============================================================================
// pick_pair.sv    Channelizer port with its bank and drain returns
// ============================================================================

module PICK_PAIR (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [127:0]  ch_data,
  input  logic          ch_valid,
  input  logic          ch_start,
  input  logic [7:0]    ch_tag,
  input  logic [11:0]   desc_len,
  input  logic [3:0]    bank_free,
  input  logic          drain_valid,
  input  logic [2:0]    drain_slot,
  input  logic          bist_hold,
  input  logic          bist_end,
  output logic          ch_credit,
  output logic [127:0]  word_data,
  output logic          word_valid,
  output logic          word_start,
  output logic [1:0]    word_part,
  output logic          desc_read,
  output logic [7:0]    desc_tag,
  output logic          burst_new,
  output logic [2:0]    burst_slot,
  output logic          info_valid,
  output logic [2:0]    info_slot,
  output logic [7:0]    info_tag
);

  logic [3:0][1:0] avail;
  logic [7:0]      owed;
  logic [7:0]      busy;
  logic [7:0]      released;
  logic [7:0]      drained;
  logic [3:0]      fill_bank;
  logic [3:0]      free_bank;
  logic [3:0]      free_pin;
  logic [1:0]      last_part;
  logic            open;
  logic            len_known;
  logic [9:0]      word_count;
  logic [9:0]      len_words;
  logic            pin_valid;
  logic            pin_start;

  CH_RX u_ch_rx (
    .probe_avail      (avail),
    .probe_owed       (owed),
    .probe_busy       (busy),
    .probe_released   (released),
    .probe_drained    (drained),
    .probe_fill_bank  (fill_bank),
    .probe_free_bank  (free_bank),
    .probe_free_pin   (free_pin),
    .probe_last_part  (last_part),
    .probe_open       (open),
    .probe_len_known  (len_known),
    .probe_word_count (word_count),
    .probe_len_words  (len_words),
    .probe_pin_valid  (pin_valid),
    .probe_pin_start  (pin_start),
    .clk              (clk),
    .rst_n            (rst_n),
    .ch_data          (ch_data),
    .ch_valid         (ch_valid),
    .ch_start         (ch_start),
    .ch_tag           (ch_tag),
    .ch_credit        (ch_credit),
    .word_data        (word_data),
    .word_valid       (word_valid),
    .word_start       (word_start),
    .word_part        (word_part),
    .desc_read        (desc_read),
    .desc_tag         (desc_tag),
    .desc_len         (desc_len),
    .burst_new        (burst_new),
    .burst_slot       (burst_slot),
    .info_valid       (info_valid),
    .info_slot        (info_slot),
    .info_tag         (info_tag),
    .bank_free        (bank_free),
    .drain_valid      (drain_valid),
    .drain_slot       (drain_slot),
    .bist_hold        (bist_hold),
    .bist_end         (bist_end)
  );

  // ==========================================================================
  // Reset, BIST and settling flags
  // ==========================================================================

  // seen is low in the zero start state before the first reset or BIST end.
  // settling lasts until the credits owed after either are all returned.
  logic seen;
  logic run_ok;
  logic settling;
  logic hold_q;
  logic end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen     <= 1'b1;
      run_ok   <= 1'b1;
      settling <= 1'b1;
      hold_q   <= 1'b0;
      end_q    <= 1'b0;
    end else begin
      hold_q <= bist_hold;
      end_q  <= bist_end;
      if (bist_end) begin
        seen     <= 1'b1;
        run_ok   <= 1'b1;
        settling <= 1'b1;
      end else begin
        if (bist_hold) begin
          run_ok <= 1'b0;
        end
        if (owed == 8'd0) begin
          settling <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Decoder link queue
  // ==========================================================================

  // Popped at the drain
  logic [7:0][2:0] order;
  logic [3:0]      head;
  logic [3:0]      tail;

  always_ff @(posedge clk) begin
    if (burst_new) begin
      order[tail[2:0]] <= burst_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
    end else if (bist_end) begin
      head <= 4'd0;
      tail <= 4'd0;
    end else begin
      if (burst_new) begin
        tail <= tail + 4'd1;
      end
      if (drain_valid) begin
        head <= head + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Partition banks
  // ==========================================================================

  // Bursts not yet freed, freed slots not yet drained
  logic [3:0][1:0] stored;
  logic [3:0]      release_bank;
  logic [7:0]      freed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored       <= '0;
      release_bank <= 4'd0;
      freed        <= 8'd0;
    end else if (bist_end) begin
      stored       <= '0;
      release_bank <= 4'd0;
      freed        <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (drain_valid && drain_slot == 3'(s)) begin
          freed[s] <= 1'b0;
        end
      end
      for (int p = 0; p < 4; p++) begin
        stored[p] <= stored[p] + 2'(word_start && word_part == 2'(p)) - 2'(bank_free[p]);
        if (bank_free[p]) begin
          freed[{2'(p), release_bank[p]}] <= 1'b1;
          release_bank[p]                 <= !release_bank[p];
        end
      end
    end
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  function automatic logic legal(input logic [11:0] length);
    return length >= 12'd768 && length <= 12'd2048 && length[7:0] == 8'd0;
  endfunction

  always_comb begin
    if (rst_n) begin
      // mbist_top pulses bist_end several states after raising bist_hold,
      // and drops bist_hold only on the edge after the pulse.
      assume (!bist_end || bist_hold);
      assume (!bist_end || hold_q);
      assume (!hold_q || bist_hold || end_q);

      // Banks cleared by the partitions' BIST
      assume (!bist_end || bank_free == 4'd0);

      // Descriptor lengths, interface section 3.2
      assume (!info_valid || legal(desc_len));

      // The next burst starts only after the last word of the current one,
      // interface section 4.2
      assume (!(pin_valid && pin_start) || !open || (len_known && word_count >= len_words));

      // wr_ctrl frees only full banks
      for (int p = 0; p < 4; p++) begin
        assume (!bank_free[p] || stored[p] != 2'd0);
      end

      // dec_tx drains in arrival order
      assume (!drain_valid || (head != tail && drain_slot == order[head[2:0]]));

      // A partition frees a bank at its last read, long before the last
      // soft-output word of that burst leaves. The latency is not proved here.
      assume (!drain_valid || freed[drain_slot]);
    end
  end

  // ==========================================================================
  // Round-robin order
  // ==========================================================================

  // Slot of the burst age starts older than the newest
  function automatic logic [2:0] run_slot(input logic [3:0] age, input logic [1:0] last,
                                          input logic [3:0] fill);
    logic [1:0] part;
    part = last - age[1:0];
    return {part, age[2] ? fill[part] : !fill[part]};
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] bits);
    ones = '0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + 4'(bits[i]);
    end
  endfunction

  function automatic logic [1:0] pair_ones(input logic [1:0] bits);
    return 2'(bits[0]) + 2'(bits[1]);
  endfunction

  logic [7:0] used;
  logic [3:0] busy_count;
  logic [3:0] owed_count;
  logic [3:0] drained_count;
  logic [3:0] queue_length;
  logic [3:0] undrained;
  logic [3:0] eligible;
  logic [1:0] next_part;

  assign used          = busy | owed;
  assign busy_count    = ones(busy);
  assign owed_count    = ones(owed);
  assign drained_count = ones(drained);
  assign queue_length  = tail - head;
  assign undrained     = queue_length + 4'(burst_new);
  assign next_part     = last_part + 2'd1;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = avail[p] != 2'd0;
    end
  end

  always_comb begin
    if (rst_n) begin
      // Zero start state
      assert (seen || (avail == '0 && owed == 8'd0 && busy == 8'd0));

      // Second candidate at an odd last_part
      assert (!seen || !(last_part[0] && !eligible[next_part] && eligible[next_part + 2'd1]));

      // BIST hold and lengths
      assert (!seen || run_ok || (hold_q && !end_q));
      assert (!len_known || (len_words >= 10'd192 && len_words <= 10'd512));

      if (seen && run_ok) begin
        // Banks per partition
        assert ((busy & owed) == 8'd0);
        assert ((released & ~busy) == 8'd0);
        assert ((drained & ~released) == 8'd0);
        for (int p = 0; p < 4; p++) begin
          logic [1:0] part;
          logic [1:0] busy_bits;
          logic [1:0] unreleased;
          logic [1:0] distance;
          logic [3:0] expected;
          part       = 2'(p);
          busy_bits  = busy[2 * p +: 2];
          unreleased = pair_ones(busy_bits & ~released[2 * p +: 2]);
          distance   = last_part - part;
          expected   = 4'(busy_count > 4'(distance)) + 4'(busy_count > 4'(distance) + 4'd4);
          assert (3'(avail[p]) + 3'(pair_ones(busy_bits)) + 3'(pair_ones(owed[2 * p +: 2])) == 3'd2);

          // Release order
          assert (3'(stored[p]) + 3'(free_pin[p]) == 3'(unreleased));
          assert (free_bank[p] == (fill_bank[p] ^ (unreleased == 2'd1)));
          assert (release_bank[p] == (free_bank[p] ^ free_pin[p]));
          assert (!(busy_bits == 2'b11 && pair_ones(released[2 * p +: 2]) == 2'd1)
                  || released[{part, fill_bank[p]}]);
          for (int b = 0; b < 2; b++) begin
            assert (freed[2 * p + b] == ((released[2 * p + b] && !drained[2 * p + b])
                                         || (free_pin[p] && free_bank[p] == 1'(b))));
          end

          // Busy banks in turn
          assert (pair_ones(used[2 * p +: 2]) != 2'd1 || used[{part, !fill_bank[p]}]);
          assert (4'(pair_ones(busy_bits)) == expected);
        end

        // Drains and the queue, oldest first
        assert (drained_count <= 4'd1);
        assert (drained_count == 4'd0 || drained == 8'(1) << run_slot(busy_count - 4'd1, last_part, fill_bank));
        assert (queue_length <= 4'd8);
        assert (undrained == busy_count - drained_count);
        assert (!burst_new || burst_slot == run_slot(4'd0, last_part, fill_bank));
        for (int i = 0; i < 8; i++) begin
          if (4'(i) < queue_length) begin
            assert (order[head[2:0] + 3'(i)] == run_slot(undrained - 4'd1 - 4'(i), last_part, fill_bank));
          end
        end

        // One owed credit, the oldest
        if (!settling) begin
          assert (owed_count <= 4'd1);
          assert (owed_count == 4'd0 || owed == 8'(1) << run_slot(busy_count, last_part, fill_bank));
        end

        // Credits after a reset or BIST end return in slot order, and the
        // first burst keeps the port open until all of them are back.
        if (settling) begin
          assert (last_part == 2'd3 || last_part == 2'd0);
          if (last_part == 2'd3) begin
            assert (busy == 8'd0 && fill_bank == 4'd0);
            for (int s = 0; s < 7; s++) begin
              assert (!owed[s] || owed[s + 1]);
            end
          end else begin
            assert (busy[7:1] == 7'd0 && fill_bank == 4'b0001 && !owed[1]);
            for (int s = 2; s < 7; s++) begin
              assert (!owed[s] || owed[s + 1]);
            end
            assert (open && word_count >= 10'd1);
            assert (12'(owed_count) + 12'(busy[0]) + 12'(word_count) <= 12'd9);
          end
        end
      end
    end
  end

endmodule
