// ============================================================================
// mbist.sv    March C- over the four bank macros
// ============================================================================

module mbist (
  input  logic             clk,
  input  logic             rst_n,

  // partition pins
  input  logic             bist_start,
  output logic             bist_busy,
  output logic             bist_done,
  output logic [3:0]       bist_fail,

  // partition control
  output logic             bist_clear,

  // shared BIST port of the macros
  output logic             mem_bist_en,
  output logic             mem_bist_men,
  output logic             mem_bist_wen,
  output logic             mem_bist_ren,
  output logic [8:0]       mem_bist_addr,
  output logic [63:0]      mem_bist_din,

  // read registers at the macro pins
  input  logic [3:0][63:0] macro_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  logic   start_q;
  state_t state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= bist_start;
    end
  end

  assign bist_clear = start_q & ~bist_busy;

  // --------------------------------------------------------------------------
  // March sequence
  // --------------------------------------------------------------------------

  // Elements: 0 w0, 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
  // 4 down (r1, w0), 5 r0. Elements 0 and 5 run upwards.
  logic [2:0] element_q;
  logic       second_q;
  logic       data_q;
  logic [2:0] next_element;
  logic       next_second;
  logic [8:0] next_address;
  logic       down;
  logic       last_access;

  assign down = (element_q == 3'd3) | (element_q == 3'd4);

  always_comb begin
    next_element = element_q;
    next_second  = 1'b0;
    next_address = down ? mem_bist_addr - 9'd1 : mem_bist_addr + 9'd1;
    last_access  = 1'b0;
    if (element_q != 3'd0 && element_q != 3'd5 && !second_q) begin
      next_second  = 1'b1;
      next_address = mem_bist_addr;
    end else if (mem_bist_addr == (down ? 9'd0 : 9'd511)) begin
      last_access  = element_q == 3'd5;
      next_element = element_q + 3'd1;
      next_address = (next_element == 3'd3 || next_element == 3'd4) ? 9'd511 : 9'd0;
    end
  end

  // A read carries its expected value on the data line, where the macro
  // ignores it, so the compare pipeline takes it from there.
  function automatic logic march_data(input logic [2:0] element, input logic second);
    if (second) begin
      march_data = (element == 3'd1) | (element == 3'd3);
    end else begin
      march_data = (element == 3'd2) | (element == 3'd4);
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      bist_busy     <= 1'b0;
      bist_done     <= 1'b0;
      mem_bist_en   <= 1'b0;
      mem_bist_men  <= 1'b0;
      mem_bist_wen  <= 1'b0;
      mem_bist_ren  <= 1'b0;
      mem_bist_addr <= '0;
      element_q     <= '0;
      second_q      <= 1'b0;
      data_q        <= 1'b0;
    end else begin
      bist_done <= 1'b0;
      case (state_q)
        IDLE: begin
          if (bist_clear) begin
            state_q   <= HOLD;
            bist_busy <= 1'b1;
          end
        end

        // Functional enables are gated off from here, one cycle before the
        // port switch.
        HOLD: begin
          state_q     <= ENTER;
          mem_bist_en <= 1'b1;
        end

        ENTER: begin
          state_q       <= RUN;
          mem_bist_men  <= 1'b1;
          mem_bist_wen  <= 1'b1;
          mem_bist_addr <= '0;
          element_q     <= '0;
          second_q      <= 1'b0;
          data_q        <= 1'b0;
        end

        RUN: begin
          if (last_access) begin
            state_q      <= DRAIN;
            mem_bist_men <= 1'b0;
            mem_bist_wen <= 1'b0;
            mem_bist_ren <= 1'b0;
          end else begin
            mem_bist_wen  <= (next_element == 3'd0) | next_second;
            mem_bist_ren  <= (next_element != 3'd0) & ~next_second;
            mem_bist_addr <= next_address;
            element_q     <= next_element;
            second_q      <= next_second;
            data_q        <= march_data(next_element, next_second);
          end
        end

        DRAIN: begin
          state_q     <= LEAVE;
          mem_bist_en <= 1'b0;
        end

        // The last compare lands in bist_fail at this edge.
        LEAVE: begin
          state_q   <= IDLE;
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign mem_bist_din = {64{data_q}};

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // Stage 1 is the access edge, stage 2 the read register capture.
  logic check1_q;
  logic check2_q;
  logic expect1_q;
  logic expect2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_q  <= 1'b0;
      check2_q  <= 1'b0;
      expect1_q <= 1'b0;
      expect2_q <= 1'b0;
    end else begin
      check1_q  <= mem_bist_men & mem_bist_ren;
      check2_q  <= check1_q;
      expect1_q <= data_q;
      expect2_q <= expect1_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (bist_clear) begin
      bist_fail <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (check2_q && macro_rdata[k] != {64{expect2_q}}) begin
          bist_fail[k] <= 1'b1;
        end
      end
    end
  end

endmodule
