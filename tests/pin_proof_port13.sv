// Release 1.2 port controller against the release 1.3 port controller

// While a channel of the port is behind, release 1.3 sends seven periodic
// refreshes for each targeted one, and otherwise keeps release 1.2's order.
// channel_behind is held at 0, so the proof covers the port only while no
// channel of it is behind. Both ports share every other input, test_mode
// included, with no rule of the partition kept on them, and start from
// zeros. Every output must agree in every step, before the first reset
// included.
//
// Run once on a bad input, with channel_behind free, the proof fails in
// frame 3.
module pin_proof_port13 (
  input logic        rst_n,
  input logic        test_mode,
  input logic        stop,
  input logic        fill_valid,
  input logic        fill_urgent,
  input logic        fill_payback,
  input logic [2:0]  fill_channel,
  input logic [3:0]  fill_bank,
  input logic [16:0] fill_row,
  input logic [16:0] fill_row_next,
  input logic [7:0]  channel_due,
  input logic        q_valid,
  input logic [2:0]  q_channel,
  input logic [3:0]  q_bank,
  input logic [16:0] q_row,
  input logic        request_sent,
  input logic        grant,
  input logic        accept
);

  logic clk;

  logic [29:0] gold_out;
  logic [29:0] gate_out;

  rtm_port_ctrl_r12 gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .stop          (stop),
    .fill_valid    (fill_valid),
    .fill_urgent   (fill_urgent),
    .fill_payback  (fill_payback),
    .fill_channel  (fill_channel),
    .fill_bank     (fill_bank),
    .fill_row      (fill_row),
    .fill_row_next (fill_row_next),
    .periodic_busy (gold_out[0]),
    .channel_due   (channel_due),
    .q_valid       (q_valid),
    .q_channel     (q_channel),
    .q_bank        (q_bank),
    .q_row         (q_row),
    .q_pop         (gold_out[1]),
    .want          (gold_out[2]),
    .request_sent  (request_sent),
    .grant         (grant),
    .accept        (accept),
    .accepted      (gold_out[3]),
    .ref_valid     (gold_out[4]),
    .ref_kind      (gold_out[5]),
    .ref_channel   (gold_out[8:6]),
    .ref_bank      (gold_out[12:9]),
    .ref_row       (gold_out[29:13])
  );

  rtm_port_ctrl gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .stop          (stop),
    .fill_valid    (fill_valid),
    .fill_urgent   (fill_urgent),
    .fill_payback  (fill_payback),
    .fill_channel  (fill_channel),
    .fill_bank     (fill_bank),
    .fill_row      (fill_row),
    .fill_row_next (fill_row_next),
    .periodic_busy (gate_out[0]),
    .channel_due   (channel_due),
    .channel_behind(8'd0),
    .q_valid       (q_valid),
    .q_channel     (q_channel),
    .q_bank        (q_bank),
    .q_row         (q_row),
    .q_pop         (gate_out[1]),
    .want          (gate_out[2]),
    .request_sent  (request_sent),
    .grant         (grant),
    .accept        (accept),
    .accepted      (gate_out[3]),
    .ref_valid     (gate_out[4]),
    .ref_kind      (gate_out[5]),
    .ref_channel   (gate_out[8:6]),
    .ref_bank      (gate_out[12:9]),
    .ref_row       (gate_out[29:13])
  );

  // Toggle the clock in every step of the proof
  always @($global_clock)
    clk <= !clk;

  always_comb
    assert (gold_out == gate_out);

endmodule
