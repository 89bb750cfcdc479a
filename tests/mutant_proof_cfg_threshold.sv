// THRESHOLD written without its strobe against the configuration and a lane

// In the mutant the partition's THRESHOLD follows cfg_data whenever cfg_addr
// is 0. Both copies of the configuration registers feed a lane of their own,
// which stands for each of the four, and share every input. The lane's
// tracker macros are cut: their registered read data is one free input for
// both copies, which stands for any contents, and their read and write pins
// must agree whenever they are enabled. The lane's mitigation queue is cut
// the same way: its room signals are free inputs shared by both copies, and
// its insert pins must agree, so the queue's outputs, which follow from its
// pins alone, agree too. Both copies start from zeros.
//
// Two assumptions come from the top, which drives the partition's pins and
// is not part of this proof, and are kept below as logic on the free inputs.
// Once THRESHOLD has been written after a reset, the ring station changes
// cfg_addr and cfg_data only with the strobe, and no activation reaches the
// partition before that write, because the power sequencer replays every
// register before the partition goes live. A partition whose pins broke
// either rule would show the mutant. Configuration inputs are taken here as
// the partition's input registers present them.
module mutant_proof_cfg_threshold (
  input logic         rst_n,
  input logic         test_mode,
  input logic         cfg_valid,
  input logic [2:0]   any_cfg_addr,
  input logic [15:0]  any_cfg_data,
  input logic         any_act_valid,
  input logic [2:0]   act_channel,
  input logic [3:0]   act_bank,
  input logic [16:0]  act_row,
  input logic         clear_valid,
  input logic [2:0]   clear_channel,
  input logic [3:0]   clear_bank,
  input logic         q_pop,
  input logic [127:0] macro_data,
  input logic         room_one,
  input logic         room_two
);

  logic clk;

  logic [14:0]  gold_threshold;
  logic [15:0]  gold_ref_interval;
  logic [3:0]   gold_demand_level;
  logic [3:0]   gold_credit_limit;
  logic [11:0]  gold_refresh_time;
  logic [7:0]   gold_temp_warm;
  logic [7:0]   gold_temp_hot;
  logic [3:0]   gold_row_step;
  logic         gold_refuse;
  logic         gold_ready;
  logic         gold_in_valid;
  logic [6:0]   gold_in_address;
  logic         gold_write_enable;
  logic [6:0]   gold_write_address;
  logic [127:0] gold_write_data;
  logic         gold_upd_reserved;
  logic [6:0]   gold_upd_address;
  logic [16:0]  gold_upd_row;
  logic [14:0]  gold_threshold_q;
  logic [14:0]  gold_threshold_less;
  logic         gold_threshold_zero;
  logic [127:0] gold_upd_q;
  logic [127:0] gold_wr_q;
  logic [127:0] gold_rd_q;
  logic         gold_ra_valid;
  logic         gold_cm_valid;
  logic         gold_upd_valid;
  logic         gold_cm_bypass;

  logic [14:0]  gate_threshold;
  logic [15:0]  gate_ref_interval;
  logic [3:0]   gate_demand_level;
  logic [3:0]   gate_credit_limit;
  logic [11:0]  gate_refresh_time;
  logic [7:0]   gate_temp_warm;
  logic [7:0]   gate_temp_hot;
  logic [3:0]   gate_row_step;
  logic         gate_refuse;
  logic         gate_ready;
  logic         gate_in_valid;
  logic [6:0]   gate_in_address;
  logic         gate_write_enable;
  logic [6:0]   gate_write_address;
  logic [127:0] gate_write_data;
  logic         gate_upd_reserved;
  logic [6:0]   gate_upd_address;
  logic [16:0]  gate_upd_row;
  logic [14:0]  gate_threshold_q;
  logic [14:0]  gate_threshold_less;
  logic         gate_threshold_zero;
  logic [127:0] gate_upd_q;
  logic [127:0] gate_wr_q;
  logic [127:0] gate_rd_q;
  logic         gate_ra_valid;
  logic         gate_cm_valid;
  logic         gate_upd_valid;
  logic         gate_cm_bypass;

  logic         written;
  logic [4:0]   written_since;
  logic         wrote_upd_q;
  logic [2:0]   held_addr;
  logic [15:0]  held_data;
  logic [2:0]   cfg_addr;
  logic [15:0]  cfg_data;
  logic         act_valid;

  rtm_cfg gold_cfg (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .threshold     (gold_threshold),
    .ref_interval  (gold_ref_interval),
    .demand_level  (gold_demand_level),
    .credit_limit  (gold_credit_limit),
    .refresh_time  (gold_refresh_time),
    .temp_warm     (gold_temp_warm),
    .temp_hot      (gold_temp_hot),
    .row_step      (gold_row_step)
  );

  rtm_lane gold_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .act_valid     (act_valid),
    .act_channel   (act_channel),
    .act_bank      (act_bank),
    .act_row       (act_row),
    .threshold     (gold_threshold),
    .clear_valid   (clear_valid),
    .clear_channel (clear_channel),
    .clear_bank    (clear_bank),
    .q_pop         (q_pop),
    .macro_data_i  (macro_data),
    .room_one_i    (room_one),
    .room_two_i    (room_two),
    .upd_reserved  (gold_upd_reserved),
    .upd_address   (gold_upd_address),
    .upd_row       (gold_upd_row),
    .threshold_q   (gold_threshold_q),
    .threshold_less(gold_threshold_less),
    .threshold_zero(gold_threshold_zero),
    .upd_q         (gold_upd_q),
    .wr_q          (gold_wr_q),
    .rd_q          (gold_rd_q),
    .ra_valid      (gold_ra_valid),
    .cm_valid      (gold_cm_valid),
    .upd_valid     (gold_upd_valid),
    .cm_bypass     (gold_cm_bypass),
    .refuse        (gold_refuse),
    .ready         (gold_ready),
    .in_valid      (gold_in_valid),
    .in_address    (gold_in_address),
    .write_enable  (gold_write_enable),
    .write_address (gold_write_address),
    .write_data    (gold_write_data)
  );

  rtm_cfg_mutant gate_cfg (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .threshold     (gate_threshold),
    .ref_interval  (gate_ref_interval),
    .demand_level  (gate_demand_level),
    .credit_limit  (gate_credit_limit),
    .refresh_time  (gate_refresh_time),
    .temp_warm     (gate_temp_warm),
    .temp_hot      (gate_temp_hot),
    .row_step      (gate_row_step)
  );

  rtm_lane gate_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .act_valid     (act_valid),
    .act_channel   (act_channel),
    .act_bank      (act_bank),
    .act_row       (act_row),
    .threshold     (gate_threshold),
    .clear_valid   (clear_valid),
    .clear_channel (clear_channel),
    .clear_bank    (clear_bank),
    .q_pop         (q_pop),
    .macro_data_i  (macro_data),
    .room_one_i    (room_one),
    .room_two_i    (room_two),
    .upd_reserved  (gate_upd_reserved),
    .upd_address   (gate_upd_address),
    .upd_row       (gate_upd_row),
    .threshold_q   (gate_threshold_q),
    .threshold_less(gate_threshold_less),
    .threshold_zero(gate_threshold_zero),
    .upd_q         (gate_upd_q),
    .wr_q          (gate_wr_q),
    .rd_q          (gate_rd_q),
    .ra_valid      (gate_ra_valid),
    .cm_valid      (gate_cm_valid),
    .upd_valid     (gate_upd_valid),
    .cm_bypass     (gate_cm_bypass),
    .refuse        (gate_refuse),
    .ready         (gate_ready),
    .in_valid      (gate_in_valid),
    .in_address    (gate_in_address),
    .write_enable  (gate_write_enable),
    .write_address (gate_write_address),
    .write_data    (gate_write_data)
  );

  // Keep the top's rules as logic: once THRESHOLD has been written after a
  // reset, address and data change only with the strobe, and activations
  // reach the lane only after that write
  assign cfg_addr  = (written && !cfg_valid) ? held_addr : any_cfg_addr;
  assign cfg_data  = (written && !cfg_valid) ? held_data : any_cfg_data;
  assign act_valid = any_act_valid && written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (cfg_valid && cfg_addr == 3'd0) begin
      written <= 1'b1;
    end
    held_addr <= cfg_addr;
    held_data <= cfg_data;
  end

  // Count the cycles since that write, up to 4, and note an update written
  // into wr_q
  always_ff @(posedge clk) begin
    if (!rst_n || !written) begin
      written_since <= '0;
    end else if (written_since != 5'd4) begin
      written_since <= written_since + 5'd1;
    end
    wrote_upd_q <= gold_upd_valid;
  end

  // Toggle the clock in every step of the proof
  always @($global_clock)
    clk <= !clk;

  always_comb begin
    assert (gold_ref_interval == gate_ref_interval);
    assert (gold_demand_level == gate_demand_level);
    assert (gold_credit_limit == gate_credit_limit);
    assert (gold_refresh_time == gate_refresh_time);
    assert (gold_temp_warm == gate_temp_warm);
    assert (gold_temp_hot == gate_temp_hot);
    assert (gold_row_step == gate_row_step);
    if (written)
      assert (gold_threshold == gate_threshold);
    assert (gold_upd_reserved == gate_upd_reserved);
    if (gold_upd_reserved)
      assert (gold_upd_address == gate_upd_address && gold_upd_row == gate_upd_row);
    assert (gold_refuse == gate_refuse);
    assert (gold_ready == gate_ready);
    assert (gold_in_valid == gate_in_valid);
    assert (gold_write_enable == gate_write_enable);
    if (gold_in_valid)
      assert (gold_in_address == gate_in_address);
    if (gold_write_enable)
      assert (gold_write_address == gate_write_address && gold_write_data == gate_write_data);
  end

  // Lemmas that make the proof inductive: an activation enters the lane only
  // after THRESHOLD is written, every stage that it reaches then works on
  // equal values, and the lane's own copies of THRESHOLD agree a cycle after
  // the write
  always_comb begin
    assert (gold_ra_valid == gate_ra_valid && gold_cm_valid == gate_cm_valid &&
            gold_upd_valid == gate_upd_valid && gold_cm_bypass == gate_cm_bypass);
    if (gold_in_valid)
      assert (written_since >= 5'd1);
    if (gold_ra_valid)
      assert (written_since >= 5'd2);
    if (gold_cm_valid)
      assert (written_since >= 5'd3 && gold_rd_q == gate_rd_q);
    if (gold_upd_valid)
      assert (written_since >= 5'd4 && gold_upd_q == gate_upd_q);
    if (gold_cm_valid && gold_cm_bypass)
      assert (gold_upd_valid);
    if (wrote_upd_q)
      assert (gold_wr_q == gate_wr_q);
    if (written_since >= 5'd1)
      assert (gold_threshold_q == gate_threshold_q && gold_threshold_less == gate_threshold_less &&
              gold_threshold_zero == gate_threshold_zero);
  end

endmodule
