Release 1.3 sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6 FLAT_SESSIONS=3`` was run once in a fresh clone of
``e4fcd16`` with ``build/`` an empty folder at the start, from 22:52 on 2026-12-27. The partition's whole sign-off passed. The top's whole sign-off
failed its static drop on ``VDD_RM``, and its DRC and mutant checks had not ended, nor had ``make signoff``
reached the project's checks, when the work on this release stopped, at about 01:10 on 2026-12-28. The project's checks
that need only the final data ran beside it in the same clone (section Project checks). ``signoff run
--release`` was started on the partition and stopped, to give the top's sign-off the cores, and was not run on
the top.

Release 1.3 differs from release 1.2 (*Release 1.2 sign-off run*, at ``f02f87d``) in these ways:

- RTL of the partition only (``ee878b9``, ``9b26ce2``; design review row R18, findings S12.1 to S12.11). In
  release 1.2 a port alternated targeted and periodic refreshes while any of its channels had an expiry
  waiting, and one shared pointer chose the partition's visits. A lane whose queue stayed full then gave
  periodic refresh half of its port's commands, and the port's highest channels took the shortfall: in the
  report's case (``REF_INTERVAL`` 1200 at scale 4, one hammered lane, ``TOKEN_CAP`` 192, ``REFRESH_TIME``
  200) channels 6 and 7 of lane 0 got no periodic refresh for 48,000 cycles. Now the channel timers flag a
  channel with two or more expiries waiting, and while one of a port's channels is so behind the port sends
  seven periodic refreshes for each targeted one. The scheduler takes the ports in turn and each port's
  channels after the one that it visited last. A first version, with periodic refreshes strictly first until
  a channel reached 15 and the shared pointer kept, was reviewed and replaced (S12.1 to S12.3).
- Review before and after the change (``73118bb``, ``0eab52e``): *Mandovi-RTM Design Review*, findings S12.1
  to S12.11. The rule that the interface now gives a port's own rate (Refresh throughput) and the spacing of
  ``ref_ready`` stalls (Longest ``ref_ready`` low time) come from S12.2, S12.9 and S12.10.
- Bench: ``hammer_lane``, the report's case, runs as the second part of ``reset_ring`` (``09cfd2e``,
  ``cd8abab``) and checks every channel's periodic count in a window of 24,000 cycles against the model's 80
  expiries. The model checks the new order (``52a2f13``, ``8236d72``). The ``reset_min`` run now applies the
  minimum core reset in every ``clk_core`` cycle of a ring-to-core handshake and every ``clk_ring`` cycle of
  the transfer (``b6b379b``).
- Proofs (``5d79227`` to ``a17a835``): ``make pin-proofs`` holds ``channel_behind`` at 0 and proves the release
  1.0 port and, in the new ``port13``, the release 1.2 port equal to release 1.3's at every output.
- Top layout (``a946031``): the hold ECO also places hold cells after the driver of an output port that is
  short of its margin. The first layout of the change had ``scan_out[7]`` at 2.76 ps, and the ECO stopped.
- Partition outline (``72b11f5``, ``e4fcd16``): the core is eleven rows lower, 139.32 by 106.11 um (section
  Partition outline below), and the top's bump map follows the lower die.
- Documents (``891e045`` and the above): the interface's gaps that a reader had to guess at, and the power
  sequence's state lengths, which each count from 0 to their limit.

The report's case
-----------------

