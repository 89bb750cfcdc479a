// Refresh scheduler

module rtm_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [15:0]  ref_interval,
  input  logic [3:0]   demand_level,
  input  logic [3:0]   credit_limit,
  input  logic [11:0]  refresh_time,
  input  logic [7:0]   temp_warm,
  input  logic [7:0]   temp_hot,
  input  logic [3:0]   row_step,
  input  logic         stop,
  input  logic [127:0] dmd_level,
  output logic         therm_read,
  output logic [4:0]   therm_channel,
  input  logic [63:0]  therm_data,
  input  logic         therm_ready,
  input  logic [3:0]   q_valid,
  input  logic [11:0]  q_channel,
  input  logic [15:0]  q_bank,
  input  logic [67:0]  q_row,
  output logic [3:0]   q_pop,
  output logic [3:0]   clear_valid,
  output logic [2:0]   clear_channel,
  output logic [3:0]   clear_bank,
  output logic [3:0]   ref_valid,
  output logic [3:0]   ref_kind,
  output logic [11:0]  ref_channel,
  output logic [15:0]  ref_bank,
  output logic [67:0]  ref_row,
  input  logic [3:0]   ref_accept,
  output logic         tok_req,
  output logic         tok_behind,
  input  logic         tok_grant,
  output logic         tok_release,
  output logic         idle,
  output logic         ready
);

  // Refresh-state macro pins
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic        read_request;
  logic        write_request;

  // Initialisation sweep
  logic        sweep_active;
  logic [7:0]  sweep_address;

  // Visit selection
  logic [31:0] due;
  logic [31:0] behind;
  logic [3:0]  port_behind;
  logic [31:0] eligible;
  logic [2:0]  port_last [4];
  logic [2:0]  port_pick [4];
  logic [3:0]  port_eligible;
  logic [3:0]  after_port;
  logic [3:0]  pick_port;
  logic [1:0]  last_port;
  logic [1:0]  select_port;
  logic [4:0]  select_channel;
  logic        select;
  logic        select_allowed;
  logic [3:0]  periodic_busy;
  logic [3:0]  bank_pointer [32];

  // Visit in flight
  logic        visit_read;
  logic        visit_decide;
  logic [4:0]  visit_channel;
  logic [3:0]  visit_bank;
  logic [1:0]  visit_lane;

  // Visit decision
  logic [20:0] state_half;
  logic [3:0]  credit;
  logic [16:0] row_pointer;
  logic [3:0]  demand;
  logic        demand_high;
  logic        lane_behind;
  logic        postpone;
  logic        urgent;
  logic        payback;
  logic [16:0] step;
  logic [17:0] first_sum;
  logic [17:0] second_sum;
  logic [16:0] new_pointer;
  logic [3:0]  new_credit;
  logic        wrap;
  logic [31:0] new_half;
  logic [63:0] new_word;
  logic [7:0]  die_hot;
  logic [7:0]  die_warm;
  logic [1:0]  new_scale;
  logic [3:0]  fill_valid;

  // Port and token signals
  logic [3:0]  want;
  logic [3:0]  request_sent;
  logic [3:0]  grant;
  logic [3:0]  accepted;

  assign ready = !sweep_active;

  // Clear every word after reset, one write a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      sweep_active  <= sweep_address != 8'd255;
    end
  end

  // Run the timers
  rtm_ref_timers u_timers (
    .clk           (clk),
    .rst_n         (rst_n),
    .ref_interval  (ref_interval),
    .take_valid    (select),
    .take_channel  (select_channel),
    .scale_valid   (visit_decide),
    .scale_channel (visit_channel),
    .scale         (new_scale),
    .due           (due),
    .behind        (behind)
  );

  // Start a visit every third cycle at most: the read, the decision, then
  // the write, in whose cycle the next visit may be chosen
  assign select_allowed = ready && therm_ready && !stop && !visit_read && !visit_decide;

  for (genvar c = 0; c < 32; c++) begin : g_eligible
    assign eligible[c] = due[c] && !periodic_busy[c/8] && select_allowed;
  end

  // Choose each port's channel round-robin after the channel it visited last,
  // so that a port's backlog drains evenly whatever the other ports visit
  for (genvar p = 0; p < 4; p++) begin : g_pick
    logic [7:0] port_due;
    logic [7:0] after_channel;
    logic [7:0] pick_channel;

    assign port_due         = eligible[8*p+7:8*p];
    assign after_channel    = port_due & ~((8'd2 << port_last[p]) - 8'd1);
    assign pick_channel     = after_channel != 8'd0 ? after_channel : port_due;
    assign port_eligible[p] = port_due != 8'd0;

    always_comb begin
      port_pick[p] = '0;
      for (int c = 7; c >= 0; c--) begin
        if (pick_channel[c]) begin
          port_pick[p] = 3'(c);
        end
      end
    end
  end

  // Take the ports in turn, starting after the last visited port
  assign after_port = port_eligible & ~((4'd2 << last_port) - 4'd1);
  assign pick_port  = after_port != 4'd0 ? after_port : port_eligible;
  assign select     = port_eligible != 4'd0;

  always_comb begin
    select_port = '0;
    for (int p = 3; p >= 0; p--) begin
      if (pick_port[p]) begin
        select_port = 2'(p);
      end
    end
  end

  assign select_channel = {select_port, port_pick[select_port]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= 2'd3;
      for (int p = 0; p < 4; p++) begin
        port_last[p] <= 3'd7;
      end
    end else if (select) begin
      last_port              <= select_port;
      port_last[select_port] <= port_pick[select_port];
    end
  end

  // Step each channel's bank pointer as its visit starts
  for (genvar c = 0; c < 32; c++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_pointer[c] <= '0;
      end else if (select && select_channel == 5'(c)) begin
        bank_pointer[c] <= bank_pointer[c] + 4'd1;
      end
    end
  end

  // Track the visit stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_read   <= 1'b0;
      visit_decide <= 1'b0;
    end else begin
      visit_read   <= select;
      visit_decide <= visit_read;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      visit_channel <= select_channel;
      visit_bank    <= bank_pointer[select_channel];
    end
  end

  assign visit_lane = visit_channel[4:3];

  // Drive the macro pins from registers
  assign read_request  = select;
  assign write_request = sweep_active || visit_decide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= read_request || write_request;
      ram_write  <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      ram_address    <= sweep_address;
      ram_write_data <= '0;
    end else if (select) begin
      ram_address    <= {select_channel, bank_pointer[select_channel][3:1]};
    end else if (visit_decide) begin
      ram_write_data <= new_word;
    end
  end

  rtm_sram_1p_256x64 u_state (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Read the channel's temperatures with the state word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      therm_read <= 1'b0;
    end else begin
      therm_read <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      therm_channel <= select_channel;
    end
  end

  // Compare the channel's demand while the macro reads, and note whether a
  // channel of its port has two or more expiries waiting
  assign demand = dmd_level[4*visit_channel +: 4];

  always_ff @(posedge clk) begin
    if (visit_read) begin
      demand_high <= demand >= demand_level;
      lane_behind <= port_behind[visit_lane];
    end
  end

  // Decide the visit from the word read: {credit, row pointer} per bank
  assign state_half  = visit_bank[0] ? ram_read_data[52:32] : ram_read_data[20:0];
  assign credit      = state_half[20:17];
  assign row_pointer = state_half[16:0];
  assign postpone    = demand_high && credit < credit_limit;
  assign urgent      = demand_high && !postpone;
  // A port that is behind pays nothing back: its visits refresh once and
  // keep their credit, so that its need stays one command a visit
  assign payback     = !demand_high && !lane_behind && credit != 4'd0;

  // Advance the pointer by one or two row groups
  assign step       = 17'd1 << row_step;
  assign first_sum  = {1'b0, row_pointer} + {1'b0, step};
  assign second_sum = {1'b0, row_pointer} + {step, 1'b0};

  always_comb begin
    if (postpone) begin
      new_pointer = row_pointer;
      new_credit  = credit + 4'd1;
      wrap        = 1'b0;
    end else if (payback) begin
      new_pointer = second_sum[16:0];
      new_credit  = credit - 4'd1;
      wrap        = second_sum[17];
    end else begin
      new_pointer = first_sum[16:0];
      new_credit  = credit;
      wrap        = first_sum[17];
    end
  end

  assign new_half = {11'd0, new_credit, new_pointer};
  assign new_word = visit_bank[0] ? {new_half, ram_read_data[31:0]} : {ram_read_data[63:32], new_half};

  // Scale from the hottest die of the channel
  for (genvar d = 0; d < 8; d++) begin : g_die
    assign die_hot[d]  = therm_data[8*d+7:8*d] >= temp_hot;
    assign die_warm[d] = therm_data[8*d+7:8*d] >= temp_warm;
  end

  assign new_scale = |die_hot ? 2'd2 : |die_warm ? 2'd1 : 2'd0;

  // Report a finished round of the bank to its lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= '0;
    end else begin
      clear_valid <= {4{visit_decide && wrap}} & (4'b0001 << visit_lane);
    end
  end

  always_ff @(posedge clk) begin
    if (visit_decide) begin
      clear_channel <= visit_channel[2:0];
      clear_bank    <= visit_bank;
    end
  end

  // Run the four command ports
  assign fill_valid = {4{visit_decide && !postpone}} & (4'b0001 << visit_lane);

  for (genvar p = 0; p < 4; p++) begin : g_port
    rtm_port_ctrl u_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .stop          (stop),
      .fill_valid    (fill_valid[p]),
      .fill_urgent   (urgent),
      .fill_payback  (payback),
      .fill_channel  (visit_channel[2:0]),
      .fill_bank     (visit_bank),
      .fill_row      (row_pointer),
      .fill_row_next (first_sum[16:0]),
      .periodic_busy (periodic_busy[p]),
      .channel_due   (due[8*p+7:8*p]),
      .channel_behind(behind[8*p+7:8*p]),
      .q_valid       (q_valid[p]),
      .q_channel     (q_channel[3*p+2:3*p]),
      .q_bank        (q_bank[4*p+3:4*p]),
      .q_row         (q_row[17*p+16:17*p]),
      .q_pop         (q_pop[p]),
      .want          (want[p]),
      .request_sent  (request_sent[p]),
      .grant         (grant[p]),
      .accept        (ref_accept[p]),
      .accepted      (accepted[p]),
      .ref_valid     (ref_valid[p]),
      .ref_kind      (ref_kind[p]),
      .ref_channel   (ref_channel[3*p+2:3*p]),
      .ref_bank      (ref_bank[4*p+3:4*p]),
      .ref_row       (ref_row[17*p+16:17*p])
    );
  end

  // Request, assign, hold and release power tokens
  for (genvar p = 0; p < 4; p++) begin : g_behind
    assign port_behind[p] = |behind[8*p+7:8*p];
  end

  rtm_token_client u_tokens (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .refresh_time (refresh_time),
    .want         (want),
    .behind       (port_behind),
    .request_sent (request_sent),
    .tok_req      (tok_req),
    .tok_behind   (tok_behind),
    .tok_grant    (tok_grant),
    .grant        (grant),
    .accepted     (accepted),
    .tok_release  (tok_release),
    .idle         (idle)
  );

  // Check that the single-port macro never gets a read and a write together
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_request && write_request));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) visit_read |-> ram_enable && !ram_write);

endmodule
