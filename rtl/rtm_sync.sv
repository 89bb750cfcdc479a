// Two-flop synchronizer

module rtm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  // Sample the foreign signal twice
  always_ff @(posedge clk) begin
    meta_q <= in;
    sync_q <= meta_q;
  end

  assign out = sync_q;

endmodule