``hammer_lane`` runs the report's case after a warm-up of 4,000 cycles and counts each channel's periodic
commands at the pins over 24,000 cycles, 80 expiries of every channel at ``T_v`` 300. Run on release 1.2's RTL
(``e429865``) with the same bench, it fails as the report did (run by the bench's author, build ``r12f``)::

    hammer_lane: lane 0 periodic per channel after 24000 cycles: 80 80 81 80 78 39 0 0
    BENCH FAIL cycle 29291: lane 0 channel 5: 39 periodic refreshes in 24000 cycles, at least 65 expected

and the same for channels 6 and 7 with 0. On release 1.3's RTL lane 0 gets ``80 80 80 80 81 81 81 81`` and every
channel of every lane 80 to 81, with 233 targeted commands on lane 0, so its port sends one command in about 27
cycles. With ``+hammer_window=48000``, the report's window, lane 0 gets 160 or 161 on every channel and 472
targeted commands.

The first version of the change, periodic refreshes first while a channel was behind and alternation again
at 15, also met this case (80 on every channel of lane 0, 235 targeted). The review found its faults in other
cases (S12.1 to S12.3), worked in a cycle model of the timers, ports, token client and allocator that the
reviewer wrote and did not commit, which reproduced the report's run A (``160 160 160 160 160 80 0 0``).

Partition outline
-----------------

The routed partition of the revised RTL had 9,313 um2 of cells, taps and macros, 61.3% of the 404-row core, and
``make ci`` failed its floorplan check (target 63% within 1 point) in a trial at ``d8a2243``::

    FAIL  utilization 61.3% (target 63% +- 1): cells, taps and macros 9313 um2 over core 15197 um2

Synthesis gave 32,501 cells and 8,134 um2 for the revised RTL, against 33,121 and 8,189 um2 for release 1.2's and
34,299 and 8,286 um2 for the first version of the change, whose partition came to 62.4% at global routing. The outline is
set so that the routed partition comes to 63% (*Mandovi-RTM Specification*, section Partition outline), so the
core was lowered by eleven rows to 393 (14,783 um2), and the top follows the lower die with the same bands and
channels. A release run already started at ``d8a2243`` on the 404-row core was stopped in its partition
sign-off, which had passed every check it had reached. On the lower core::

    ok    utilization 63.6% (target 63% +- 1): cells, taps and macros 9408 um2 over core 14783 um2
    ok    utilization 67.3% (target 68% +- 1): cells and taps 5081 um2 over rows 7546 um2

Verdicts
--------

::

    SIGNOFF PASS rtm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  ir           2 of 3 items passed, 2190 s      (rtm_top, whole run not ended)

The partition is signed off. The top is not: its ``ir`` check failed, and every other check of it that had ended
passed (lock, placement, size, structure, design, grid, equiv, crossings, electrical, slack, corners, coverage,
rtl, bench with 16 of 16 items, lvs, power, routing, gatesim). Its ``drc`` had read about 140 of its windows and
its ``mutants`` about 37 of 50 mutants when the work stopped.

Partition
---------

Synthesis and layout took about 3 minutes and the whole sign-off about 47 minutes at six jobs, beside a trial of ``make ci``.

================================  ====================================  ====================================
Item                              Release 1.3                           Release 1.2
================================  ====================================  ====================================
Cells, synthesized                32,491 (8,395 registers)              33,111 (8,374 registers)
Cells, placed                     38,530                                39,305
Cell area                         6,167 um2                             6,223 um2
Core, die                         139.32 x 106.11 um, 141.48 x          139.32 x 109.08 um, 141.48 x
                                  108.27 um                             111.24 um
Utilization (floorplan check)     63.6%                                 62.3%
Setup, worst (func, SS)           +16.7 ps                              +21.9 ps
Hold, worst (FF)                  +10.4 ps                              +10.1 ps
Power                             71.0 mW                               71.3 mW
Drop, ``VDD_RM`` / ``VSS``        0.32% / 0.31%                         0.32% / 0.30%
Coverage                          100% of 481 lines, 99.5% of 220       100% of lines and branches
                                  branches
Mutants                           27 of 30, and 18 of 20 in control     29 of 30, and 18 of 20
                                  logic
DRC                               0 violations; 36 of 165 windows       0 violations; 36 of 180 windows
================================  ====================================  ====================================

The uncovered branch is the ``else`` of the port's count of periodic commands in a row, at 7, which
only urgent refreshes reach. The sign-off bench notes that the twelve runs took 83 s in all, over the 40 s that
it advises for all runs together.

**New survivors.** The draw of 30 mutants over all logic left three uncaught, all in the release 1.3 logic: the
value written into a port's visit pointer with one bit stuck at 1 (``rtl/rtm_sched.sv:187``), the address of
that write with one bit inverted, and in port 1 the term that turns alternation on when no channel is behind,
inverted (``rtl/rtm_port_ctrl.sv:81``). Each changes the order of commands or visits that the interface gives,
and none of the bench's checks judges that order directly. Checks of each port's round robin and of the alternation, added to ``reset_ring``
after the run (``f1c5b6e``), catch the two in the visit pointer in a bench run on a mutated copy
(``scripts/mutant_apply.py``, ``scripts/mutant_bench.sh``), and the alternation mutant where it changes every
port. In sign-off's form, port 1 of partition 0 alone, the alternation mutant still survives, because no run
sends targeted refreshes on lane 1, and a ``reset_ring`` with lane 1 hammered as well failed on the model's
matching on the unmutated design. The new checks have not run in a sign-off yet. The two control survivors are release
1.1's, ``cfg_valid_q`` and ``therm_read``, which ``make mutant-proofs`` proves unable to change an output.

Top
---

Synthesis, layout, the hold ECO and the GDS took about 8 minutes. The top's RTL is release 1.2's, and its
synthesis report gives 23,865 cells. The ECO found no data pin under its 3 ps margin and added no cell.
The whole sign-off started at 23:49 at six jobs, beside the project's checks below.

The static drop failed on ``VDD_RM``::

    FAIL  ir           2 of 3 items passed, 2190 s
            fail drop/VDD_RM: 2.0325 % (at most 2), 12.8 mV at u_part_7 (1112.72, 57.867)

================================  ====================================  ====================================
Item                              Release 1.3                           Release 1.2
================================  ====================================  ====================================
Setup, worst (func, SS)           +47.9 ps                              +43.5 ps
Hold, worst (FF)                  +3.1 ps                               +5.2 ps
Hold ECO cells                    0                                     23
Flow gate, setup and hold         +47.1 ps, +3.0 ps                     +41.4 ps, +3.1 ps
Static drop (limit 2.0%)          ``VDD_AO`` 1.63%, ``VDD_RM`` 2.03%,   1.82%, 1.90%, 1.74%
                                  ``VSS`` 1.95%
Rows filled (floorplan check)     67.3%                                 67.6%
Die                               1,190.97 x 117.45 um, 139,879 um2     1,190.97 x 120.42 um, 143,417 um2
================================  ====================================  ====================================

The setup and hold figures are those of the sign-off's slack check on the same layout (the DEF of this run is
byte for byte that of the trial before it, ``signoff run --only slack,electrical``). The drop rose by 0.13 points
at ``u_part_7`` and the ``VSS`` drop by 0.21, with the partitions 2.97 um lower and the bump rows moved down by
1.485 um to stay centred; the partition's own figures are unchanged (0.32% and 0.31%). Why the top's drop rose
was not traced. A grid or bump change, or a partition core between 393 and 404 rows that still routes within a
point of 63%, are the next things to try, each with a whole sign-off again.


