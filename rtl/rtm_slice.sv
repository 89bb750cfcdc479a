// Top logic beside one partition

module rtm_slice #(
  parameter logic [2:0] PART = 3'd0
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         clk_ring,
  input  logic         ring_rst_n,
  input  logic         test_mode,

  input  logic         ctl_iso,
  input  logic         ctl_part_rst_n,
  input  logic         ctl_cfg_stop,
  input  logic         ctl_live,
  input  logic         ctl_reload,
  input  logic         ctl_flush,
  input  logic         bus_valid,
  input  logic [2:0]   bus_part,
  input  logic [4:0]   bus_channel,
  input  logic [2:0]   bus_die,
  input  logic [7:0]   bus_code,
  output logic         drained,
  output logic         ready,
  output logic         reload_ack,
  output logic         tok_req,
  output logic         tok_behind,
  output logic         tok_release,
  input  logic         tok_grant,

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
  input  logic [3:0]   ref_ready,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  output logic         part_rst_n,
  output logic [3:0]   part_act_valid,
  output logic [11:0]  part_act_channel,
  output logic [15:0]  part_act_bank,
  output logic [67:0]  part_act_row,
  output logic [127:0] part_dmd_level,
  input  logic [3:0]   part_ref_valid,
  input  logic [3:0]   part_ref_kind,
  input  logic [11:0]  part_ref_channel,
  input  logic [15:0]  part_ref_bank,
  input  logic [67:0]  part_ref_row,
  output logic [3:0]   part_ref_accept,
  input  logic         part_tok_req,
  input  logic         part_tok_behind,
  output logic         part_tok_grant,
  input  logic         part_tok_release,
  output logic         part_temp_valid,
  output logic [4:0]   part_temp_channel,
  output logic [2:0]   part_temp_die,
  output logic [7:0]   part_temp_code,
  output logic         part_cfg_valid,
  output logic [2:0]   part_cfg_addr,
  output logic [15:0]  part_cfg_data,
  output logic         part_cfg_stop,
  input  logic         part_stat_idle,
  input  logic         part_stat_ready,
  input  logic [3:0]   part_stat_refuse,
  input  logic [7:0]   part_scan_out,
  output logic [7:0]   scan_chain_out
);

  localparam logic [16*8-1:0] DEFAULTS = {16'd4, 16'h00A0, 16'h0060, 16'd200, 16'd8, 16'd12, 16'd2048, 16'd4096};

  logic         iso_q;
  logic         part_rst_n_q;
  logic         cfg_stop_q;
  logic         live_q;
  logic         flush_q;
  logic         iso;
  logic [8:0]   stat_raw;
  logic [8:0]   stat_clamped;
  logic         tok_req_q;
  logic         tok_behind_q;
  logic         tok_release_q;
  logic         stat_idle_q;
  logic         stat_ready_q;
  logic [3:0]   refuse_q;
  logic         grant_q;
  logic         temp_valid_q;
  logic [4:0]   temp_channel_q;
  logic [2:0]   temp_die_q;
  logic [7:0]   temp_code_q;
  logic [3:0]   dropped;
  logic         north_empty;
  logic         south_empty;
  logic [15:0]  drops_q;
  logic [15:0]  refusals_q;
  logic [2:0]   drop_count;
  logic [2:0]   refuse_count;
  logic [2:0]   drop_count_q;
  logic [2:0]   refuse_count_q;
  logic [16:0]  drops_sum;
  logic [16:0]  refusals_sum;
  logic         xfer_req;
  logic [3:0]   xfer_addr;
  logic [15:0]  xfer_data;
  logic         xfer_ack;
  logic         snap_req;
  logic         snap_ack;
  logic [31:0]  snap_data;
  logic         station_reload_ack;
  logic         write_valid;
  logic [3:0]   write_addr;
  logic [15:0]  write_data;

  // Register the sequencer's controls at the partition
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      iso_q        <= 1'b1;
      part_rst_n_q <= 1'b0;
      cfg_stop_q   <= 1'b1;
      live_q       <= 1'b0;
      flush_q      <= 1'b0;
    end else begin
      iso_q        <= ctl_iso;
      part_rst_n_q <= ctl_part_rst_n;
      cfg_stop_q   <= ctl_cfg_stop;
      live_q       <= ctl_live;
      flush_q      <= ctl_flush;
    end
  end

  // Release the clamps in test mode, after the register
  assign iso = iso_q & ~test_mode;

  assign part_rst_n    = part_rst_n_q;
  assign part_cfg_stop = cfg_stop_q;

  // North band, local lanes 0 and 1
  rtm_band u_north (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .part_rst_n      (part_rst_n_q),
    .live            (live_q),
    .iso             (iso),
    .act_valid       (act_valid[1:0]),
    .act_channel     (act_channel[5:0]),
    .act_bank        (act_bank[7:0]),
    .act_row         (act_row[33:0]),
    .dmd_level       (dmd_level[63:0]),
    .ref_valid       (ref_valid[1:0]),
    .ref_kind        (ref_kind[1:0]),
    .ref_channel     (ref_channel[5:0]),
    .ref_bank        (ref_bank[7:0]),
    .ref_row         (ref_row[33:0]),
    .ref_ready       (ref_ready[1:0]),
    .part_act_valid  (part_act_valid[1:0]),
    .part_act_channel(part_act_channel[5:0]),
    .part_act_bank   (part_act_bank[7:0]),
    .part_act_row    (part_act_row[33:0]),
    .part_dmd_level  (part_dmd_level[63:0]),
    .part_ref_valid  (part_ref_valid[1:0]),
    .part_ref_kind   (part_ref_kind[1:0]),
    .part_ref_channel(part_ref_channel[5:0]),
    .part_ref_bank   (part_ref_bank[7:0]),
    .part_ref_row    (part_ref_row[33:0]),
    .part_ref_accept (part_ref_accept[1:0]),
    .dropped         (dropped[1:0]),
    .empty           (north_empty)
  );

  // South band, local lanes 2 and 3
  rtm_band u_south (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .part_rst_n      (part_rst_n_q),
    .live            (live_q),
    .iso             (iso),
    .act_valid       (act_valid[3:2]),
    .act_channel     (act_channel[11:6]),
    .act_bank        (act_bank[15:8]),
    .act_row         (act_row[67:34]),
    .dmd_level       (dmd_level[127:64]),
    .ref_valid       (ref_valid[3:2]),
    .ref_kind        (ref_kind[3:2]),
    .ref_channel     (ref_channel[11:6]),
    .ref_bank        (ref_bank[15:8]),
    .ref_row         (ref_row[67:34]),
    .ref_ready       (ref_ready[3:2]),
    .part_act_valid  (part_act_valid[3:2]),
    .part_act_channel(part_act_channel[11:6]),
    .part_act_bank   (part_act_bank[15:8]),
    .part_act_row    (part_act_row[67:34]),
    .part_dmd_level  (part_dmd_level[127:64]),
    .part_ref_valid  (part_ref_valid[3:2]),
    .part_ref_kind   (part_ref_kind[3:2]),
    .part_ref_channel(part_ref_channel[11:6]),
    .part_ref_bank   (part_ref_bank[15:8]),
    .part_ref_row    (part_ref_row[67:34]),
    .part_ref_accept (part_ref_accept[3:2]),
    .dropped         (dropped[3:2]),
    .empty           (south_empty)
  );

  // Clamp and register the token and status outputs
  assign stat_raw = {part_tok_behind, part_tok_req, part_tok_release, part_stat_idle, part_stat_ready, part_stat_refuse};

  rtm_clamp #(
    .WIDTH(9)
  ) u_clamp (
    .iso(iso),
    .in (stat_raw),
    .out(stat_clamped)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tok_req_q     <= 1'b0;
      tok_behind_q  <= 1'b0;
      tok_release_q <= 1'b0;
      stat_idle_q   <= 1'b0;
      stat_ready_q  <= 1'b0;
      refuse_q      <= '0;
    end else begin
      tok_behind_q  <= stat_clamped[8];
      tok_req_q     <= stat_clamped[7];
      tok_release_q <= stat_clamped[6];
      stat_idle_q   <= stat_clamped[5];
      stat_ready_q  <= stat_clamped[4];
      refuse_q      <= stat_clamped[3:0];
    end
  end

  // Clamp the partition's scan outputs before they feed the next partition
  rtm_clamp #(
    .WIDTH(8)
  ) u_scan_clamp (
    .iso(iso),
    .in (part_scan_out),
    .out(scan_chain_out)
  );

  // Check that no token or status pulse passes the clamps while isolated
  a_clamped: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) iso |-> (stat_clamped == '0));

  assign tok_req     = tok_req_q;
  assign tok_behind  = tok_behind_q;
  assign tok_release = tok_release_q;
  assign ready       = stat_ready_q;
  assign drained     = stat_idle_q & north_empty & south_empty;

  // Register the grant at the partition
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= tok_grant;
    end
  end

  assign part_tok_grant = grant_q;

  // Take this partition's readings from the sensor bus
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      temp_valid_q <= 1'b0;
    end else begin
      temp_valid_q <= bus_valid & (bus_part == PART);
    end
  end

  always_ff @(posedge clk_core) begin
    temp_channel_q <= bus_channel;
    temp_die_q     <= bus_die;
    temp_code_q    <= bus_code;
  end

  assign part_temp_valid   = temp_valid_q;
  assign part_temp_channel = temp_channel_q;
  assign part_temp_die     = temp_die_q;
  assign part_temp_code    = temp_code_q;

  // Count dropped activations and queue refusals, saturating
  // The flags come from both bands, so they are summed in one cycle and added in the next.
  assign drop_count   = 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
  assign refuse_count = 3'(refuse_q[0]) + 3'(refuse_q[1]) + 3'(refuse_q[2]) + 3'(refuse_q[3]);
  assign drops_sum    = {1'b0, drops_q} + 17'(drop_count_q);
  assign refusals_sum = {1'b0, refusals_q} + 17'(refuse_count_q);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drop_count_q <= 3'd0;
      drops_q      <= 16'd0;
    end else begin
      drop_count_q <= drop_count;
      drops_q      <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
    end
  end

  // Restart the refusal count at the flush after a lost rail, since it may have taken unclamped pulses
  always_ff @(posedge clk_core) begin
    if (!rst_n || flush_q) begin
      refuse_count_q <= 3'd0;
      refusals_q     <= 16'd0;
    end else begin
      refuse_count_q <= refuse_count;
      refusals_q     <= refusals_sum[16] ? 16'hFFFF : refusals_sum[15:0];
    end
  end

  // Ring station with the partition's configuration copy
  rtm_ring_station #(
    .STATION ({3'd0, PART}),
    .COMMAND (0),
    .REGS    (8),
    .STATUS  (2),
    .DEFAULTS(DEFAULTS)
  ) u_station (
    .clk       (clk_ring),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .xfer_req  (xfer_req),
    .xfer_addr (xfer_addr),
    .xfer_data (xfer_data),
    .xfer_ack  (xfer_ack),
    .reload_req(ctl_reload),
    .reload_ack(station_reload_ack),
    .snap_req  (snap_req),
    .snap_ack  (snap_ack),
    .snap_data (snap_data)
  );

  // Core side of the station
  rtm_station_core #(
    .STATUS(2)
  ) u_station_core (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .xfer_req   (xfer_req),
    .xfer_addr  (xfer_addr),
    .xfer_data  (xfer_data),
    .xfer_ack   (xfer_ack),
    .reload_ack (station_reload_ack),
    .reload_done(reload_ack),
    .snap_req   (snap_req),
    .snap_ack   (snap_ack),
    .snap_data  (snap_data),
    .write_valid(write_valid),
    .write_addr (write_addr),
    .write_data (write_data),
    .status     ({refusals_q, drops_q})
  );

  assign part_cfg_valid = write_valid;
  assign part_cfg_addr  = write_addr[2:0];
  assign part_cfg_data  = write_data;

endmodule
