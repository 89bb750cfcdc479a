// Release 1.1 RTL at 201c2ea, kept only as the reference of the release proof
// Written by scripts/release_1_1_reference.sh, with the modules renamed _r11

module rtm_cmd_reg_r11 #(
  parameter int WIDTH = 25
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic             accept,
  output logic             empty
);

  logic             valid_q;
  logic [WIDTH-1:0] entry_q;
  logic             accept_q;
  logic             pop;

  // Take ready straight from the pin
  assign pop = ready & valid_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      entry_q  <= '0;
      accept_q <= 1'b0;
    end else begin
      valid_q  <= valid_q ? ~pop : push;
      accept_q <= pop;
      if (push && !valid_q) begin
        entry_q <= push_entry;
      end
    end
  end

  assign head_valid = valid_q;
  assign head_entry = entry_q;
  assign accept     = accept_q;
  assign empty      = ~valid_q;

  // Check the one-command rule: a port sends its next command only after ref_accept for the last,
  // so a push never meets a held command, and one that did would be dropped
  a_push_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !valid_q);

endmodule
