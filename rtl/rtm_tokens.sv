// Refresh token allocator

module rtm_tokens #(
  parameter int         PARTS = 8,
  parameter logic [7:0] CAP   = 8'd192
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             off,
  input  logic             flush,
  input  logic [PARTS-1:0] request,
  input  logic [PARTS-1:0] behind,
  input  logic [PARTS-1:0] release_token,
  output logic [PARTS-1:0] grant,
  input  logic             cap_valid,
  input  logic [7:0]       cap_data,
  output logic [7:0]       held_total,
  output logic             quiet,
  output logic [PARTS-1:0] open_slot
);

  localparam int PW = $clog2(PARTS);

  logic             off_q;
  logic             flush_q;
  logic [PARTS-1:0] request_q;
  logic [PARTS-1:0] behind_q;
  logic [PARTS-1:0] release_q;
  logic [PARTS-1:0] grant_q;
  logic [2:0]       pending_q [PARTS];
  logic [7:0]       held_q [PARTS];
  logic [7:0]       total_q;
  logic [7:0]       cap_q;
  logic [PW-1:0]    pointer_q;
  logic             quiet_q;

  logic [PARTS-1:0] request_in;
  logic [PARTS-1:0] release_in;
  logic [PARTS-1:0] requesting;
  logic [PARTS-1:0] first;
  logic [PW:0]      first_count;
  logic [8:0]       room;
  logic [PW:0]      free;
  logic [PW:0]      request_count;
  logic [PW:0]      release_count;
  logic [PW:0]      grant_count;
  logic [PARTS-1:0] rotated;
  logic [PARTS-1:0] rotated_first;
  logic [PARTS-1:0] rotated_grant;
  logic [PW:0]      rank;
  logic [PW:0]      rank_first;
  logic [PW:0]      rank_rest;
  logic [PW-1:0]    first_denied;
  logic             denied;
  logic [PW-1:0]    first_denied_behind;
  logic             denied_behind;
  logic [PARTS-1:0] grant_next;
  logic             all_zero;

  // Register the incoming pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_q     <= 1'b1;
      flush_q   <= 1'b0;
      request_q <= '0;
      behind_q  <= '0;
      release_q <= '0;
    end else begin
      off_q     <= off;
      flush_q   <= flush;
      request_q <= request;
      behind_q  <= behind;
      release_q <= release_token;
    end
  end

  // Ignore pulses while partitions are isolated or in reset, and releases with no token held
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      request_in[p] = request_q[p] & ~off_q;
      release_in[p] = release_q[p] & ~off_q & (held_q[p] != 8'd0);
      requesting[p] = (pending_q[p] != 3'd0) | request_in[p];
      first[p]      = requesting[p] & behind_q[p] & ~off_q;
    end
  end

  // Count free tokens up to one per partition
  assign room = {1'b0, cap_q} - {1'b0, total_q};

  always_comb begin
    if (room[8]) begin
      free = '0;
    end else if (room[7:0] > 8'(PARTS)) begin
      free = (PW+1)'(PARTS);
    end else begin
      free = room[PW:0];
    end
  end

  always_comb begin
    request_count = '0;
    release_count = '0;
    for (int p = 0; p < PARTS; p++) begin
      request_count = request_count + (PW+1)'(requesting[p]);
      release_count = release_count + (PW+1)'(release_in[p]);
    end
  end

  assign grant_count = (request_count < free) ? request_count : free;

  // Grant round-robin from the pointer while tokens last, first to the
  // partitions in which a port that is behind waits, then to the others.
  // In turn alone, a partition whose four ports all pay back gets an eighth
  // of the tokens near the token rate, less than it needs.
  always_comb begin
    first_count = '0;
    for (int p = 0; p < PARTS; p++) begin
      first_count = first_count + (PW+1)'(first[p]);
    end
  end

  always_comb begin
    for (int j = 0; j < PARTS; j++) begin
      rotated[j]       = requesting[PW'(j) + pointer_q];
      rotated_first[j] = first[PW'(j) + pointer_q];
    end
    rank_first    = '0;
    rank_rest     = first_count;
    first_denied        = '0;
    denied              = 1'b0;
    first_denied_behind = '0;
    denied_behind       = 1'b0;
    rotated_grant       = '0;
    for (int j = 0; j < PARTS; j++) begin
      rank             = rotated_first[j] ? rank_first : rank_rest;
      rotated_grant[j] = rotated[j] & (rank < free);
      if (rotated[j] && rank >= free && !denied) begin
        first_denied = PW'(j);
        denied       = 1'b1;
      end
      if (rotated_first[j] && rank >= free && !denied_behind) begin
        first_denied_behind = PW'(j);
        denied_behind       = 1'b1;
      end
      rank_first = rank_first + (PW+1)'(rotated_first[j]);
      rank_rest  = rank_rest + (PW+1)'(rotated[j] & ~rotated_first[j]);
    end
    for (int p = 0; p < PARTS; p++) begin
      grant_next[p] = rotated_grant[PW'(p) - pointer_q];
    end
  end

  // Update the counts, holding them at zero while partitions are off
  always_ff @(posedge clk) begin
    if (!rst_n || off_q) begin
      for (int p = 0; p < PARTS; p++) begin
        pending_q[p] <= 3'd0;
        held_q[p]    <= 8'd0;
      end
      total_q <= 8'd0;
      grant_q <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        pending_q[p] <= pending_q[p] + 3'(request_in[p]) - 3'(grant_next[p]);
        held_q[p]    <= held_q[p] + 8'(grant_next[p]) - 8'(release_in[p]);
      end
      total_q <= total_q + 8'(grant_count) - 8'(release_count);
      grant_q <= grant_next;
    end
  end

  // Give the first partition denied this cycle the first turn next cycle,
  // taking one that is behind if any was denied, so that partitions that
  // are behind take turns among themselves.
  // The flush after a lost rail restarts the pointer, which may have taken unclamped requests.
  always_ff @(posedge clk) begin
    if (!rst_n || flush_q) begin
      pointer_q <= '0;
    end else if (denied_behind) begin
      pointer_q <= pointer_q + first_denied_behind;
    end else if (denied) begin
      pointer_q <= pointer_q + first_denied;
    end
  end

  // Take a new cap from the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_q <= CAP;
    end else if (cap_valid) begin
      cap_q <= cap_data;
    end
  end

  // Report that no token is held or wanted
  always_comb begin
    all_zero = total_q == 8'd0;
    for (int p = 0; p < PARTS; p++) begin
      all_zero = all_zero & (pending_q[p] == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 1'b1;
    end else begin
      quiet_q <= all_zero & (request_q == '0) & (release_q == '0);
    end
  end

  assign grant      = grant_q;
  assign held_total = total_q;
  assign quiet      = quiet_q;

  // Flag partitions whose arriving request is granted at this edge, for the latency check
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      open_slot[p] = ~off_q & (pending_q[p] == 3'd0) & (request_count <= free);
    end
  end

  // Check the counts
  // A lost rail leaves the counts unknown in four-state simulation until the clamps close and off clears them,
  // so the bounds are judged only on known counts. The test is in the property, which reads sampled values,
  // since disable iff reads the values after the edge.
  for (genvar p = 0; p < PARTS; p++) begin : g_check
    a_grant_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant_next[p] |-> requesting[p]);
    a_pending_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                      $isunknown(pending_q[p]) || pending_q[p] <= 3'd4);
  end

  // Check the order: a partition that is not behind gets a grant only when every partition that is behind and
  // asks gets one
  a_behind_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                   |(grant_next & ~first) |-> (first & ~grant_next) == '0);

  a_total_cap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                $isunknown({total_q, $past(total_q), $past(cap_q)}) ||
                                total_q <= $past(cap_q) || total_q <= $past(total_q));

endmodule
