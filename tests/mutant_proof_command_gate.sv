// Inverted clock of the command gate against the command port

// In the mutant the command fields load at the falling edge inside the cycle
// of the grant, half a cycle early, with the values that they would take at
// the next rising edge. The outputs are compared as the next register samples
// them, at each rising edge, and the command fields only with ref_valid,
// because the interface defines them only with that pulse and the band
// stores them only then. test_mode is held at 0 as in use: with the gate
// open in every cycle the fields would change again inside the cycle of the
// pulse. Every other input is free but comes from a register, as in the
// partition, and three rules of the partition are kept as logic: the token
// client takes a request only from a port that wants a token and grants only
// a port that asked, and ref_accept returns only a command that was sent and
// not yet taken. The band ignores the partition in the first cycle of a
// partition reset, which is not compared: a reset that starts in the cycle
// after a grant clears the fields half a cycle early in the mutant. Both
// ports start from zeros. channel_behind, which the port takes from release
// 1.3, is free and registered like channel_due.
module mutant_proof_command_gate (
  input logic        any_rst_n,
  input logic        any_stop,
  input logic        any_fill_valid,
  input logic        any_fill_urgent,
  input logic        any_fill_payback,
  input logic [2:0]  any_fill_channel,
  input logic [3:0]  any_fill_bank,
  input logic [16:0] any_fill_row,
  input logic [16:0] any_fill_row_next,
  input logic [7:0]  any_channel_due,
  input logic [7:0]  any_channel_behind,
  input logic        any_q_valid,
  input logic [2:0]  any_q_channel,
  input logic [3:0]  any_q_bank,
  input logic [16:0] any_q_row,
  input logic        any_request_sent,
  input logic        any_grant,
  input logic        any_accept
);

  logic        clk;
  logic        rst_n;
  logic        stop;
  logic        fill_valid;
  logic        fill_urgent;
  logic        fill_payback;
  logic [2:0]  fill_channel;
  logic [3:0]  fill_bank;
  logic [16:0] fill_row;
  logic [16:0] fill_row_next;
  logic [7:0]  channel_due;
  logic [7:0]  channel_behind;
  logic        q_valid;
  logic [2:0]  q_channel;
  logic [3:0]  q_bank;
  logic [16:0] q_row;
  logic        request_q;
  logic        grant_q;
  logic        accept_q;
  logic        request_sent;
  logic        grant;
  logic        accept;
  logic        gold_requested;
  logic        gold_outstanding;

  // Take every input from a register, as the port's inputs are in the
  // partition, so that they hold through each cycle
  always_ff @(posedge clk) begin
    rst_n          <= any_rst_n;
    stop           <= any_stop;
    fill_valid     <= any_fill_valid;
    fill_urgent    <= any_fill_urgent;
    fill_payback   <= any_fill_payback;
    fill_channel   <= any_fill_channel;
    fill_bank      <= any_fill_bank;
    fill_row       <= any_fill_row;
    fill_row_next  <= any_fill_row_next;
    channel_due    <= any_channel_due;
    channel_behind <= any_channel_behind;
    q_valid        <= any_q_valid;
    q_channel      <= any_q_channel;
    q_bank         <= any_q_bank;
    q_row          <= any_q_row;
    request_q      <= any_request_sent;
    grant_q        <= any_grant;
    accept_q       <= any_accept;
  end

  // Keep the partition's rules: the token client takes a request only from a
  // port that wants a token and grants only a port that asked, and
  // ref_accept returns only a command that was sent and not yet taken
  assign request_sent = request_q && gold_out[2];
  assign grant        = grant_q && gold_requested;
  assign accept       = accept_q && gold_outstanding;

  logic [29:0] gold_out;
  logic [29:0] gate_out;

  rtm_port_ctrl gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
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
    .channel_behind(channel_behind),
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

  rtm_port_ctrl_mutant gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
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
    .channel_behind(channel_behind),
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

  logic [29:0] gold_seen;
  logic [29:0] gate_seen;
  logic        reset_seen;
  logic        reset_before;

  // Sample the outputs as a register behind them does
  always_ff @(posedge clk) begin
    gold_seen    <= gold_out;
    gate_seen    <= gate_out;
    reset_seen   <= !rst_n;
    reset_before <= reset_seen;
  end

  // The first cycle of a partition reset is not compared: the band ignores the
  // partition then, because the clamps are already on or the band is itself in
  // reset
  always_comb begin
    if (!reset_seen || reset_before) begin
      assert (gold_seen[4:0] == gate_seen[4:0]);
      if (gold_seen[4])
        assert (gold_seen[29:5] == gate_seen[29:5]);
    end
  end

endmodule
