// Release 1.1 RTL at 201c2ea, kept only as the reference of the release proof
// Written by scripts/release_1_1_reference.sh, with the modules renamed _r11

module rtm_station_core_r11 #(
  parameter int STATUS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 xfer_req,
  input  logic [3:0]           xfer_addr,
  input  logic [15:0]          xfer_data,
  output logic                 xfer_ack,
  input  logic                 reload_ack,
  output logic                 reload_done,
  input  logic                 snap_req,
  output logic                 snap_ack,
  output logic [STATUS*16-1:0] snap_data,

  output logic                 write_valid,
  output logic [3:0]           write_addr,
  output logic [15:0]          write_data,
  input  logic [STATUS*16-1:0] status
);

  logic                 xfer_req_sync;
  logic                 reload_sync;
  logic                 snap_req_sync;
  logic                 xfer_ack_q;
  logic                 snap_ack_q;
  logic                 write_valid_q;
  logic [3:0]           write_addr_q;
  logic [15:0]          write_data_q;
  logic [STATUS*16-1:0] snap_data_q;
  logic                 take;
  logic                 capture;

  // Synchronize the ring side's handshake signals
  rtm_sync_r11 #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .in ({xfer_req, reload_ack, snap_req}),
    .out({xfer_req_sync, reload_sync, snap_req_sync})
  );

  assign take    = xfer_req_sync & ~xfer_ack_q;
  assign capture = snap_req_sync & ~snap_ack_q;

  // Acknowledge one cycle after each request edge, and never while in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_ack_q    <= 1'b0;
      snap_ack_q    <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      xfer_ack_q    <= xfer_req_sync;
      snap_ack_q    <= snap_req_sync;
      write_valid_q <= take;
    end
  end

  // Take the held write on the request's rising edge
  always_ff @(posedge clk) begin
    if (take) begin
      write_addr_q <= xfer_addr;
      write_data_q <= xfer_data;
    end
  end

  // Capture a status snapshot and hold it while acknowledged, also through a reset
  always_ff @(posedge clk) begin
    if (rst_n && capture) begin
      snap_data_q <= status;
    end
  end

  assign xfer_ack    = xfer_ack_q;
  assign snap_ack    = snap_ack_q;
  assign snap_data   = snap_data_q;
  assign write_valid = write_valid_q;
  assign write_addr  = write_addr_q;
  assign write_data  = write_data_q;
  assign reload_done = reload_sync;

endmodule
