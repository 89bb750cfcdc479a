// Partition

module rtm_part #(
  parameter int MITQ_DEPTH = 32
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,
  input  logic [3:0]   act_valid,
  input  logic [11:0]  act_channel,
  input  logic [15:0]  act_bank,
  input  logic [67:0]  act_row,
  input  logic [127:0] dmd_level,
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
  input  logic         temp_valid,
  input  logic [4:0]   temp_channel,
  input  logic [2:0]   temp_die,
  input  logic [7:0]   temp_code,
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_addr,
  input  logic [15:0]  cfg_data,
  input  logic         cfg_stop,
  output logic         stat_idle,
  output logic         stat_ready,
  output logic [3:0]   stat_refuse
);

  // Reset tree
  logic         reset_edge;
  logic         reset_part;
  logic         reset_sched;
  logic         reset_thermal;
  logic         reset_cfg;
  logic [3:0]   reset_lane;

  // Input registers
  logic [127:0] dmd_level_q;
  logic [3:0]   ref_accept_q;
  logic         tok_grant_q;
  logic         temp_valid_q;
  logic [4:0]   temp_channel_q;
  logic [2:0]   temp_die_q;
  logic [7:0]   temp_code_q;
  logic         cfg_valid_q;
  logic [2:0]   cfg_addr_q;
  logic [15:0]  cfg_data_q;
  logic         cfg_stop_q;

  // Configuration
  logic [14:0]  threshold;
  logic [15:0]  ref_interval;
  logic [3:0]   demand_level;
  logic [3:0]   credit_limit;
  logic [11:0]  refresh_time;
  logic [7:0]   temp_warm;
  logic [7:0]   temp_hot;
  logic [3:0]   row_step;

  // Lanes and scheduler
  logic [3:0]   lane_ready;
  logic [3:0]   lane_refuse;
  logic [3:0]   q_valid;
  logic [11:0]  q_channel;
  logic [15:0]  q_bank;
  logic [67:0]  q_row;
  logic [3:0]   q_pop;
  logic [3:0]   clear_valid;
  logic [2:0]   clear_channel;
  logic [3:0]   clear_bank;
  logic         therm_read;
  logic [4:0]   therm_channel;
  logic [63:0]  therm_data;
  logic         therm_ready;
  logic         sched_ready;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Register the reset, then fan it out one register per unit
  always_ff @(posedge clk_core) begin
    reset_edge    <= rst_n;
    reset_part    <= reset_edge;
    reset_sched   <= reset_edge;
    reset_thermal <= reset_edge;
    reset_cfg     <= reset_edge;
    reset_lane    <= {4{reset_edge}};
  end

  // Register the inputs at the edge
  always_ff @(posedge clk_core) begin
    if (!reset_part) begin
      ref_accept_q <= '0;
      tok_grant_q  <= 1'b0;
      temp_valid_q <= 1'b0;
      cfg_valid_q  <= 1'b0;
      cfg_stop_q   <= 1'b0;
    end else begin
      ref_accept_q <= ref_accept;
      tok_grant_q  <= tok_grant;
      temp_valid_q <= temp_valid;
      cfg_valid_q  <= cfg_valid;
      cfg_stop_q   <= cfg_stop;
    end
  end

  always_ff @(posedge clk_core) begin
    dmd_level_q    <= dmd_level;
    temp_channel_q <= temp_channel;
    temp_die_q     <= temp_die;
    temp_code_q    <= temp_code;
    cfg_addr_q     <= cfg_addr;
    cfg_data_q     <= cfg_data;
  end

  rtm_cfg u_cfg (
    .clk          (clk_core),
    .rst_n        (reset_cfg),
    .cfg_valid    (cfg_valid_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_data     (cfg_data_q),
    .threshold    (threshold),
    .ref_interval (ref_interval),
    .demand_level (demand_level),
    .credit_limit (credit_limit),
    .refresh_time (refresh_time),
    .temp_warm    (temp_warm),
    .temp_hot     (temp_hot),
    .row_step     (row_step)
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane
    rtm_lane #(
      .MITQ_DEPTH (MITQ_DEPTH)
    ) u_lane (
      .clk           (clk_core),
      .rst_n         (reset_lane[l]),
      .test_mode     (test_mode),
      .act_valid     (act_valid[l]),
      .act_channel   (act_channel[3*l+2:3*l]),
      .act_bank      (act_bank[4*l+3:4*l]),
      .act_row       (act_row[17*l+16:17*l]),
      .threshold     (threshold),
      .clear_valid   (clear_valid[l]),
      .clear_channel (clear_channel),
      .clear_bank    (clear_bank),
      .q_valid       (q_valid[l]),
      .q_channel     (q_channel[3*l+2:3*l]),
      .q_bank        (q_bank[4*l+3:4*l]),
      .q_row         (q_row[17*l+16:17*l]),
      .q_pop         (q_pop[l]),
      .refuse        (lane_refuse[l]),
      .ready         (lane_ready[l])
    );
  end

  rtm_thermal u_thermal (
    .clk          (clk_core),
    .rst_n        (reset_thermal),
    .temp_valid   (temp_valid_q),
    .temp_channel (temp_channel_q),
    .temp_die     (temp_die_q),
    .temp_code    (temp_code_q),
    .read_enable  (therm_read),
    .read_channel (therm_channel),
    .read_data    (therm_data),
    .ready        (therm_ready)
  );

  rtm_sched u_sched (
    .clk           (clk_core),
    .rst_n         (reset_sched),
    .test_mode     (test_mode),
    .ref_interval  (ref_interval),
    .demand_level  (demand_level),
    .credit_limit  (credit_limit),
    .refresh_time  (refresh_time),
    .temp_warm     (temp_warm),
    .temp_hot      (temp_hot),
    .row_step      (row_step),
    .stop          (cfg_stop_q),
    .dmd_level     (dmd_level_q),
    .therm_read    (therm_read),
    .therm_channel (therm_channel),
    .therm_data    (therm_data),
    .therm_ready   (therm_ready),
    .q_valid       (q_valid),
    .q_channel     (q_channel),
    .q_bank        (q_bank),
    .q_row         (q_row),
    .q_pop         (q_pop),
    .clear_valid   (clear_valid),
    .clear_channel (clear_channel),
    .clear_bank    (clear_bank),
    .ref_valid     (ref_valid),
    .ref_kind      (ref_kind),
    .ref_channel   (ref_channel),
    .ref_bank      (ref_bank),
    .ref_row       (ref_row),
    .ref_accept    (ref_accept_q),
    .tok_req       (tok_req),
    .tok_behind    (tok_behind),
    .tok_grant     (tok_grant_q),
    .tok_release   (tok_release),
    .idle          (stat_idle),
    .ready         (sched_ready)
  );

  // Register the status
  always_ff @(posedge clk_core) begin
    if (!reset_part) begin
      stat_ready  <= 1'b0;
      stat_refuse <= '0;
    end else begin
      stat_ready  <= &lane_ready && sched_ready && therm_ready;
      stat_refuse <= lane_refuse;
    end
  end

endmodule
