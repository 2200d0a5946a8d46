// ============================================================================
// desc_table.sv    Burst descriptor table and its write port
// ============================================================================

module desc_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_retimed_n,

  // descriptor port pins
  input  logic         desc_valid,
  input  logic [7:0]   desc_addr,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,

  // read at burst start
  input  logic         read_req,
  input  logic [7:0]   read_addr,
  output logic [63:0]  read_data,
  output logic [63:0]  macro_dout,

  // memory BIST
  input  logic         bist_hold,
  input  logic         bist_active,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din,
  output logic         idle
);

  // ==========================================================================
  // North-edge registers
  // ==========================================================================

  // The write path from the pins to the macro has no reset, so a write that
  // was accepted before rst_n falls still reaches the table.
  logic        pin_valid;
  logic [7:0]  pin_addr;
  logic [63:0] pin_data;
  logic        ready_seen;
  logic        write_new;

  always_ff @(posedge clk) begin
    pin_valid  <= desc_valid;
    pin_addr   <= desc_addr;
    pin_data   <= desc_data;
    ready_seen <= desc_ready;
  end

  assign write_new = pin_valid & ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= !bist_hold & !read_req;
    end
  end

  // ==========================================================================
  // Read and write arbitration
  // ==========================================================================

  logic        read_go;
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  // New reads stop on the clock-edge copy of the reset, and an access that
  // was already issued is left to finish.
  assign read_go = read_req & rst_retimed_n & !bist_active;

  // Writes wait here while reads take the macro. Reads on consecutive edges,
  // as after a one-word burst, can leave two writes waiting, never more,
  // because desc_ready falls after each read.
  logic [1:0]       hold_valid;
  logic [1:0][7:0]  hold_addr;
  logic [1:0][63:0] hold_data;

  assign write_valid = hold_valid[0] | write_new;
  assign write_addr  = hold_valid[0] ? hold_addr[0] : pin_addr;
  assign write_data  = hold_valid[0] ? hold_data[0] : pin_data;

  always_ff @(posedge clk) begin
    if (read_go) begin
      hold_valid[0] <= hold_valid[0] | write_new;
      hold_valid[1] <= hold_valid[1] | (hold_valid[0] & write_new);
      if (!hold_valid[0]) begin
        hold_addr[0] <= pin_addr;
        hold_data[0] <= pin_data;
      end
      if (!hold_valid[1]) begin
        hold_addr[1] <= pin_addr;
        hold_data[1] <= pin_data;
      end
    end else begin
      hold_valid[0] <= hold_valid[0] & (hold_valid[1] | write_new);
      hold_valid[1] <= hold_valid[0] & hold_valid[1] & write_new;
      hold_addr[0]  <= hold_valid[1] ? hold_addr[1] : pin_addr;
      hold_data[0]  <= hold_valid[1] ? hold_data[1] : pin_data;
      hold_addr[1]  <= pin_addr;
      hold_data[1]  <= pin_data;
    end
  end

  // A read returns the newest waiting write to its address, since a start
  // must see every write accepted before it. Slots are matched at the read's
  // edge, before the write accepted with the start joins them, and keep
  // their contents through the next edge.
  logic [1:0]  hold_hit;
  logic        bypass_valid;
  logic [63:0] bypass_data;

  always_ff @(posedge clk) begin
    hold_hit[0]  <= read_go & hold_valid[0] & (hold_addr[0] == read_addr);
    hold_hit[1]  <= read_go & hold_valid[1] & (hold_addr[1] == read_addr);
    bypass_valid <= |hold_hit;
    bypass_data  <= hold_hit[1] ? hold_data[1] : hold_data[0];
  end

  always @(posedge clk) begin
    if (rst_n && read_go) begin
      assert (!(hold_valid[1] && write_new))
        else $error("desc_table: descriptor write lost behind reads");
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  // Functional port pins come only from flops without reset, so a core reset
  // never moves them inside the macro's hold window.
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_addr;
  logic [63:0] mem_din;
  logic [63:0] mem_dout;

  always_ff @(posedge clk) begin
    mem_men  <= (read_go | write_valid) & !bist_active;
    mem_wen  <= !read_go & write_valid & !bist_active;
    mem_ren  <= read_go;
    mem_addr <= read_go ? read_addr : write_addr;
    mem_din  <= write_data;
  end

  sram_256x64 u_desc (
    .clk       (clk),
    .men       (mem_men),
    .wen       (mem_wen),
    .ren       (mem_ren),
    .addr      (mem_addr),
    .din       (mem_din),
    .dout      (mem_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  always_ff @(posedge clk) begin
    read_data <= bypass_valid ? bypass_data : mem_dout;
  end

  assign macro_dout = mem_dout;

  assign idle = !desc_ready & !write_new & !hold_valid[0] & !mem_men;

endmodule
