// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;
  localparam int Parts = 8;
  localparam realtime CoreHalf = 0.4545ns;
  localparam realtime RingHalf = 2ns;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic reg_rm_good = 1'b0;
  logic [31:0] ref_valid;
  logic [31:0] ref_kind;
  logic [95:0] ref_channel;
  logic [127:0] ref_bank;
  logic [543:0] ref_row;
  logic reg_rm_on;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [8:0] scan_out;

  // Design from an unknown start, every input held at a known value
  rtm_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .act_valid(32'b0),
    .act_channel(96'b0),
    .act_bank(128'b0),
    .act_row(544'b0),
    .dmd_level(1024'b0),
    .ref_valid(ref_valid),
    .ref_kind(ref_kind),
    .ref_channel(ref_channel),
    .ref_bank(ref_bank),
    .ref_row(ref_row),
    .ref_ready(32'hFFFF_FFFF),
    .sens_valid(1'b0),
    .sens_die(3'b0),
    .sens_channel(8'b0),
    .sens_code(8'b0),
    .reg_rm_on(reg_rm_on),
    .reg_rm_good(reg_rm_good),
    .ring_in_valid(1'b0),
    .ring_in_data(8'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  always #(CoreHalf) clk_core = ~clk_core;
  always #(RingHalf) clk_ring = ~clk_ring;

  // Regulator: the rail is good 20 cycles after it is asked for, and off 20 cycles after it is released
  logic [19:0] rail = '0;
  always @(posedge clk_core) begin
    rail <= {rail[18:0], reg_rm_on === 1'b1};
    reg_rm_good <= rail[19];
  end

  // Partition outputs as the clamps receive them
  logic [Parts-1:0][3:0] part_ref_valid;
  logic [Parts-1:0][3:0] part_stat_refuse;
  logic [Parts-1:0] part_tok_req;
  logic [Parts-1:0] part_tok_behind;
  logic [Parts-1:0] part_tok_release;
  logic [Parts-1:0] part_stat_idle;
  logic [Parts-1:0] part_stat_ready;

  `define PART_OUTPUTS(n) \
    assign part_ref_valid[n]   = dut.u_part_``n.ref_valid; \
    assign part_stat_refuse[n] = dut.u_part_``n.stat_refuse; \
    assign part_tok_req[n]     = dut.u_part_``n.tok_req; \
    assign part_tok_behind[n]  = dut.u_part_``n.tok_behind; \
    assign part_tok_release[n] = dut.u_part_``n.tok_release; \
    assign part_stat_idle[n]   = dut.u_part_``n.stat_idle; \
    assign part_stat_ready[n]  = dut.u_part_``n.stat_ready;
  `PART_OUTPUTS(0)
  `PART_OUTPUTS(1)
  `PART_OUTPUTS(2)
  `PART_OUTPUTS(3)
  `PART_OUTPUTS(4)
  `PART_OUTPUTS(5)
  `PART_OUTPUTS(6)
  `PART_OUTPUTS(7)

  int cycles = 3000;
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int unknown_core = 0;
  int unknown_ring = 0;
  int unknown_data = 0;
  int samples = 0;
  int commands = 0;
  int rail_raised = -1;
  int parts_ready = -1;

  // Check the control outputs in every cycle after the resets
  always @(negedge clk_core) begin
    if (core_checked) begin
      samples++;
      if ($isunknown({ref_valid, reg_rm_on, part_ref_valid, part_stat_refuse, part_tok_req, part_tok_behind, part_tok_release,
                      part_stat_idle, part_stat_ready})) begin
        if (unknown_core < 10)
          $display("reset_tb: %t: unknown control output: ref_valid %h reg_rm_on %b ref_valid at the partitions %h tok_req %b tok_behind %b tok_release %b stat_idle %b stat_ready %b stat_refuse %h",
                   $time, ref_valid, reg_rm_on, part_ref_valid, part_tok_req, part_tok_behind, part_tok_release, part_stat_idle,
                   part_stat_ready, part_stat_refuse);
        unknown_core++;
      end
      if (!$isunknown(ref_valid) && ref_valid != 0) begin
        commands += $countones(ref_valid);
        if ($isunknown({ref_kind, ref_channel, ref_bank, ref_row}))
          unknown_data++;
      end
      if (reg_rm_on === 1'b1 && rail_raised < 0)
        rail_raised = samples;
      if (&part_stat_ready === 1'b1 && parts_ready < 0)
        parts_ready = samples;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checked && $isunknown(ring_out_valid)) begin
      if (unknown_ring < 10)
        $display("reset_tb: %t: ring_out_valid unknown", $time);
      unknown_ring++;
    end
  end

  // Hold each reset for its minimum length, then run
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $timeformat(-9, 3, " ns", 0);
    $display("reset_tb: resets held for 16 clk_core and 8 clk_ring cycles from an unknown start");
    fork
      begin
        repeat (16) @(posedge clk_core);
        #0.1ns rst_core_n = 1'b1;
        @(posedge clk_core);
        core_checked = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_ring);
        #0.1ns rst_ring_n = 1'b1;
        @(posedge clk_ring);
        ring_checked = 1'b1;
      end
    join
    $display("reset_tb: both resets released at %t, checking %0d clk_core cycles", $time, cycles);
    repeat (cycles) @(posedge clk_core);
    #1ns;
    $display("reset_tb: %0d clk_core cycles checked, rail requested after %0d, every partition ready after %0d, %0d commands sent",
             samples, rail_raised, parts_ready, commands);
    if (unknown_data)
      $display("reset_tb: note: %0d cycles with a valid command whose fields were unknown", unknown_data);
    if (unknown_core || unknown_ring || samples == 0) begin
      $error("reset_tb: %0d clk_core cycles and %0d clk_ring cycles with an unknown control output",
             unknown_core, unknown_ring);
      $display("RESET FOUR-STATE FAIL");
    end else begin
      $display("RESET FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
