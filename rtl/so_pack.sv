// ============================================================================
// so_pack.sv    Packs status and LLRs into soft-output words
// ============================================================================

module so_pack
  import bdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // demapper
  input  logic        status_valid,
  input  logic [11:0] status,
  input  logic        llr_valid,
  input  logic [5:0]  llr_i,
  input  logic [5:0]  llr_q,
  input  logic        llr_last,

  // partition pins
  output logic        so_valid,
  output logic [31:0] so_data,
  output logic        so_last,
  input  logic        so_ready
);

  // Five words can arrive within 1,281 cycles at SF 256, since the
  // acquisition pass of 512 cycles does not scale with SF: the last two
  // words of a burst, the next burst's status word and both LLR words of a
  // 768-chip burst. Six entries keep a word in hand at every SF.
  localparam int DEPTH = 6;

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------

  logic [29:0] pack_q;
  logic [2:0]  field_q;
  logic        flush_q;
  logic [35:0] pair;
  logic [29:0] filled;
  logic [5:0]  carry;
  logic        word_full;
  logic        push;
  logic [29:0] push_data;
  logic        push_last;
  logic        lost;

  // The carry field takes the Q value when I fills field 4.
  always_comb begin
    case (field_q)
      3'd0:    pair = {24'd0, llr_q, llr_i};
      3'd1:    pair = {18'd0, llr_q, llr_i, 6'd0};
      3'd2:    pair = {12'd0, llr_q, llr_i, 12'd0};
      3'd3:    pair = {6'd0, llr_q, llr_i, 18'd0};
      default: pair = {llr_q, llr_i, 24'd0};
    endcase
  end

  assign {carry, filled} = pair | {6'd0, pack_q};

  assign word_full = field_q >= 3'd3;

  // Acquisition marker of the status word
  assign lost = status[11:4] < ACQ_THRESHOLD;

  always_comb begin
    push      = 1'b0;
    push_data = filled;
    push_last = 1'b0;
    if (flush_q) begin
      push      = 1'b1;
      push_data = pack_q;
      push_last = 1'b1;
    end else if (status_valid) begin
      push      = 1'b1;
      push_data = {18'd0, status[11:4], lost ? ACQ_LOST_LAG : status[3:0]};
    end else if (llr_valid) begin
      push      = word_full | llr_last;
      push_last = llr_last & (field_q != 3'd4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_q  <= '0;
      field_q <= '0;
      flush_q <= 1'b0;
    end else if (clear || flush_q) begin
      pack_q  <= '0;
      field_q <= '0;
      flush_q <= 1'b0;
    end else if (llr_valid) begin
      if (word_full) begin
        pack_q  <= {24'd0, carry};
        field_q <= (field_q == 3'd4) ? 3'd1 : 3'd0;
        flush_q <= llr_last & (field_q == 3'd4);
      end else if (llr_last) begin
        pack_q  <= '0;
        field_q <= '0;
      end else begin
        pack_q  <= filled;
        field_q <= field_q + 3'd2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word FIFO
  // --------------------------------------------------------------------------

  logic [30:0]                entry_q [DEPTH];
  logic [$clog2(DEPTH)-1:0]   write_ptr_q;
  logic [$clog2(DEPTH)-1:0]   read_ptr_q;
  logic [$clog2(DEPTH+1)-1:0] count_q;
  logic                       ready_q;
  logic                       pop;
  logic                       store;

  localparam logic [$clog2(DEPTH)-1:0] PTR_LAST = $clog2(DEPTH)'(DEPTH - 1);

  // A word leaves two edges after so_ready was sampled high, so the top
  // takes every word that arrives and lowers so_ready two words early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= so_ready;
    end
  end

  assign pop   = ready_q & (count_q != '0);
  assign store = push & ((count_q != DEPTH[$clog2(DEPTH+1)-1:0]) | pop);

  always_ff @(posedge clk) begin
    if (store) begin
      entry_q[write_ptr_q] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else if (clear) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (store) begin
        write_ptr_q <= (write_ptr_q == PTR_LAST) ? '0 : write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == PTR_LAST) ? '0 : read_ptr_q + 1'b1;
      end
      count_q <= count_q + store - pop;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic [29:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      so_valid <= 1'b0;
      so_last  <= 1'b0;
    end else if (clear) begin
      so_valid <= 1'b0;
      so_last  <= 1'b0;
    end else begin
      so_valid <= pop;
      so_last  <= pop & entry_q[read_ptr_q][30];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      data_q <= entry_q[read_ptr_q][29:0];
    end
  end

  assign so_data = {2'b00, data_q};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!push || store)
        else $error("so_pack: FIFO overflow, word dropped");
      assert (!(status_valid && llr_valid))
        else $error("so_pack: status and symbol in the same cycle");
      assert (!(flush_q && (status_valid || llr_valid)))
        else $error("so_pack: event during the flush of a last word");
      assert (!(status_valid && field_q != 3'd0))
        else $error("so_pack: status inside a burst");
    end
  end

endmodule
