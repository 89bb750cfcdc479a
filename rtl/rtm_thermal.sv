// Thermal map

module rtm_thermal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        temp_valid,
  input  logic [4:0]  temp_channel,
  input  logic [2:0]  temp_die,
  input  logic [7:0]  temp_code,
  input  logic        read_enable,
  input  logic [4:0]  read_channel,
  output logic [63:0] read_data,
  output logic        ready
);

  // Macro write port registers
  logic        write_enable;
  logic [4:0]  write_channel;
  logic [7:0]  write_code;
  logic [7:0]  write_bytes;
  logic [63:0] write_mask;

  // Sweep
  logic        sweep_active;
  logic [4:0]  sweep_channel;

  // Same-edge forwarding
  logic        forward;
  logic [7:0]  forward_code;
  logic [7:0]  forward_bytes;
  logic [63:0] macro_data;

  // Fill every code with the hottest value after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active  <= 1'b1;
      sweep_channel <= '0;
    end else if (sweep_active) begin
      sweep_channel <= sweep_channel + 5'd1;
      sweep_active  <= sweep_channel != 5'd31;
    end
  end

  assign ready = !sweep_active;

  // Register the write; readings that arrive during the sweep are dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= sweep_active || temp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      write_channel <= sweep_channel;
      write_code    <= 8'hFF;
      write_bytes   <= 8'hFF;
    end else begin
      write_channel <= temp_channel;
      write_code    <= temp_code;
      write_bytes   <= 8'b0000_0001 << temp_die;
    end
  end

  for (genvar d = 0; d < 8; d++) begin : g_mask
    assign write_mask[8*d+7:8*d] = {8{write_bytes[d]}};
  end

  rtm_sram_2p_64x64 u_map (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  ({1'b0, read_channel}),
    .read_data     (macro_data),
    .write_enable  (write_enable),
    .write_address ({1'b0, write_channel}),
    .write_data    ({8{write_code}}),
    .write_mask    (write_mask)
  );

  // Note a write to the word being read at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= read_enable && write_enable && read_channel == write_channel;
    end
  end

  always_ff @(posedge clk) begin
    forward_code  <= write_code;
    forward_bytes <= write_bytes;
  end

  // Replace the written bytes, which the macro returns as unknown
  for (genvar d = 0; d < 8; d++) begin : g_forward
    assign read_data[8*d+7:8*d] = forward && forward_bytes[d] ? forward_code : macro_data[8*d+7:8*d];
  end

endmodule
