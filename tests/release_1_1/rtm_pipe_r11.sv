// Release 1.1 RTL at 201c2ea, kept only as the reference of the release proof
// Written by scripts/release_1_1_reference.sh, with the modules renamed _r11

module rtm_pipe_r11 #(
  parameter int               WIDTH  = 1,
  parameter int               STAGES = 1,
  parameter logic [WIDTH-1:0] RESET  = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage_q [STAGES];

  // Shift one stage per clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage_q[i] <= RESET;
      end
    end else begin
      stage_q[0] <= in;
      for (int i = 1; i < STAGES; i++) begin
        stage_q[i] <= stage_q[i-1];
      end
    end
  end

  assign out = stage_q[STAGES-1];

endmodule
