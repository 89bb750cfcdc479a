// Release 1.0 RTL at 471a1b9, kept only as the reference of the pin proofs
// Written by scripts/release_reference.sh, with the modules renamed _r10

module rtm_cmd_fifo_r10 #(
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

  logic             head_valid_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] tail_q [3];
  logic [1:0]       read_q;
  logic [1:0]       write_q;
  logic [1:0]       count_q;
  logic             accept_q;

  logic             pop;
  logic             tail_empty;
  logic             tail_full;
  logic             to_tail;
  logic [1:0]       read_next;
  logic [1:0]       write_next;
  logic [WIDTH-1:0] tail_head;
  logic [WIDTH-1:0] stay_entry;
  logic [WIDTH-1:0] leave_entry;
  logic             stay_valid;
  logic             leave_valid;
  logic [1:0]       stay_count;
  logic [1:0]       leave_count;
  logic [1:0]       stay_write;
  logic [1:0]       leave_write;
  logic [1:0]       leave_read;

  assign tail_empty = count_q == 2'd0;
  assign tail_full  = count_q == 2'd3;
  assign to_tail    = push & head_valid_q;
  assign read_next  = (read_q == 2'd2) ? 2'd0 : read_q + 2'd1;
  assign write_next = (write_q == 2'd2) ? 2'd0 : write_q + 2'd1;
  assign tail_head  = (read_q == 2'd0) ? tail_q[0] : (read_q == 2'd1) ? tail_q[1] : tail_q[2];

  // Prepare the next state for a cycle without a pop, with the reset folded in
  always_comb begin
    if (!rst_n) begin
      stay_entry = '0;
      stay_valid = 1'b0;
      stay_count = 2'd0;
      stay_write = 2'd0;
    end else begin
      stay_entry = (head_valid_q || !push) ? head_q : push_entry;
      stay_valid = head_valid_q | push;
      stay_count = count_q + 2'(to_tail);
      stay_write = to_tail ? write_next : write_q;
    end
  end

  // Prepare the next state for a cycle with a pop
  always_comb begin
    leave_entry = tail_empty ? push_entry : tail_head;
    leave_valid = ~tail_empty | push;
    leave_read  = tail_empty ? read_q : read_next;
    if (tail_empty) begin
      leave_count = 2'd0;
      leave_write = write_q;
    end else begin
      leave_count = count_q - 2'd1 + 2'(to_tail);
      leave_write = to_tail ? write_next : write_q;
    end
  end

  // Let ready select between the two, straight from the pin
  assign pop = ready & head_valid_q & rst_n;

  always_ff @(posedge clk) begin
    head_q       <= pop ? leave_entry : stay_entry;
    head_valid_q <= pop ? leave_valid : stay_valid;
    count_q      <= pop ? leave_count : stay_count;
    write_q      <= pop ? leave_write : stay_write;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q   <= 2'd0;
      accept_q <= 1'b0;
    end else begin
      read_q   <= pop ? leave_read : read_q;
      accept_q <= pop;
    end
  end

  // Write behind the head at the write pointer
  // A pop that finds the tail empty moves the entry straight into the head, and the pointer then stays.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (to_tail && write_q == 2'(i)) begin
        tail_q[i] <= push_entry;
      end
    end
  end

  assign head_valid = head_valid_q;
  assign head_entry = head_q;
  assign accept     = accept_q;
  assign empty      = ~head_valid_q;

  // Check that credit flow keeps the FIFO from overflowing
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && head_valid_q && tail_full && !pop));

endmodule
