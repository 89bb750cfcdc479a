// Lane ready mutant against the lane

// In the mutant a lane takes activations during its initialisation sweep.
// Both lanes share every input and start from zeros. The tracker macros
// and the mitigation queue are cut as in the THRESHOLD proof: their read data
// and room signals are free inputs shared by both copies, and their pins
// must agree whenever they are enabled. One rule of the top is kept as logic:
// the band forwards activations only while the partition is live, which
// comes after every sweep, so an activation reaches a lane only once it is
// ready. A lane driven during its sweep would show the mutant.
module mutant_proof_lane_ready (
  input logic         rst_n,
  input logic         test_mode,
  input logic         any_act_valid,
  input logic [2:0]   act_channel,
  input logic [3:0]   act_bank,
  input logic [16:0]  act_row,
  input logic [14:0]  threshold,
  input logic         clear_valid,
  input logic [2:0]   clear_channel,
  input logic [3:0]   clear_bank,
  input logic         q_pop,
  input logic [127:0] macro_data,
  input logic         room_one,
  input logic         room_two
);

  logic         clk;
  logic         act_valid;
  logic         gold_refuse;
  logic         gold_ready;
  logic         gold_in_valid;
  logic [6:0]   gold_in_address;
  logic         gold_write_enable;
  logic [6:0]   gold_write_address;
  logic [127:0] gold_write_data;
  logic         gold_upd_reserved;
  logic [6:0]   gold_upd_address;
  logic [16:0]  gold_upd_row;
  logic         gate_refuse;
  logic         gate_ready;
  logic         gate_in_valid;
  logic [6:0]   gate_in_address;
  logic         gate_write_enable;
  logic [6:0]   gate_write_address;
  logic [127:0] gate_write_data;
  logic         gate_upd_reserved;
  logic [6:0]   gate_upd_address;
  logic [16:0]  gate_upd_row;

  assign act_valid = any_act_valid && gold_ready;

  rtm_lane gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .act_valid     (act_valid),
    .act_channel   (act_channel),
    .act_bank      (act_bank),
    .act_row       (act_row),
    .threshold     (threshold),
    .clear_valid   (clear_valid),
    .clear_channel (clear_channel),
    .clear_bank    (clear_bank),
    .q_pop         (q_pop),
    .macro_data_i  (macro_data),
    .room_one_i    (room_one),
    .room_two_i    (room_two),
    .refuse        (gold_refuse),
    .ready         (gold_ready),
    .in_valid      (gold_in_valid),
    .in_address    (gold_in_address),
    .write_enable  (gold_write_enable),
    .write_address (gold_write_address),
    .write_data    (gold_write_data),
    .upd_reserved  (gold_upd_reserved),
    .upd_address   (gold_upd_address),
    .upd_row       (gold_upd_row)
  );

  rtm_lane_mutant gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .act_valid     (act_valid),
    .act_channel   (act_channel),
    .act_bank      (act_bank),
    .act_row       (act_row),
    .threshold     (threshold),
    .clear_valid   (clear_valid),
    .clear_channel (clear_channel),
    .clear_bank    (clear_bank),
    .q_pop         (q_pop),
    .macro_data_i  (macro_data),
    .room_one_i    (room_one),
    .room_two_i    (room_two),
    .refuse        (gate_refuse),
    .ready         (gate_ready),
    .in_valid      (gate_in_valid),
    .in_address    (gate_in_address),
    .write_enable  (gate_write_enable),
    .write_address (gate_write_address),
    .write_data    (gate_write_data),
    .upd_reserved  (gate_upd_reserved),
    .upd_address   (gate_upd_address),
    .upd_row       (gate_upd_row)
  );

  // Toggle the clock in every step of the proof
  always @($global_clock)
    clk <= !clk;

  always_comb begin
    assert (gold_refuse == gate_refuse);
    assert (gold_ready == gate_ready);
    assert (gold_in_valid == gate_in_valid);
    assert (gold_write_enable == gate_write_enable);
    assert (gold_upd_reserved == gate_upd_reserved);
    if (gold_in_valid)
      assert (gold_in_address == gate_in_address);
    if (gold_write_enable)
      assert (gold_write_address == gate_write_address && gold_write_data == gate_write_data);
    if (gold_upd_reserved)
      assert (gold_upd_address == gate_upd_address && gold_upd_row == gate_upd_row);
  end

endmodule
