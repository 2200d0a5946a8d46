// ============================================================================
// so_buffer.sv    Soft-output buffer, eight slots of 64 words
// ============================================================================

module so_buffer (
  input  logic         clk,
  input  logic         rst_retimed_n,

  // writes from the collector
  input  logic         write_req,
  input  logic [8:0]   write_addr,
  input  logic [31:0]  write_data,

  // reads for the decoder link, behind writes
  input  logic         read_req,
  input  logic [8:0]   read_addr,
  output logic         read_grant,
  output logic [31:0]  read_data,
  output logic [31:0]  macro_dout,

  // memory BIST
  input  logic         bist_active,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [31:0]  bist_din,
  output logic         idle
);

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // New accesses stop on the clock-edge copy of the core reset.
  logic write_go;
  logic read_go;

  assign write_go   = write_req & rst_retimed_n & !bist_active;
  assign read_go    = read_req & !write_req & rst_retimed_n & !bist_active;
  assign read_grant = read_go;

  // ==========================================================================
  // Macro
  // ==========================================================================

  // Functional port pins come only from flops without reset.
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [8:0]  mem_addr;
  logic [31:0] mem_din;
  logic [31:0] mem_dout;

  always_ff @(posedge clk) begin
    mem_men  <= write_go | read_go;
    mem_wen  <= write_go;
    mem_ren  <= read_go;
    mem_addr <= write_go ? write_addr : read_addr;
    mem_din  <= write_data;
  end

  sram_512x32 u_sobuf (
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
    read_data <= mem_dout;
  end

  assign macro_dout = mem_dout;

  assign idle = !mem_men;

endmodule
