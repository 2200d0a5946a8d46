// ============================================================================
// hs_sender.sv    Sending side of a four-phase bus handshake
// ============================================================================

module hs_sender #(
  parameter int WIDTH   = 8,
  parameter int HOLDOFF = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             send,
  input  logic [WIDTH-1:0] bus_in,
  output logic             load,
  output logic             req,
  output logic [WIDTH-1:0] bus,
  input  logic             ack
);

  localparam int COUNT_W = $clog2(HOLDOFF + 1);

  logic               ack_sync;
  logic [COUNT_W-1:0] holdoff_count;
  logic               ready;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // ==========================================================================
  // Hold-off after reset
  // ==========================================================================

  // No bus is loaded until the receiver can no longer be capturing a request
  // that was cut by this reset, and until ack_sync shows the real ack again.
  assign ready = (holdoff_count == COUNT_W'(HOLDOFF));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= '0;
    end else if (!ready) begin
      holdoff_count <= holdoff_count + 1'b1;
    end
  end

  // ==========================================================================
  // Request
  // ==========================================================================

  assign load = ready && send && !req && !ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (load) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
    end
  end

  // Held bus has no reset, so no reset can change it during a capture.
  always_ff @(posedge clk) begin
    if (load) begin
      bus <= bus_in;
    end
  end

endmodule
