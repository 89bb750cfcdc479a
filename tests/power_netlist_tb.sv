// Power-cycle bench on the final netlists

`timescale 1ns/1ps

module power_netlist_tb;

  rtm_power_tb power ();

  // Flops of the top and the nets behind the partitions' outputs, taken from the netlist
  `include "power_netlist_probes.svh"

  // Follow the forces of the power-cycle bench, which act on the same condition
  bit forcing = 1'b0;
  always @(power.bench.reg_rm_good)
    forcing = power.bench.reg_rm_good !== 1'b1 && power.bench.judge;

  int unsigned judged_cycles = 0;
  int unsigned off_cycles = 0;
  int unsigned forced_cycles = 0;
  int unsigned lost_flop_cycles = 0;
  int unsigned lost_output_cycles = 0;
  int unsigned unforced_cycles = 0;
  int unsigned off_periods = 0;
  int unsigned unknown_when_forced = 0;

  // From a start with every flop at 0, each flop must stay known throughout
  bit all_flops_known;
  initial all_flops_known = $test$plusargs("all_flops_known");

  // A flop or output that has once been known must never be unknown again. Storage that no write has
  // reached yet (FIFO entries, ring data) starts unknown and is left out until it is written, and so is
  // scan_out, which shows the last flop of a chain.
  localparam int Outputs = 32 + 32 + 96 + 128 + 544 + 9;
  bit [ALWAYS_ON_FLOP_COUNT-1:0] flop_known = '0;
  bit [ALWAYS_ON_FLOP_COUNT-1:0] flop_known_now;
  bit [Outputs-1:0] output_known = '0;
  bit [Outputs-1:0] output_known_now;
  logic [Outputs-1:0] outputs;

  assign outputs = {power.bench.ref_valid, power.bench.ref_kind, power.bench.ref_channel, power.bench.ref_bank,
                    power.bench.ref_row, power.bench.scan_out};

  // Report the first flops of one cycle that were known before
  function automatic void report_flops(bit [ALWAYS_ON_FLOP_COUNT-1:0] lost, string when);
    int shown;
    shown = 0;
    for (int i = 0; i < ALWAYS_ON_FLOP_COUNT && shown < 4; i++)
      if (lost[i]) begin
        $display("power_netlist: %s: %s went unknown", when, always_on_flop_names[i]);
        shown++;
      end
  endfunction

  always @(negedge power.bench.reg_rm_good)
    if (power.bench.judge)
      off_periods++;

  // Check every always-on flop and every top output once reset has acted
  // A bit that is unknown turns the 2-state copy of the complement of (x ^ x) to 0.
  always @(negedge power.bench.clk_core)
    if (power.bench.judge) begin
      judged_cycles++;
      flop_known_now = ~(always_on_flop_probe ^ always_on_flop_probe);
      output_known_now = ~(outputs ^ outputs);
      if (power.bench.reg_rm_good !== 1'b1)
        off_cycles++;
      if (forcing && $countbits(always_on_flop_probe, 1'bx, 1'bz) > unknown_when_forced)
        unknown_when_forced = $countbits(always_on_flop_probe, 1'bx, 1'bz);
      if ((flop_known & ~flop_known_now) != '0) begin
        if (lost_flop_cycles < 4)
          report_flops(flop_known & ~flop_known_now, power.bench.reg_rm_good === 1'b1 ? "rail on" : "rail off");
        lost_flop_cycles++;
        power.bench.fail($sformatf("%0d always-on flops went unknown", $countones(flop_known & ~flop_known_now)));
      end
      if ((output_known & ~output_known_now) != '0) begin
        lost_output_cycles++;
        power.bench.fail($sformatf("%0d top output bits went unknown", $countones(output_known & ~output_known_now)));
      end
      flop_known |= flop_known_now;
      output_known |= output_known_now;

      // See that the forces reach the top's side of every partition output
      if (forcing) begin
        forced_cycles++;
        if ($countbits(part_output_probe, 1'b0, 1'b1) != 0) begin
          if (unforced_cycles < 4)
            for (int i = 0; i < PART_OUTPUT_COUNT; i++)
              if (!$isunknown(part_output_probe[i])) begin
                $display("power_netlist: %s is %b while forced unknown", part_output_names[i], part_output_probe[i]);
                break;
              end
          unforced_cycles++;
          power.bench.fail("a partition output is known while forced unknown");
        end
      end
    end

  // Require that the rail went off with the forces on
  final begin
    $display("power_netlist: %0d cycles judged, %0d off periods, %0d cycles with the rail off, %0d with the partition outputs forced",
             judged_cycles, off_periods, off_cycles, forced_cycles);
    $display("power_netlist: %0d flops watched, %0d known at some time, %0d never written, at most %0d unknown while forced",
             ALWAYS_ON_FLOP_COUNT, $countones(flop_known), ALWAYS_ON_FLOP_COUNT - $countones(flop_known), unknown_when_forced);
    $display("power_netlist: %0d partition output nets watched, %0d cycles with a flop gone unknown, %0d with a top output gone unknown, %0d with a forced output known",
             PART_OUTPUT_COUNT, lost_flop_cycles, lost_output_cycles, unforced_cycles);
    if (all_flops_known && ($countones(flop_known) != ALWAYS_ON_FLOP_COUNT || unknown_when_forced != 0))
      $display("power_netlist: %0d flops were unknown with every flop started at 0",
               ALWAYS_ON_FLOP_COUNT - $countones(flop_known) + unknown_when_forced);
    if (off_periods == 0 || forced_cycles == 0 || lost_flop_cycles != 0 || lost_output_cycles != 0 ||
        unforced_cycles != 0 || (all_flops_known && ($countones(flop_known) != ALWAYS_ON_FLOP_COUNT ||
        unknown_when_forced != 0)))
      $display("POWER NETLIST FAIL");
    else
      $display("POWER NETLIST PASS");
  end

endmodule
