// ============================================================================
// dec_tx.sv    Decoder link: arrival-order slot queue and output
// ============================================================================

module dec_tx (
  input  logic         clk,
  input  logic         rst_n,

  // decoder link pins
  output logic [31:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  input  logic         dec_ready,

  // burst arrival and slot complete
  input  logic         burst_new,
  input  logic [2:0]   burst_slot,
  input  logic         done_valid,
  input  logic [2:0]   done_slot,
  input  logic [5:0]   done_last,

  // buffer reads
  output logic         read_req,
  output logic [8:0]   read_addr,
  input  logic         read_grant,
  input  logic [31:0]  read_data,

  // slot sent
  output logic         drain_valid,
  output logic [2:0]   drain_slot,

  // memory BIST
  input  logic         bist_hold,
  input  logic         bist_end,
  output logic         idle
);

  // ==========================================================================
  // Arrival queue
  // ==========================================================================

  logic [7:0][2:0] order;
  logic [3:0]      tail;
  logic [3:0]      head;
  logic [7:0]      complete;
  logic [7:0][5:0] slot_last;
  logic [2:0]      head_slot;
  logic            frame_go;

  assign head_slot = order[head[2:0]];

  always_ff @(posedge clk) begin
    if (burst_new) begin
      order[tail[2:0]] <= burst_slot;
    end
    if (done_valid) begin
      slot_last[done_slot] <= done_last;
    end
  end

  // ==========================================================================
  // Buffer reads
  // ==========================================================================

  // Three words fit downstream (output register and two skid entries), so at
  // most three reads are outstanding and no read ever has to stall.
  logic       reading;
  logic [2:0] read_slot;
  logic [5:0] read_word;
  logic [5:0] read_end;
  logic [1:0] pending;
  logic       transfer;
  logic       read_last;
  logic [2:0] pipe_valid;
  logic [2:0] pipe_last;

  assign transfer  = dec_valid & dec_ready;

  // A frame starts only after the previous one has left, so that a BIST
  // request never finds a second frame already under way.
  assign frame_go  = !reading & (pending == 2'd0) & (head != tail) & complete[head_slot] & !bist_hold;
  assign read_req  = reading & (pending != 2'd3);
  assign read_addr = {read_slot, read_word};
  assign read_last = read_word == read_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail       <= 4'd0;
      head       <= 4'd0;
      complete   <= 8'd0;
      reading    <= 1'b0;
      read_slot  <= 3'd0;
      read_word  <= 6'd0;
      read_end   <= 6'd0;
      pending    <= 2'd0;
      pipe_valid <= 3'd0;
      pipe_last  <= 3'd0;
    end else begin
      pending    <= pending + {1'b0, read_grant} - {1'b0, transfer};
      pipe_valid <= {pipe_valid[1:0], read_grant};
      pipe_last  <= {pipe_last[1:0], read_grant & read_last};

      if (bist_end) begin
        tail     <= 4'd0;
        head     <= 4'd0;
        complete <= 8'd0;
      end else begin
        if (burst_new) begin
          tail <= tail + 4'd1;
        end
        if (done_valid) begin
          complete[done_slot] <= 1'b1;
        end
        if (frame_go) begin
          complete[head_slot] <= 1'b0;
          head                <= head + 4'd1;
        end
      end

      if (frame_go) begin
        reading   <= 1'b1;
        read_slot <= head_slot;
        read_word <= 6'd0;
        read_end  <= slot_last[head_slot];
      end else if (read_grant) begin
        read_word <= read_word + 6'd1;
        if (read_last) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Skid buffer and east-edge registers
  // ==========================================================================

  logic [32:0]      skid [2];
  logic [32:0]      skid_front;
  logic [1:0]       skid_count;
  logic             skid_head;
  logic             advance;
  logic             arrive;
  logic             skid_push;
  logic             skid_pop;
  logic [32:0]      arrive_word;

  assign advance     = !dec_valid | dec_ready;
  assign arrive      = pipe_valid[2];
  assign arrive_word = {pipe_last[2], read_data};
  assign skid_front  = skid[skid_head];
  assign skid_pop    = advance & (skid_count != 2'd0);
  assign skid_push   = arrive & !(advance & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_head ^ skid_count[0]] <= arrive_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head  <= 1'b0;
      dec_valid  <= 1'b0;
      dec_data   <= 32'd0;
      dec_last   <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
      if (advance) begin
        if (skid_count != 2'd0) begin
          dec_valid <= 1'b1;
          dec_last  <= skid_front[32];
          dec_data  <= skid_front[31:0];
        end else begin
          dec_valid <= arrive;
          dec_last  <= arrive & pipe_last[2];
          if (arrive) begin
            dec_data <= read_data;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Slot drain
  // ==========================================================================

  // Frames never overlap, so the slot being read is the one leaving.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_slot  <= 3'd0;
    end else begin
      drain_valid <= transfer & dec_last;
      drain_slot  <= read_slot;
    end
  end

  assign idle = !reading & !frame_go & (pending == 2'd0);

endmodule
