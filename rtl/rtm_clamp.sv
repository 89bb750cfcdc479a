// Isolation clamp

module rtm_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic enable;

  assign enable = ~iso;

  // Gate every bit with an always-on AND cell
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(in[i]),
      .B(enable),
      .Y(out[i])
    );
  end

endmodule
