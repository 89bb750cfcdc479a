// Release 1.1 RTL at 201c2ea, kept only as the reference of the release proof
// Written by scripts/release_1_1_reference.sh, with the modules renamed _r11

module rtm_band_r11 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        part_rst_n,
  input  logic        live,
  input  logic        iso,

  input  logic [1:0]  act_valid,
  input  logic [5:0]  act_channel,
  input  logic [7:0]  act_bank,
  input  logic [33:0] act_row,
  input  logic [63:0] dmd_level,
  output logic [1:0]  ref_valid,
  output logic [1:0]  ref_kind,
  output logic [5:0]  ref_channel,
  output logic [7:0]  ref_bank,
  output logic [33:0] ref_row,
  input  logic [1:0]  ref_ready,

  output logic [1:0]  part_act_valid,
  output logic [5:0]  part_act_channel,
  output logic [7:0]  part_act_bank,
  output logic [33:0] part_act_row,
  output logic [63:0] part_dmd_level,
  input  logic [1:0]  part_ref_valid,
  input  logic [1:0]  part_ref_kind,
  input  logic [5:0]  part_ref_channel,
  input  logic [7:0]  part_ref_bank,
  input  logic [33:0] part_ref_row,
  output logic [1:0]  part_ref_accept,

  output logic [1:0]  dropped,
  output logic        empty
);

  localparam int ENTRY = 25;

  logic [1:0]  act_valid_q;
  logic [1:0]  dropped_q;
  logic [5:0]  act_channel_q;
  logic [7:0]  act_bank_q;
  logic [33:0] act_row_q;
  logic [63:0] dmd_level_q;
  logic [51:0] ref_raw;
  logic [51:0] ref_clamped;
  logic [1:0]  cmd_valid_q;
  logic [49:0] cmd_data_q;
  logic        cmd_rst_n;
  logic [1:0]  cmd_empty;

  // Register activations and drop them while the partition is not live
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q <= '0;
      dropped_q   <= '0;
    end else begin
      act_valid_q <= act_valid & {2{live}};
      dropped_q   <= act_valid & {2{~live}};
    end
  end

  // Register activation fields and demand levels
  always_ff @(posedge clk) begin
    act_channel_q <= act_channel;
    act_bank_q    <= act_bank;
    act_row_q     <= act_row;
    dmd_level_q   <= dmd_level;
  end

  assign part_act_valid   = act_valid_q;
  assign part_act_channel = act_channel_q;
  assign part_act_bank    = act_bank_q;
  assign part_act_row     = act_row_q;
  assign part_dmd_level   = dmd_level_q;
  assign dropped          = dropped_q;

  // Clamp the partition's commands
  assign ref_raw = {part_ref_valid, part_ref_kind[1], part_ref_channel[5:3], part_ref_bank[7:4], part_ref_row[33:17],
                    part_ref_kind[0], part_ref_channel[2:0], part_ref_bank[3:0], part_ref_row[16:0]};

  rtm_clamp_r11 #(
    .WIDTH(52)
  ) u_clamp (
    .iso(iso),
    .in (ref_raw),
    .out(ref_clamped)
  );

  // Register the clamped commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= '0;
    end else begin
      cmd_valid_q <= ref_clamped[51:50];
    end
  end

  always_ff @(posedge clk) begin
    cmd_data_q <= ref_clamped[49:0];
  end

  // Flush the command registers while the partition is in reset
  assign cmd_rst_n = rst_n & part_rst_n;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [ENTRY-1:0] head;

    rtm_cmd_reg_r11 #(
      .WIDTH(ENTRY)
    ) u_cmd (
      .clk       (clk),
      .rst_n     (cmd_rst_n),
      .push      (cmd_valid_q[l]),
      .push_entry(cmd_data_q[ENTRY*l +: ENTRY]),
      .ready     (ref_ready[l]),
      .head_valid(ref_valid[l]),
      .head_entry(head),
      .accept    (part_ref_accept[l]),
      .empty     (cmd_empty[l])
    );

    assign ref_kind[l]           = head[24];
    assign ref_channel[3*l +: 3] = head[23:21];
    assign ref_bank[4*l +: 4]    = head[20:17];
    assign ref_row[17*l +: 17]   = head[16:0];
  end

  assign empty = &cmd_empty;

  // Check that no partition output passes the clamps while isolated
  a_clamped: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) iso |-> (ref_clamped == '0));

endmodule
