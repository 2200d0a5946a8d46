// ============================================================================
// mbist_top.sv    Memory BIST of the top macros and run control
// ============================================================================

module mbist_top (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        test_mode,

  // run control
  input  logic        bist_request,
  output logic        bist_hold,
  input  logic        dec_idle,
  output logic        bist_active,
  output logic        bist_end,

  // partitions
  output logic        part_bist_start,
  input  logic [3:0]  part_bist_busy,
  input  logic [3:0]  part_bist_done,
  input  logic [15:0] part_bist_fail,

  // descriptor table BIST port
  output logic        desc_bist_en,
  output logic        desc_bist_men,
  output logic        desc_bist_wen,
  output logic        desc_bist_ren,
  output logic [7:0]  desc_bist_addr,
  output logic [63:0] desc_bist_din,
  input  logic [63:0] desc_dout,

  // soft-output buffer BIST port
  output logic        sobuf_bist_en,
  output logic        sobuf_bist_men,
  output logic        sobuf_bist_wen,
  output logic        sobuf_bist_ren,
  output logic [8:0]  sobuf_bist_addr,
  output logic [31:0] sobuf_bist_din,
  input  logic [31:0] sobuf_dout,

  // status
  output logic        bist_busy,
  output logic        bist_done,
  output logic [17:0] bist_fail
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Every register here resets on a clk edge, so a core reset never moves a
  // macro BIST pin inside the macro hold window.
  logic rst_retimed_n;

  rst_sync_assert u_rst_retime (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_retimed_n)
  );

  // ==========================================================================
  // Run sequence
  // ==========================================================================

  typedef enum logic [3:0] {
    RUN_IDLE,
    RUN_WAIT_DEC,
    RUN_QUIET,
    RUN_SETTLE,
    RUN_ENABLE,
    RUN_MARCH,
    RUN_STOP,
    RUN_DISABLE,
    RUN_WAIT_PART,
    RUN_RELEASE,
    RUN_END
  } run_state_t;

  run_state_t  run_state;
  logic        march_last;
  logic        parts_finished;
  logic [3:0]  part_done_seen;
  logic [15:0] part_fail_held;
  logic        desc_fail;
  logic        sobuf_fail;

  assign parts_finished = (&part_done_seen) && !(|part_bist_busy);

  always_ff @(posedge clk or negedge rst_retimed_n) begin
    if (!rst_retimed_n) begin
      run_state       <= RUN_IDLE;
      bist_hold       <= 1'b0;
      bist_end        <= 1'b0;
      part_bist_start <= 1'b0;
      bist_busy       <= 1'b0;
      bist_done       <= 1'b0;
      bist_fail       <= '0;
    end else begin
      part_bist_start <= 1'b0;
      bist_end        <= 1'b0;

      case (run_state)
        RUN_IDLE: begin
          if (bist_request) begin
            run_state <= RUN_WAIT_DEC;
            bist_hold <= 1'b1;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= '0;
          end
        end

        RUN_WAIT_DEC: begin
          if (dec_idle) begin
            run_state <= RUN_QUIET;
          end
        end

        RUN_QUIET: begin
          run_state       <= RUN_SETTLE;
          part_bist_start <= 1'b1;
        end

        // One edge for the data path to take its men low
        RUN_SETTLE: begin
          run_state <= RUN_ENABLE;
        end

        RUN_ENABLE: begin
          run_state <= RUN_MARCH;
        end

        RUN_MARCH: begin
          if (march_last) begin
            run_state <= RUN_STOP;
          end
        end

        RUN_STOP: begin
          run_state <= RUN_DISABLE;
        end

        RUN_DISABLE: begin
          run_state <= RUN_WAIT_PART;
        end

        RUN_WAIT_PART: begin
          if (parts_finished) begin
            run_state <= RUN_RELEASE;
          end
        end

        RUN_RELEASE: begin
          run_state <= RUN_END;
          bist_end  <= 1'b1;
        end

        RUN_END: begin
          run_state <= RUN_IDLE;
          bist_hold <= 1'b0;
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          bist_fail <= {sobuf_fail, desc_fail, part_fail_held};
        end

        default: begin
          run_state <= RUN_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Partition results
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_retimed_n) begin
    if (!rst_retimed_n) begin
      part_done_seen <= '0;
      part_fail_held <= '0;
    end else if (run_state == RUN_IDLE) begin
      part_done_seen <= '0;
      part_fail_held <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (part_bist_done[p]) begin
          part_done_seen[p]           <= 1'b1;
          part_fail_held[4*p +: 4]    <= part_bist_fail[4*p +: 4];
        end
      end
    end
  end

  // ==========================================================================
  // March C- sequencer
  // ==========================================================================

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. One address count of 0 to 511 serves both macros, and the
  // 256-word table takes part in the lower half only.
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       two_ops;
  logic       going_down;
  logic       op_read;
  logic       read_expect;
  logic       write_value;
  logic       address_last;

  assign two_ops      = (element >= 3'd1) && (element <= 3'd4);
  assign going_down   = (element == 3'd3) || (element == 3'd4);
  assign op_read      = (two_ops && !second_op) || (element == 3'd5);
  assign read_expect  = (element == 3'd2) || (element == 3'd4);
  assign write_value  = (element == 3'd1) || (element == 3'd3);
  assign address_last = going_down ? (address == 9'd0) : (address == 9'd511);
  assign march_last   = (element == 3'd5) && address_last;

  always_ff @(posedge clk or negedge rst_retimed_n) begin
    if (!rst_retimed_n) begin
      element   <= 3'd0;
      address   <= 9'd0;
      second_op <= 1'b0;
    end else if (run_state != RUN_MARCH) begin
      element   <= 3'd0;
      address   <= 9'd0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (!address_last) begin
        address <= going_down ? address - 1'b1 : address + 1'b1;
      end else begin
        element <= element + 1'b1;
        // elements 3 and 4 start from the top address
        address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
      end
    end
  end

  // ==========================================================================
  // Macro BIST ports
  // ==========================================================================

  // bist_en rises one edge before the first access and falls one edge after
  // the last, so it changes only while both ports of each macro are idle.
  // bist_en and bist_active reset one edge after bist_men for the same reason
  // when a core reset aborts a run.
  logic march_issue;
  logic issue_expect;
  logic en_rst_delayed_n;
  logic en_rst_n;

  assign march_issue = (run_state == RUN_MARCH);

  always_ff @(posedge clk) begin
    en_rst_delayed_n <= rst_retimed_n;
  end

  assign en_rst_n = test_mode ? rst_core_n : en_rst_delayed_n;

  always_ff @(posedge clk or negedge en_rst_n) begin
    if (!en_rst_n) begin
      bist_active <= 1'b0;
    end else if (run_state == RUN_QUIET) begin
      bist_active <= 1'b1;
    end else if (run_state == RUN_WAIT_PART && parts_finished) begin
      bist_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge en_rst_n) begin
    if (!en_rst_n) begin
      desc_bist_en  <= 1'b0;
      sobuf_bist_en <= 1'b0;
    end else if (run_state == RUN_DISABLE) begin
      desc_bist_en  <= 1'b0;
      sobuf_bist_en <= 1'b0;
    end else if (run_state == RUN_ENABLE) begin
      desc_bist_en  <= 1'b1;
      sobuf_bist_en <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_retimed_n) begin
    if (!rst_retimed_n) begin
      desc_bist_men  <= 1'b0;
      desc_bist_wen  <= 1'b0;
      desc_bist_ren  <= 1'b0;
      sobuf_bist_men <= 1'b0;
      sobuf_bist_wen <= 1'b0;
      sobuf_bist_ren <= 1'b0;
    end else begin
      desc_bist_men  <= march_issue && !address[8];
      desc_bist_wen  <= march_issue && !address[8] && !op_read;
      desc_bist_ren  <= march_issue && !address[8] && op_read;
      sobuf_bist_men <= march_issue;
      sobuf_bist_wen <= march_issue && !op_read;
      sobuf_bist_ren <= march_issue && op_read;
    end
  end

  always_ff @(posedge clk) begin
    desc_bist_addr  <= address[7:0];
    desc_bist_din   <= {64{write_value}};
    sobuf_bist_addr <= address;
    sobuf_bist_din  <= {32{write_value}};
    issue_expect    <= read_expect;
  end

  // ==========================================================================
  // Read check
  // ==========================================================================

  // Macro read at the edge after issue, data registered one edge later with
  // no logic after the macro pins, compared at the edge after that.
  logic        desc_read_pending;
  logic        sobuf_read_pending;
  logic        pending_expect;
  logic        desc_check;
  logic        sobuf_check;
  logic        check_expect;
  logic [63:0] desc_read_data;
  logic [31:0] sobuf_read_data;

  always_ff @(posedge clk or negedge rst_retimed_n) begin
    if (!rst_retimed_n) begin
      desc_read_pending  <= 1'b0;
      sobuf_read_pending <= 1'b0;
      desc_check         <= 1'b0;
      sobuf_check        <= 1'b0;
      desc_fail          <= 1'b0;
      sobuf_fail         <= 1'b0;
    end else begin
      desc_read_pending  <= desc_bist_men && desc_bist_ren;
      sobuf_read_pending <= sobuf_bist_men && sobuf_bist_ren;
      desc_check         <= desc_read_pending;
      sobuf_check        <= sobuf_read_pending;

      if (run_state == RUN_IDLE) begin
        desc_fail  <= 1'b0;
        sobuf_fail <= 1'b0;
      end else begin
        if (desc_check && (desc_read_data != {64{check_expect}})) begin
          desc_fail <= 1'b1;
        end
        if (sobuf_check && (sobuf_read_data != {32{check_expect}})) begin
          sobuf_fail <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_expect  <= issue_expect;
    check_expect    <= pending_expect;
    desc_read_data  <= desc_dout;
    sobuf_read_data <= sobuf_dout;
  end

endmodule
