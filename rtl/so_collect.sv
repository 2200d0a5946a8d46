// ============================================================================
// so_collect.sv    Soft-output collection from the four partitions
// ============================================================================

module so_collect (
  input  logic                 clk,
  input  logic                 rst_n,

  // partition soft output
  input  logic [3:0]           so_valid,
  input  logic [3:0][31:0]     so_data,
  input  logic [3:0]           so_last,
  output logic [3:0]           so_ready,

  // header fields of each slot
  input  logic                 info_valid,
  input  logic [2:0]           info_slot,
  input  logic [7:0]           info_tag,
  input  logic [11:0]          info_len,

  // buffer writes
  output logic                 write_req,
  output logic [8:0]           write_addr,
  output logic [31:0]          write_data,

  // slot complete
  output logic                 done_valid,
  output logic [2:0]           done_slot,
  output logic [5:0]           done_last,

  // memory BIST
  input  logic                 bist_hold,
  input  logic                 bist_end
);

  // ==========================================================================
  // Partition boundary registers
  // ==========================================================================

  logic [3:0][31:0] in_data;
  logic [3:0]       in_last;
  logic [3:0]       take;

  always_ff @(posedge clk) begin
    in_data <= so_data;
    in_last <= so_last;
  end

  // Every word that arrives is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 4'd0;
    end else begin
      take <= so_valid;
    end
  end

  // ==========================================================================
  // Word queues, four entries per partition
  // ==========================================================================

  logic [3:0][2:0]       count;
  logic [3:0][1:0]       head;
  logic [3:0]            pop;
  logic [3:0][32:0]      front;
  logic [3:0][32:0]      popped;
  logic [3:0][2:0]       count_next;
  logic [3:0][1:0]       ready_history;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      count_next[p] = count[p] + {2'b0, take[p]} - {2'b0, pop[p]};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_queue
    logic [32:0] entry [4];
    logic [1:0]  tail;

    assign tail = head[p] + count[p][1:0];

    always_ff @(posedge clk) begin
      if (take[p]) begin
        entry[tail] <= {in_last[p], in_data[p]};
      end
    end

    assign front[p] = entry[head[p]];

    // The word leaving the queue is held here, beside its queue, and read
    // by the take stage one edge later.
    always_ff @(posedge clk) begin
      if (pop[p]) begin
        popped[p] <= front[p];
      end
    end
  end

  // A partition sends a word two edges after it samples so_ready high, so
  // the three most recent ready cycles can each still bring a word. Ready is
  // given only while the queue has room for all of them and one more.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      head          <= '0;
      so_ready      <= 4'd0;
      ready_history <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic [1:0] history;
        history = ready_history[p];
        count[p]         <= count_next[p];
        ready_history[p] <= {history[0], so_ready[p]};
        so_ready[p]      <= ({1'b0, count_next[p]} + {3'b0, so_ready[p]}
                             + {3'b0, history[0]}
                             + {3'b0, history[1]}) <= 4'd3;
        if (pop[p]) begin
          head[p] <= head[p] + 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Write arbitration
  // ==========================================================================

  // The four queues lie by their partitions along the spine, so the arbiter
  // works from registered occupancy flags and grants only in every other
  // cycle. No word leaves in the cycle before a grant, so the flags can only
  // under-state a queue. One word every two cycles is five times the
  // partitions' combined rate.
  logic       grant_phase;
  logic [3:0] occupied;
  logic [1:0] last_grant;
  logic [1:0] grant;
  logic       grant_valid;
  logic [1:0] candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_phase <= 1'b0;
      occupied    <= 4'd0;
    end else begin
      grant_phase <= !grant_phase;
      for (int p = 0; p < 4; p++) begin
        occupied[p] <= count_next[p] != 3'd0;
      end
    end
  end

  always_comb begin
    grant       = last_grant;
    grant_valid = 1'b0;
    candidate   = last_grant;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_grant + 2'(step);
      if (grant_phase && !grant_valid && occupied[candidate]) begin
        grant       = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  // Words still arriving for a frame that BIST will drop are discarded.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (bist_hold) begin
        pop[p] = (count[p] != 3'd0);
      end else begin
        pop[p] = grant_valid && grant == 2'(p);
      end
    end
  end

  // ==========================================================================
  // Slot headers and word addresses
  // ==========================================================================

  logic [7:0]  slot_tag [8];
  logic [11:0] slot_len [8];

  always_ff @(posedge clk) begin
    if (info_valid) begin
      slot_tag[info_slot] <= info_tag;
      slot_len[info_slot] <= info_len;
    end
  end

  logic [3:0]      out_bank;
  logic [3:0][5:0] word_index;
  logic            issue;
  logic            granted_valid;
  logic [1:0]      granted;
  logic [2:0]      granted_slot;
  logic [5:0]      granted_word;
  logic [32:0]     granted_entry;

  assign issue         = grant_valid & !bist_hold;
  assign granted_entry = popped[granted];

  // The buffer write takes three register stages: the grant, the word taken
  // from beside its queue, and the header assembly.
  logic        taken_valid;
  logic [2:0]  taken_slot;
  logic [5:0]  taken_word;
  logic [32:0] taken_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_valid <= 1'b0;
      taken_valid   <= 1'b0;
      write_req     <= 1'b0;
    end else begin
      granted_valid <= issue;
      taken_valid   <= granted_valid & !bist_hold;
      write_req     <= taken_valid;
    end
  end

  always_ff @(posedge clk) begin
    granted      <= grant;
    granted_slot <= {grant, out_bank[grant]};
    granted_word <= word_index[grant];
  end

  always_ff @(posedge clk) begin
    taken_slot  <= granted_slot;
    taken_word  <= granted_word;
    taken_entry <= granted_entry;
    write_addr  <= {taken_slot, taken_word};
    write_data  <= (taken_word == 6'd0)
                 ? {taken_entry[11:0], slot_len[taken_slot], slot_tag[taken_slot]}
                 : taken_entry[31:0];
  end

  // A slot is complete one edge after its last word has left the write
  // registers, when the buffer has taken it.
  logic       sent_last;
  logic [2:0] sent_slot;
  logic [5:0] sent_word;

  always_ff @(posedge clk) begin
    sent_slot <= taken_slot;
    sent_word <= taken_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      out_bank   <= 4'd0;
      word_index <= '0;
      sent_last  <= 1'b0;
      done_valid <= 1'b0;
      done_slot  <= 3'd0;
      done_last  <= 6'd0;
    end else if (bist_end) begin
      last_grant <= 2'd3;
      out_bank   <= 4'd0;
      word_index <= '0;
      sent_last  <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      sent_last  <= taken_valid & taken_entry[32];
      done_valid <= sent_last;
      done_slot  <= sent_slot;
      done_last  <= sent_word;
      if (issue) begin
        last_grant <= grant;
      end

      // The slot pointers move one edge after the grant, before the next
      // grant can come.
      if (granted_valid) begin
        if (granted_entry[32]) begin
          out_bank[granted]   <= !out_bank[granted];
          word_index[granted] <= 6'd0;
        end else begin
          word_index[granted] <= granted_word + 6'd1;
        end
      end
    end
  end

endmodule
