// Refresh command port

module rtm_port_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        stop,
  input  logic        fill_valid,
  input  logic        fill_urgent,
  input  logic        fill_payback,
  input  logic [2:0]  fill_channel,
  input  logic [3:0]  fill_bank,
  input  logic [16:0] fill_row,
  input  logic [16:0] fill_row_next,
  output logic        periodic_busy,
  input  logic [7:0]  channel_due,
  input  logic [7:0]  channel_behind,
  input  logic        q_valid,
  input  logic [2:0]  q_channel,
  input  logic [3:0]  q_bank,
  input  logic [16:0] q_row,
  output logic        q_pop,
  output logic        want,
  input  logic        request_sent,
  input  logic        grant,
  input  logic        accept,
  output logic        accepted,
  output logic        ref_valid,
  output logic        ref_kind,
  output logic [2:0]  ref_channel,
  output logic [3:0]  ref_bank,
  output logic [16:0] ref_row
);

  // Periodic slot: one visit's refresh and its optional pay-back
  logic        periodic_valid;
  logic        periodic_urgent;
  logic        periodic_payback;
  logic [2:0]  periodic_channel;
  logic [3:0]  periodic_bank;
  logic [16:0] periodic_row;
  logic [16:0] periodic_row_next;
  logic        periodic_load;
  logic        periodic_clk;
  logic        periodic_waiting;
  logic        periodic_behind;
  logic        last_target;
  logic [2:0]  periodic_run;

  // Targeted slot: the neighbours of one queue entry
  logic        target_low;
  logic        target_high;
  logic        target_valid;
  logic [2:0]  target_channel;
  logic [3:0]  target_bank;
  logic [16:0] target_row;
  logic [16:0] target_send_row;
  logic        target_clk;
  logic        pop_now;

  // Command handshake
  logic        requested;
  logic        granted;
  logic        outstanding;
  logic        taken;
  logic        send;
  logic        use_target;
  logic        command_load;
  logic        command_clk;

  // While a channel of the port has missed a whole interval, send seven
  // periodic refreshes for each targeted one, so that the backlog drains
  // whenever the port's rate covers its periodic need and a hammered lane
  // still gets an eighth. Otherwise alternate while a channel waits, because
  // strict priority for either kind starves the other under a steady load.
  assign periodic_waiting = |channel_due;
  assign periodic_behind  = |channel_behind;

  // Choose the command: urgent periodic, then by the backlog, then targeted
  assign use_target      = target_valid &&
                           !(periodic_valid && (periodic_urgent ||
                                                (periodic_behind && periodic_run != 3'd7) ||
                                                (!periodic_behind && periodic_waiting && last_target)));
  assign target_send_row = target_low ? target_row - 17'd1 : target_row + 17'd1;
  assign target_valid    = target_low || target_high;
  assign periodic_busy   = periodic_valid;

  // Send on the grant once the previous command is accepted. A grant that
  // comes while the previous command still waits for ref_accept is kept.
  assign taken    = !outstanding || accept;
  assign send     = (grant || granted) && taken;
  assign accepted = accept && outstanding;

  // Ask for the next token as soon as a command waits, while the previous
  // command is still on its way, so that the grant's wait overlaps the accept
  assign want = (periodic_valid || target_valid) && !requested && !granted && !stop;

  // Remember the kind of the last command sent, and count periodic commands
  // sent in a row past a waiting targeted one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_target  <= 1'b0;
      periodic_run <= '0;
    end else if (send) begin
      last_target <= use_target;
      if (use_target || !target_valid) begin
        periodic_run <= '0;
      end else if (periodic_run != 3'd7) begin
        periodic_run <= periodic_run + 3'd1;
      end
    end
  end

  // Track the periodic slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      periodic_valid   <= 1'b0;
      periodic_urgent  <= 1'b0;
      periodic_payback <= 1'b0;
    end else if (fill_valid) begin
      periodic_valid   <= 1'b1;
      periodic_urgent  <= fill_urgent;
      periodic_payback <= fill_payback;
    end else if (send && !use_target) begin
      periodic_valid   <= periodic_payback;
      periodic_payback <= 1'b0;
    end
  end

  // Store periodic rows on a gated clock
  assign periodic_load = fill_valid || (send && !use_target && periodic_payback);

  rtm_clock_gate u_periodic_gate (
    .clk       (clk),
    .enable    (periodic_load),
    .test_mode (test_mode),
    .gated_clk (periodic_clk)
  );

  always_ff @(posedge periodic_clk) begin
    if (fill_valid) begin
      periodic_channel  <= fill_channel;
      periodic_bank     <= fill_bank;
      periodic_row      <= fill_row;
      periodic_row_next <= fill_row_next;
    end else begin
      periodic_row      <= periodic_row_next;
    end
  end

  // Pop the lane queue into the empty targeted slot
  assign pop_now = q_valid && !target_valid && !stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_pop       <= 1'b0;
      target_low  <= 1'b0;
      target_high <= 1'b0;
    end else if (pop_now) begin
      q_pop       <= 1'b1;
      target_low  <= q_row != 17'd0;
      target_high <= q_row != 17'h1FFFF;
    end else begin
      q_pop <= 1'b0;
      if (send && use_target) begin
        if (target_low) begin
          target_low <= 1'b0;
        end else begin
          target_high <= 1'b0;
        end
      end
    end
  end

  rtm_clock_gate u_target_gate (
    .clk       (clk),
    .enable    (pop_now),
    .test_mode (test_mode),
    .gated_clk (target_clk)
  );

  always_ff @(posedge target_clk) begin
    target_channel <= q_channel;
    target_bank    <= q_bank;
    target_row     <= q_row;
  end

  // Track the token request, the kept grant and the unaccepted command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested   <= 1'b0;
      granted     <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      if (request_sent) begin
        requested <= 1'b1;
      end else if (grant) begin
        requested <= 1'b0;
      end
      if (send) begin
        granted <= 1'b0;
      end else if (grant) begin
        granted <= 1'b1;
      end
      if (send) begin
        outstanding <= 1'b1;
      end else if (accepted) begin
        outstanding <= 1'b0;
      end
    end
  end

  // Drive the command from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
    end else begin
      ref_valid <= send;
    end
  end

  // Open the gate in reset so that the command fields clear
  assign command_load = send || !rst_n;

  rtm_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_load),
    .test_mode (test_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      ref_kind    <= 1'b0;
      ref_channel <= '0;
      ref_bank    <= '0;
      ref_row     <= '0;
    end else if (use_target) begin
      ref_kind    <= 1'b1;
      ref_channel <= target_channel;
      ref_bank    <= target_bank;
      ref_row     <= target_send_row;
    end else begin
      ref_kind    <= 1'b0;
      ref_channel <= periodic_channel;
      ref_bank    <= periodic_bank;
      ref_row     <= periodic_row;
    end
  end

  // Check the port handshake
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant |-> requested);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) send |-> !outstanding || accept);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant |-> !granted);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) send |-> periodic_valid || target_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill_valid |-> !periodic_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) q_pop |-> q_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept |-> outstanding);

endmodule
