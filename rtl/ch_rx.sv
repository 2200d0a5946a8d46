// ============================================================================
// ch_rx.sv    Channelizer port: framing, dispatch and credits
// ============================================================================

module ch_rx (
  input  logic         clk,
  input  logic         rst_n,

  // channelizer pins
  input  logic [127:0] ch_data,
  input  logic         ch_valid,
  input  logic         ch_start,
  input  logic [7:0]   ch_tag,
  output logic         ch_credit,

  // words to the sample pipeline
  output logic [127:0] word_data,
  output logic         word_valid,
  output logic         word_start,
  output logic [1:0]   word_part,

  // descriptor read at burst start
  output logic         desc_read,
  output logic [7:0]   desc_tag,
  input  logic [11:0]  desc_len,

  // burst records
  output logic         burst_new,
  output logic [2:0]   burst_slot,
  output logic         info_valid,
  output logic [2:0]   info_slot,
  output logic [7:0]   info_tag,

  // bank release and slot drain
  input  logic [3:0]   bank_free,
  input  logic         drain_valid,
  input  logic [2:0]   drain_slot,

  // memory BIST
  input  logic         bist_hold,
  input  logic         bist_end
);

  // ==========================================================================
  // West-edge registers
  // ==========================================================================

  logic [127:0] pin_data;
  logic [7:0]   pin_tag;
  logic         pin_valid;
  logic         pin_start;

  always_ff @(posedge clk) begin
    pin_data <= ch_data;
    pin_tag  <= ch_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_start <= 1'b0;
    end else begin
      pin_valid <= ch_valid;
      pin_start <= ch_start;
    end
  end

  // ==========================================================================
  // Credits held by the channelizer
  // ==========================================================================

  // A credit that ch_credit shows in one cycle is sampled by the channelizer
  // at the next edge, and a ch_start sampled at that same edge may spend it.
  logic [3:0] held;
  logic [3:0] held_next;
  logic       spend;

  assign spend     = pin_valid & pin_start & (held != 4'd0);
  assign held_next = held + {3'd0, ch_credit} - {3'd0, spend};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 4'd0;
    end else begin
      held <= held_next;
    end
  end

  // ==========================================================================
  // Partition choice
  // ==========================================================================

  logic [3:0][1:0] avail;
  logic [3:0]      fill_bank;
  logic [3:0]      free_bank;
  logic [1:0]      last_part;
  logic [3:0]      eligible;
  logic [1:0]      pick;
  logic            pick_found;
  logic [1:0]      candidate;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = (avail[p] != 2'd0);
    end
  end

  always_comb begin
    pick       = last_part;
    pick_found = 1'b0;
    candidate  = last_part;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_part + 2'(step);
      if (!pick_found && eligible[candidate]) begin
        pick       = candidate;
        pick_found = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic       open;
  logic [9:0] word_count;
  logic       len_known;
  logic [9:0] len_words;
  logic       more_words;
  logic       start_take;
  logic       word_take;
  logic [9:0] count_next;
  logic [2:0] start_slot;

  // A start is taken while a burst is open if that burst has all its words
  // or its length is not yet known, which a burst of up to four words allows.
  assign more_words = !len_known | (word_count < len_words);
  assign start_take = pin_valid & pin_start & (!open | !len_known | !more_words)
                    & (held != 4'd0) & pick_found & !bist_hold;
  assign word_take  = pin_valid & !pin_start & open & more_words & !bist_hold;
  assign count_next = word_count + {9'd0, word_take};
  assign start_slot = {pick, fill_bank[pick]};

  logic       start_p1;
  logic       start_p2;
  logic       start_p3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open       <= 1'b0;
      word_count <= 10'd0;
      len_known  <= 1'b0;
      len_words  <= 10'd0;
    end else begin
      if (start_take) begin
        open       <= 1'b1;
        word_count <= 10'd1;
        len_known  <= 1'b0;
      end else begin
        word_count <= count_next;
        if (bist_hold) begin
          open <= 1'b0;
        end else if (len_known && count_next >= len_words) begin
          open <= 1'b0;
        end
        // The length is read three edges after the start. A later start
        // has already replaced the burst it belongs to.
        if (start_p3 && !start_p2 && !start_p1) begin
          len_known <= 1'b1;
          len_words <= bdm_pkg::burst_words(desc_len);
        end
      end
    end
  end

  assign word_data  = pin_data;
  assign word_valid = start_take | word_take;
  assign word_start = start_take;
  assign word_part  = start_take ? pick : last_part;

  assign desc_read  = start_take;
  assign desc_tag   = pin_tag;

  // ==========================================================================
  // Start pipeline, aligned with the descriptor read
  // ==========================================================================

  logic [2:0] slot_p1;
  logic [2:0] slot_p2;
  logic [2:0] slot_p3;
  logic [7:0] tag_p1;
  logic [7:0] tag_p2;
  logic [7:0] tag_p3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_p1 <= 1'b0;
      start_p2 <= 1'b0;
      start_p3 <= 1'b0;
      slot_p1  <= 3'd0;
      slot_p2  <= 3'd0;
      slot_p3  <= 3'd0;
      tag_p1   <= 8'd0;
      tag_p2   <= 8'd0;
      tag_p3   <= 8'd0;
    end else begin
      start_p1 <= start_take;
      start_p2 <= start_p1;
      start_p3 <= start_p2;
      slot_p1  <= start_slot;
      slot_p2  <= slot_p1;
      slot_p3  <= slot_p2;
      tag_p1   <= pin_tag;
      tag_p2   <= tag_p1;
      tag_p3   <= tag_p2;
    end
  end

  assign burst_new  = start_p1;
  assign burst_slot = slot_p1;
  assign info_valid = start_p3;
  assign info_slot  = slot_p3;
  assign info_tag   = tag_p3;

  // ==========================================================================
  // Bank state and credit return
  // ==========================================================================

  logic [3:0] free_pin;
  logic [7:0] busy;
  logic [7:0] released;
  logic [7:0] drained;
  logic [7:0] owed;
  logic [7:0] finished;
  logic       issue;
  logic [2:0] issue_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pin <= 4'd0;
    end else begin
      free_pin <= bank_free;
    end
  end

  assign finished = busy & released & drained;

  always_comb begin
    issue      = 1'b0;
    issue_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (owed[s]) begin
        issue      = 1'b1;
        issue_slot = 3'(s);
      end
    end
    if (bist_hold) begin
      issue = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 8'd0;
      released  <= 8'd0;
      drained   <= 8'd0;
      owed      <= 8'hff;
      avail     <= '0;
      fill_bank <= 4'd0;
      free_bank <= 4'd0;
      last_part <= 2'd3;
      ch_credit <= 1'b0;
    end else if (bist_end) begin
      // Banks already paid for by credits the channelizer still holds stay
      // available, and every other bank is owed a credit.
      busy      <= 8'd0;
      released  <= 8'd0;
      drained   <= 8'd0;
      fill_bank <= 4'd0;
      free_bank <= 4'd0;
      last_part <= 2'd3;
      ch_credit <= 1'b0;
      for (int s = 0; s < 8; s++) begin
        owed[s] <= ({1'b0, 3'(s)} >= held_next);
      end
      for (int p = 0; p < 4; p++) begin
        avail[p] <= {1'b0, {1'b0, 3'(2 * p)} < held_next} + {1'b0, {1'b0, 3'(2 * p + 1)} < held_next};
      end
    end else begin
      ch_credit <= issue;

      // burst start
      if (start_take) begin
        busy[start_slot]     <= 1'b1;
        released[start_slot] <= 1'b0;
        drained[start_slot]  <= 1'b0;
        fill_bank[pick]      <= !fill_bank[pick];
        last_part            <= pick;
      end

      // releases come in fill order within a partition
      for (int p = 0; p < 4; p++) begin
        if (free_pin[p]) begin
          released[{2'(p), free_bank[p]}] <= 1'b1;
          free_bank[p]                    <= !free_bank[p];
        end
      end

      if (drain_valid) begin
        drained[drain_slot] <= 1'b1;
      end

      // bank free and slot sent
      for (int s = 0; s < 8; s++) begin
        if (finished[s]) begin
          busy[s]     <= 1'b0;
          released[s] <= 1'b0;
          drained[s]  <= 1'b0;
          owed[s]     <= 1'b1;
        end
      end

      if (issue) begin
        owed[issue_slot] <= 1'b0;
      end

      for (int p = 0; p < 4; p++) begin
        avail[p] <= avail[p]
                  + {1'b0, issue && issue_slot[2:1] == 2'(p)}
                  - {1'b0, start_take && pick == 2'(p)};
      end
    end
  end

endmodule
