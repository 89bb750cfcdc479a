// Command register mutants against the command register

// In the mutant the register loads push_entry on every push, also while it
// holds a command. Both registers share every input and start from zeros.
// rst_n, ready and the entry are free in every cycle. The one-command rule of
// the interface is kept as logic on the free push: a port sends its next
// command only after ref_accept for the last, so a push finds the register
// empty, and the push is masked here while the original's head is valid. The
// command fields are defined only while ref_valid is high, so the head entry
// must agree only then. head_valid, accept and empty must agree in every
// cycle.
//
// Run once on a bad input, the proof fails: without the rule (push taken
// straight from any_push) in frame 2.
module mutant_proof_cmd_reg (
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

  // Keep the one-command rule
  assign push = any_push && !gold_head_valid;

  rtm_cmd_reg gold (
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

  rtm_cmd_reg_mutant gate (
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

  // Compare the flags in every cycle, the entry while the head is valid
  always_comb begin
    assert (gold_head_valid == gate_head_valid && gold_accept == gate_accept && gold_empty == gate_empty);
    if (gold_head_valid)
      assert (gold_head_entry == gate_head_entry);
  end

endmodule
