// Refresh and row-hammer manager, top level

module rtm_top (
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,

  input  logic [31:0]   act_valid,
  input  logic [95:0]   act_channel,
  input  logic [127:0]  act_bank,
  input  logic [543:0]  act_row,
  input  logic [1023:0] dmd_level,

  output logic [31:0]   ref_valid,
  output logic [31:0]   ref_kind,
  output logic [95:0]   ref_channel,
  output logic [127:0]  ref_bank,
  output logic [543:0]  ref_row,
  input  logic [31:0]   ref_ready,

  input  logic          sens_valid,
  input  logic [2:0]    sens_die,
  input  logic [7:0]    sens_channel,
  input  logic [7:0]    sens_code,

  output logic          reg_rm_on,
  input  logic          reg_rm_good,

  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  localparam int PARTS = 8;
  localparam int CTL   = 6;
  localparam int BUS   = 20;

  // The longest ref_ready stall and drain at the reset values, from the interface's drain time-out rule
  localparam logic [15:0] DRAIN_TIMEOUT = 16'd4360;

  // Reset distribution
  logic core_sync_n;
  logic ring_rst_n;
  logic rst_west_a_q;
  logic rst_middle_a_q;
  logic rst_east_a_q;
  logic rst_west_q;
  logic rst_middle_q;
  logic [PARTS-1:0] rst_slice_q;

  // Control chain from the sequencer and sensor bus, one register per 300 um
  logic [CTL-1:0] ctl [4];
  logic [BUS-1:0] bus [4];

  // Partition-side signals
  logic [PARTS-1:0] part_rst_n;
  logic [3:0]       part_act_valid [PARTS];
  logic [11:0]      part_act_channel [PARTS];
  logic [15:0]      part_act_bank [PARTS];
  logic [67:0]      part_act_row [PARTS];
  logic [127:0]     part_dmd_level [PARTS];
  logic [3:0]       part_ref_valid [PARTS];
  logic [3:0]       part_ref_kind [PARTS];
  logic [11:0]      part_ref_channel [PARTS];
  logic [15:0]      part_ref_bank [PARTS];
  logic [67:0]      part_ref_row [PARTS];
  logic [3:0]       part_ref_accept [PARTS];
  logic [PARTS-1:0] part_tok_req;
  logic [PARTS-1:0] part_tok_behind;
  logic [PARTS-1:0] part_tok_grant;
  logic [PARTS-1:0] part_tok_release;
  logic [PARTS-1:0] part_temp_valid;
  logic [4:0]       part_temp_channel [PARTS];
  logic [2:0]       part_temp_die [PARTS];
  logic [7:0]       part_temp_code [PARTS];
  logic [PARTS-1:0] part_cfg_valid;
  logic [2:0]       part_cfg_addr [PARTS];
  logic [15:0]      part_cfg_data [PARTS];
  logic [PARTS-1:0] part_cfg_stop;
  logic [PARTS-1:0] part_stat_idle;
  logic [PARTS-1:0] part_stat_ready;
  logic [3:0]       part_stat_refuse [PARTS];
  logic [7:0]       part_scan_out [PARTS];
  logic [7:0]       chain_scan [PARTS];

  // Slice status and token pulses
  logic [PARTS-1:0] slice_drained;
  logic [PARTS-1:0] slice_ready;
  logic [PARTS-1:0] slice_reload_ack;
  logic [PARTS-1:0] west_drained;
  logic [PARTS-1:0] west_ready;
  logic [PARTS-1:0] west_reload_ack;
  logic [PARTS-1:0] slice_tok_req;
  logic [PARTS-1:0] slice_tok_behind;
  logic [PARTS-1:0] slice_tok_release;
  logic [PARTS-1:0] slice_tok_grant;
  logic [PARTS-1:0] middle_tok_req;
  logic [PARTS-1:0] middle_tok_behind;
  logic [PARTS-1:0] middle_tok_release;
  logic [PARTS-1:0] middle_tok_grant;
  logic [PARTS-1:0] open_slot;

  // Ring
  logic       ring_valid [PARTS+1];
  logic [7:0] ring_data [PARTS+1];
  logic       seq_ring_valid;
  logic [7:0] seq_ring_data;
  logic       sensor_ring_valid;
  logic [7:0] sensor_ring_data;
  logic       middle_ring_valid;
  logic [7:0] middle_ring_data;
  logic       tokens_ring_valid;
  logic [7:0] tokens_ring_data;

  // West and middle units
  logic        seq_iso;
  logic        seq_part_rst_n;
  logic        seq_cfg_stop;
  logic        seq_live;
  logic        seq_reload;
  logic        seq_flush;
  logic [15:0] seq_status;
  logic        seq_xfer_req;
  logic [3:0]  seq_xfer_addr;
  logic [15:0] seq_xfer_data;
  logic        seq_xfer_ack;
  logic        seq_reload_ack;
  logic        seq_reload_done;
  logic        seq_snap_req;
  logic        seq_snap_ack;
  logic [15:0] seq_snap_data;
  logic        seq_write_valid;
  logic [3:0]  seq_write_addr;
  logic [15:0] seq_write_data;
  logic        sensor_xfer_req;
  logic [3:0]  sensor_xfer_addr;
  logic [15:0] sensor_xfer_data;
  logic        sensor_xfer_ack;
  logic        sensor_reload_ack;
  logic        sensor_reload_done;
  logic        sensor_snap_req;
  logic        sensor_snap_ack;
  logic [15:0] sensor_snap_data;
  logic        sensor_write_valid;
  logic [3:0]  sensor_write_addr;
  logic [15:0] sensor_write_data;
  logic [15:0] sensor_discards;
  logic        tokens_xfer_req;
  logic [3:0]  tokens_xfer_addr;
  logic [15:0] tokens_xfer_data;
  logic        tokens_xfer_ack;
  logic        tokens_reload_ack;
  logic        tokens_reload_done;
  logic        tokens_snap_req;
  logic        tokens_snap_ack;
  logic [15:0] tokens_snap_data;
  logic        tokens_write_valid;
  logic [3:0]  tokens_write_addr;
  logic [15:0] tokens_write_data;
  logic [7:0]  tokens_held;
  logic        tokens_quiet;
  logic [1:0]  west_middle;

  // Synchronize the resets
  rtm_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_async_n(rst_core_n),
    .rst_n      (core_sync_n)
  );

  rtm_reset_sync u_ring_reset (
    .clk        (clk_ring),
    .rst_async_n(rst_ring_n),
    .rst_n      (ring_rst_n)
  );

  // Distribute the core reset in two stages, so that every region leaves reset at the same edge
  always_ff @(posedge clk_core) begin
    rst_west_a_q   <= core_sync_n;
    rst_middle_a_q <= core_sync_n;
    rst_east_a_q   <= core_sync_n;
    rst_west_q     <= rst_west_a_q;
    rst_middle_q   <= rst_middle_a_q;
    for (int p = 0; p < PARTS / 2; p++) begin
      rst_slice_q[p] <= rst_west_a_q;
    end
    for (int p = PARTS / 2; p < PARTS; p++) begin
      rst_slice_q[p] <= rst_east_a_q;
    end
  end

  // Power sequencer, west
  rtm_powerseq #(
    .DRAIN_TIMEOUT(DRAIN_TIMEOUT)
  ) u_powerseq (
    .clk         (clk_core),
    .rst_n       (rst_west_q),
    .test_mode   (test_mode),
    .reg_rm_on   (reg_rm_on),
    .reg_rm_good (reg_rm_good),
    .write_valid (seq_write_valid),
    .write_addr  (seq_write_addr),
    .write_data  (seq_write_data),
    .status      (seq_status),
    .drained     (west_drained),
    .ready       (west_ready),
    .tokens_quiet(west_middle[0]),
    .reload_ack  ({seq_reload_done, sensor_reload_done, west_middle[1], west_reload_ack}),
    .iso         (seq_iso),
    .part_rst_n  (seq_part_rst_n),
    .cfg_stop    (seq_cfg_stop),
    .live        (seq_live),
    .reload_req  (seq_reload),
    .flush       (seq_flush)
  );

  assign ctl[0] = {seq_flush, seq_reload, seq_live, seq_cfg_stop, seq_part_rst_n, seq_iso};

  // Sensor aggregator, west
  rtm_sensor u_sensor (
    .clk         (clk_core),
    .rst_n       (rst_west_q),
    .sens_valid  (sens_valid),
    .sens_die    (sens_die),
    .sens_channel(sens_channel),
    .sens_code   (sens_code),
    .max_valid   (sensor_write_valid & (sensor_write_addr == 4'd0)),
    .max_data    (sensor_write_data[7:0]),
    .discards    (sensor_discards),
    .temp_valid  (bus[0][19]),
    .temp_part   (bus[0][18:16]),
    .temp_channel(bus[0][15:11]),
    .temp_die    (bus[0][10:8]),
    .temp_code   (bus[0][7:0])
  );

  // Carry controls and sensor readings east
  for (genvar k = 1; k < 4; k++) begin : g_chain
    rtm_pipe #(
      .WIDTH (CTL),
      .STAGES(1),
      .RESET (6'b000101)
    ) u_ctl_pipe (
      .clk  (clk_core),
      .rst_n(rst_slice_q[2*k]),
      .in   (ctl[k-1]),
      .out  (ctl[k])
    );

    rtm_pipe #(
      .WIDTH (BUS),
      .STAGES(1)
    ) u_bus_pipe (
      .clk  (clk_core),
      .rst_n(rst_slice_q[2*k]),
      .in   (bus[k-1]),
      .out  (bus[k])
    );
  end

  // Top logic beside each partition
  for (genvar p = 0; p < PARTS; p++) begin : g_slice
    localparam int STAGES = p / 2;
    logic [3:0]   lane_act_valid;
    logic [11:0]  lane_act_channel;
    logic [15:0]  lane_act_bank;
    logic [67:0]  lane_act_row;
    logic [127:0] lane_dmd_level;
    logic [3:0]   lane_ref_valid;
    logic [3:0]   lane_ref_kind;
    logic [11:0]  lane_ref_channel;
    logic [15:0]  lane_ref_bank;
    logic [67:0]  lane_ref_row;
    logic [3:0]   lane_ref_ready;

    // Map local lanes 0 and 1 to north lanes 2p and 2p+1, and lanes 2 and 3 to south lanes 16+2p and 17+2p
    for (genvar l = 0; l < 4; l++) begin : g_lane
      localparam int G = (l < 2) ? 2 * p + l : 16 + 2 * p + l - 2;

      assign lane_act_valid[l]             = act_valid[G];
      assign lane_act_channel[3*l +: 3]    = act_channel[3*G +: 3];
      assign lane_act_bank[4*l +: 4]       = act_bank[4*G +: 4];
      assign lane_act_row[17*l +: 17]      = act_row[17*G +: 17];
      assign lane_dmd_level[32*l +: 32]    = dmd_level[32*G +: 32];
      assign lane_ref_ready[l]             = ref_ready[G];
      assign ref_valid[G]                  = lane_ref_valid[l];
      assign ref_kind[G]                   = lane_ref_kind[l];
      assign ref_channel[3*G +: 3]         = lane_ref_channel[3*l +: 3];
      assign ref_bank[4*G +: 4]            = lane_ref_bank[4*l +: 4];
      assign ref_row[17*G +: 17]           = lane_ref_row[17*l +: 17];
    end

    rtm_slice #(
      .PART(3'(p))
    ) u_slice (
      .clk_core         (clk_core),
      .rst_n            (rst_slice_q[p]),
      .clk_ring         (clk_ring),
      .ring_rst_n       (ring_rst_n),
      .test_mode        (test_mode),
      .ctl_iso          (ctl[STAGES][0]),
      .ctl_part_rst_n   (ctl[STAGES][1]),
      .ctl_cfg_stop     (ctl[STAGES][2]),
      .ctl_live         (ctl[STAGES][3]),
      .ctl_reload       (ctl[STAGES][4]),
      .ctl_flush        (ctl[STAGES][5]),
      .bus_valid        (bus[STAGES][19]),
      .bus_part         (bus[STAGES][18:16]),
      .bus_channel      (bus[STAGES][15:11]),
      .bus_die          (bus[STAGES][10:8]),
      .bus_code         (bus[STAGES][7:0]),
      .drained          (slice_drained[p]),
      .ready            (slice_ready[p]),
      .reload_ack       (slice_reload_ack[p]),
      .tok_req          (slice_tok_req[p]),
      .tok_behind       (slice_tok_behind[p]),
      .tok_release      (slice_tok_release[p]),
      .tok_grant        (slice_tok_grant[p]),
      .act_valid        (lane_act_valid),
      .act_channel      (lane_act_channel),
      .act_bank         (lane_act_bank),
      .act_row          (lane_act_row),
      .dmd_level        (lane_dmd_level),
      .ref_valid        (lane_ref_valid),
      .ref_kind         (lane_ref_kind),
      .ref_channel      (lane_ref_channel),
      .ref_bank         (lane_ref_bank),
      .ref_row          (lane_ref_row),
      .ref_ready        (lane_ref_ready),
      .ring_in_valid    (ring_valid[p+1]),
      .ring_in_data     (ring_data[p+1]),
      .ring_out_valid   (ring_valid[p]),
      .ring_out_data    (ring_data[p]),
      .part_rst_n       (part_rst_n[p]),
      .part_act_valid   (part_act_valid[p]),
      .part_act_channel (part_act_channel[p]),
      .part_act_bank    (part_act_bank[p]),
      .part_act_row     (part_act_row[p]),
      .part_dmd_level   (part_dmd_level[p]),
      .part_ref_valid   (part_ref_valid[p]),
      .part_ref_kind    (part_ref_kind[p]),
      .part_ref_channel (part_ref_channel[p]),
      .part_ref_bank    (part_ref_bank[p]),
      .part_ref_row     (part_ref_row[p]),
      .part_ref_accept  (part_ref_accept[p]),
      .part_tok_req     (part_tok_req[p]),
      .part_tok_behind  (part_tok_behind[p]),
      .part_tok_grant   (part_tok_grant[p]),
      .part_tok_release (part_tok_release[p]),
      .part_temp_valid  (part_temp_valid[p]),
      .part_temp_channel(part_temp_channel[p]),
      .part_temp_die    (part_temp_die[p]),
      .part_temp_code   (part_temp_code[p]),
      .part_cfg_valid   (part_cfg_valid[p]),
      .part_cfg_addr    (part_cfg_addr[p]),
      .part_cfg_data    (part_cfg_data[p]),
      .part_cfg_stop    (part_cfg_stop[p]),
      .part_stat_idle   (part_stat_idle[p]),
      .part_stat_ready  (part_stat_ready[p]),
      .part_stat_refuse (part_stat_refuse[p]),
      .part_scan_out    (part_scan_out[p]),
      .scan_chain_out   (chain_scan[p])
    );

    // Return the status west, one register per 300 um
    if (STAGES == 0) begin : g_near
      assign west_drained[p]    = slice_drained[p];
      assign west_ready[p]      = slice_ready[p];
      assign west_reload_ack[p] = slice_reload_ack[p];
    end else begin : g_far
      rtm_pipe #(
        .WIDTH (3),
        .STAGES(STAGES)
      ) u_status_pipe (
        .clk  (clk_core),
        .rst_n(rst_slice_q[p]),
        .in   ({slice_drained[p], slice_ready[p], slice_reload_ack[p]}),
        .out  ({west_drained[p], west_ready[p], west_reload_ack[p]})
      );
    end

    // Carry token pulses to the middle and grants back, one wire stage each way for every partition
    rtm_pipe #(
      .WIDTH (3),
      .STAGES(1)
    ) u_request_pipe (
      .clk  (clk_core),
      .rst_n(rst_slice_q[p]),
      .in   ({slice_tok_behind[p], slice_tok_req[p], slice_tok_release[p]}),
      .out  ({middle_tok_behind[p], middle_tok_req[p], middle_tok_release[p]})
    );

    rtm_pipe #(
      .WIDTH (1),
      .STAGES(1)
    ) u_grant_pipe (
      .clk  (clk_core),
      .rst_n(rst_slice_q[p]),
      .in   (middle_tok_grant[p]),
      .out  (slice_tok_grant[p])
    );

    // Check that a request meeting free tokens is granted within 8 edges of the partition's request register
    a_token_latency: assert property (@(posedge clk_core) disable iff (rst_middle_q !== 1'b1)
                                      $past(slice_tok_req[p], 6) && $past(open_slot[p], 4) |->
                                      part_tok_grant[p] || $past(part_tok_grant[p]));
  end

  // Token allocator, middle
  rtm_tokens u_tokens (
    .clk          (clk_core),
    .rst_n        (rst_middle_q),
    .off          (ctl[2][0] | ~ctl[2][1]),
    .flush        (ctl[2][5]),
    .request      (middle_tok_req),
    .behind       (middle_tok_behind),
    .release_token(middle_tok_release),
    .grant        (middle_tok_grant),
    .cap_valid    (tokens_write_valid & (tokens_write_addr == 4'd0)),
    .cap_data     (tokens_write_data[7:0]),
    .held_total   (tokens_held),
    .quiet        (tokens_quiet),
    .open_slot    (open_slot)
  );

  // Return the allocator's state west
  rtm_pipe #(
    .WIDTH (2),
    .STAGES(1)
  ) u_middle_pipe (
    .clk  (clk_core),
    .rst_n(rst_middle_q),
    .in   ({tokens_reload_done, tokens_quiet}),
    .out  (west_middle)
  );

  // Ring entry, east
  rtm_pipe #(
    .WIDTH (9),
    .STAGES(1)
  ) u_ring_in (
    .clk  (clk_ring),
    .rst_n(ring_rst_n),
    .in   ({ring_in_valid, ring_in_data}),
    .out  ({ring_valid[PARTS], ring_data[PARTS]})
  );

  // Station 10, power sequencer
  rtm_ring_station #(
    .STATION (6'd10),
    .COMMAND    (1),
    .REGS       (4),
    .STATUS     (1),
    .STATUS_BASE(4),
    .DEFAULTS   ({16'd4096, 16'd34375, 16'd16, DRAIN_TIMEOUT})
  ) u_seq_station (
    .clk       (clk_ring),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_valid[0]),
    .in_data   (ring_data[0]),
    .out_valid (seq_ring_valid),
    .out_data  (seq_ring_data),
    .xfer_req  (seq_xfer_req),
    .xfer_addr (seq_xfer_addr),
    .xfer_data (seq_xfer_data),
    .xfer_ack  (seq_xfer_ack),
    .reload_req(ctl[0][4]),
    .reload_ack(seq_reload_ack),
    .snap_req  (seq_snap_req),
    .snap_ack  (seq_snap_ack),
    .snap_data (seq_snap_data)
  );

  rtm_station_core #(
    .STATUS(1)
  ) u_seq_station_core (
    .clk        (clk_core),
    .rst_n      (rst_west_q),
    .xfer_req   (seq_xfer_req),
    .xfer_addr  (seq_xfer_addr),
    .xfer_data  (seq_xfer_data),
    .xfer_ack   (seq_xfer_ack),
    .reload_ack (seq_reload_ack),
    .reload_done(seq_reload_done),
    .snap_req   (seq_snap_req),
    .snap_ack   (seq_snap_ack),
    .snap_data  (seq_snap_data),
    .write_valid(seq_write_valid),
    .write_addr (seq_write_addr),
    .write_data (seq_write_data),
    .status     (seq_status)
  );

  // Station 9, sensor aggregator
  rtm_ring_station #(
    .STATION (6'd9),
    .COMMAND (0),
    .REGS    (1),
    .STATUS  (1),
    .DEFAULTS(16'h00FE)
  ) u_sensor_station (
    .clk       (clk_ring),
    .rst_n     (ring_rst_n),
    .in_valid  (seq_ring_valid),
    .in_data   (seq_ring_data),
    .out_valid (sensor_ring_valid),
    .out_data  (sensor_ring_data),
    .xfer_req  (sensor_xfer_req),
    .xfer_addr (sensor_xfer_addr),
    .xfer_data (sensor_xfer_data),
    .xfer_ack  (sensor_xfer_ack),
    .reload_req(ctl[0][4]),
    .reload_ack(sensor_reload_ack),
    .snap_req  (sensor_snap_req),
    .snap_ack  (sensor_snap_ack),
    .snap_data (sensor_snap_data)
  );

  rtm_station_core #(
    .STATUS(1)
  ) u_sensor_station_core (
    .clk        (clk_core),
    .rst_n      (rst_west_q),
    .xfer_req   (sensor_xfer_req),
    .xfer_addr  (sensor_xfer_addr),
    .xfer_data  (sensor_xfer_data),
    .xfer_ack   (sensor_xfer_ack),
    .reload_ack (sensor_reload_ack),
    .reload_done(sensor_reload_done),
    .snap_req   (sensor_snap_req),
    .snap_ack   (sensor_snap_ack),
    .snap_data  (sensor_snap_data),
    .write_valid(sensor_write_valid),
    .write_addr (sensor_write_addr),
    .write_data (sensor_write_data),
    .status     (sensor_discards)
  );

  // Carry the ring from the west end to the middle
  rtm_pipe #(
    .WIDTH (9),
    .STAGES(1)
  ) u_ring_west (
    .clk  (clk_ring),
    .rst_n(ring_rst_n),
    .in   ({sensor_ring_valid, sensor_ring_data}),
    .out  ({middle_ring_valid, middle_ring_data})
  );

  // Station 8, token allocator
  rtm_ring_station #(
    .STATION (6'd8),
    .COMMAND (0),
    .REGS    (1),
    .STATUS  (1),
    .DEFAULTS(16'd192)
  ) u_tokens_station (
    .clk       (clk_ring),
    .rst_n     (ring_rst_n),
    .in_valid  (middle_ring_valid),
    .in_data   (middle_ring_data),
    .out_valid (tokens_ring_valid),
    .out_data  (tokens_ring_data),
    .xfer_req  (tokens_xfer_req),
    .xfer_addr (tokens_xfer_addr),
    .xfer_data (tokens_xfer_data),
    .xfer_ack  (tokens_xfer_ack),
    .reload_req(ctl[2][4]),
    .reload_ack(tokens_reload_ack),
    .snap_req  (tokens_snap_req),
    .snap_ack  (tokens_snap_ack),
    .snap_data (tokens_snap_data)
  );

  rtm_station_core #(
    .STATUS(1)
  ) u_tokens_station_core (
    .clk        (clk_core),
    .rst_n      (rst_middle_q),
    .xfer_req   (tokens_xfer_req),
    .xfer_addr  (tokens_xfer_addr),
    .xfer_data  (tokens_xfer_data),
    .xfer_ack   (tokens_xfer_ack),
    .reload_ack (tokens_reload_ack),
    .reload_done(tokens_reload_done),
    .snap_req   (tokens_snap_req),
    .snap_ack   (tokens_snap_ack),
    .snap_data  (tokens_snap_data),
    .write_valid(tokens_write_valid),
    .write_addr (tokens_write_addr),
    .write_data (tokens_write_data),
    .status     ({8'd0, tokens_held})
  );

  // Carry the ring from the middle to the east exit and register it at the pins
  rtm_pipe #(
    .WIDTH (9),
    .STAGES(2)
  ) u_ring_out (
    .clk  (clk_ring),
    .rst_n(ring_rst_n),
    .in   ({tokens_ring_valid, tokens_ring_data}),
    .out  ({ring_out_valid, ring_out_data})
  );

  // Chain the partitions west to east through their scan clamps
  // Chain 8 holds only the ring's registers, which the flow stitches, so its output stays 0 here.
  assign scan_out = {1'b0, chain_scan[PARTS-1]};

  // Partition 0
  rtm_part u_part_0 (
    .clk_core    (clk_core),
    .rst_n       (part_rst_n[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (part_scan_out[0]),
    .act_valid   (part_act_valid[0]),
    .act_channel (part_act_channel[0]),
    .act_bank    (part_act_bank[0]),
    .act_row     (part_act_row[0]),
    .dmd_level   (part_dmd_level[0]),
    .ref_valid   (part_ref_valid[0]),
    .ref_kind    (part_ref_kind[0]),
    .ref_channel (part_ref_channel[0]),
    .ref_bank    (part_ref_bank[0]),
    .ref_row     (part_ref_row[0]),
    .ref_accept  (part_ref_accept[0]),
    .tok_req     (part_tok_req[0]),
    .tok_behind  (part_tok_behind[0]),
    .tok_grant   (part_tok_grant[0]),
    .tok_release (part_tok_release[0]),
    .temp_valid  (part_temp_valid[0]),
    .temp_channel(part_temp_channel[0]),
    .temp_die    (part_temp_die[0]),
    .temp_code   (part_temp_code[0]),
    .cfg_valid   (part_cfg_valid[0]),
    .cfg_addr    (part_cfg_addr[0]),
    .cfg_data    (part_cfg_data[0]),
    .cfg_stop    (part_cfg_stop[0]),
    .stat_idle   (part_stat_idle[0]),
    .stat_ready  (part_stat_ready[0]),
    .stat_refuse (part_stat_refuse[0])
  );

  // Partition 1
  rtm_part u_part_1 (
    .clk_core    (clk_core),
    .rst_n       (part_rst_n[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_scan[0]),
    .scan_out    (part_scan_out[1]),
    .act_valid   (part_act_valid[1]),
    .act_channel (part_act_channel[1]),
    .act_bank    (part_act_bank[1]),
    .act_row     (part_act_row[1]),
    .dmd_level   (part_dmd_level[1]),
    .ref_valid   (part_ref_valid[1]),
    .ref_kind    (part_ref_kind[1]),
    .ref_channel (part_ref_channel[1]),
    .ref_bank    (part_ref_bank[1]),
    .ref_row     (part_ref_row[1]),
    .ref_accept  (part_ref_accept[1]),
    .tok_req     (part_tok_req[1]),
    .tok_behind  (part_tok_behind[1]),
    .tok_grant   (part_tok_grant[1]),
    .tok_release (part_tok_release[1]),
    .temp_valid  (part_temp_valid[1]),
    .temp_channel(part_temp_channel[1]),
    .temp_die    (part_temp_die[1]),
    .temp_code   (part_temp_code[1]),
    .cfg_valid   (part_cfg_valid[1]),
    .cfg_addr    (part_cfg_addr[1]),
    .cfg_data    (part_cfg_data[1]),
    .cfg_stop    (part_cfg_stop[1]),
    .stat_idle   (part_stat_idle[1]),
    .stat_ready  (part_stat_ready[1]),
    .stat_refuse (part_stat_refuse[1])
  );

  // Partition 2
  rtm_part u_part_2 (
    .clk_core    (clk_core),
    .rst_n       (part_rst_n[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_scan[1]),
    .scan_out    (part_scan_out[2]),
    .act_valid   (part_act_valid[2]),
    .act_channel (part_act_channel[2]),
    .act_bank    (part_act_bank[2]),
    .act_row     (part_act_row[2]),
    .dmd_level   (part_dmd_level[2]),
    .ref_valid   (part_ref_valid[2]),
    .ref_kind    (part_ref_kind[2]),
    .ref_channel (part_ref_channel[2]),
    .ref_bank    (part_ref_bank[2]),
    .ref_row     (part_ref_row[2]),
    .ref_accept  (part_ref_accept[2]),
    .tok_req     (part_tok_req[2]),
    .tok_behind  (part_tok_behind[2]),
    .tok_grant   (part_tok_grant[2]),
    .tok_release (part_tok_release[2]),
    .temp_valid  (part_temp_valid[2]),
    .temp_channel(part_temp_channel[2]),
    .temp_die    (part_temp_die[2]),
    .temp_code   (part_temp_code[2]),
    .cfg_valid   (part_cfg_valid[2]),
    .cfg_addr    (part_cfg_addr[2]),
    .cfg_data    (part_cfg_data[2]),
    .cfg_stop    (part_cfg_stop[2]),
    .stat_idle   (part_stat_idle[2]),
    .stat_ready  (part_stat_ready[2]),
    .stat_refuse (part_stat_refuse[2])
  );

  // Partition 3
  rtm_part u_part_3 (
    .clk_core    (clk_core),
    .rst_n       (part_rst_n[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_scan[2]),
    .scan_out    (part_scan_out[3]),
    .act_valid   (part_act_valid[3]),
    .act_channel (part_act_channel[3]),
    .act_bank    (part_act_bank[3]),
    .act_row     (part_act_row[3]),
    .dmd_level   (part_dmd_level[3]),
    .ref_valid   (part_ref_valid[3]),
    .ref_kind    (part_ref_kind[3]),
    .ref_channel (part_ref_channel[3]),
    .ref_bank    (part_ref_bank[3]),
    .ref_row     (part_ref_row[3]),
    .ref_accept  (part_ref_accept[3]),
    .tok_req     (part_tok_req[3]),
    .tok_behind  (part_tok_behind[3]),
    .tok_grant   (part_tok_grant[3]),
    .tok_release (part_tok_release[3]),
    .temp_valid  (part_temp_valid[3]),
    .temp_channel(part_temp_channel[3]),
    .temp_die    (part_temp_die[3]),
    .temp_code   (part_temp_code[3]),
    .cfg_valid   (part_cfg_valid[3]),
    .cfg_addr    (part_cfg_addr[3]),
    .cfg_data    (part_cfg_data[3]),
    .cfg_stop    (part_cfg_stop[3]),
    .stat_idle   (part_stat_idle[3]),
    .stat_ready  (part_stat_ready[3]),
    .stat_refuse (part_stat_refuse[3])
  );

  // Partition 4
  rtm_part u_part_4 (
    .clk_core    (clk_core),
    .rst_n       (part_rst_n[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_scan[3]),
    .scan_out    (part_scan_out[4]),
    .act_valid   (part_act_valid[4]),
    .act_channel (part_act_channel[4]),
    .act_bank    (part_act_bank[4]),
    .act_row     (part_act_row[4]),
    .dmd_level   (part_dmd_level[4]),
    .ref_valid   (part_ref_valid[4]),
    .ref_kind    (part_ref_kind[4]),
    .ref_channel (part_ref_channel[4]),
    .ref_bank    (part_ref_bank[4]),
    .ref_row     (part_ref_row[4]),
    .ref_accept  (part_ref_accept[4]),
    .tok_req     (part_tok_req[4]),
    .tok_behind  (part_tok_behind[4]),
    .tok_grant   (part_tok_grant[4]),
    .tok_release (part_tok_release[4]),
    .temp_valid  (part_temp_valid[4]),
    .temp_channel(part_temp_channel[4]),
    .temp_die    (part_temp_die[4]),
    .temp_code   (part_temp_code[4]),
    .cfg_valid   (part_cfg_valid[4]),
    .cfg_addr    (part_cfg_addr[4]),
    .cfg_data    (part_cfg_data[4]),
    .cfg_stop    (part_cfg_stop[4]),
    .stat_idle   (part_stat_idle[4]),
    .stat_ready  (part_stat_ready[4]),
    .stat_refuse (part_stat_refuse[4])
  );

  // Partition 5
  rtm_part u_part_5 (
    .clk_core    (clk_core),
    .rst_n       (part_rst_n[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_scan[4]),
    .scan_out    (part_scan_out[5]),
    .act_valid   (part_act_valid[5]),
    .act_channel (part_act_channel[5]),
    .act_bank    (part_act_bank[5]),
    .act_row     (part_act_row[5]),
    .dmd_level   (part_dmd_level[5]),
    .ref_valid   (part_ref_valid[5]),
    .ref_kind    (part_ref_kind[5]),
    .ref_channel (part_ref_channel[5]),
    .ref_bank    (part_ref_bank[5]),
    .ref_row     (part_ref_row[5]),
    .ref_accept  (part_ref_accept[5]),
    .tok_req     (part_tok_req[5]),
    .tok_behind  (part_tok_behind[5]),
    .tok_grant   (part_tok_grant[5]),
    .tok_release (part_tok_release[5]),
    .temp_valid  (part_temp_valid[5]),
    .temp_channel(part_temp_channel[5]),
    .temp_die    (part_temp_die[5]),
    .temp_code   (part_temp_code[5]),
    .cfg_valid   (part_cfg_valid[5]),
    .cfg_addr    (part_cfg_addr[5]),
    .cfg_data    (part_cfg_data[5]),
    .cfg_stop    (part_cfg_stop[5]),
    .stat_idle   (part_stat_idle[5]),
    .stat_ready  (part_stat_ready[5]),
    .stat_refuse (part_stat_refuse[5])
  );

  // Partition 6
  rtm_part u_part_6 (
    .clk_core    (clk_core),
    .rst_n       (part_rst_n[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_scan[5]),
    .scan_out    (part_scan_out[6]),
    .act_valid   (part_act_valid[6]),
    .act_channel (part_act_channel[6]),
    .act_bank    (part_act_bank[6]),
    .act_row     (part_act_row[6]),
    .dmd_level   (part_dmd_level[6]),
    .ref_valid   (part_ref_valid[6]),
    .ref_kind    (part_ref_kind[6]),
    .ref_channel (part_ref_channel[6]),
    .ref_bank    (part_ref_bank[6]),
    .ref_row     (part_ref_row[6]),
    .ref_accept  (part_ref_accept[6]),
    .tok_req     (part_tok_req[6]),
    .tok_behind  (part_tok_behind[6]),
    .tok_grant   (part_tok_grant[6]),
    .tok_release (part_tok_release[6]),
    .temp_valid  (part_temp_valid[6]),
    .temp_channel(part_temp_channel[6]),
    .temp_die    (part_temp_die[6]),
    .temp_code   (part_temp_code[6]),
    .cfg_valid   (part_cfg_valid[6]),
    .cfg_addr    (part_cfg_addr[6]),
    .cfg_data    (part_cfg_data[6]),
    .cfg_stop    (part_cfg_stop[6]),
    .stat_idle   (part_stat_idle[6]),
    .stat_ready  (part_stat_ready[6]),
    .stat_refuse (part_stat_refuse[6])
  );

  // Partition 7
  rtm_part u_part_7 (
    .clk_core    (clk_core),
    .rst_n       (part_rst_n[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (chain_scan[6]),
    .scan_out    (part_scan_out[7]),
    .act_valid   (part_act_valid[7]),
    .act_channel (part_act_channel[7]),
    .act_bank    (part_act_bank[7]),
    .act_row     (part_act_row[7]),
    .dmd_level   (part_dmd_level[7]),
    .ref_valid   (part_ref_valid[7]),
    .ref_kind    (part_ref_kind[7]),
    .ref_channel (part_ref_channel[7]),
    .ref_bank    (part_ref_bank[7]),
    .ref_row     (part_ref_row[7]),
    .ref_accept  (part_ref_accept[7]),
    .tok_req     (part_tok_req[7]),
    .tok_behind  (part_tok_behind[7]),
    .tok_grant   (part_tok_grant[7]),
    .tok_release (part_tok_release[7]),
    .temp_valid  (part_temp_valid[7]),
    .temp_channel(part_temp_channel[7]),
    .temp_die    (part_temp_die[7]),
    .temp_code   (part_temp_code[7]),
    .cfg_valid   (part_cfg_valid[7]),
    .cfg_addr    (part_cfg_addr[7]),
    .cfg_data    (part_cfg_data[7]),
    .cfg_stop    (part_cfg_stop[7]),
    .stat_idle   (part_stat_idle[7]),
    .stat_ready  (part_stat_ready[7]),
    .stat_refuse (part_stat_refuse[7])
  );

endmodule
