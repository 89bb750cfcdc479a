// Mitigation queue

module rtm_mitq #(
  parameter int MITQ_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        insert_valid,
  input  logic [2:0]  insert_channel,
  input  logic [3:0]  insert_bank,
  input  logic [16:0] insert_row,
  input  logic        pop,
  output logic        q_valid,
  output logic [2:0]  q_channel,
  output logic [3:0]  q_bank,
  output logic [16:0] q_row,
  output logic        room_one,
  output logic        room_two
);

  localparam int KEY_WIDTH = 24;

  logic [KEY_WIDTH-1:0]  insert_key;
  logic [MITQ_DEPTH-1:0][KEY_WIDTH-1:0] head_part;
  logic [MITQ_DEPTH-1:0] entry_valid;
  logic [MITQ_DEPTH-1:0] head;
  logic [MITQ_DEPTH-1:0] tail;
  logic [5:0]            count;
  logic [MITQ_DEPTH-1:0] match;
  logic [MITQ_DEPTH-1:0] load;
  logic [MITQ_DEPTH-1:0] slot_clk;
  logic [KEY_WIDTH-1:0]  head_key;
  logic                  duplicate;
  logic                  accept;

  assign insert_key = {insert_channel, insert_bank, insert_row};

  assign duplicate = |match;
  assign accept    = insert_valid && !duplicate;
  assign load      = tail & {MITQ_DEPTH{accept}};

  for (genvar i = 0; i < MITQ_DEPTH; i++) begin : g_slot
    logic [KEY_WIDTH-1:0] entry;

    // Store the entry on a gated clock
    rtm_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[i]),
      .test_mode (test_mode),
      .gated_clk (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      entry <= insert_key;
    end

    // Compare with the entry; a head that is popped now no longer blocks
    assign match[i] = entry_valid[i] && entry == insert_key && !(pop && head[i]);

    // Mask all but the head
    assign head_part[i] = entry & {KEY_WIDTH{head[i]}};
  end

  // Track valid slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~(head & {MITQ_DEPTH{pop}})) | load;
    end
  end

  // Advance the one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= MITQ_DEPTH'(1);
      tail <= MITQ_DEPTH'(1);
    end else begin
      if (pop) begin
        head <= {head[MITQ_DEPTH-2:0], head[MITQ_DEPTH-1]};
      end
      if (accept) begin
        tail <= {tail[MITQ_DEPTH-2:0], tail[MITQ_DEPTH-1]};
      end
    end
  end

  // Count entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (accept && !pop) begin
      count <= count + 6'd1;
    end else if (pop && !accept) begin
      count <= count - 6'd1;
    end
  end

  // Read the head
  always_comb begin
    head_key = '0;
    for (int i = 0; i < MITQ_DEPTH; i++) begin
      head_key = head_key | head_part[i];
    end
  end

  assign q_valid   = count != 6'd0;
  assign q_channel = head_key[23:21];
  assign q_bank    = head_key[20:17];
  assign q_row     = head_key[16:0];

  // Report free slots; a pop in this cycle frees nothing yet
  assign room_one = count < 6'(MITQ_DEPTH);
  assign room_two = count < 6'(MITQ_DEPTH - 1);

  // Check occupancy
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count <= 6'(MITQ_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) accept |-> room_one);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> q_valid);

endmodule
