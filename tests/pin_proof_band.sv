// Release 1.0 band against the release 1.1 band

// Both bands share every input and start from zeros. rst_n, part_rst_n,
// live, iso, ref_ready and the activation inputs are free in every cycle.
// The partition's ref_valid is free but kept to the one-command rule: a port
// sends its next command only after ref_accept for the last, so a lane is
// busy from part_ref_valid until its part_ref_accept. The flag is taken from
// the release 1.0 band, and it also clears once that band holds no command
// of the lane (neither in the clamp register nor in the FIFO), because an
// isolated command or a reset drops it and no ref_accept follows. The command
// fields are defined only while ref_valid is high, so they must agree only
// then. Every other output must agree in every cycle.
//
// Run once on bad inputs, the proof fails: without the rule (part_ref_valid
// free) in frame 3, and with the release 1.1 command registers reset by rst_n
// alone, not flushed by part_rst_n, in frame 2.
module pin_proof_band (
  input logic        rst_n,
  input logic        part_rst_n,
  input logic        live,
  input logic        iso,
  input logic [1:0]  act_valid,
  input logic [5:0]  act_channel,
  input logic [7:0]  act_bank,
  input logic [33:0] act_row,
  input logic [63:0] dmd_level,
  input logic [1:0]  ref_ready,
  input logic [1:0]  any_part_ref_valid,
  input logic [1:0]  part_ref_kind,
  input logic [5:0]  part_ref_channel,
  input logic [7:0]  part_ref_bank,
  input logic [33:0] part_ref_row
);

  logic        clk;
  logic [1:0]  part_ref_valid;
  logic [1:0]  outstanding;
  logic [1:0]  gold_cmd_valid;

  logic [1:0]  gold_ref_valid;
  logic [1:0]  gold_ref_kind;
  logic [5:0]  gold_ref_channel;
  logic [7:0]  gold_ref_bank;
  logic [33:0] gold_ref_row;
  logic [1:0]  gold_part_act_valid;
  logic [5:0]  gold_part_act_channel;
  logic [7:0]  gold_part_act_bank;
  logic [33:0] gold_part_act_row;
  logic [63:0] gold_part_dmd_level;
  logic [1:0]  gold_part_ref_accept;
  logic [1:0]  gold_dropped;
  logic        gold_empty;

  logic [1:0]  gate_ref_valid;
  logic [1:0]  gate_ref_kind;
  logic [5:0]  gate_ref_channel;
  logic [7:0]  gate_ref_bank;
  logic [33:0] gate_ref_row;
  logic [1:0]  gate_part_act_valid;
  logic [5:0]  gate_part_act_channel;
  logic [7:0]  gate_part_act_bank;
  logic [33:0] gate_part_act_row;
  logic [63:0] gate_part_dmd_level;
  logic [1:0]  gate_part_ref_accept;
  logic [1:0]  gate_dropped;
  logic        gate_empty;

  // Keep the one-command rule
  assign part_ref_valid = any_part_ref_valid & ~outstanding;

  always_ff @(posedge clk)
    outstanding <= part_ref_valid | (outstanding & ~gold_part_ref_accept & (gold_cmd_valid | gold_ref_valid));

  rtm_band_r10 gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .part_rst_n       (part_rst_n),
    .live             (live),
    .iso              (iso),
    .act_valid        (act_valid),
    .act_channel      (act_channel),
    .act_bank         (act_bank),
    .act_row          (act_row),
    .dmd_level        (dmd_level),
    .ref_valid        (gold_ref_valid),
    .ref_kind         (gold_ref_kind),
    .ref_channel      (gold_ref_channel),
    .ref_bank         (gold_ref_bank),
    .ref_row          (gold_ref_row),
    .ref_ready        (ref_ready),
    .part_act_valid   (gold_part_act_valid),
    .part_act_channel (gold_part_act_channel),
    .part_act_bank    (gold_part_act_bank),
    .part_act_row     (gold_part_act_row),
    .part_dmd_level   (gold_part_dmd_level),
    .part_ref_valid   (part_ref_valid),
    .part_ref_kind    (part_ref_kind),
    .part_ref_channel (part_ref_channel),
    .part_ref_bank    (part_ref_bank),
    .part_ref_row     (part_ref_row),
    .part_ref_accept  (gold_part_ref_accept),
    .dropped          (gold_dropped),
    .empty            (gold_empty),
    .cmd_valid_q      (gold_cmd_valid)
  );

  rtm_band gate (
    .clk              (clk),
    .rst_n            (rst_n),
    .part_rst_n       (part_rst_n),
    .live             (live),
    .iso              (iso),
    .act_valid        (act_valid),
    .act_channel      (act_channel),
    .act_bank         (act_bank),
    .act_row          (act_row),
    .dmd_level        (dmd_level),
    .ref_valid        (gate_ref_valid),
    .ref_kind         (gate_ref_kind),
    .ref_channel      (gate_ref_channel),
    .ref_bank         (gate_ref_bank),
    .ref_row          (gate_ref_row),
    .ref_ready        (ref_ready),
    .part_act_valid   (gate_part_act_valid),
    .part_act_channel (gate_part_act_channel),
    .part_act_bank    (gate_part_act_bank),
    .part_act_row     (gate_part_act_row),
    .part_dmd_level   (gate_part_dmd_level),
    .part_ref_valid   (part_ref_valid),
    .part_ref_kind    (part_ref_kind),
    .part_ref_channel (part_ref_channel),
    .part_ref_bank    (part_ref_bank),
    .part_ref_row     (part_ref_row),
    .part_ref_accept  (gate_part_ref_accept),
    .dropped          (gate_dropped),
    .empty            (gate_empty)
  );

  // Toggle the clock in every step of the proof
  always @($global_clock)
    clk <= !clk;

  // Compare every output, and each lane's fields while its ref_valid is high
  always_comb begin
    assert (gold_ref_valid == gate_ref_valid);
    assert (gold_part_ref_accept == gate_part_ref_accept);
    assert (gold_dropped == gate_dropped && gold_empty == gate_empty);
    assert (gold_part_act_valid == gate_part_act_valid && gold_part_act_channel == gate_part_act_channel);
    assert (gold_part_act_bank == gate_part_act_bank && gold_part_act_row == gate_part_act_row);
    assert (gold_part_dmd_level == gate_part_dmd_level);
    for (int l = 0; l < 2; l++) begin
      if (gold_ref_valid[l]) begin
        assert (gold_ref_kind[l] == gate_ref_kind[l]);
        assert (gold_ref_channel[3*l +: 3] == gate_ref_channel[3*l +: 3]);
        assert (gold_ref_bank[4*l +: 4] == gate_ref_bank[4*l +: 4]);
        assert (gold_ref_row[17*l +: 17] == gate_ref_row[17*l +: 17]);
      end
    end
  end

endmodule
