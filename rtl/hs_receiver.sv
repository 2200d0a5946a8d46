// ============================================================================
// hs_receiver.sv    Receiving side of a four-phase bus handshake
// ============================================================================

module hs_receiver #(
  parameter int   WIDTH     = 8,
  parameter logic ACK_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic [WIDTH-1:0] bus,
  output logic             ack,
  output logic             captured,
  output logic [WIDTH-1:0] data
);

  logic       req_sync;
  logic [1:0] primed;
  logic       take;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // ==========================================================================
  // Priming after reset
  // ==========================================================================

  // req_sync reads low for two edges after reset whatever the sender does,
  // so ack keeps its reset value and nothing is captured until it is valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 2'b00;
    end else begin
      primed <= {primed[0], 1'b1};
    end
  end

  // ==========================================================================
  // Acknowledge and capture
  // ==========================================================================

  assign take = primed[1] && req_sync && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack      <= ACK_RESET;
      captured <= 1'b0;
    end else begin
      if (primed[1]) begin
        ack <= req_sync;
      end
      captured <= take;
    end
  end

  // Capture registers have no reset and load only on a synchronized request.
  always_ff @(posedge clk) begin
    if (take) begin
      data <= bus;
    end
  end

endmodule
