// Latency testbench

`timescale 1ns/1ps

module latency_tb;
  localparam int Parts = 8;
  localparam int Lanes = 32;
  localparam realtime CoreHalf = 0.4545ns;
  localparam realtime RingHalf = 2ns;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic reg_rm_good = 1'b0;
  logic [31:0] act_valid = '0;
  logic [95:0] act_channel = '0;
  logic [127:0] act_bank = '0;
  logic [543:0] act_row = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic reg_rm_on;

  rtm_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .act_valid(act_valid),
    .act_channel(act_channel),
    .act_bank(act_bank),
    .act_row(act_row),
    .dmd_level(1024'b0),
    .ref_valid(),
    .ref_kind(),
    .ref_channel(),
    .ref_bank(),
    .ref_row(),
    .ref_ready(32'hFFFF_FFFF),
    .sens_valid(1'b0),
    .sens_die(3'b0),
    .sens_channel(8'b0),
    .sens_code(8'b0),
    .reg_rm_on(reg_rm_on),
    .reg_rm_good(reg_rm_good),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'b0),
    .scan_out()
  );

  always #(CoreHalf) clk_core = ~clk_core;
  always #(RingHalf) clk_ring = ~clk_ring;

  // Regulator: the rail is good 20 cycles after it is asked for
  logic [19:0] rail = '0;
  always @(posedge clk_core) begin
    rail <= {rail[18:0], reg_rm_on === 1'b1};
    reg_rm_good <= rail[19];
  end

  // Queue inserts of every global lane and token pulses at every partition's pins
  logic [Lanes-1:0] queue_insert;
  logic [Parts-1:0] tok_req;
  logic [Parts-1:0] tok_grant;

  `define LANE(part, local_lane, global_lane) \
    assign queue_insert[global_lane] = dut.u_part_``part.g_lane[local_lane].u_lane.u_mitq.accept;
  `define PART(part) \
    `LANE(part, 0, 2 * part) \
    `LANE(part, 1, 2 * part + 1) \
    `LANE(part, 2, 16 + 2 * part) \
    `LANE(part, 3, 17 + 2 * part) \
    assign tok_req[part]   = dut.u_part_``part.tok_req; \
    assign tok_grant[part] = dut.u_part_``part.tok_grant;
  `PART(0)
  `PART(1)
  `PART(2)
  `PART(3)
  `PART(4)
  `PART(5)
  `PART(6)
  `PART(7)

  // Count clk_core edges
  int unsigned edge_count = 0;
  always @(posedge clk_core) edge_count <= edge_count + 1;

  // Send a ring write: station and op, address, then the data high and low bytes
  task automatic ring_write(int unsigned station, int unsigned address, int unsigned data);
    logic [7:0] bytes [4];
    bytes = '{{2'd1, 6'(station)}, 8'(address), 8'(data >> 8), 8'(data)};
    for (int i = 0; i < 4; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Activation to queue entry, in edges from the edge that ends the cycle at the pins
  int unsigned activation_edge;
  int queue_latency [Lanes];
  int queue_worst = -1;
  int queue_seen = 0;
  bit activations_sent = 1'b0;

  always @(negedge clk_core) begin
    if (activations_sent) begin
      for (int g = 0; g < Lanes; g++) begin
        if (queue_insert[g] === 1'b1 && queue_latency[g] < 0) begin
          queue_latency[g] = edge_count + 1 - activation_edge;
          queue_seen++;
          if (queue_latency[g] > queue_worst)
            queue_worst = queue_latency[g];
        end
      end
    end
  end

  // Token request to grant, in edges from the partition's request register to its grant input register.
  // Grants come back in request order, so each grant answers the oldest open request.
  int unsigned requests [Parts][$];
  int token_worst = -1;
  int token_pairs [Parts];
  bit tokens_watched = 1'b0;
  bit failed = 1'b0;

  always @(negedge clk_core) begin
    if (tokens_watched) begin
      for (int p = 0; p < Parts; p++) begin
        if (tok_req[p] === 1'b1)
          requests[p].push_back(edge_count);
        if (tok_grant[p] === 1'b1 && requests[p].size() == 0) begin
          $error("latency_tb: partition %0d: grant with no open request", p);
          failed = 1'b1;
        end else if (tok_grant[p] === 1'b1) begin
          int latency;
          latency = edge_count + 1 - requests[p].pop_front();
          token_pairs[p]++;
          if (latency > token_worst)
            token_worst = latency;
        end
      end
    end
  end

  int unsigned limit;

  initial begin
    foreach (queue_latency[g]) queue_latency[g] = -1;
    foreach (token_pairs[p]) token_pairs[p] = 0;

    // Configure the ring with the core held in reset: a short self-refresh hold, a threshold of 1 so that
    // the first activation of a row queues it, and the largest token cap with the shortest refresh time, so
    // that every request meets a free token even when all channel timers expire together
    repeat (8) @(posedge clk_ring);
    #0.1ns rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    ring_write(10, 3, 1);
    ring_write(8, 0, 255);
    for (int p = 0; p < Parts; p++) begin
      ring_write(p, 0, 1);
      ring_write(p, 4, 1);
    end
    repeat (20) @(posedge clk_ring);
    #0.1ns rst_core_n = 1'b1;
    tokens_watched = 1'b1;
    $display("latency_tb: ring configured, core reset released");

    // Wait until the partitions are live
    limit = edge_count + 20000;
    while (dut.u_powerseq.live !== 1'b1 && edge_count < limit)
      @(posedge clk_core);
    if (dut.u_powerseq.live !== 1'b1) begin
      $error("latency_tb: partitions not live after 20000 cycles");
      failed = 1'b1;
    end
    $display("latency_tb: live after %0d cycles", edge_count);
    repeat (10) @(posedge clk_core);

    // Activate one new row on every lane in one cycle
    @(negedge clk_core);
    for (int g = 0; g < Lanes; g++) begin
      act_valid[g] = 1'b1;
      act_channel[3*g +: 3] = 3'(g % 8);
      act_bank[4*g +: 4] = 4'(g % 16);
      act_row[17*g +: 17] = 17'(1000 + g);
    end
    activation_edge = edge_count;
    activations_sent = 1'b1;
    @(negedge clk_core);
    act_valid = '0;

    // Let the targeted and periodic refreshes ask for tokens
    repeat (1500) @(posedge clk_core);
    @(negedge clk_core);

    $display("latency_tb: %0d of %0d lanes queued their row", queue_seen, Lanes);
    for (int p = 0; p < Parts; p++)
      $display("latency_tb: partition %0d: %0d token requests granted, %0d still open", p, token_pairs[p],
               requests[p].size());
    if (queue_seen != Lanes) begin
      $error("latency_tb: %0d lanes never queued their row", Lanes - queue_seen);
      failed = 1'b1;
    end
    foreach (token_pairs[p]) begin
      if (token_pairs[p] == 0) begin
        $error("latency_tb: partition %0d had no token granted", p);
        failed = 1'b1;
      end
    end
    $display("LATENCY activation_to_queue %0d", queue_worst);
    $display("LATENCY token_request_to_grant %0d", token_worst);
    if (failed)
      $display("LATENCY FAIL");
    else
      $display("LATENCY MEASURED");
    $finish;
  end

endmodule
