// Use of the thermal map's data by the scheduler with the therm_read mutant

// Two copies of the mutated scheduler share every input but the thermal
// map's read data, which agrees only in the cycles in which a visit's
// decision uses it and is free in the others. Every output must agree, so
// the scheduler reads the data in no other cycle. The command ports, the
// token client and the refresh-state macro are cut as in therm_read. Both
// copies start from zeros.
module mutant_proof_therm_read_use (
  input logic         rst_n,
  input logic         test_mode,
  input logic [15:0]  ref_interval,
  input logic [3:0]   demand_level,
  input logic [3:0]   credit_limit,
  input logic [11:0]  refresh_time,
  input logic [7:0]   temp_warm,
  input logic [7:0]   temp_hot,
  input logic [3:0]   row_step,
  input logic         stop,
  input logic [127:0] dmd_level,
  input logic         therm_ready,
  input logic [3:0]   q_valid,
  input logic [11:0]  q_channel,
  input logic [15:0]  q_bank,
  input logic [67:0]  q_row,
  input logic [3:0]   ref_accept,
  input logic         tok_grant,
  input logic [63:0]  ram_read_data,
  input logic [3:0]   periodic_busy,
  input logic [63:0]  therm_data,
  input logic [63:0]  other_therm_data
);

  logic         clk;
  logic [63:0]  used_therm_data;
  logic [3:0]   gold_clear_valid;
  logic [2:0]   gold_clear_channel;
  logic [3:0]   gold_clear_bank;
  logic         gold_ready;
  logic         gold_therm_read;
  logic [4:0]   gold_therm_channel;
  logic         gold_ram_enable;
  logic         gold_ram_write;
  logic [7:0]   gold_ram_address;
  logic [63:0]  gold_ram_write_data;
  logic [3:0]   gold_fill_valid;
  logic         gold_urgent;
  logic         gold_payback;
  logic [4:0]   gold_visit_channel;
  logic [3:0]   gold_visit_bank;
  logic [16:0]  gold_row_pointer;
  logic [17:0]  gold_first_sum;
  logic [31:0]  gold_due;
  logic         gold_visit_read;
  logic         gold_visit_decide;
  logic [3:0]   gate_clear_valid;
  logic [2:0]   gate_clear_channel;
  logic [3:0]   gate_clear_bank;
  logic         gate_ready;
  logic         gate_therm_read;
  logic [4:0]   gate_therm_channel;
  logic         gate_ram_enable;
  logic         gate_ram_write;
  logic [7:0]   gate_ram_address;
  logic [63:0]  gate_ram_write_data;
  logic [3:0]   gate_fill_valid;
  logic         gate_urgent;
  logic         gate_payback;
  logic [4:0]   gate_visit_channel;
  logic [3:0]   gate_visit_bank;
  logic [16:0]  gate_row_pointer;
  logic [17:0]  gate_first_sum;
  logic [31:0]  gate_due;
  logic         gate_visit_read;
  logic         gate_visit_decide;

  assign used_therm_data = gold_visit_decide ? therm_data : other_therm_data;

  rtm_sched_mutant gold_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .ref_interval   (ref_interval),
    .demand_level   (demand_level),
    .credit_limit   (credit_limit),
    .refresh_time   (refresh_time),
    .temp_warm      (temp_warm),
    .temp_hot       (temp_hot),
    .row_step       (row_step),
    .stop           (stop),
    .dmd_level      (dmd_level),
    .therm_ready    (therm_ready),
    .q_valid        (q_valid),
    .q_channel      (q_channel),
    .q_bank         (q_bank),
    .q_row          (q_row),
    .ref_accept     (ref_accept),
    .tok_grant      (tok_grant),
    .therm_data     (therm_data),
    .ram_read_data_i(ram_read_data),
    .periodic_busy_i(periodic_busy),
    .clear_valid    (gold_clear_valid),
    .clear_channel  (gold_clear_channel),
    .clear_bank     (gold_clear_bank),
    .ready          (gold_ready),
    .therm_read     (gold_therm_read),
    .therm_channel  (gold_therm_channel),
    .ram_enable     (gold_ram_enable),
    .ram_write      (gold_ram_write),
    .ram_address    (gold_ram_address),
    .ram_write_data (gold_ram_write_data),
    .fill_valid     (gold_fill_valid),
    .urgent         (gold_urgent),
    .payback        (gold_payback),
    .visit_channel  (gold_visit_channel),
    .visit_bank     (gold_visit_bank),
    .row_pointer    (gold_row_pointer),
    .first_sum      (gold_first_sum),
    .due            (gold_due),
    .visit_read     (gold_visit_read),
    .visit_decide   (gold_visit_decide)
  );

  rtm_sched_mutant gate_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .ref_interval   (ref_interval),
    .demand_level   (demand_level),
    .credit_limit   (credit_limit),
    .refresh_time   (refresh_time),
    .temp_warm      (temp_warm),
    .temp_hot       (temp_hot),
    .row_step       (row_step),
    .stop           (stop),
    .dmd_level      (dmd_level),
    .therm_ready    (therm_ready),
    .q_valid        (q_valid),
    .q_channel      (q_channel),
    .q_bank         (q_bank),
    .q_row          (q_row),
    .ref_accept     (ref_accept),
    .tok_grant      (tok_grant),
    .therm_data     (used_therm_data),
    .ram_read_data_i(ram_read_data),
    .periodic_busy_i(periodic_busy),
    .clear_valid    (gate_clear_valid),
    .clear_channel  (gate_clear_channel),
    .clear_bank     (gate_clear_bank),
    .ready          (gate_ready),
    .therm_read     (gate_therm_read),
    .therm_channel  (gate_therm_channel),
    .ram_enable     (gate_ram_enable),
    .ram_write      (gate_ram_write),
    .ram_address    (gate_ram_address),
    .ram_write_data (gate_ram_write_data),
    .fill_valid     (gate_fill_valid),
    .urgent         (gate_urgent),
    .payback        (gate_payback),
    .visit_channel  (gate_visit_channel),
    .visit_bank     (gate_visit_bank),
    .row_pointer    (gate_row_pointer),
    .first_sum      (gate_first_sum),
    .due            (gate_due),
    .visit_read     (gate_visit_read),
    .visit_decide   (gate_visit_decide)
  );

  // Toggle the clock in every step of the proof
  always @($global_clock)
    clk <= !clk;

  always_comb begin
    assert (gold_clear_valid == gate_clear_valid);
    assert (gold_clear_channel == gate_clear_channel);
    assert (gold_clear_bank == gate_clear_bank);
    assert (gold_ready == gate_ready);
    assert (gold_therm_read == gate_therm_read);
    assert (gold_therm_channel == gate_therm_channel);
    assert (gold_ram_enable == gate_ram_enable);
    assert (gold_ram_write == gate_ram_write);
    assert (gold_ram_address == gate_ram_address);
    assert (gold_ram_write_data == gate_ram_write_data);
    assert (gold_fill_valid == gate_fill_valid);
    assert (gold_urgent == gate_urgent);
    assert (gold_payback == gate_payback);
    assert (gold_visit_channel == gate_visit_channel);
    assert (gold_visit_bank == gate_visit_bank);
    assert (gold_row_pointer == gate_row_pointer);
    assert (gold_first_sum == gate_first_sum);
    assert (gold_due == gate_due);
    assert (gold_visit_read == gate_visit_read);
    assert (gold_visit_decide == gate_visit_decide);
  end

endmodule
