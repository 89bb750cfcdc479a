// RAIL_TIMEOUT written without its strobe against the power sequencer

// In the mutant the sequencer's RAIL_TIMEOUT follows the held data of its
// ring station whenever the held address is 5. Both sequencers share every
// input and start from zeros. Two rules of the top are kept as logic on the
// free inputs, and a sequencer whose inputs broke either would show the
// mutant. After a core reset, station 10 sends every register, address 5
// among them, before it acknowledges the reload, so the sequencer leaves
// BOOT only after that write. Once the write has come, the station changes
// the address and data only with the strobe. The sequencer's state means
// nothing until its first reset, so the outputs are compared from then on.
module mutant_proof_rail_timeout_write (
  input logic        rst_n,
  input logic        test_mode,
  input logic        reg_rm_good,
  input logic        write_valid,
  input logic [3:0]  any_write_addr,
  input logic [15:0] any_write_data,
  input logic [7:0]  drained,
  input logic [7:0]  ready,
  input logic        tokens_quiet,
  input logic [10:0] any_reload_ack
);

  logic        clk;
  logic        written;
  logic [3:0]  held_addr;
  logic [15:0] held_data;
  logic [3:0]  write_addr;
  logic [15:0] write_data;
  logic [10:0] reload_ack;
  logic [15:0] gold_status;
  logic [15:0] gate_status;
  logic [5:0]  gold_out;
  logic [5:0]  gate_out;
  logic        reset_seen;

  // Keep the top's rules as logic
  assign write_addr = (written && !write_valid) ? held_addr : any_write_addr;
  assign write_data = (written && !write_valid) ? held_data : any_write_data;
  assign reload_ack = {any_reload_ack[10] && written, any_reload_ack[9:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (write_valid && write_addr == 4'd5) begin
      written <= 1'b1;
    end
    held_addr <= write_addr;
    held_data <= write_data;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  rtm_powerseq gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .reg_rm_on   (gold_out[0]),
    .reg_rm_good (reg_rm_good),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .status      (gold_status),
    .drained     (drained),
    .ready       (ready),
    .tokens_quiet(tokens_quiet),
    .reload_ack  (reload_ack),
    .iso         (gold_out[1]),
    .part_rst_n  (gold_out[2]),
    .cfg_stop    (gold_out[3]),
    .live        (gold_out[4]),
    .reload_req  (gold_out[5])
  );

  rtm_powerseq_mutant gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .reg_rm_on   (gate_out[0]),
    .reg_rm_good (reg_rm_good),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .status      (gate_status),
    .drained     (drained),
    .ready       (ready),
    .tokens_quiet(tokens_quiet),
    .reload_ack  (reload_ack),
    .iso         (gate_out[1]),
    .part_rst_n  (gate_out[2]),
    .cfg_stop    (gate_out[3]),
    .live        (gate_out[4]),
    .reload_req  (gate_out[5])
  );

  // Toggle the clock in every step of the proof
  always @($global_clock)
    clk <= !clk;

  always_comb
    if (reset_seen)
      assert (gold_out == gate_out && gold_status == gate_status);

endmodule
