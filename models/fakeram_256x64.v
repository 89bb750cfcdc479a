// Single-port memory model, 256 x 64

module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [63:0] wd_in;
  output [63:0] rd_out;

  // Read data after a write cycle is this pattern XORed with X, so any use of
  // it shows as X in four-state simulation and as the pattern in two-state.
  localparam [63:0] POISON = 64'hDEAD_BEEF_0BAD_F00D;

  reg [63:0] memory [0:255];
  reg [63:0] rd_out;

  // Write, or read registered
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= POISON ^ 64'bx;
      end else begin
        rd_out          <= memory[addr_in];
      end
    end
  end

endmodule
