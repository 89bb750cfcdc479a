// Release 1.1 RTL at 201c2ea, kept only as the reference of the release proof
// Written by scripts/release_1_1_reference.sh, with the modules renamed _r11

module rtm_powerseq_r11 #(
  parameter int          PARTS         = 8,
  parameter int          STATIONS      = 11,
  parameter logic [15:0] DRAIN_TIMEOUT = 16'd4096,
  parameter logic [15:0] RESET_CYCLES  = 16'd16,
  parameter logic [15:0] SRF_HOLD      = 16'd34375,
  parameter logic [15:0] RAIL_TIMEOUT  = 16'd4096
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  output logic                reg_rm_on,
  input  logic                reg_rm_good,

  input  logic                write_valid,
  input  logic [3:0]          write_addr,
  input  logic [15:0]         write_data,
  output logic [15:0]         status,

  input  logic [PARTS-1:0]    drained,
  input  logic [PARTS-1:0]    ready,
  input  logic                tokens_quiet,
  input  logic [STATIONS-1:0] reload_ack,

  output logic                iso,
  output logic                part_rst_n,
  output logic                cfg_stop,
  output logic                live,
  output logic                reload_req
);

  typedef enum logic [3:0] {
    OFF         = 4'd0,
    BOOT        = 4'd1,
    BOOT_END    = 4'd2,
    RAIL_UP     = 4'd3,
    RESET_HOLD  = 4'd4,
    UNCLAMP     = 4'd5,
    INIT        = 4'd6,
    RELOAD      = 4'd7,
    RELOAD_END  = 4'd8,
    SRF_WAIT    = 4'd9,
    LIVE        = 4'd10,
    DRAIN       = 4'd11,
    ISOLATE     = 4'd12,
    PART_RESET  = 4'd13,
    RAIL_DOWN   = 4'd14,
    RAIL_FAULT  = 4'd15
  } state_t;

  localparam logic [1:0]  CMD_NONE = 2'd0;
  localparam logic [1:0]  CMD_DOWN = 2'd1;
  localparam logic [1:0]  CMD_UP   = 2'd2;
  localparam logic [15:0] SETTLE   = 16'd8;
  localparam logic [5:0]  QUIET    = 6'd32;

  state_t              state_q;
  state_t              state_next;
  logic [1:0]          command_q;
  logic [15:0]         timeout_q;
  logic [15:0]         reset_cycles_q;
  logic [15:0]         srf_hold_q;
  logic [15:0]         rail_timeout_q;
  logic [15:0]         count_q;
  logic [9:0]          prescale_q;
  logic [5:0]          quiet_q;
  logic                error_q;
  logic                rail_error_q;
  logic [PARTS-1:0]    drained_q;
  logic [PARTS-1:0]    ready_q;
  logic                tokens_quiet_q;
  logic [STATIONS-1:0] ack_q;
  logic                iso_q;
  logic                part_rst_n_q;
  logic                cfg_stop_q;
  logic                live_q;
  logic                reload_q;
  logic                rm_on_q;
  logic                rm_good;

  logic                all_drained;
  logic                all_ready;
  logic                all_ack;
  logic                any_ack;
  logic                all_ack_q;
  logic                any_ack_q;
  logic                rail_lost;
  logic                command_write;
  logic                command_taken;
  logic                count_clear;
  logic                set_error;
  logic                rail_wait;
  logic                rail_expired;
  logic                set_rail_error;

  // Synchronize the regulator's good signal
  rtm_sync_r11 #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .in (reg_rm_good),
    .out(rm_good)
  );

  // Register the status gathered along the strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q      <= '0;
      ready_q        <= '0;
      tokens_quiet_q <= 1'b0;
      ack_q          <= '0;
    end else begin
      drained_q      <= drained;
      ready_q        <= ready;
      tokens_quiet_q <= tokens_quiet;
      ack_q          <= reload_ack;
    end
  end

  assign all_drained = (&drained_q) & tokens_quiet_q;
  assign all_ready   = &ready_q;

  // Reduce the acknowledges a cycle ahead of the state decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_ack_q <= 1'b0;
      any_ack_q <= 1'b0;
    end else begin
      all_ack_q <= &ack_q;
      any_ack_q <= |ack_q;
    end
  end

  assign all_ack     = all_ack_q;
  assign any_ack     = any_ack_q;

  // Take configuration and commands from the ring
  assign command_write = write_valid & (write_addr == 4'd0) & (write_data[15:2] == 14'd0) &
                         (write_data[1:0] == CMD_DOWN || write_data[1:0] == CMD_UP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_q      <= DRAIN_TIMEOUT;
      reset_cycles_q <= RESET_CYCLES;
      srf_hold_q     <= SRF_HOLD;
      rail_timeout_q <= RAIL_TIMEOUT;
    end else if (write_valid) begin
      if (write_addr == 4'd1) begin
        timeout_q <= write_data;
      end
      if (write_addr == 4'd2) begin
        reset_cycles_q <= write_data;
      end
      if (write_addr == 4'd3) begin
        srf_hold_q <= write_data;
      end
      if (write_addr == 4'd5) begin
        rail_timeout_q <= write_data;
      end
    end
  end

  // Hold the latest command until the sequencer is live or off
  assign command_taken = (state_q == LIVE || state_q == OFF) && command_q != CMD_NONE;

  // Drop a held command at a rail time-out, so that the fault state waits for a new write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q <= CMD_NONE;
    end else if (set_rail_error) begin
      command_q <= CMD_NONE;
    end else if (command_write) begin
      command_q <= write_data[1:0];
    end else if (command_taken) begin
      command_q <= CMD_NONE;
    end
  end

  // Treat a rail that drops while the partitions run as a fault
  assign rail_lost = ~rm_good & (state_q == RESET_HOLD || state_q == UNCLAMP || state_q == INIT ||
                                 state_q == RELOAD || state_q == RELOAD_END || state_q == SRF_WAIT ||
                                 state_q == LIVE || state_q == DRAIN);

  // Time the waits for the regulator, in units of 1024 cycles, with 0 waiting for ever
  assign rail_wait    = state_q == BOOT_END || state_q == RAIL_UP || state_q == RAIL_DOWN;
  assign rail_expired = rail_timeout_q != 16'd0 && count_q >= rail_timeout_q;

  // Step through the sequence
  always_comb begin
    state_next     = state_q;
    set_error      = 1'b0;
    set_rail_error = 1'b0;
    if (rail_lost) begin
      state_next = ISOLATE;
      set_error  = 1'b1;
    end else begin
      case (state_q)
        OFF: begin
          if (command_q == CMD_UP) begin
            state_next = RAIL_UP;
          end
        end
        BOOT: begin
          if (all_ack) begin
            state_next = BOOT_END;
          end
        end
        BOOT_END: begin
          // Wait for the rail to be seen off, since it may still be good from before the core reset
          if (!any_ack && !rm_good) begin
            state_next = RAIL_UP;
          end else if (rail_expired) begin
            state_next     = RAIL_FAULT;
            set_rail_error = 1'b1;
          end
        end
        RAIL_UP: begin
          if (rm_good) begin
            state_next = RESET_HOLD;
          end else if (rail_expired) begin
            state_next     = RAIL_FAULT;
            set_rail_error = 1'b1;
          end
        end
        RESET_HOLD: begin
          if (count_q >= reset_cycles_q) begin
            state_next = UNCLAMP;
          end
        end
        UNCLAMP: begin
          if (count_q >= SETTLE) begin
            state_next = INIT;
          end
        end
        INIT: begin
          if (all_ready) begin
            state_next = RELOAD;
          end
        end
        RELOAD: begin
          if (all_ack) begin
            state_next = RELOAD_END;
          end
        end
        RELOAD_END: begin
          if (!any_ack) begin
            state_next = SRF_WAIT;
          end
        end
        SRF_WAIT: begin
          if (count_q >= srf_hold_q) begin
            state_next = LIVE;
          end
        end
        LIVE: begin
          if (command_q == CMD_DOWN) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (quiet_q == QUIET) begin
            state_next = ISOLATE;
          end else if (count_q >= timeout_q) begin
            state_next = LIVE;
            set_error  = 1'b1;
          end
        end
        ISOLATE: begin
          if (count_q >= SETTLE) begin
            state_next = PART_RESET;
          end
        end
        PART_RESET: begin
          if (count_q >= SETTLE) begin
            state_next = RAIL_DOWN;
          end
        end
        RAIL_DOWN: begin
          if (!rm_good) begin
            state_next = OFF;
          end else if (rail_expired) begin
            state_next     = RAIL_FAULT;
            set_rail_error = 1'b1;
          end
        end
        RAIL_FAULT: begin
          if (command_q != CMD_NONE) begin
            state_next = RAIL_DOWN;
          end
        end
        default: begin
          state_next = OFF;
        end
      endcase
    end
  end

  assign count_clear = state_next != state_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= BOOT;
    end else begin
      state_q <= state_next;
    end
  end

  // Count cycles in a state, in units of 1024 cycles while waiting in self-refresh or for the regulator
  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      count_q    <= 16'd0;
      prescale_q <= 10'd0;
    end else begin
      prescale_q <= prescale_q + 10'd1;
      if ((!(state_q == SRF_WAIT || rail_wait) || prescale_q == 10'h3FF) && count_q != 16'hFFFF) begin
        count_q <= count_q + 16'd1;
      end
    end
  end

  // Count consecutive drained cycles
  always_ff @(posedge clk) begin
    if (!rst_n || state_q != DRAIN || !all_drained) begin
      quiet_q <= 6'd0;
    end else if (quiet_q != QUIET) begin
      quiet_q <= quiet_q + 6'd1;
    end
  end

  // Keep the error bit until the next command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else if (set_error) begin
      error_q <= 1'b1;
    end else if (command_write) begin
      error_q <= 1'b0;
    end
  end

  // Keep the rail time-out bit the same way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rail_error_q <= 1'b0;
    end else if (set_rail_error) begin
      rail_error_q <= 1'b1;
    end else if (command_write) begin
      rail_error_q <= 1'b0;
    end
  end

  // Decode the outputs of the next state into registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iso_q        <= 1'b1;
      part_rst_n_q <= 1'b0;
      cfg_stop_q   <= 1'b1;
      live_q       <= 1'b0;
      reload_q     <= 1'b0;
      rm_on_q      <= 1'b0;
    end else begin
      iso_q        <= !(state_next inside {UNCLAMP, INIT, RELOAD, RELOAD_END, SRF_WAIT, LIVE, DRAIN});
      part_rst_n_q <= state_next inside {INIT, RELOAD, RELOAD_END, SRF_WAIT, LIVE, DRAIN, ISOLATE};
      cfg_stop_q   <= !(state_next inside {SRF_WAIT, LIVE});
      live_q       <= state_next == LIVE;
      reload_q     <= state_next inside {BOOT, RELOAD};
      rm_on_q      <= !(state_next inside {OFF, BOOT, BOOT_END, RAIL_DOWN, RAIL_FAULT});
    end
  end

  assign iso        = iso_q;
  assign part_rst_n = part_rst_n_q;
  assign cfg_stop   = cfg_stop_q;
  assign live       = live_q;
  assign reload_req = reload_q;

  // Hold the rail on in test mode, after the register
  assign reg_rm_on = rm_on_q | test_mode;

  assign status = {7'd0, rail_error_q, rm_good, rm_on_q, error_q, live_q, state_q};

endmodule
