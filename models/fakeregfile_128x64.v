// Register file model, 128 x 64, one read and one write port

module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  // A read of a word that a write at the same edge changes returns this
  // pattern XORed with X. Four-state simulators show X; two-state ones turn
  // X into a constant or a random value, so the pattern stays visible there.
  localparam [63:0] POISON = 64'hDEAD_BEEF_0BAD_F00D;

  reg [63:0] memory [0:127];
  reg [63:0] rdata_out;

  wire [63:0] current = memory[waddr_in];
  wire [63:0] written = (current & ~wmask_in) | (wdata_in & wmask_in);
  wire        collide = wen_in && (waddr_in == raddr_in) && (written != current);

  // Read, registered
  always @(posedge rclk) begin
    if (ren_in) begin
      if (collide)
        rdata_out <= POISON ^ 64'bx;
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // Write with bit mask
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= written;
  end

endmodule
