// ============================================================================
// ring_node.sv    Register-ring endpoint and settings/status crossing
// ============================================================================

module ring_node
  import bdm_pkg::*;
(
  // clocks and resets
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        test_mode,

  // register ring
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_valid,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_valid,

  // loop settings
  output logic [3:0]  cfg_costas_kp,
  output logic [3:0]  cfg_costas_ki,
  output logic [3:0]  cfg_dll_gain,
  output logic [3:0]  cfg_llr_shift,

  // memory BIST
  output logic        bist_request,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [17:0] bist_fail
);

  // Settings bus: restart, start, TRACK_GAIN, LOOP_GAIN
  localparam int SET_W       = 18;
  localparam int SET_RESTART = 17;
  localparam int SET_START   = 16;

  // Status bus: restart, done, busy, fail flags
  localparam int STAT_W       = 21;
  localparam int STAT_RESTART = 20;
  localparam int STAT_DONE    = 19;
  localparam int STAT_BUSY    = 18;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic ring_rst_sync_n;
  logic core_rst_retimed_n;

  rst_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // The core side of the crossing resets on clk edges only, so its capture
  // registers and bist_request never change between edges.
  rst_sync_assert u_core_rst_retime (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_retimed_n)
  );

  // ==========================================================================
  // Request frames
  // ==========================================================================

  logic       command_held;
  logic [7:0] command;
  logic       frame_done;
  logic       frame_write;
  logic [6:0] frame_address;

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      command_held <= 1'b0;
      command      <= 8'h00;
    end else begin
      command_held <= ring_rx_valid && !command_held;
      if (ring_rx_valid && !command_held) begin
        command <= ring_rx_data;
      end
    end
  end

  assign frame_done    = ring_rx_valid && command_held;
  assign frame_write   = frame_done && command[7];
  assign frame_address = command[6:0];

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [7:0] loop_gain;
  logic [7:0] track_gain;
  logic       write_loop_gain;
  logic       write_track_gain;
  logic       start_accept;
  logic       bist_busy_flag;

  assign write_loop_gain  = frame_write && (frame_address == RING_LOOP_GAIN);
  assign write_track_gain = frame_write && (frame_address == RING_TRACK_GAIN);
  assign start_accept     = frame_write && (frame_address == RING_CONTROL)
                            && ring_rx_data[0] && !bist_busy_flag;

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      loop_gain  <= {COSTAS_KI_DEFAULT, COSTAS_KP_DEFAULT};
      track_gain <= {LLR_SHIFT_DEFAULT, DLL_GAIN_DEFAULT};
    end else begin
      if (write_loop_gain) begin
        loop_gain <= ring_rx_data;
      end
      if (write_track_gain) begin
        track_gain <= ring_rx_data;
      end
    end
  end

  // ==========================================================================
  // Settings to the core
  // ==========================================================================

  logic              settings_dirty;
  logic              start_pending;
  logic              ring_restart;
  logic              settings_load;
  logic              settings_req;
  logic              settings_ack;
  logic [SET_W-1:0]  settings_bus;
  logic              status_captured;
  logic [STAT_W-1:0] status_data;

  // A flag set in the same edge as a load stays set, because the load took
  // the values from before that edge.
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      settings_dirty <= 1'b1;
      start_pending  <= 1'b0;
      ring_restart   <= 1'b1;
    end else begin
      if (write_loop_gain || write_track_gain || start_accept
          || (status_captured && status_data[STAT_RESTART])) begin
        settings_dirty <= 1'b1;
      end else if (settings_load) begin
        settings_dirty <= 1'b0;
      end

      if (start_accept) begin
        start_pending <= 1'b1;
      end else if (settings_load) begin
        start_pending <= 1'b0;
      end

      if (settings_load) begin
        ring_restart <= 1'b0;
      end
    end
  end

  // Two edges refill the ack synchronizer after a ring reset. A request cut
  // by that reset is taken or dropped by the core within three clk edges.
  hs_sender #(
    .WIDTH   (SET_W),
    .HOLDOFF (2)
  ) u_settings_send (
    .clk    (ring_clk),
    .rst_n  (ring_rst_sync_n),
    .send   (settings_dirty),
    .bus_in ({ring_restart, start_pending, track_gain, loop_gain}),
    .load   (settings_load),
    .req    (settings_req),
    .bus    (settings_bus),
    .ack    (settings_ack)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic             settings_captured;
  logic [SET_W-1:0] settings_data;

  // The receiver starts with ack high, so a bus cut by a core reset is
  // acknowledged without being taken and a BIST start is never issued twice.
  hs_receiver #(
    .WIDTH     (SET_W),
    .ACK_RESET (1'b1)
  ) u_settings_receive (
    .clk      (clk),
    .rst_n    (core_rst_retimed_n),
    .req      (settings_req),
    .bus      (settings_bus),
    .ack      (settings_ack),
    .captured (settings_captured),
    .data     (settings_data)
  );

  // The core's copy starts at the defaults, so a burst that starts before
  // the first transfer after a core reset uses defined settings. Its reset
  // is asserted and released on clk edges, so it never cuts a capture.
  logic [15:0] cfg_q;

  always_ff @(posedge clk or negedge core_rst_retimed_n) begin
    if (!core_rst_retimed_n) begin
      cfg_q <= {bdm_pkg::LLR_SHIFT_DEFAULT, bdm_pkg::DLL_GAIN_DEFAULT,
                bdm_pkg::COSTAS_KI_DEFAULT, bdm_pkg::COSTAS_KP_DEFAULT};
    end else if (settings_captured) begin
      cfg_q <= settings_data[15:0];
    end
  end

  assign cfg_costas_kp = cfg_q[3:0];
  assign cfg_costas_ki = cfg_q[7:4];
  assign cfg_dll_gain  = cfg_q[11:8];
  assign cfg_llr_shift = cfg_q[15:12];

  logic              core_restart;
  logic              status_resend;
  logic              status_load;
  logic              status_req;
  logic              status_ack;
  logic [STAT_W-1:0] status_bus;
  logic [STAT_W-2:0] status_now;
  logic              status_changed;

  assign status_now     = {bist_done, bist_busy, bist_fail};
  assign status_changed = (status_now != status_bus[STAT_W-2:0]);

  always_ff @(posedge clk or negedge core_rst_retimed_n) begin
    if (!core_rst_retimed_n) begin
      bist_request  <= 1'b0;
      core_restart  <= 1'b1;
      status_resend <= 1'b0;
    end else begin
      bist_request <= settings_captured && settings_data[SET_START];

      if (settings_captured && settings_data[SET_RESTART]) begin
        status_resend <= 1'b1;
      end else if (status_load) begin
        status_resend <= 1'b0;
      end

      if (status_load) begin
        core_restart <= 1'b0;
      end
    end
  end

  // The 32-edge hold-off (267 ns) outlasts the three ring_clk edges (150 ns)
  // in which the ring side can still take a request cut by a core reset.
  hs_sender #(
    .WIDTH   (STAT_W),
    .HOLDOFF (32)
  ) u_status_send (
    .clk    (clk),
    .rst_n  (core_rst_retimed_n),
    .send   (core_restart || status_resend || status_changed),
    .bus_in ({core_restart, status_now}),
    .load   (status_load),
    .req    (status_req),
    .bus    (status_bus),
    .ack    (status_ack)
  );

  // ==========================================================================
  // Status from the core
  // ==========================================================================

  hs_receiver #(
    .WIDTH     (STAT_W),
    .ACK_RESET (1'b0)
  ) u_status_receive (
    .clk      (ring_clk),
    .rst_n    (ring_rst_sync_n),
    .req      (status_req),
    .bus      (status_bus),
    .ack      (status_ack),
    .captured (status_captured),
    .data     (status_data)
  );

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_REQUESTED,
    RUN_ACTIVE
  } run_state_t;

  run_state_t  run_state;
  logic        aborted;
  logic        status_valid;
  logic        status_done;
  logic        status_busy;
  logic [17:0] status_fail;

  // Status registers may be partly loaded when a ring reset cuts a capture,
  // so they read as zero until the next complete status.
  assign status_done = status_valid && status_data[STAT_DONE];
  assign status_busy = status_valid && status_data[STAT_BUSY];
  assign status_fail = status_valid ? status_data[17:0] : 18'd0;

  assign bist_busy_flag = (run_state != RUN_IDLE) || status_busy;

  // A restart status without busy means a core reset ended the run.
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      run_state    <= RUN_IDLE;
      aborted      <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      if (status_captured) begin
        status_valid <= 1'b1;
      end

      if (start_accept) begin
        run_state <= RUN_REQUESTED;
        aborted   <= 1'b0;
      end else if (status_captured) begin
        if (status_data[STAT_BUSY]) begin
          run_state <= RUN_ACTIVE;
          aborted   <= 1'b0;
        end else if (run_state != RUN_IDLE) begin
          if (status_data[STAT_RESTART]) begin
            run_state <= RUN_IDLE;
            aborted   <= 1'b1;
          end else if (run_state == RUN_ACTIVE || status_data[STAT_DONE]) begin
            run_state <= RUN_IDLE;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic       response_first;
  logic       response_second;
  logic [7:0] response_command;
  logic [7:0] read_value;
  logic [7:0] bist_status;

  assign bist_status = {4'b0000,
                        |status_fail,
                        aborted,
                        bist_busy_flag,
                        status_done && (run_state == RUN_IDLE)};

  always_comb begin
    case (response_command[6:0])
      RING_ID:          read_value = RING_ID_VALUE;
      RING_BIST_STATUS: read_value = bist_status;
      RING_BIST_FAIL0:  read_value = status_fail[7:0];
      RING_BIST_FAIL1:  read_value = status_fail[15:8];
      RING_BIST_FAIL2:  read_value = {6'b000000, status_fail[17:16]};
      RING_REVISION:    read_value = RING_REVISION_VALUE;
      RING_LOOP_GAIN:   read_value = loop_gain;
      RING_TRACK_GAIN:  read_value = track_gain;
      default:          read_value = 8'h00;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      response_first   <= 1'b0;
      response_second  <= 1'b0;
      response_command <= 8'h00;
      ring_tx_valid    <= 1'b0;
      ring_tx_data     <= 8'h00;
    end else begin
      response_first  <= frame_done;
      response_second <= response_first;
      if (frame_done) begin
        response_command <= command;
      end

      if (response_first) begin
        ring_tx_valid <= 1'b1;
        ring_tx_data  <= response_command;
      end else if (response_second) begin
        ring_tx_valid <= 1'b1;
        ring_tx_data  <= read_value;
      end else begin
        ring_tx_valid <= 1'b0;
        ring_tx_data  <= 8'h00;
      end
    end
  end

endmodule
