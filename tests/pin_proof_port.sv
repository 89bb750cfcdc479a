// Release 1.0 port controller against the release 1.3 port controller

// Release 1.0 counts four credits for the band's FIFO and asks for a token
// only with a credit left. Three rules of the partition are kept here as
// logic on the free inputs, taken from the release 1.0 copy: the token client
// takes a request only from a port that wants a token and grants only a port
// that asked, and ref_accept returns only a command that was sent and not yet
// taken. A port then has at most one command in flight, and release 1.0 never
// runs out of credit. Both ports share every other input, test_mode
// included, and start from zeros. The credits hold no valid count until the
// first reset, so every output must agree in every step from that reset on.
//
// While a channel is behind, release 1.3 sends seven periodic refreshes for
// each targeted one, which release 1.0 never does. channel_behind is held at
// 0, so the proof covers the port only while no channel of it is behind.
//
// Run once on bad inputs, the proof fails: without the three rules in frame
// 9, without the request rule alone in frame 11 and without the grant rule
// alone in frame 9. Without the accept rule alone it still passes, since the
// port ignores ref_accept with nothing outstanding. With channel_behind free
// it fails in frame 5.
module pin_proof_port (
  input logic        rst_n,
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
  input logic        test_mode,
  input logic        any_request,
  input logic        any_grant,
  input logic        any_accept
);

  logic clk;

  logic [29:0] gold_out;
  logic [29:0] gate_out;
  logic        gold_requested;
  logic        gold_outstanding;
  logic        request_sent;
  logic        grant;
  logic        accept;

  logic        reset_seen;

  // Keep the rules of the token client and the band
  assign request_sent = any_request && gold_out[2];
  assign grant        = any_grant && gold_requested;
  assign accept       = any_accept && gold_outstanding;

  rtm_port_ctrl_r10 gold (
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
    .ref_row       (gold_out[29:13]),
    .requested     (gold_requested),
    .outstanding   (gold_outstanding)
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

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_comb
    if (reset_seen)
      assert (gold_out == gate_out);

endmodule
