// Reset value of therm_read with each scheduler on its own thermal map

// The scheduler reads the thermal map during reset in the mutant. Each copy
// of the scheduler drives its own thermal map and takes that map's read data,
// as in the partition, so the mutated scheduler sees whatever its map returns
// after the extra read. The scheduler and the map share one reset, as the
// partition's two reset registers load the same bit. Every other input is
// free and shared by both copies.
// The scheduler's command ports and token client, which hold the clock gates,
// are cut with the refresh-state macro as in therm_read. The ports' busy
// flags and the macro's read data are free inputs shared by both copies, and
// every signal that the scheduler gives the ports and the macro must agree.
// The thermal macro's contents are cut too. The addressed word is one free
// input for both maps, which stands for any contents while both maps take
// the same writes and read the same address, and the miter checks both. The
// macro keeps its read register, which the mutant loads. Both copies start
// from zeros.
module mutant_proof_therm_read_whole (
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
  input logic [3:0]   q_valid,
  input logic [11:0]  q_channel,
  input logic [15:0]  q_bank,
  input logic [67:0]  q_row,
  input logic [3:0]   ref_accept,
  input logic         tok_grant,
  input logic [63:0]  ram_read_data,
  input logic [3:0]   periodic_busy,
  input logic [63:0]  stored_word,
  input logic         temp_valid,
  input logic [4:0]   temp_channel,
  input logic [2:0]   temp_die,
  input logic [7:0]   temp_code
);

  logic         clk;
  logic         reset_before;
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
  logic [63:0]  gold_therm_data;
  logic         gold_therm_ready;
  logic         gold_write_enable;
  logic [4:0]   gold_write_channel;
  logic [7:0]   gold_write_code;
  logic [7:0]   gold_write_bytes;
  logic [63:0]  gold_macro_data;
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
  logic [63:0]  gate_therm_data;
  logic         gate_therm_ready;
  logic         gate_write_enable;
  logic [4:0]   gate_write_channel;
  logic [7:0]   gate_write_code;
  logic [7:0]   gate_write_bytes;
  logic [63:0]  gate_macro_data;

  rtm_sched gold_sched (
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
    .q_valid        (q_valid),
    .q_channel      (q_channel),
    .q_bank         (q_bank),
    .q_row          (q_row),
    .ref_accept     (ref_accept),
    .tok_grant      (tok_grant),
    .therm_data     (gold_therm_data),
    .therm_ready    (gold_therm_ready),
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

  rtm_thermal gold_thermal (
    .clk            (clk),
    .rst_n          (rst_n),
    .temp_valid     (temp_valid),
    .temp_channel   (temp_channel),
    .temp_die       (temp_die),
    .temp_code      (temp_code),
    .read_enable    (gold_therm_read),
    .read_channel   (gold_therm_channel),
    .read_data      (gold_therm_data),
    .ready          (gold_therm_ready),
    .write_enable   (gold_write_enable),
    .write_channel  (gold_write_channel),
    .write_code     (gold_write_code),
    .write_bytes    (gold_write_bytes),
    .macro_data     (gold_macro_data),
    .\u_map.u_macro.stored (stored_word)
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
    .q_valid        (q_valid),
    .q_channel      (q_channel),
    .q_bank         (q_bank),
    .q_row          (q_row),
    .ref_accept     (ref_accept),
    .tok_grant      (tok_grant),
    .therm_data     (gate_therm_data),
    .therm_ready    (gate_therm_ready),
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

  rtm_thermal gate_thermal (
    .clk            (clk),
    .rst_n          (rst_n),
    .temp_valid     (temp_valid),
    .temp_channel   (temp_channel),
    .temp_die       (temp_die),
    .temp_code      (temp_code),
    .read_enable    (gate_therm_read),
    .read_channel   (gate_therm_channel),
    .read_data      (gate_therm_data),
    .ready          (gate_therm_ready),
    .write_enable   (gate_write_enable),
    .write_channel  (gate_write_channel),
    .write_code     (gate_write_code),
    .write_bytes    (gate_write_bytes),
    .macro_data     (gate_macro_data),
    .\u_map.u_macro.stored (stored_word)
  );

  always_ff @(posedge clk)
    reset_before <= !rst_n;

  // Toggle the clock in every step of the proof
  always @($global_clock)
    clk <= !clk;

  always_comb begin
    assert (gold_clear_valid == gate_clear_valid);
    assert (gold_clear_channel == gate_clear_channel);
    assert (gold_clear_bank == gate_clear_bank);
    assert (gold_ready == gate_ready);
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
    assert (gold_therm_ready == gate_therm_ready);
    assert (gold_write_enable == gate_write_enable);
    assert (gold_write_channel == gate_write_channel);
    assert (gold_write_code == gate_write_code);
    assert (gold_write_bytes == gate_write_bytes);
  end

  // Lemmas that make the proof inductive: the two reads differ only after a
  // reset cycle, a visit reads in both copies, and the word that a visit's
  // decision uses agrees
  always_comb begin
    if (!reset_before)
      assert (gold_therm_read == gate_therm_read);
    if (gold_visit_read)
      assert (gold_therm_read && gate_therm_read);
    if (gold_visit_decide)
      assert (gold_macro_data == gate_macro_data);
  end

  // The mutant's map gives the data that the visit uses
  always_comb
    if (gold_visit_decide)
      assert (gate_therm_data == gold_therm_data);

endmodule
