// Power-cycle bench on the final netlists

`timescale 1ns/1ps

module power_netlist_tb;

  rtm_power_tb power ();

  // Flops of the top and the nets behind the partitions' outputs, taken from the netlist
  `include "power_netlist_probes.svh"

  // Last flop of each top chain, which its scan_out shows
  `include "power_netlist_chains.svh"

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

  // The lost-rail step must have run in power_timeout
  bit lost_rail_run;
  initial lost_rail_run = $test$plusargs("test=power_timeout");

  // A flop or output that has once been known must never be unknown again. Storage that no write has
  // reached yet (FIFO entries, ring data) starts unknown and is left out until it is written, and so is
  // scan_out, which shows the last flop of a chain.
  localparam int Outputs = 32 + 32 + 96 + 128 + 544 + 9;
  bit [ALWAYS_ON_FLOP_COUNT-1:0] flop_known = '0;
  bit [ALWAYS_ON_FLOP_COUNT-1:0] flop_known_now;
  bit [Outputs-1:0] output_known = '0;
  bit [Outputs-1:0] output_known_now;
  bit [Outputs-1:0] output_allowed;
  bit [ALWAYS_ON_FLOP_COUNT-1:0] flop_allowed;
  int scan_last_flop [9];
  logic [Outputs-1:0] outputs;

  assign outputs = {power.bench.ref_valid, power.bench.ref_kind, power.bench.ref_channel, power.bench.ref_bank,
                    power.bench.ref_row, power.bench.scan_out};

  // Report flops by register, with the cell suffix and the last bit index taken off their names
  function automatic void report_registers(bit [ALWAYS_ON_FLOP_COUNT-1:0] lost, string when);
    int unsigned bits [string];
    string name;
    int cut;
    for (int i = 0; i < ALWAYS_ON_FLOP_COUNT; i++)
      if (lost[i]) begin
        name = always_on_flop_names[i];
        cut = name.len();
        for (int c = 0; c < name.len(); c++)
          if (name[c] == "$") begin
            cut = c;
            break;
          end
        if (cut > 0 && name[cut-1] == "]")
          for (int c = cut - 1; c >= 0; c--)
            if (name[c] == "[") begin
              cut = c;
              break;
            end
        name = name.substr(0, cut - 1);
        bits[name]++;
      end
    foreach (bits[register])
      $display("power_netlist: %s: %s, %0d bits unknown", when, register, bits[register]);
  endfunction

  // Map the ports that may be unknown to the bits of outputs
  function automatic bit [Outputs-1:0] port_bits(bit [31:0] ports);
    bit [95:0] channel;
    bit [127:0] bank;
    bit [543:0] row;
    for (int g = 0; g < 32; g++) begin
      channel[3*g +: 3] = {3{ports[g]}};
      bank[4*g +: 4] = {4{ports[g]}};
      row[17*g +: 17] = {17{ports[g]}};
    end
    return {ports, ports, channel, bank, row, 9'b0};
  endfunction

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

  // In the lost rail of power_timeout, flops and ports may be unknown until the flush, and every flop known
  // before the rail fell must be known again after it. The windows close at the first edge of the last
  // port's partition reset, and the flush runs with that reset for 8 cycles more. The allocator's flush
  // starts a stage before the last ports', so every flush has ended 10 cycles after the windows close.
  // The stations' status snapshots may keep a value taken before the flush until the next snapshot reaches
  // the ring side, so their flops are allowed unknown from the first cycle after the flush until 16 clk_ring
  // cycles later.
  localparam int FlushCycles = 10;
  localparam int SnapshotRingCycles = 16;
  bit lost_rail_open = 1'b0;
  int unsigned flush_left = 0;
  int unsigned snapshots_from = 0;
  bit [ALWAYS_ON_FLOP_COUNT-1:0] snapshot_flops;
  bit [ALWAYS_ON_FLOP_COUNT-1:0] lost_now;

  function automatic bit contains(string name, string part);
    for (int c = 0; c + part.len() <= name.len(); c++)
      if (name.substr(c, c + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    snapshot_flops = '0;
    for (int i = 0; i < ALWAYS_ON_FLOP_COUNT; i++)
      snapshot_flops[i] = contains(always_on_flop_names[i], "station") &&
                          (contains(always_on_flop_names[i], "status_q") ||
                           contains(always_on_flop_names[i], "snap_data_q"));
    $display("power_netlist: %0d flops of status snapshots", $countones(snapshot_flops));

    // Find each chain's last flop among the watched flops
    if (SCAN_CHAIN_COUNT != 9)
      $fatal(1, "power_netlist: %0d top chains listed, scan_out has 9 bits", SCAN_CHAIN_COUNT);
    foreach (scan_last_flop[k]) begin
      scan_last_flop[k] = -1;
      for (int i = 0; i < ALWAYS_ON_FLOP_COUNT; i++)
        if (always_on_flop_names[i] == scan_last_flop_names[k])
          scan_last_flop[k] = i;
      if (scan_last_flop[k] < 0)
        $fatal(1, "power_netlist: last flop %s of chain %0d is not a watched flop", scan_last_flop_names[k], k);
      $display("power_netlist: scan_out[%0d] shows %s%s", k, scan_last_flop_names[k],
               snapshot_flops[scan_last_flop[k]] ? ", a snapshot flop" : "");
    end
  end
  int unsigned unknown_in_window = 0;
  int unsigned unknown_after_window = 0;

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
      if (power.window_open) begin
        lost_rail_open = 1'b1;
        flush_left = FlushCycles;
      end else if (flush_left != 0)
        flush_left--;
      if (power.window_open || flush_left != 0) begin
        if ($countones(flop_known & ~flop_known_now) > unknown_in_window)
          unknown_in_window = $countones(flop_known & ~flop_known_now);
      end else if (lost_rail_open) begin
        lost_rail_open = 1'b0;
        snapshots_from = power.bench.ring_cycle + SnapshotRingCycles;
        unknown_after_window = $countones(flop_known & ~flop_known_now & ~snapshot_flops);
        $display("power_netlist: lost rail flushed at cycle %0d: %0d flops known before it are unknown, outside the snapshots",
                 power.bench.cycle, unknown_after_window);
        $display("power_netlist: snapshots judged from clk_ring cycle %0d", snapshots_from);
        report_registers(flop_known & ~flop_known_now, "after the flush");
      end

      // Judge the flops outside their allowances
      if (power.window_open || flush_left != 0)
        flop_allowed = '1;
      else if (power.bench.ring_cycle < snapshots_from)
        flop_allowed = snapshot_flops;
      else
        flop_allowed = '0;
      lost_now = flop_known & ~flop_known_now & ~flop_allowed;
      if (lost_now != '0) begin
        if (lost_flop_cycles < 4)
          report_flops(lost_now, power.bench.reg_rm_good === 1'b1 ? "rail on" : "rail off");
        lost_flop_cycles++;
        power.bench.fail($sformatf("%0d always-on flops went unknown", $countones(lost_now)));
      end
      // Allow scan_out[k] unknown exactly when the last flop of chain k is
      output_allowed = port_bits(power.bench.ref_unknown_allowed);
      foreach (scan_last_flop[k])
        output_allowed[k] = flop_allowed[scan_last_flop[k]];
      if ((output_known & ~output_known_now & ~output_allowed) != '0) begin
        if (lost_output_cycles < 4)
          for (int k = 0; k < 9; k++)
            if (output_known[k] && !output_known_now[k] && !output_allowed[k])
              $display("power_netlist: cycle %0d: scan_out[%0d] went unknown, last flop %s is %b", power.bench.cycle,
                       k, scan_last_flop_names[k], always_on_flop_probe[scan_last_flop[k]]);
        lost_output_cycles++;
        power.bench.fail($sformatf("%0d top output bits went unknown",
                                   $countones(output_known & ~output_known_now & ~output_allowed)));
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
    if (lost_rail_run)
      $display("power_netlist: lost rail: %0d windows, %0d cycles with ports open, %0d commands held, %0d taken, %0d flushed, %0d broken, at most %0d flops unknown in it and %0d after the flush",
               power.lost_rail_windows, power.window_cycles, power.held_at_fall, power.held_taken,
               power.held_flushed, power.held_broken, unknown_in_window, unknown_after_window);
    if (off_periods == 0 || forced_cycles == 0 || lost_flop_cycles != 0 || lost_output_cycles != 0 ||
        unforced_cycles != 0 || (all_flops_known && ($countones(flop_known) != ALWAYS_ON_FLOP_COUNT ||
        unknown_when_forced != 0)) ||
        (lost_rail_run && (power.lost_rail_windows == 0 || power.held_at_fall == 0 || power.held_broken != 0)))
      $display("POWER NETLIST FAIL");
    else
      $display("POWER NETLIST PASS");
  end

endmodule
