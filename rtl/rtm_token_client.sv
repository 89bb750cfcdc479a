// Power token client

module rtm_token_client (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [11:0] refresh_time,
  input  logic [3:0]  want,
  input  logic [3:0]  behind,
  output logic [3:0]  request_sent,
  output logic        tok_req,
  output logic        tok_behind,
  input  logic        tok_grant,
  output logic [3:0]  grant,
  input  logic [3:0]  accepted,
  output logic        tok_release,
  output logic        idle
);

  // Tokens requested, granted, sent or held; no request beyond this
  localparam int TOKEN_LIMIT = 64;

  // Hold FIFO: one entry per cycle with accepts, at most one per token
  localparam int HOLD_DEPTH = 64;

  logic [6:0]  tokens;
  logic [6:0]  tokens_next;
  logic        room;

  // Requests waiting for a grant, and their order
  logic [3:0]  waiting;
  logic [3:0]  older [4];
  logic [3:0]  behind_q;
  logic [3:0]  candidate;
  logic [3:0]  pick;
  logic [1:0]  request_port;

  // Token holds
  logic [12:0] now;
  logic [12:0] threshold;
  logic [12:0] hold_time  [HOLD_DEPTH];
  logic [2:0]  hold_count [HOLD_DEPTH];
  logic [5:0]  hold_write;
  logic [5:0]  hold_read;
  logic [6:0]  hold_used;
  logic [1:0]  head_released;
  logic [12:0] head_time;
  logic [2:0]  head_count;
  logic        head_due;
  logic        hold_push;
  logic [2:0]  push_count;
  logic        release_now;
  logic        head_done;

  // Take one request a cycle, lowest port first
  assign room = tokens < 7'(TOKEN_LIMIT);

  always_comb begin
    request_sent = '0;
    request_port = '0;
    for (int p = 3; p >= 0; p--) begin
      if (want[p] && room) begin
        request_sent = 4'b0001 << p;
        request_port = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_req <= 1'b0;
    end else begin
      tok_req <= |request_sent;
    end
  end

  // Track the waiting requests; a new request is younger than every other
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting & ~grant) | request_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (|request_sent) begin
      for (int p = 0; p < 4; p++) begin
        if (p == int'(request_port)) begin
          older[p] <= '0;
        end else begin
          older[p] <= older[p] | request_sent;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_q <= '0;
    end else begin
      behind_q <= behind;
    end
  end

  // Give each grant to the oldest request of a port that is behind, or else
  // to the oldest request. A port with a channel two or more expiries behind
  // may need more than its share of the partition's grants, and request
  // order alone gives it one grant per round of the other ports.
  assign candidate = |(waiting & behind_q) ? waiting & behind_q : waiting;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pick[p] = candidate[p] && ((older[p] & candidate) | (4'b0001 << p)) == candidate;
    end
  end

  assign grant = {4{tok_grant}} & pick;

  // Tell the allocator that a port is behind while a request waits, so that
  // the partition goes ahead of partitions whose ports keep up. Its share in
  // turn with the others would be an eighth of the tokens, however many of
  // its ports pay back. Any waiting request counts, not only the behind
  // port's own: a grant for another port's older request goes to the port
  // that is behind if it waits by then, and a port that is behind but holds
  // a kept grant has no request of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_behind <= 1'b0;
    end else begin
      tok_behind <= |behind_q && |waiting;
    end
  end

  // Count cycles for the hold timestamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now       <= '0;
      threshold <= '0;
    end else begin
      now       <= now + 13'd1;
      threshold <= now + 13'd1 - {1'b0, refresh_time};
    end
  end

  // Record the accepts of one cycle as one entry
  assign hold_push  = |accepted;
  assign push_count = 3'(accepted[0]) + 3'(accepted[1]) + 3'(accepted[2]) + 3'(accepted[3]);

  for (genvar e = 0; e < HOLD_DEPTH; e++) begin : g_hold
    logic entry_clk;

    rtm_clock_gate u_gate (
      .clk       (clk),
      .enable    (hold_push && hold_write == 6'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic [12:0] entry_time;
    logic [2:0]  entry_count;

    // Stamp the entry with the cycle in which it becomes visible
    always_ff @(posedge entry_clk) begin
      entry_time  <= now + 13'd1;
      entry_count <= push_count;
    end

    assign hold_time[e]  = entry_time;
    assign hold_count[e] = entry_count;
  end

  // Release the head's tokens one a cycle once the refresh time has passed.
  // The age is taken modulo 2**13; holds never exceed 4095 plus a few cycles.
  assign head_time     = hold_time[hold_read];
  assign head_count    = hold_count[hold_read];
  assign head_due      = 13'(threshold - head_time) < 13'd4096;
  assign release_now   = hold_used != 7'd0 && head_due;
  assign head_done     = 3'(head_released) + 3'd1 == head_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_write    <= '0;
      hold_read     <= '0;
      hold_used     <= '0;
      head_released <= '0;
    end else begin
      if (hold_push) begin
        hold_write <= hold_write + 6'd1;
      end
      if (release_now && head_done) begin
        hold_read     <= hold_read + 6'd1;
        head_released <= '0;
      end else if (release_now) begin
        head_released <= head_released + 2'd1;
      end
      if (hold_push && !(release_now && head_done)) begin
        hold_used <= hold_used + 7'd1;
      end else if (!hold_push && release_now && head_done) begin
        hold_used <= hold_used - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok_release <= 1'b0;
    end else begin
      tok_release <= release_now;
    end
  end

  // Count tokens from request to release
  always_comb begin
    tokens_next = tokens;
    if (|request_sent && !release_now) begin
      tokens_next = tokens + 7'd1;
    end else if (release_now && !(|request_sent)) begin
      tokens_next = tokens - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= '0;
      idle   <= 1'b1;
    end else begin
      tokens <= tokens_next;
      idle   <= tokens_next == 7'd0 && !release_now;
    end
  end

  // Check the token accounting
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tok_grant |-> |waiting);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (request_sent & waiting) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tok_grant |-> $onehot(pick));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) hold_push |-> hold_used != 7'(HOLD_DEPTH) || release_now && head_done);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tokens <= 7'(TOKEN_LIMIT));

endmodule
