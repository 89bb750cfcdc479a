// Release 1.1 RTL at 201c2ea, kept only as the reference of the release proof
// Written by scripts/release_1_1_reference.sh, with the modules renamed _r11

module rtm_ring_station_r11 #(
  parameter logic [5:0]         STATION     = 6'd0,
  parameter int                 COMMAND     = 0,
  parameter int                 REGS        = 8,
  parameter int                 STATUS      = 1,
  parameter int                 STATUS_BASE = COMMAND + REGS,
  parameter logic [REGS*16-1:0] DEFAULTS    = '0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [7:0]           in_data,
  output logic                 out_valid,
  output logic [7:0]           out_data,

  output logic                 xfer_req,
  output logic [3:0]           xfer_addr,
  output logic [15:0]          xfer_data,
  input  logic                 xfer_ack,
  input  logic                 reload_req,
  output logic                 reload_ack,
  output logic                 snap_req,
  input  logic                 snap_ack,
  input  logic [STATUS*16-1:0] snap_data
);

  localparam logic [1:0]  OP_WRITE    = 2'd1;
  localparam logic [1:0]  OP_READ     = 2'd2;

  logic [1:0]           byte_q;
  logic                 hit_q;
  logic [1:0]           op_q;
  logic [3:0]           addr_q;
  logic [7:0]           high_q;
  logic [7:0]           low_q;
  logic                 out_valid_q;
  logic [7:0]           out_data_q;
  logic [15:0]          copy_q [REGS];
  logic [REGS-1:0]      dirty_q;
  logic                 command_q;
  logic [15:0]          command_data_q;
  logic [STATUS*16-1:0] status_q;
  logic                 req_q;
  logic                 busy_q;
  logic [3:0]           xfer_addr_q;
  logic [15:0]          xfer_data_q;
  logic                 reload_seen_q;
  logic                 reload_active_q;
  logic                 reload_ack_q;
  logic                 snap_req_q;
  logic                 xfer_ack_sync;
  logic                 reload_sync;
  logic                 snap_ack_sync;

  logic                 read_frame;
  logic                 write_frame;
  logic                 write_now;
  logic [15:0]          write_value;
  logic [15:0]          read_value;
  logic [REGS-1:0]      write_hit;
  logic                 start;
  logic [REGS-1:0]      start_reg;
  logic [3:0]           start_addr;
  logic [15:0]          start_data;
  logic                 reload_start;

  // Synchronize the core side's handshake signals
  rtm_sync_r11 #(
    .WIDTH(3)
  ) u_sync (
    .clk(clk),
    .in ({xfer_ack, reload_req, snap_ack}),
    .out({xfer_ack_sync, reload_sync, snap_ack_sync})
  );

  // Skip the status words in the register addresses
  function automatic logic [3:0] reg_addr(int index);
    return 4'(COMMAND + index + ((COMMAND + index >= STATUS_BASE) ? STATUS : 0));
  endfunction

  // Track the byte position in the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_q <= 2'd0;
    end else if (in_valid) begin
      byte_q <= byte_q + 2'd1;
    end else begin
      byte_q <= 2'd0;
    end
  end

  // Capture the header and address bytes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
      op_q  <= 2'd0;
    end else if (in_valid && byte_q == 2'd0) begin
      hit_q <= in_data[5:0] == STATION;
      op_q  <= in_data[7:6];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && byte_q == 2'd1) begin
      addr_q <= in_data[3:0];
    end
    if (in_valid && byte_q == 2'd2) begin
      high_q <= in_data;
      low_q  <= read_value[7:0];
    end
  end

  assign read_frame  = in_valid & hit_q & (op_q == OP_READ);
  assign write_frame = in_valid & hit_q & (op_q == OP_WRITE);
  assign write_now   = write_frame & (byte_q == 2'd3);
  assign write_value = {high_q, in_data};

  // Select the register that a read returns
  always_comb begin
    read_value = 16'd0;
    for (int i = 0; i < REGS; i++) begin
      if (addr_q == reg_addr(i)) begin
        read_value = copy_q[i];
      end
    end
    for (int i = 0; i < STATUS; i++) begin
      if (addr_q == 4'(STATUS_BASE + i)) begin
        read_value = status_q[16*i +: 16];
      end
    end
  end

  // Forward the frame, replacing the data bytes of a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data_q <= 8'd0;
    end else if (read_frame && byte_q == 2'd2) begin
      out_data_q <= read_value[15:8];
    end else if (read_frame && byte_q == 2'd3) begin
      out_data_q <= low_q;
    end else begin
      out_data_q <= in_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

  // Decode writes
  always_comb begin
    for (int i = 0; i < REGS; i++) begin
      write_hit[i] = write_now & (addr_q == reg_addr(i));
    end
  end

  // Pick the next transfer, a command first, then the lowest dirty register
  always_comb begin
    start_reg = '0;
    for (int i = REGS - 1; i >= 0; i--) begin
      if (dirty_q[i]) begin
        start_reg     = '0;
        start_reg[i]  = 1'b1;
      end
    end
    start_addr = 4'd0;
    start_data = command_data_q;
    for (int i = 0; i < REGS; i++) begin
      if (start_reg[i]) begin
        start_addr = reg_addr(i);
        start_data = copy_q[i];
      end
    end
    if (command_q) begin
      start_reg  = '0;
      start_addr = 4'd0;
      start_data = command_data_q;
    end
  end

  assign start        = ~busy_q & ~xfer_ack_sync & (command_q | (|dirty_q));
  assign reload_start = reload_sync & ~reload_seen_q;

  // Keep the ring copy and its dirty bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < REGS; i++) begin
        copy_q[i] <= DEFAULTS[16*i +: 16];
      end
      dirty_q <= '1;
    end else begin
      for (int i = 0; i < REGS; i++) begin
        if (write_hit[i]) begin
          copy_q[i] <= write_value;
        end
        if (write_hit[i] || reload_start) begin
          dirty_q[i] <= 1'b1;
        end else if (start && start_reg[i]) begin
          dirty_q[i] <= 1'b0;
        end
      end
    end
  end

  // Hold a command write until it is sent
  if (COMMAND != 0) begin : g_command
    logic command_write;

    assign command_write = write_now & (addr_q == 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_q <= 1'b0;
      end else if (command_write) begin
        command_q <= 1'b1;
      end else if (start) begin
        command_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (command_write) begin
        command_data_q <= write_value;
      end
    end
  end else begin : g_no_command
    assign command_q      = 1'b0;
    assign command_data_q = 16'd0;
  end

  // Send to the core side with a four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q  <= 1'b0;
      busy_q <= 1'b0;
    end else if (start) begin
      req_q  <= 1'b1;
      busy_q <= 1'b1;
    end else if (req_q && xfer_ack_sync) begin
      req_q  <= 1'b0;
    end else if (!req_q && !xfer_ack_sync) begin
      busy_q <= 1'b0;
    end
  end

  // Hold address and data while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      xfer_addr_q <= start_addr;
      xfer_data_q <= start_data;
    end
  end

  assign xfer_req  = req_q;
  assign xfer_addr = xfer_addr_q;
  assign xfer_data = xfer_data_q;

  // Mark every register dirty on a reload and acknowledge once all are sent
  always_ff @(posedge clk) begin
    if (!rst_n || !reload_sync) begin
      reload_seen_q   <= 1'b0;
      reload_active_q <= 1'b0;
      reload_ack_q    <= 1'b0;
    end else if (reload_start) begin
      reload_seen_q   <= 1'b1;
      reload_active_q <= 1'b1;
    end else if (reload_active_q && !busy_q && dirty_q == '0) begin
      reload_active_q <= 1'b0;
      reload_ack_q    <= 1'b1;
    end
  end

  assign reload_ack = reload_ack_q;

  // Request status snapshots without pause
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_req_q <= 1'b0;
      status_q   <= '0;
    end else if (!snap_req_q && !snap_ack_sync) begin
      snap_req_q <= 1'b1;
    end else if (snap_req_q && snap_ack_sync) begin
      snap_req_q <= 1'b0;
      status_q   <= snap_data;
    end
  end

  assign snap_req = snap_req_q;

endmodule
