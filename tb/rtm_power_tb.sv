// Power-cycle bench with unknown partition outputs

`timescale 1ns/1ps

module rtm_power_tb;

  rtm_tb bench ();

  // Force every output of one partition unknown while the rail is off
  `define RTM_FORCE_PART(N) \
    always @(bench.reg_rm_good) \
      if (bench.reg_rm_good !== 1'b1 && bench.judge) begin \
        force bench.dut.u_part_``N.ref_valid = 'x; \
        force bench.dut.u_part_``N.ref_kind = 'x; \
        force bench.dut.u_part_``N.ref_channel = 'x; \
        force bench.dut.u_part_``N.ref_bank = 'x; \
        force bench.dut.u_part_``N.ref_row = 'x; \
        force bench.dut.u_part_``N.tok_req = 'x; \
        force bench.dut.u_part_``N.tok_release = 'x; \
        force bench.dut.u_part_``N.stat_idle = 'x; \
        force bench.dut.u_part_``N.stat_ready = 'x; \
        force bench.dut.u_part_``N.stat_refuse = 'x; \
        force bench.dut.u_part_``N.scan_out = 'x; \
      end else begin \
        release bench.dut.u_part_``N.ref_valid; \
        release bench.dut.u_part_``N.ref_kind; \
        release bench.dut.u_part_``N.ref_channel; \
        release bench.dut.u_part_``N.ref_bank; \
        release bench.dut.u_part_``N.ref_row; \
        release bench.dut.u_part_``N.tok_req; \
        release bench.dut.u_part_``N.tok_release; \
        release bench.dut.u_part_``N.stat_idle; \
        release bench.dut.u_part_``N.stat_ready; \
        release bench.dut.u_part_``N.stat_refuse; \
        release bench.dut.u_part_``N.scan_out; \
      end

  `RTM_FORCE_PART(0)
  `RTM_FORCE_PART(1)
  `RTM_FORCE_PART(2)
  `RTM_FORCE_PART(3)
  `RTM_FORCE_PART(4)
  `RTM_FORCE_PART(5)
  `RTM_FORCE_PART(6)
  `RTM_FORCE_PART(7)

  // Partition reset of each partition, as its pin sees it
  wire [7:0] part_reset_n = {bench.dut.u_part_7.rst_n, bench.dut.u_part_6.rst_n, bench.dut.u_part_5.rst_n,
                             bench.dut.u_part_4.rst_n, bench.dut.u_part_3.rst_n, bench.dut.u_part_2.rst_n,
                             bench.dut.u_part_1.rst_n, bench.dut.u_part_0.rst_n};

  function automatic int unsigned port_partition(int unsigned g);
    return (g % 16) / 2;
  endfunction

  // Lost rail in power_timeout, lost_rail and lost_rail_up
  // The bands sample the forced outputs until the clamps engage, so a port's ref_ pins may be unknown from the
  // fall of reg_rm_good until its command register is flushed. The flush is the first clk_core edge that
  // samples the partition reset low, since the register beside the partition drives the partition's rst_n
  // pin and the command registers' synchronous reset alike. The clamps follow within 7 edges and the reset
  // after the 8 cycles of ISOLATE, so a window still open 32 cycles after the fall fails. In the lost-rail runs the
  // rail also falls in the power-up, where a partition may leave reset after the fall, so every port opens and
  // closes at the first edge of a partition reset at least 12 cycles after the fall, which is the earliest
  // edge of the lost rail's own.
  localparam int WindowLimit = 32;
  localparam int FlushEarliest = 12;
  wire lost_rail_test = bench.test_name == "lost_rail" || bench.test_name == "lost_rail_up";
  bit window_open = 1'b0;
  bit [31:0] held = '0;
  logic [24:0] held_fields [32];
  int unsigned window_start;
  int unsigned lost_rail_windows = 0;
  int unsigned window_cycles = 0;
  int unsigned held_at_fall = 0;
  int unsigned held_taken = 0;
  int unsigned held_flushed = 0;
  int unsigned held_broken = 0;

  function automatic logic [24:0] port_fields(int unsigned g);
    return {bench.ref_kind[g], bench.ref_channel[3*g +: 3], bench.ref_bank[4*g +: 4], bench.ref_row[17*g +: 17]};
  endfunction

  // Open the windows and note the commands held at the pins
  always @(negedge bench.reg_rm_good)
    if (bench.judge && (bench.test_name == "power_timeout" || lost_rail_test)) begin
      /* verilator unroll_disable */
      for (int g = 0; g < 32; g++) begin
        if (lost_rail_test)
          bench.ref_unknown_allowed[g] = 1'b1;
        if (part_reset_n[port_partition(g)] !== 1'b1)
          continue;
        bench.ref_unknown_allowed[g] = 1'b1;
        if (bench.ref_valid[g] === 1'b1 && bench.ref_ready[g] === 1'b0) begin
          held[g] = 1'b1;
          held_fields[g] = port_fields(g);
          held_at_fall++;
        end
      end
      if (bench.ref_unknown_allowed != '0) begin
        window_open = 1'b1;
        lost_rail_windows++;
        window_start = bench.cycle;
        $display("[%0d] lost rail: %0d ports open, %0d commands held", bench.cycle,
                 $countones(bench.ref_unknown_allowed), $countones(held));
      end
    end

  // End a held command at its take or at the flush, and close the windows at the flush
  // A take needs ref_valid and ref_ready high at an edge, and the flush removes the command even with
  // ref_ready high.
  always @(posedge bench.clk_core)
    if (window_open || held != '0) begin
      /* verilator unroll_disable */
      for (int g = 0; g < 32; g++) begin
        if (part_reset_n[port_partition(g)] === 1'b0 &&
            (!lost_rail_test || bench.cycle >= window_start + FlushEarliest)) begin
          if (held[g])
            held_flushed++;
          held[g] = 1'b0;
          bench.ref_unknown_allowed[g] = 1'b0;
        end else if (held[g] && bench.ref_valid[g] === 1'b1 && bench.ref_ready[g] === 1'b1) begin
          held_taken++;
          held[g] = 1'b0;
        end
      end
      if (bench.ref_unknown_allowed != '0 && bench.cycle >= window_start + WindowLimit) begin
        bench.fail($sformatf("lost rail: %0d ports not flushed %0d cycles after reg_rm_good fell",
                             $countones(bench.ref_unknown_allowed), WindowLimit));
        bench.ref_unknown_allowed = '0;
      end
      if (window_open && bench.ref_unknown_allowed == '0) begin
        window_open = 1'b0;
        $display("[%0d] lost rail: windows closed after %0d cycles, %0d held commands taken and %0d flushed",
                 bench.cycle, bench.cycle - window_start, held_taken, held_flushed);
      end
    end

  // Check that a held command keeps its fields until it ends
  always @(negedge bench.clk_core) begin
    if (bench.ref_unknown_allowed != '0)
      window_cycles++;
    /* verilator unroll_disable */
    for (int g = 0; g < 32; g++)
      if (held[g] && (bench.ref_valid[g] !== 1'b1 || port_fields(g) !== held_fields[g])) begin
        bench.fail($sformatf("port %0d: held command %s before it was taken or flushed, valid %b fields %h (%h held)",
                             g, bench.ref_valid[g] === 1'b1 ? "changed" : "left the pins", bench.ref_valid[g],
                             port_fields(g), held_fields[g]));
        held[g] = 1'b0;
        held_broken++;
      end
  end

  // Count the cycles spent with the rail off
  int unsigned off_cycles;
  initial off_cycles = 0;

  always @(posedge bench.reg_rm_good)
    if (bench.judge)
      $display("[%0d] rail good after %0d cycles off", bench.cycle, off_cycles);

  // Check every top output while a rail is off and after
  always @(negedge bench.clk_core)
    if (bench.judge) begin
      if (bench.reg_rm_good !== 1'b1)
        off_cycles++;
`ifndef RTM_POWER_NETLIST
      // scan_out passes the partitions' clamps, so it may be unknown in a lost rail's window.
      if ($isunknown(bench.ref_valid & ~bench.ref_unknown_allowed) || $isunknown(bench.reg_rm_on) ||
          ($isunknown(bench.scan_out) && !window_open))
`else
      // A netlist drives scan_out from its last scan flop, which may hold no value before its first load.
      if ($isunknown(bench.ref_valid & ~bench.ref_unknown_allowed) || $isunknown(bench.reg_rm_on))
`endif
        bench.fail("a top output is unknown");
      /* verilator unroll_disable */
      for (int g = 0; g < 32; g++)
        if (bench.ref_valid[g] === 1'b1 && !bench.ref_unknown_allowed[g] &&
            $isunknown({bench.ref_kind[g], bench.ref_channel[3*g +: 3], bench.ref_bank[4*g +: 4],
                        bench.ref_row[17*g +: 17]}))
          bench.fail($sformatf("port %0d: command fields unknown", g));
    end

  always @(negedge bench.clk_ring)
    if (bench.ring_judge && ($isunknown(bench.ring_out_valid) || $isunknown(bench.ring_out_data)))
      bench.fail("a ring output is unknown");

`ifndef RTM_POWER_NETLIST
  // Every register of the top outside the partitions, listed from the RTL
  `include "rtm_top_registers.svh"

  // Once the flush of a lost rail has ended, every register of the top
  // outside the partitions must be known, until the rail is lost again. The
  // stations' status snapshots may hold a value taken before the flush until
  // the next snapshot reaches the ring side, so they are judged from 16
  // clk_ring cycles after the flush.
  localparam int SnapshotRingCycles = 16;
  bit [TOP_REGISTER_BITS-1:0] snapshot_bits;
  int unsigned snapshots_from = 0;

  function automatic bit is_snapshot(string name);
    for (int c = 0; c + 7 <= name.len(); c++)
      if (name.substr(c, c + 6) == "station") begin
        if (name.len() >= 8 && name.substr(name.len() - 8, name.len() - 1) == "status_q")
          return 1'b1;
        if (name.len() >= 11 && name.substr(name.len() - 11, name.len() - 1) == "snap_data_q")
          return 1'b1;
      end
    return 1'b0;
  endfunction

  initial begin
    int unsigned offset;
    int unsigned count;
    offset = 0;
    count = 0;
    snapshot_bits = '0;
    for (int i = 0; i < TOP_REGISTER_COUNT; i++) begin
      if (is_snapshot(top_register_names[i])) begin
        for (int b = 0; b < top_register_width[i]; b++)
          snapshot_bits[offset + b] = 1'b1;
        count++;
      end
      offset += top_register_width[i];
    end
    $display("power: %0d registers, %0d of them status snapshots (%0d bits)", TOP_REGISTER_COUNT, count,
             $countones(snapshot_bits));
  end

  wire flush_now = bench.dut.u_powerseq.flush_q === 1'b1 || bench.probe_slice_flush !== '0 ||
                   bench.probe_tokens_flush === 1'b1;
  bit flush_was_on = 1'b0;
  bit registers_judged = 1'b0;
  int unsigned flushes_judged = 0;
  int unsigned register_cycles = 0;
  int unsigned unknown_register_cycles = 0;

  // Name the registers with an unknown bit
  function automatic void report_unknown_registers(string when);
    int unsigned offset;
    int unsigned shown;
    int unsigned bits;
    offset = 0;
    shown = 0;
    for (int i = 0; i < TOP_REGISTER_COUNT && shown < 40; i++) begin
      bits = 0;
      for (int b = 0; b < top_register_width[i]; b++)
        if ($isunknown(top_register_probe[offset + b]))
          bits++;
      if (bits != 0) begin
        $display("power: %s: %s, %0d of %0d bits unknown", when, top_register_names[i], bits,
                 top_register_width[i]);
        shown++;
      end
      offset += top_register_width[i];
    end
  endfunction

  always @(negedge bench.reg_rm_good)
    if (bench.judge && bench.reg_rm_on === 1'b1 && registers_judged) begin
      registers_judged = 1'b0;
      $display("[%0d] power: rail lost, registers judged again after the flush", bench.cycle);
    end

  always @(negedge bench.clk_core)
    if (bench.judge) begin
      if (flush_was_on && !flush_now) begin
        registers_judged = 1'b1;
        snapshots_from = bench.ring_cycle + SnapshotRingCycles;
        flushes_judged++;
        $display("[%0d] power: flush ended, %0d of %0d register bits unknown", bench.cycle,
                 $countbits(top_register_probe, 1'bx, 1'bz), TOP_REGISTER_BITS);
      end
      flush_was_on = flush_now;
      if (registers_judged) begin
        register_cycles++;
        if ($isunknown(top_register_probe & ~(bench.ring_cycle < snapshots_from ? snapshot_bits : '0))) begin
          if (unknown_register_cycles < 1)
            report_unknown_registers($sformatf("cycle %0d", bench.cycle));
          unknown_register_cycles++;
          bench.fail($sformatf("%0d register bits of the top unknown after the flush",
                               $countbits(top_register_probe, 1'bx, 1'bz)));
        end
      end
    end

  // The lost-rail run must have judged its flushes
  final begin
    $display("power: %0d registers, %0d bits, %0d flushes judged, %0d cycles judged, %0d with an unknown register",
             TOP_REGISTER_COUNT, TOP_REGISTER_BITS, flushes_judged, register_cycles, unknown_register_cycles);
    if (lost_rail_test && flushes_judged == 0)
      $display("BENCH FAIL power: no flush of a lost rail was judged");
  end
`endif

endmodule
