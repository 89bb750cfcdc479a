// Release 1.1 RTL at 201c2ea, kept only as the reference of the release proof
// Written by scripts/release_1_1_reference.sh, with the modules renamed _r11

module rtm_reset_sync_r11 (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  // Both edges pass two flops because the kit's scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    meta_q <= rst_async_n;
    sync_q <= meta_q;
  end

  assign rst_n = sync_q;

endmodule
