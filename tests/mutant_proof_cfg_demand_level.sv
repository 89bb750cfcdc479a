// DEMAND_LEVEL written without its strobe against the configuration and the scheduler

// In the mutant the partition's DEMAND_LEVEL follows cfg_data whenever
// cfg_addr is 2. Both copies of the configuration registers feed a
// scheduler of their own and share every other input, the thermal map's read
// data among them, since both schedulers read the same word.
// The scheduler's command ports and token client, which hold the clock gates,
// are cut with the refresh-state macro. The ports' busy flags and the macro's
// read data are free inputs shared by both copies, which stand for any state
// of what was cut, and every signal that the scheduler gives the ports and
// the macro must agree, so the cut parts, the same in both copies, see the
// same inputs and give the same outputs.
// Both copies start from zeros.
//
// Two rules of the top are kept as logic on the free inputs, and a
// partition whose pins broke either would show the mutant. Once
// DEMAND_LEVEL has been written after a reset, the ring station changes
// cfg_addr and cfg_data only with the strobe, and cfg_stop stays high until
// that write, because the power sequencer replays every register before it
// lowers cfg_stop. Configuration inputs are taken here as the partition's
// input registers present them.
module mutant_proof_cfg_demand_level (
  input logic         rst_n,
  input logic         test_mode,
  input logic         cfg_valid,
  input logic [2:0]   any_cfg_addr,
  input logic [15:0]  any_cfg_data,
  input logic         any_stop,
  input logic [127:0] dmd_level,
  input logic [63:0]  therm_data,
  input logic         therm_ready,
  input logic [3:0]   q_valid,
  input logic [11:0]  q_channel,
  input logic [15:0]  q_bank,
  input logic [67:0]  q_row,
  input logic [3:0]   ref_accept,
  input logic         tok_grant,
  input logic [63:0]  ram_read_data,
  input logic [3:0]   periodic_busy
);

  logic         clk;
  logic         written;
  logic [2:0]   held_addr;
  logic [15:0]  held_data;
  logic [2:0]   cfg_addr;
  logic [15:0]  cfg_data;
  logic         stop;
  logic [14:0]  gold_threshold;
  logic [15:0]  gold_ref_interval;
  logic [3:0]   gold_demand_level;
  logic [3:0]   gold_credit_limit;
  logic [11:0]  gold_refresh_time;
  logic [7:0]   gold_temp_warm;
  logic [7:0]   gold_temp_hot;
  logic [3:0]   gold_row_step;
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
  logic [14:0]  gate_threshold;
  logic [15:0]  gate_ref_interval;
  logic [3:0]   gate_demand_level;
  logic [3:0]   gate_credit_limit;
  logic [11:0]  gate_refresh_time;
  logic [7:0]   gate_temp_warm;
  logic [7:0]   gate_temp_hot;
  logic [3:0]   gate_row_step;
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

  // Keep the top's rules as logic
  assign cfg_addr = (written && !cfg_valid) ? held_addr : any_cfg_addr;
  assign cfg_data = (written && !cfg_valid) ? held_data : any_cfg_data;
  assign stop     = any_stop || !written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (cfg_valid && cfg_addr == 3'd2) begin
      written <= 1'b1;
    end
    held_addr <= cfg_addr;
    held_data <= cfg_data;
  end

  rtm_cfg gold_cfg (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .threshold      (gold_threshold),
    .ref_interval   (gold_ref_interval),
    .demand_level   (gold_demand_level),
    .credit_limit   (gold_credit_limit),
    .refresh_time   (gold_refresh_time),
    .temp_warm      (gold_temp_warm),
    .temp_hot       (gold_temp_hot),
    .row_step       (gold_row_step)
  );

  rtm_sched gold_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .ref_interval   (gold_ref_interval),
    .demand_level   (gold_demand_level),
    .credit_limit   (gold_credit_limit),
    .refresh_time   (gold_refresh_time),
    .temp_warm      (gold_temp_warm),
    .temp_hot       (gold_temp_hot),
    .row_step       (gold_row_step),
    .stop           (stop),
    .dmd_level      (dmd_level),
    .therm_data     (therm_data),
    .therm_ready    (therm_ready),
    .q_valid        (q_valid),
    .q_channel      (q_channel),
    .q_bank         (q_bank),
    .q_row          (q_row),
    .ref_accept     (ref_accept),
    .tok_grant      (tok_grant),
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

  rtm_cfg_mutant gate_cfg (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .threshold      (gate_threshold),
    .ref_interval   (gate_ref_interval),
    .demand_level   (gate_demand_level),
    .credit_limit   (gate_credit_limit),
    .refresh_time   (gate_refresh_time),
    .temp_warm      (gate_temp_warm),
    .temp_hot       (gate_temp_hot),
    .row_step       (gate_row_step)
  );

  rtm_sched gate_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .ref_interval   (gate_ref_interval),
    .demand_level   (gate_demand_level),
    .credit_limit   (gate_credit_limit),
    .refresh_time   (gate_refresh_time),
    .temp_warm      (gate_temp_warm),
    .temp_hot       (gate_temp_hot),
    .row_step       (gate_row_step),
    .stop           (stop),
    .dmd_level      (dmd_level),
    .therm_data     (therm_data),
    .therm_ready    (therm_ready),
    .q_valid        (q_valid),
    .q_channel      (q_channel),
    .q_bank         (q_bank),
    .q_row          (q_row),
    .ref_accept     (ref_accept),
    .tok_grant      (tok_grant),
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
    assert (gold_threshold == gate_threshold);
    assert (gold_ref_interval == gate_ref_interval);
    assert (gold_credit_limit == gate_credit_limit);
    assert (gold_refresh_time == gate_refresh_time);
    assert (gold_temp_warm == gate_temp_warm);
    assert (gold_temp_hot == gate_temp_hot);
    assert (gold_row_step == gate_row_step);
    if (written)
      assert (gold_demand_level == gate_demand_level);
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

  // Lemma that makes the proof inductive: a visit reads its demand only
  // after the write
  always_comb
    if (gold_visit_read)
      assert (written);

endmodule
