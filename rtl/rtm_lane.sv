// Tracker lane

module rtm_lane #(
  parameter int MITQ_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        act_valid,
  input  logic [2:0]  act_channel,
  input  logic [3:0]  act_bank,
  input  logic [16:0] act_row,
  input  logic [14:0] threshold,
  input  logic        clear_valid,
  input  logic [2:0]  clear_channel,
  input  logic [3:0]  clear_bank,
  output logic        q_valid,
  output logic [2:0]  q_channel,
  output logic [3:0]  q_bank,
  output logic [16:0] q_row,
  input  logic        q_pop,
  output logic        refuse,
  output logic        ready
);

  localparam int WAYS = 4;

  // Initialisation sweep
  logic [6:0]   sweep_address;

  // Input and configuration registers
  logic         in_valid;
  logic [6:0]   in_address;
  logic [16:0]  in_row;
  logic         clear_q;
  logic [6:0]   clear_address;
  logic [14:0]  threshold_q;
  logic [14:0]  threshold_less;
  logic         threshold_zero;

  // Round clear pending bits
  logic [127:0] clear_pending;
  logic [6:0]   take_address;
  logic         take_pending;

  // Read stage
  logic         ra_valid;
  logic [6:0]   ra_address;
  logic [16:0]  ra_row;
  logic         ra_clear;
  logic         ra_from_update;
  logic         ra_from_write;
  logic [127:0] macro_data;

  // Compute stage
  logic         cm_valid;
  logic [6:0]   cm_address;
  logic [16:0]  cm_row;
  logic         cm_clear;
  logic         cm_bypass;
  logic [127:0] rd_q;

  // Update and write stages
  logic         upd_valid;
  logic [6:0]   upd_address;
  logic [16:0]  upd_row;
  logic         upd_reserved;
  logic [127:0] upd_q;
  logic [127:0] wr_q;

  // Compute signals
  logic [127:0]       base_word;
  logic [16:0]        way_row       [WAYS];
  logic [14:0]        way_count     [WAYS];
  logic [14:0]        way_increment [WAYS];
  logic [14:0]        way_others    [WAYS];
  logic [14:0]        way_next      [WAYS];
  logic [WAYS-1:0]    way_hit;
  logic [WAYS-1:0]    way_lowest;
  logic [WAYS-1:0]    way_crossing;
  logic [WAYS-1:0]    way_taken;
  logic               any_hit;
  logic               crossing;
  logic               room_one;
  logic               room_two;
  logic               reserve_ok;
  logic [127:0]       next_word;
  logic               le01;
  logic               le02;
  logic               le03;
  logic               le12;
  logic               le13;
  logic               le23;

  // Macro ports
  logic         write_enable;
  logic [6:0]   write_address;
  logic [127:0] write_data;

  // Sweep all words to zero after reset, then accept activations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_address <= '0;
      ready         <= 1'b0;
    end else if (!ready) begin
      sweep_address <= sweep_address + 7'd1;
      ready         <= sweep_address == 7'd127;
    end
  end

  // Register the activation (edge 2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= act_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    in_address <= {act_channel, act_bank};
    in_row     <= act_row;
  end

  // Register the round clear and the threshold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_address  <= {clear_channel, clear_bank};
    threshold_q    <= threshold;
    threshold_less <= threshold - 15'd1;
    threshold_zero <= threshold == 15'd0;
  end

  // Take a bank's pending clear as its activation enters the read stage.
  // The sweep takes every bit once, so the bits need no reset. A clear and
  // a take of one bank at one edge leave the bit set for the next activation.
  assign take_address = ready ? in_address : sweep_address;
  assign take_pending = in_valid || !ready;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 128; b++) begin
      if (clear_q && clear_address == 7'(b)) begin
        clear_pending[b] <= 1'b1;
      end else if (take_pending && take_address == 7'(b)) begin
        clear_pending[b] <= 1'b0;
      end
    end
  end

  // Read stage (edge 3): the macros sample the address from the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ra_valid <= 1'b0;
    end else begin
      ra_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ra_address     <= in_address;
    ra_row         <= in_row;
    ra_clear       <= clear_pending[in_address];
    ra_from_update <= cm_valid && cm_address == in_address;
    ra_from_write  <= upd_valid && upd_address == in_address;
  end

  // Tracker macros: ways 0 and 1 in A, ways 2 and 3 in B
  assign write_enable  = upd_valid || !ready;
  assign write_address = ready ? upd_address : sweep_address;
  assign write_data    = upd_q & {128{ready}};

  rtm_sram_2p_128x64 u_sram_a (
    .clk           (clk),
    .read_enable   (in_valid),
    .read_address  (in_address),
    .read_data     (macro_data[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  rtm_sram_2p_128x64 u_sram_b (
    .clk           (clk),
    .read_enable   (in_valid),
    .read_address  (in_address),
    .read_data     (macro_data[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  // Load rd_q (edge 4), forwarding the two updates that the read missed:
  // upd_q (written after the read) first, then wr_q (written at the read edge)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_valid <= 1'b0;
    end else begin
      cm_valid <= ra_valid;
    end
  end

  always_ff @(posedge clk) begin
    cm_address <= ra_address;
    cm_row     <= ra_row;
    cm_clear   <= ra_clear;
    cm_bypass  <= cm_valid && cm_address == ra_address;
    if (ra_from_update) begin
      rd_q <= upd_q;
    end else if (ra_from_write) begin
      rd_q <= wr_q;
    end else begin
      rd_q <= macro_data;
    end
  end

  // Take the previous update of the same bank
  assign base_word = cm_bypass ? upd_q : rd_q;

  // Split the ways; a pending clear reads every count as zero
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_row[w]   = base_word[32*w+31:32*w+15];
    assign way_count[w] = base_word[32*w+14:32*w] & {15{!cm_clear}};
    assign way_hit[w]   = way_row[w] == cm_row && way_count[w] != 15'd0;

    // Cross when count + 1 >= threshold. A count at threshold - 1 or above
    // always takes the crossing path, so the increment needs no saturation.
    assign way_crossing[w]  = threshold_zero || way_count[w] >= threshold_less;
    assign way_increment[w] = way_count[w] + 15'd1;
  end

  // Compare every pair of counts
  assign le01 = way_count[0] <= way_count[1];
  assign le02 = way_count[0] <= way_count[2];
  assign le03 = way_count[0] <= way_count[3];
  assign le12 = way_count[1] <= way_count[2];
  assign le13 = way_count[1] <= way_count[3];
  assign le23 = way_count[2] <= way_count[3];

  // Pick the lowest count, lowest way on ties
  assign way_lowest[0] = le01 && le02 && le03;
  assign way_lowest[1] = !le01 && le12 && le13;
  assign way_lowest[2] = !le02 && !le12 && le23;
  assign way_lowest[3] = !le03 && !le13 && !le23;

  // Find the lowest count of the other three ways
  assign way_others[0] = (le12 && le13) ? way_count[1] : (le23 ? way_count[2] : way_count[3]);
  assign way_others[1] = (le02 && le03) ? way_count[0] : (le23 ? way_count[2] : way_count[3]);
  assign way_others[2] = (le01 && le03) ? way_count[0] : (le13 ? way_count[1] : way_count[3]);
  assign way_others[3] = (le01 && le02) ? way_count[0] : (le12 ? way_count[1] : way_count[2]);

  // Reserve a queue slot, counting the insert still in upd_q
  assign reserve_ok = upd_reserved ? room_two : room_one;

  // Build each way's count as if it were the one updated
  for (genvar w = 0; w < WAYS; w++) begin : g_next
    always_comb begin
      if (!way_crossing[w]) begin
        way_next[w] = way_increment[w];
      end else if (reserve_ok) begin
        way_next[w] = way_others[w];
      end else begin
        way_next[w] = threshold_q;
      end
    end
  end

  // Select the updated way late: the hit, else the lowest
  assign any_hit   = |way_hit;
  assign way_taken = any_hit ? way_hit : way_lowest;
  assign crossing  = |(way_taken & way_crossing);

  for (genvar w = 0; w < WAYS; w++) begin : g_word
    assign next_word[32*w+31:32*w+15] = way_taken[w] ? cm_row : way_row[w];
    assign next_word[32*w+14:32*w]    = way_taken[w] ? way_next[w] : way_count[w];
  end

  // Load upd_q (edge 5)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid    <= 1'b0;
      upd_reserved <= 1'b0;
      refuse       <= 1'b0;
    end else begin
      upd_valid    <= cm_valid;
      upd_reserved <= cm_valid && crossing && reserve_ok;
      refuse       <= cm_valid && crossing && !reserve_ok;
    end
  end

  always_ff @(posedge clk) begin
    upd_address <= cm_address;
    upd_row     <= cm_row;
    upd_q       <= next_word;
  end

  // Load wr_q as the macros take the write (edge 6)
  always_ff @(posedge clk) begin
    wr_q <= upd_q;
  end

  // Queue the reserved row (compare and insert at edge 6)
  rtm_mitq #(
    .MITQ_DEPTH (MITQ_DEPTH)
  ) u_mitq (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .insert_valid   (upd_reserved),
    .insert_channel (upd_address[6:4]),
    .insert_bank    (upd_address[3:0]),
    .insert_row     (upd_row),
    .pop            (q_pop),
    .q_valid        (q_valid),
    .q_channel      (q_channel),
    .q_bank         (q_bank),
    .q_row          (q_row),
    .room_one       (room_one),
    .room_two       (room_two)
  );

  // Check the queue latency: four edges from the input register
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    upd_reserved |-> $past(in_valid, 3) && $past({in_address, in_row}, 3) == {upd_address, upd_row});

  // Check that a reservation always finds a free slot
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) upd_reserved |-> room_one);

  // Check that a row is held by one way at most
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cm_valid |-> $onehot0(way_hit));

endmodule