Project checks
--------------

The project's own checks that need only the final data ran in the same clone while the top was being signed
off, one at a time, with the commands that ``make signoff`` runs (``make scan-rtm_part`` and the rest), and flat
timing and the view check once the top's parasitics were written. ``make signoff`` itself had not reached them.

==========================  ===================================================================================
Check                       Result
==========================  ===================================================================================
Scan shift, partition       ``make scan-rtm_part``: 8 chains of 1,049 and 1,050 flops, ``SCAN SHIFT PASS``
Scan shift, top             ``make scan-shift-top``: all nine chains (9,037 to 9,055 flops, and 2,251 on
                            ``clk_ring``), 256 bits compared on each, none wrong, ``SCAN SHIFT PASS``
Power cycle on netlists     ``make power-cycle-netlist``: passed from an unknown and from a zero start;
                            **failed** on the lost rail (below)
Lost rail, RTL four-state   ``make power-lost-rail``: ``lost_rail``, ``lost_rail_up`` and ``drain_stall`` pass
Release proof               ``make release-proof``: release 1.2's top proved equal to release 1.1's with its
                            changes held off, in 4 s. Release 1.3 does not change the top's RTL
Flow gate                   ``make flow-gate``: every check at both levels in every mode. Top: setup +47.1 ps
                            at SS, hold +3.0 ps at FF. Partition: setup +16.2 ps, hold +10.4 ps
Supply intent               ``make upf-check``: 5 of 5
Four-state reset            ``make reset-four-state``: passed on the RTL and on both final netlists
Flat timing                 ``make flat-timing``, two sessions at a time: ``func`` at SS, TT and FF passed, worst
                            setup +16.7 ps at SS (in a partition) and worst hold +3.1 ps at FF; ``rm_off`` at
                            SS passed; the other sessions had not ended. The view check did not start
==========================  ===================================================================================

**Lost rail on the netlists.** The third run of ``make power-cycle-netlist`` loses the rail while live with every
port holding a command. All 32 ports held a command at the loss, 11 were taken and 21 flushed, the windows closed
after 16 cycles, and no flop known before the loss was unknown after the flush outside the stations' status
snapshots. It failed on two lines::

    BENCH FAIL cycle 6096: 112 always-on flops went unknown
    BENCH FAIL cycle 6096: 1 top output bits went unknown

and on the second line in each cycle to 6102. The 112 flops are the stations' ``status_q`` and ``snap_data_q``,
which the check means to judge only from 16 ``clk_ring`` cycles after the flush. Read from
``tests/power_netlist_tb.sv``, not confirmed by a run: the cycle in which the flush countdown reaches 0 judges
every flop before the snapshot allowance is set, one cycle early, and the top output is a ``scan_out`` bit, which
the check allows unknown only during the window and the flush, while the chain's last flop may hold a
snapshot. Release 1.2's run had no snapshot flop unknown in that cycle. The check was not changed in this
session, and the run stays failing.
