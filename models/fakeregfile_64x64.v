// Register file model, 64 x 64, one read and one write port

module fakeregfile_64x64 (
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
  input  [5:0]  raddr_in;
  output [63:0] rdata_out;
  input         wclk;
  input         wen_in;
  input  [5:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  // A read of a word that a write at the same edge changes returns the
  // changed bits as this pattern XORed with X and the other bits unchanged.
  localparam [63:0] POISON = 64'hDEAD_BEEF_0BAD_F00D;

  reg [63:0] memory [0:63];
  reg [63:0] rdata_out;

  wire [63:0] current = memory[waddr_in];
  wire [63:0] written = (current & ~wmask_in) | (wdata_in & wmask_in);
  wire [63:0] changed = wen_in && (waddr_in == raddr_in) ? written ^ current : 64'd0;

  // Read, registered
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (memory[raddr_in] & ~changed) | ((POISON ^ 64'bx) & changed);
    end
  end

  // Write with bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= written;
    end
  end

endmodule
