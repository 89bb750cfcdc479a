// Refresh command FIFO

module rtm_cmd_fifo #(
  parameter int WIDTH = 25
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic             accept,
  output logic             empty
);

  logic [3:0]       valid_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] tail_q [3];
  logic [WIDTH-1:0] entry_q [5];
  logic             accept_q;
  logic             pop;
  logic [4:0]       valid_ext;
  logic [3:0]       hold_valid;
  logic [3:0]       shift_valid;
  logic [WIDTH-1:0] hold_entry [4];
  logic [WIDTH-1:0] shift_entry [4];

  assign valid_ext = {1'b0, valid_q};

  // View the entries as one array, with the incoming entry past the end
  always_comb begin
    entry_q[0] = head_q;
    for (int i = 1; i < 4; i++) begin
      entry_q[i] = tail_q[i-1];
    end
    entry_q[4] = push_entry;
  end

  // Prepare both next states before ready arrives, so ready only selects
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (i == 0) begin
        hold_valid[i] = valid_q[i] | push;
      end else begin
        hold_valid[i] = valid_q[i] | (push & valid_q[i-1]);
      end
      shift_valid[i] = valid_ext[i+1] | (push & valid_q[i]);
      if (push && !valid_q[i] && (i == 0 || valid_q[i-1])) begin
        hold_entry[i] = push_entry;
      end else begin
        hold_entry[i] = entry_q[i];
      end
      if (valid_ext[i+1]) begin
        shift_entry[i] = entry_q[i+1];
      end else if (push && !valid_ext[i+1] && valid_q[i]) begin
        shift_entry[i] = push_entry;
      end else begin
        shift_entry[i] = entry_q[i];
      end
    end
  end

  // Pop straight from the pin
  assign pop = valid_q[0] & ready;

  // Update the valid bits and the accept pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= '0;
      accept_q <= 1'b0;
    end else begin
      valid_q  <= pop ? shift_valid : hold_valid;
      accept_q <= pop;
    end
  end

  // Keep the head register at a known value for the output pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= pop ? shift_entry[0] : hold_entry[0];
    end
  end

  // Load the other entries
  always_ff @(posedge clk) begin
    for (int i = 1; i < 4; i++) begin
      tail_q[i-1] <= pop ? shift_entry[i] : hold_entry[i];
    end
  end

  assign head_valid = valid_q[0];
  assign head_entry = head_q;
  assign accept     = accept_q;
  assign empty      = ~valid_q[0];

  // Check that credit flow keeps the FIFO from overflowing
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && valid_q[3] && !pop));

endmodule
