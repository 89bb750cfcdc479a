// Release 1.1 RTL at 201c2ea, kept only as the reference of the release proof
// Written by scripts/release_1_1_reference.sh, with the modules renamed _r11

module rtm_clamp_r11 #(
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
