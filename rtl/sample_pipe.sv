// ============================================================================
// sample_pipe.sv    Sample bus pipeline to the four partitions
// ============================================================================

module sample_pipe (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // words from the west-edge registers
  input  logic [127:0]          word_data,
  input  logic                  word_valid,
  input  logic                  word_start,
  input  logic [1:0]            word_part,

  // descriptor read register and ring settings
  input  logic [63:0]           desc_word,
  input  logic [3:0]            cfg_costas_kp,
  input  logic [3:0]            cfg_costas_ki,
  input  logic [3:0]            cfg_dll_gain,
  input  logic [3:0]            cfg_llr_shift,

  // partition write ports, data and descriptor shared by a pair
  output logic [3:0]            wr_valid,
  output logic [3:0]            wr_start,
  output logic [1:0][127:0]     wr_data,
  output logic [1:0][10:0]      bd_seed,
  output logic [1:0][2:0]       bd_sf,
  output logic [1:0][11:0]      bd_len,
  output logic [1:0][23:0]      bd_freq,
  output logic [1:0][3:0]       part_costas_kp,
  output logic [1:0][3:0]       part_costas_ki,
  output logic [1:0][3:0]       part_dll_gain,
  output logic [1:0][3:0]       part_llr_shift
);

  import bdm_pkg::*;

  // ==========================================================================
  // Shared stages
  // ==========================================================================

  logic [127:0] data_s1;
  logic [127:0] data_s2;
  logic [127:0] data_s3;
  logic         valid_s1;
  logic         valid_s2;
  logic         valid_s3;
  logic         start_s1;
  logic         start_s2;
  logic         start_s3;
  logic [1:0]   part_s1;
  logic [1:0]   part_s2;
  logic [1:0]   part_s3;

  logic clk_s1;
  logic clk_s2;
  logic clk_s3;

  cg_cell u_gate_s1 (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .gclk    (clk_s1)
  );

  cg_cell u_gate_s2 (
    .clk     (clk),
    .enable  (valid_s1),
    .scan_en (scan_en),
    .gclk    (clk_s2)
  );

  cg_cell u_gate_s3 (
    .clk     (clk),
    .enable  (valid_s2),
    .scan_en (scan_en),
    .gclk    (clk_s3)
  );

  always_ff @(posedge clk_s1) begin
    data_s1 <= word_data;
  end

  always_ff @(posedge clk_s2) begin
    data_s2 <= data_s1;
  end

  always_ff @(posedge clk_s3) begin
    data_s3 <= data_s2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      start_s1 <= 1'b0;
      start_s2 <= 1'b0;
      start_s3 <= 1'b0;
      part_s1  <= 2'd0;
      part_s2  <= 2'd0;
      part_s3  <= 2'd0;
    end else begin
      valid_s1 <= word_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      start_s1 <= word_start;
      start_s2 <= start_s1;
      start_s3 <= start_s2;
      part_s1  <= word_part;
      part_s2  <= part_s1;
      part_s3  <= part_s2;
    end
  end

  // ==========================================================================
  // Burst settings
  // ==========================================================================

  // Settings are captured when the burst is accepted and held until the next
  // one, so a ring update never lands between accept and the partition's take.
  logic [15:0] cfg_burst;

  always_ff @(posedge clk) begin
    if (word_start) begin
      cfg_burst <= {cfg_llr_shift, cfg_dll_gain, cfg_costas_ki, cfg_costas_kp};
    end
  end

  // ==========================================================================
  // Last stage, one copy per partition pair
  // ==========================================================================

  // Each copy loads only for its own pair (u_part0 and u_part1, or u_part2
  // and u_part3), which also keeps synthesis from merging the two copies.
  logic [1:0][127:0] data_s4;
  logic [1:0][49:0]  desc_s4;
  logic [1:0][15:0]  cfg_s4;
  logic [3:0]        valid_s4;
  logic [3:0]        start_s4;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic word_enable;
    logic burst_enable;
    logic clk_word;
    logic clk_burst;

    assign word_enable  = valid_s3 & (part_s3[1] == 1'(pair));
    assign burst_enable = start_s3 & (part_s3[1] == 1'(pair));

    cg_cell u_gate_word (
      .clk     (clk),
      .enable  (word_enable),
      .scan_en (scan_en),
      .gclk    (clk_word)
    );

    cg_cell u_gate_burst (
      .clk     (clk),
      .enable  (burst_enable),
      .scan_en (scan_en),
      .gclk    (clk_burst)
    );

    always_ff @(posedge clk_word) begin
      data_s4[pair] <= data_s3;
    end

    always_ff @(posedge clk_burst) begin
      desc_s4[pair] <= desc_word[49:0];
      cfg_s4[pair]  <= cfg_burst;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s4 <= 4'd0;
      start_s4 <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        valid_s4[p] <= valid_s3 && part_s3 == 2'(p);
        start_s4[p] <= start_s3 && part_s3 == 2'(p);
      end
    end
  end

  // ==========================================================================
  // Partition ports
  // ==========================================================================

  assign wr_valid = valid_s4;
  assign wr_start = start_s4;
  assign wr_data  = data_s4;

  for (genvar pair = 0; pair < 2; pair++) begin : g_port
    assign bd_seed[pair]        = desc_s4[pair][DESC_SEED_LSB +: DESC_SEED_W];
    assign bd_sf[pair]          = desc_s4[pair][DESC_SF_LSB +: DESC_SF_W];
    assign bd_len[pair]         = desc_s4[pair][DESC_LEN_LSB +: DESC_LEN_W];
    assign bd_freq[pair]        = desc_s4[pair][DESC_FREQ_LSB +: DESC_FREQ_W];
    assign part_costas_kp[pair] = cfg_s4[pair][3:0];
    assign part_costas_ki[pair] = cfg_s4[pair][7:4];
    assign part_dll_gain[pair]  = cfg_s4[pair][11:8];
    assign part_llr_shift[pair] = cfg_s4[pair][15:12];
  end

endmodule
