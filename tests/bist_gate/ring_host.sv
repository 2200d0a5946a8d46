// ============================================================================
// ring_host.sv    Memory BIST started and read over the ring
// ============================================================================

`timescale 1ns / 1ps

module bist_ring_host #(
  parameter real CLK_PERIOD_NS  = 8.333,
  parameter real RING_PERIOD_NS = 50.0
) (
  output logic       clk,
  output logic       rst_n,
  output logic       ring_clk,
  output logic       ring_rst_n,
  output logic [7:0] ring_rx_data,
  output logic       ring_rx_valid,
  input  logic [7:0] ring_tx_data,
  input  logic       ring_tx_valid
);

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_BIST_STATUS = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL0  = 8'h03;
  localparam logic [7:0] REG_BIST_FAIL1  = 8'h04;
  localparam logic [7:0] REG_BIST_FAIL2  = 8'h05;

  localparam int POLL_LIMIT    = 400;
  localparam int POLL_INTERVAL = 10;
  localparam int REPLY_LIMIT   = 8;

  initial begin
    clk           = 1'b0;
    rst_n         = 1'b1;
    ring_clk      = 1'b0;
    ring_rst_n    = 1'b1;
    ring_rx_data  = '0;
    ring_rx_valid = 1'b0;
  end

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  function automatic void stop(input string why);
    $display("HOST FAIL %s at %0d ns", why, $time);
    $fatal(1, "ring host stopped");
  endfunction

  // Request frame on two edges, then the two response bytes
  task automatic frame(input logic [7:0] command, input logic [7:0] data,
                       output logic [7:0] value);
    int waited;
    @(negedge ring_clk);
    ring_rx_valid = 1'b1;
    ring_rx_data  = command;
    @(negedge ring_clk);
    ring_rx_data  = data;
    @(negedge ring_clk);
    ring_rx_valid = 1'b0;
    ring_rx_data  = 8'hA5;

    // Bytes are taken at the falling edge, away from the gates' update. The
    // data byte went in at edge T, and the command byte that is sampled at
    // T + 2 is on the port from the falling edge before it.
    waited = 0;
    while (!ring_tx_valid) begin
      @(negedge ring_clk);
      if (++waited > REPLY_LIMIT)
        stop($sformatf("no response to %02h", command));
    end
    if (waited != 1)
      stop($sformatf("response to %02h sampled at T + %0d", command, waited + 1));
    if (ring_tx_data != command)
      stop($sformatf("response to %02h echoes %02h", command, ring_tx_data));
    @(negedge ring_clk);
    if (!ring_tx_valid)
      stop($sformatf("response to %02h has no value byte", command));
    value = ring_tx_data;
  endtask

  task automatic read(input logic [7:0] address, output logic [7:0] value);
    frame(address, 8'h00, value);
    $display("HOST READ %02h %02h at %0d ns", address, value, $time);
  endtask

  task automatic write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] value;
    frame(8'h80 | address, data, value);
    $display("HOST WRITE %02h %02h reads %02h at %0d ns", address, data, value, $time);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic bist_run(input int number);
    logic [7:0] status;
    int polls;

    $display("HOST RUN %0d", number);
    write(REG_CONTROL, 8'h01);

    // Busy first, since done may still be left over from the run before
    polls = 0;
    do begin
      frame(REG_BIST_STATUS, 8'h00, status);
      if (++polls > POLL_LIMIT)
        stop("BIST never busy");
    end while (!status[1]);
    do begin
      repeat (POLL_INTERVAL) @(negedge ring_clk);
      frame(REG_BIST_STATUS, 8'h00, status);
      if (++polls > POLL_LIMIT)
        stop("BIST never done");
    end while (!status[0]);
    $display("HOST POLLS %0d", polls);

    read(REG_BIST_STATUS, status);
    read(REG_BIST_FAIL0, status);
    read(REG_BIST_FAIL1, status);
    read(REG_BIST_FAIL2, status);
  endtask

  initial begin
    logic [7:0] value;
    int runs;

    if ($test$plusargs("ring_host")) begin
      runs = 1;
      void'($value$plusargs("bist_runs=%d", runs));

      fork
        forever begin
          #(CLK_PERIOD_NS / 2.0) clk = 1'b1;
          #(CLK_PERIOD_NS / 2.0) clk = 1'b0;
        end
        begin
          #(3.1);
          forever begin
            #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
            #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
          end
        end
      join_none

      // Both resets, the ring first
      #1.0;
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
      #(4.0 * RING_PERIOD_NS + 1.3);
      ring_rst_n = 1'b1;
      #(8.0 * CLK_PERIOD_NS + 2.9);
      rst_n      = 1'b1;
      repeat (10) @(negedge ring_clk);

      read(REG_ID, value);
      if (value != 8'hBD)
        stop("ID does not read BD");
      read(REG_BIST_STATUS, value);
      if (value != 8'h00)
        stop("BIST_STATUS not clear before the first run");
      for (int number = 1; number <= runs; number++)
        bist_run(number);
      $display("HOST DONE at %0d ns", $time);
      $finish;
    end
  end

endmodule
