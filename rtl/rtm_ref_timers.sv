// Channel refresh timers

module rtm_ref_timers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] ref_interval,
  input  logic        take_valid,
  input  logic [4:0]  take_channel,
  input  logic        scale_valid,
  input  logic [4:0]  scale_channel,
  input  logic [1:0]  scale,
  output logic [31:0] due,
  output logic [31:0] behind
);

  // Interval at scale 1, 2 and 4
  logic [15:0] limit_one;
  logic [15:0] limit_two;
  logic [15:0] limit_four;

  assign limit_one  = ref_interval;
  assign limit_two  = {1'b0, ref_interval[15:1]};
  assign limit_four = {2'b0, ref_interval[15:2]};

  for (genvar c = 0; c < 32; c++) begin : g_channel
    logic [15:0] elapsed;
    logic [15:0] elapsed_next;
    logic [15:0] limit;
    logic [1:0]  channel_scale;
    logic [3:0]  pending;
    logic        expire;
    logic        take;
    logic        count_up;
    logic        count_down;

    // Compare against the interval of the current scale; a shorter interval
    // takes effect at once, so a channel that heats up mid-period expires early
    assign limit = channel_scale[1] ? limit_four : channel_scale[0] ? limit_two : limit_one;

    assign elapsed_next = elapsed + 16'd1;
    assign expire       = elapsed_next >= limit;

    // Count cycles since the last expiry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        elapsed <= '0;
      end else if (expire) begin
        elapsed <= '0;
      end else begin
        elapsed <= elapsed_next;
      end
    end

    // Keep the scale from the last visit; reset to the hot scale
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_scale <= 2'd2;
      end else if (scale_valid && scale_channel == 5'(c)) begin
        channel_scale <= scale;
      end
    end

    // Count expiries not yet visited, saturating at 15, which holds the eight
    // that fall due at scale 4 during a stop of 4096 cycles
    assign take       = take_valid && take_channel == 5'(c);
    assign count_up   = expire && (pending != 4'd15 || take);
    assign count_down = take;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
      end else if (count_up && !count_down) begin
        pending <= pending + 4'd1;
      end else if (count_down && !count_up) begin
        pending <= pending - 4'd1;
      end
    end

    assign due[c]    = pending != 4'd0;
    assign behind[c] = pending >= 4'd2;

    // Check that only due channels are visited
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take |-> pending != 4'd0);
  end

endmodule
