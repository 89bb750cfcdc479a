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
        force bench.dut.u_part_``N.tok_behind = 'x; \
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
        release bench.dut.u_part_``N.tok_behind; \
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

  // Lost rail in power_timeout, lost_rail and lost_rail_up, alone or as the part of a merged run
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
  wire lost_rail_test = bench.part_name == "lost_rail" || bench.part_name == "lost_rail_up";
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
    if (bench.judge && (bench.part_name == "power_timeout" || lost_rail_test)) begin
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

  // Sequencer, allocator and slices, for the lost-rail steps
  wire [3:0] seq_state = bench.dut.u_powerseq.state_q;
  wire seq_sees_loss = bench.dut.u_powerseq.rail_lost === 1'b1 || bench.dut.u_powerseq.rail_fell === 1'b1;
  wire seq_reset_n = bench.dut.u_powerseq.rst_n;
  wire tokens_flush = bench.dut.u_tokens.flush_q;
  wire tokens_capture = bench.dut.u_tokens_station_core.capture;
  wire cap_valid = bench.dut.u_tokens.cap_valid;
  wire [2:0] pointer = bench.dut.u_tokens.pointer_q;
  wire [7:0] grants = bench.dut.middle_tok_grant | bench.dut.slice_tok_grant | bench.dut.part_tok_grant;
  wire [7:0] releases = bench.dut.slice_tok_release | bench.dut.middle_tok_release | bench.dut.u_tokens.release_q;
  wire [7:0] slice_flush;
  wire [7:0] slice_capture;
  for (genvar p = 0; p < 8; p++) begin : g_slice
    assign slice_flush[p] = bench.dut.g_slice[p].u_slice.flush_q;
    assign slice_capture[p] = bench.dut.g_slice[p].u_slice.u_station_core.capture;
  end

  wire flush_now = bench.dut.u_powerseq.flush_q === 1'b1 || slice_flush !== '0 || tokens_flush === 1'b1;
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

  // Lost-rail steps
  // The bench times each loss from the pins and names the state and the edge
  // after which the sequencer is to see it. Here the state and edge of the
  // loss are read from the sequencer, and the flush must reach every slice
  // and the allocator for its 9 cycles after the loss, or not at all when a
  // core reset comes near the loss. A core reset that reaches the sequencer
  // before the loss leaves it in BOOT, where the loss is not seen.
  localparam int FlushCycles = 9;
  bit step_loss_seen = 1'b0;
  int unsigned step_loss_edge = 0;
  int unsigned step_loss_state = 0;
  bit step_reset_met = 1'b0;
  int unsigned step_reset_edge = 0;
  int unsigned step_count = 0;
  int unsigned step_timeout = 0;
  int unsigned step_command_state = 0;
  bit step_command_in_flush = 1'b0;
  bit step_command_seen = 1'b0;
  int unsigned step_pointer = 0;
  logic [2:0] step_pointer_after = '0;
  int unsigned slice_flush_cycles [8];
  int unsigned tokens_flush_cycles = 0;
  int unsigned early_flush_cycles = 0;
  bit [7:0] step_captures = '0;
  bit step_tokens_capture = 1'b0;
  bit step_cap_in_flush = 1'b0;
  bit [7:0] step_grants = '0;
  bit [7:0] step_releases = '0;
  int unsigned steps_judged = 0;
  int unsigned steps_failed = 0;

  function automatic string seq_state_name(int unsigned state);
    case (state)
      3: return "RAIL_UP";
      4: return "RESET_HOLD";
      5: return "UNCLAMP";
      6: return "INIT";
      7: return "RELOAD";
      8: return "RELOAD_END";
      9: return "SRF_WAIT";
      10: return "LIVE";
      11: return "DRAIN";
      12: return "ISOLATE";
      13: return "PART_RESET";
      default: return $sformatf("state %0d", state);
    endcase
  endfunction

  initial
    for (int p = 0; p < 8; p++)
      slice_flush_cycles[p] = 0;

  always @(negedge bench.clk_core)
    if (bench.lost_step_open) begin
      if (!step_loss_seen && seq_sees_loss) begin
        step_loss_seen = 1'b1;
        step_loss_edge = bench.cycle;
        step_loss_state = seq_state;
        step_reset_met = seq_reset_n !== 1'b1;
        step_pointer = pointer;
        step_count = bench.dut.u_powerseq.count_q;
        step_timeout = bench.dut.u_powerseq.timeout_q;
      end
      if (seq_reset_n !== 1'b1 && step_reset_edge == 0)
        step_reset_edge = bench.cycle;
      if (bench.dut.u_powerseq.command_write === 1'b1 && !step_command_seen) begin
        step_command_seen = 1'b1;
        step_command_state = seq_state;
        step_command_in_flush = bench.dut.u_powerseq.flush_q === 1'b1;
      end
      // Grants and releases on their way from the cut until the allocator
      // turns off, 7 edges after the loss
      if (bench.rail_cut && (!step_loss_seen || bench.cycle <= step_loss_edge + 7)) begin
        step_grants |= grants;
        step_releases |= releases;
      end
      if (!step_loss_seen) begin
        if (slice_flush !== '0 || tokens_flush !== 1'b0)
          early_flush_cycles++;
      end else begin
        for (int p = 0; p < 8; p++)
          if (slice_flush[p] === 1'b1)
            slice_flush_cycles[p]++;
        if (tokens_flush === 1'b1)
          tokens_flush_cycles++;
        else if (tokens_flush_cycles != 0)
          step_pointer_after = pointer;
        step_captures |= slice_capture & slice_flush;
        if (tokens_capture === 1'b1 && tokens_flush === 1'b1)
          step_tokens_capture = 1'b1;
        if (cap_valid === 1'b1 && tokens_flush === 1'b1)
          step_cap_in_flush = 1'b1;
      end
    end

  // Edges of the sequencer's steps, against the bench's pin timing
  int unsigned state_before = 0;
  int unsigned isolate_edge = 0;
  int unsigned drain_entries = 0;
  int unsigned drain_entries_confirmed = 0;
  int unsigned power_ups_confirmed = 0;
  int unsigned power_up_edges [16];

  always @(negedge bench.clk_core)
    if (bench.judge && !$isunknown(seq_state)) begin
      if (seq_state != state_before) begin
        if (seq_state == 11 && state_before == 10) begin
          drain_entries++;
          if (bench.seq_command_timed && bench.seq_command_edge == bench.cycle)
            drain_entries_confirmed++;
          else if (bench.seq_command_timed)
            bench.fail($sformatf("power: DRAIN entered at edge %0d, the bench's SEQ_CMD write gives edge %0d",
                                 bench.cycle, bench.seq_command_edge));
        end
        if (seq_state == 12)
          isolate_edge = bench.cycle;
        power_up_edges[seq_state] = bench.cycle;
        if (seq_state == 4 && bench.cycle != bench.rail_good_edge + 2)
          bench.fail($sformatf("power: RESET_HOLD entered at edge %0d, reg_rm_good first sampled high at edge %0d",
                               bench.cycle, bench.rail_good_edge));
        if (seq_state == 6) begin
          if (bench.cycle != bench.rail_good_edge + bench.cfg_reset_cycles + 12)
            bench.fail($sformatf("power: INIT entered at edge %0d, %0d edges after reg_rm_good first sampled high, %0d expected",
                                 bench.cycle, bench.cycle - bench.rail_good_edge, bench.cfg_reset_cycles + 12));
          else
            power_ups_confirmed++;
        end
        if (seq_state == 10 && state_before == 9 && power_up_edges[4] > bench.rail_good_edge)
          $display("[%0d] power: power-up from edge %0d, RESET_HOLD +%0d, UNCLAMP +%0d, INIT +%0d, RELOAD +%0d, RELOAD_END +%0d, SRF_WAIT +%0d, LIVE +%0d",
                   bench.cycle, bench.rail_good_edge, power_up_edges[4] - bench.rail_good_edge,
                   power_up_edges[5] - bench.rail_good_edge, power_up_edges[6] - bench.rail_good_edge,
                   power_up_edges[7] - bench.rail_good_edge, power_up_edges[8] - bench.rail_good_edge,
                   power_up_edges[9] - bench.rail_good_edge, bench.cycle - bench.rail_good_edge);
      end
      state_before = seq_state;
    end

  // Judge a step once the bench has followed its power-down to OFF
  always @(bench.lost_step_end) begin
    string step;
    int unsigned failures;
    step = $sformatf("%s, step %s", bench.part_name, bench.lost_step);
    failures = bench.bench_errors;
    if (bench.lost_with_reset && bench.lost_edge > bench.lost_reset_edge) begin
      if (step_loss_seen)
        bench.fail($sformatf("power: %s: loss seen in %s after edge %0d, after the core reset at edge %0d", step,
                             seq_state_name(step_loss_state), step_loss_edge, bench.lost_reset_edge));
      else
        $display("[%0d] power: %s: no loss seen, the core reset reached the sequencer after edge %0d", bench.cycle,
                 step, step_reset_edge);
    end else if (!step_loss_seen)
      bench.fail($sformatf("power: %s: the sequencer never saw the loss", step));
    else begin
      $display("[%0d] power: %s: loss seen in %s after edge %0d (aimed at %s after edge %0d), flush at %0d slices and %s allocator",
               bench.cycle, step, seq_state_name(step_loss_state), step_loss_edge, seq_state_name(bench.lost_state),
               bench.lost_edge, 8 - $countbits({slice_flush_cycles[7] == 0, slice_flush_cycles[6] == 0,
                                               slice_flush_cycles[5] == 0, slice_flush_cycles[4] == 0,
                                               slice_flush_cycles[3] == 0, slice_flush_cycles[2] == 0,
                                               slice_flush_cycles[1] == 0, slice_flush_cycles[0] == 0}, 1'b1),
               tokens_flush_cycles != 0 ? "the" : "not the");
      if (step_loss_state != bench.lost_state)
        bench.fail($sformatf("power: %s: the loss was taken in %s, not %s", step, seq_state_name(step_loss_state),
                             seq_state_name(bench.lost_state)));
      if (step_loss_edge != bench.lost_edge)
        bench.fail($sformatf("power: %s: the loss was seen after edge %0d, not %0d", step, step_loss_edge,
                             bench.lost_edge));
    end
    if (bench.lost_drain_end != 0 && isolate_edge != bench.lost_drain_end)
      bench.fail($sformatf("power: %s: the drain ended at edge %0d, not %0d", step, isolate_edge,
                           bench.lost_drain_end));
    if (early_flush_cycles != 0)
      bench.fail($sformatf("power: %s: a flush in %0d cycles before the loss", step, early_flush_cycles));
    if (bench.lost_with_reset) begin
      if (step_reset_edge != bench.lost_reset_edge)
        bench.fail($sformatf("power: %s: the core reset reached the sequencer after edge %0d, not %0d", step,
                             step_reset_edge, bench.lost_reset_edge));
      if (step_reset_met != (bench.lost_edge == bench.lost_reset_edge))
        bench.fail($sformatf("power: %s: the core reset %s the sequencer in the cycle of the loss", step,
                             step_reset_met ? "reached" : "did not reach"));
      for (int p = 0; p < 8; p++)
        if (slice_flush_cycles[p] != 0)
          bench.fail($sformatf("power: %s: slice %0d flushed after a core reset with the loss", step, p));
      if (tokens_flush_cycles != 0)
        bench.fail($sformatf("power: %s: the allocator flushed after a core reset with the loss", step));
    end else begin
      for (int p = 0; p < 8; p++)
        if (slice_flush_cycles[p] != FlushCycles)
          bench.fail($sformatf("power: %s: slice %0d flushed for %0d cycles", step, p, slice_flush_cycles[p]));
      if (tokens_flush_cycles != FlushCycles)
        bench.fail($sformatf("power: %s: the allocator flushed for %0d cycles", step, tokens_flush_cycles));
    end
    if (bench.lost_aim_cap_write)
      if (!step_cap_in_flush)
        bench.fail($sformatf("power: %s: the TOKEN_CAP write missed the allocator's flush", step));
      else
        $display("[%0d] power: %s: the TOKEN_CAP write met the allocator's flush", bench.cycle, step);
    if (bench.lost_aim_snapshot)
      if (!step_tokens_capture || step_captures == '0)
        bench.fail($sformatf("power: %s: snapshots in the flush at %0d partitions and %s allocator, both expected",
                             step, $countones(step_captures), step_tokens_capture ? "the" : "not the"));
      else
        $display("[%0d] power: %s: snapshots in the flush at %0d partitions and the allocator", bench.cycle, step,
                 $countones(step_captures));
    if (bench.lost_aim_in_flight)
      if (step_grants == '0 || step_releases == '0)
        bench.fail($sformatf("power: %s: %0d partitions with a grant and %0d with a release in flight at the loss",
                             step, $countones(step_grants), $countones(step_releases)));
      else
        $display("[%0d] power: %s: %0d partitions with a grant and %0d with a release in flight at the loss",
                 bench.cycle, step, $countones(step_grants), $countones(step_releases));
    if (bench.lost_aim_pointer)
      if (step_pointer == 0 || step_pointer_after !== 3'd0)
        bench.fail($sformatf("power: %s: allocator's pointer %0d at the loss and %0d after the flush, not 0 and then 0",
                             step, step_pointer, step_pointer_after));
      else
        $display("[%0d] power: %s: allocator's pointer %0d at the loss and 0 after the flush", bench.cycle, step,
                 step_pointer);
    if (bench.lost_aim_timeout)
      if (step_count != step_timeout)
        bench.fail($sformatf("power: %s: count %0d at the loss, DRAIN_TIMEOUT %0d", step, step_count, step_timeout));
      else
        $display("[%0d] power: %s: the loss met the drain's time-out at count %0d", bench.cycle, step, step_count);
    if (bench.lost_aim_command != 0)
      if (!step_command_seen || (bench.lost_aim_command == 1 ? step_command_state != 12 : !step_command_in_flush))
        bench.fail($sformatf("power: %s: the SEQ_CMD write %s, %s expected", step,
                             !step_command_seen ? "never reached the sequencer" :
                             $sformatf("reached it in %s%s", seq_state_name(step_command_state),
                                       step_command_in_flush ? " in the flush" : ""),
                             bench.lost_aim_command == 1 ? "ISOLATE" : "the flush"));
      else
        $display("[%0d] power: %s: the SEQ_CMD write reached the sequencer in %s%s", bench.cycle, step,
                 seq_state_name(step_command_state), step_command_in_flush ? " in the flush" : "");
    steps_judged++;
    if (bench.bench_errors != failures)
      steps_failed++;
    step_loss_seen = 1'b0;
    step_reset_met = 1'b0;
    step_reset_edge = 0;
    step_command_seen = 1'b0;
    step_command_in_flush = 1'b0;
    step_pointer = 0;
    step_pointer_after = '0;
    for (int p = 0; p < 8; p++)
      slice_flush_cycles[p] = 0;
    tokens_flush_cycles = 0;
    early_flush_cycles = 0;
    step_captures = '0;
    step_tokens_capture = 1'b0;
    step_cap_in_flush = 1'b0;
    step_grants = '0;
    step_releases = '0;
  end

  // Each lost-rail part must have judged its steps and flushes, and each lost-rail and drain_stall part its
  // DRAIN entries, counted from the start of the part
  int unsigned steps_before = 0;
  int unsigned flushes_before = 0;
  int unsigned drain_entries_before = 0;

  always @(bench.part_end) begin
    $display("[%0d] power: %s: %0d lost-rail steps judged, %0d flushes judged, %0d DRAIN entries at the bench's edge",
             bench.cycle, bench.part_name, steps_judged - steps_before, flushes_judged - flushes_before,
             drain_entries_confirmed - drain_entries_before);
    if (lost_rail_test && steps_judged == steps_before)
      bench.fail($sformatf("power: %s: no lost-rail step was judged", bench.part_name));
    if ((lost_rail_test || bench.part_name == "drain_stall") && drain_entries_confirmed == drain_entries_before)
      bench.fail($sformatf("power: %s: no DRAIN entry was confirmed against the bench's SEQ_CMD timing",
                           bench.part_name));
    if (lost_rail_test && flushes_judged == flushes_before)
      bench.fail($sformatf("power: %s: no flush of a lost rail was judged", bench.part_name));
    steps_before = steps_judged;
    flushes_before = flushes_judged;
    drain_entries_before = drain_entries_confirmed;
  end

  final begin
    $display("power: %0d lost-rail steps judged, %0d failed; %0d of %0d DRAIN entries at the bench's edge; %0d power-ups timed",
             steps_judged, steps_failed, drain_entries_confirmed, drain_entries, power_ups_confirmed);
    $display("power: %0d registers, %0d bits, %0d flushes judged, %0d cycles judged, %0d with an unknown register",
             TOP_REGISTER_COUNT, TOP_REGISTER_BITS, flushes_judged, register_cycles, unknown_register_cycles);
  end
`endif

endmodule
