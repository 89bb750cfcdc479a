// Thermal map macro with its contents cut, for the mutant proofs

// The word at the read address comes from the input stored, which the proof
// gives both copies of the design as one free value. That stands for any
// contents, so it is sound while both copies write the same data and read
// the same address, which the proof checks. Reads and the same-edge poison
// of the written bits are as in the project's model.
module fakeregfile_64x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in,
  stored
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
  input  [63:0] stored;

  localparam [63:0] POISON = 64'hDEAD_BEEF_0BAD_F00D;

  reg [63:0] rdata_out;

  wire [63:0] written = (stored & ~wmask_in) | (wdata_in & wmask_in);
  wire [63:0] changed = wen_in && (waddr_in == raddr_in) ? written ^ stored : 64'd0;

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (stored & ~changed) | ((POISON ^ 64'bx) & changed);
    end
  end

endmodule
