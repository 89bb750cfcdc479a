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
      if ($isunknown(bench.ref_valid) || $isunknown(bench.reg_rm_on) ||
          $isunknown(bench.scan_out))
`else
      // A netlist drives scan_out from its last scan flop, which may hold no value before its first load.
      if ($isunknown(bench.ref_valid) || $isunknown(bench.reg_rm_on))
`endif
        bench.fail("a top output is unknown");
      /* verilator unroll_disable */
      for (int g = 0; g < 32; g++)
        if (bench.ref_valid[g] === 1'b1 &&
            $isunknown({bench.ref_kind[g], bench.ref_channel[3*g +: 3], bench.ref_bank[4*g +: 4],
                        bench.ref_row[17*g +: 17]}))
          bench.fail($sformatf("port %0d: command fields unknown", g));
    end

  always @(negedge bench.clk_ring)
    if (bench.ring_judge && ($isunknown(bench.ring_out_valid) || $isunknown(bench.ring_out_data)))
      bench.fail("a ring output is unknown");

endmodule
