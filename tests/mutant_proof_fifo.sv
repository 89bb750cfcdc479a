// Band command FIFO mutants against the FIFO

// Both FIFOs share every input and start from zeros. Two rules of the
// interface exclude these mutants, and this miter keeps both. A port has at
// most one command that holds a token and has not been taken, and it sends
// the next only after ref_accept for the last, so a push finds the FIFO empty;
// the push is masked here while the head is valid. The command fields are
// defined only while ref_valid is high, so the head entry must agree only
// then. ref_valid, ref_accept and the empty flag must agree in every cycle.
module mutant_proof_fifo (
  input logic        rst_n,
  input logic        any_push,
  input logic [24:0] push_entry,
  input logic        ready
);

  logic        clk;
  logic        push;
  logic        gold_head_valid;
  logic [24:0] gold_head_entry;
  logic        gold_accept;
  logic        gold_empty;
  logic        gate_head_valid;
  logic [24:0] gate_head_entry;
  logic        gate_accept;
  logic        gate_empty;

  assign push = any_push && !gold_head_valid;

  rtm_cmd_fifo gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_entry (push_entry),
    .ready      (ready),
    .head_valid (gold_head_valid),
    .head_entry (gold_head_entry),
    .accept     (gold_accept),
    .empty      (gold_empty)
  );

  rtm_cmd_fifo_mutant gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_entry (push_entry),
    .ready      (ready),
    .head_valid (gate_head_valid),
    .head_entry (gate_head_entry),
    .accept     (gate_accept),
    .empty      (gate_empty)
  );

  // Toggle the clock in every step of the proof
  always @($global_clock)
    clk <= !clk;

  always_comb begin
    assert (gold_head_valid == gate_head_valid && gold_accept == gate_accept && gold_empty == gate_empty);
    if (gold_head_valid)
      assert (gold_head_entry == gate_head_entry);
  end

endmodule
