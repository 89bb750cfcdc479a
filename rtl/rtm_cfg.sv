// Partition configuration registers

module rtm_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic [14:0] threshold,
  output logic [15:0] ref_interval,
  output logic [3:0]  demand_level,
  output logic [3:0]  credit_limit,
  output logic [11:0] refresh_time,
  output logic [7:0]  temp_warm,
  output logic [7:0]  temp_hot,
  output logic [3:0]  row_step
);

  // Write one register per strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold    <= 15'd4096;
      ref_interval <= 16'd2048;
      demand_level <= 4'd12;
      credit_limit <= 4'd8;
      refresh_time <= 12'd200;
      temp_warm    <= 8'h60;
      temp_hot     <= 8'hA0;
      row_step     <= 4'd4;
    end else if (cfg_valid) begin
      case (cfg_addr)
        3'd0:    threshold    <= cfg_data[14:0];
        3'd1:    ref_interval <= cfg_data;
        3'd2:    demand_level <= cfg_data[3:0];
        3'd3:    credit_limit <= cfg_data[3:0];
        3'd4:    refresh_time <= cfg_data[11:0];
        3'd5:    temp_warm    <= cfg_data[7:0];
        3'd6:    temp_hot     <= cfg_data[7:0];
        default: row_step     <= cfg_data[3:0];
      endcase
    end
  end

endmodule
