// Release 1.1 RTL at 201c2ea, kept only as the reference of the release proof
// Written by scripts/release_1_1_reference.sh, with the modules renamed _r11

module rtm_sensor_r11 #(
  parameter logic [7:0] SENS_MAX = 8'hFE
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sens_valid,
  input  logic [2:0]  sens_die,
  input  logic [7:0]  sens_channel,
  input  logic [7:0]  sens_code,

  input  logic        max_valid,
  input  logic [7:0]  max_data,
  output logic [15:0] discards,

  output logic        temp_valid,
  output logic [2:0]  temp_part,
  output logic [4:0]  temp_channel,
  output logic [2:0]  temp_die,
  output logic [7:0]  temp_code
);

  logic        valid_q;
  logic [2:0]  die_q;
  logic [7:0]  channel_q;
  logic [7:0]  code_q;
  logic [7:0]  max_q;
  logic [15:0] discards_q;
  logic        temp_valid_q;
  logic [2:0]  temp_part_q;
  logic [4:0]  temp_channel_q;
  logic [2:0]  temp_die_q;
  logic [7:0]  temp_code_q;
  logic        implausible;

  // Register the sensor port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= sens_valid;
    end
  end

  always_ff @(posedge clk) begin
    die_q     <= sens_die;
    channel_q <= sens_channel;
    code_q    <= sens_code;
  end

  // Take the plausibility limit from the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_q <= SENS_MAX;
    end else if (max_valid) begin
      max_q <= max_data;
    end
  end

  assign implausible = code_q > max_q;

  // Count discarded readings, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discards_q <= 16'd0;
    end else if (valid_q && implausible && discards_q != 16'hFFFF) begin
      discards_q <= discards_q + 16'd1;
    end
  end

  // Route global channel 8g+k to its partition and local channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      temp_valid_q <= 1'b0;
    end else begin
      temp_valid_q <= valid_q & ~implausible;
    end
  end

  always_ff @(posedge clk) begin
    temp_part_q    <= channel_q[6:4];
    temp_channel_q <= {channel_q[7], channel_q[3], channel_q[2:0]};
    temp_die_q     <= die_q;
    temp_code_q    <= code_q;
  end

  assign discards     = discards_q;
  assign temp_valid   = temp_valid_q;
  assign temp_part    = temp_part_q;
  assign temp_channel = temp_channel_q;
  assign temp_die     = temp_die_q;
  assign temp_code    = temp_code_q;

endmodule
