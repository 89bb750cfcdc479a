Release 1.3 sign-off runs
=========================

Release 1.3 took two runs of ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6 FLAT_SESSIONS=3``, each in a
fresh clone with ``build/`` an empty folder at the start. The first, at ``e4fcd16`` from 22:52 on 2026-12-27,
signed off the partition, but the top failed its static drop on ``VDD_RM`` (2.03% against 2.0%), and the run
was stopped in the top's DRC. The partition's M6 supply straps were then widened (section The top's drop on
``VDD_RM``). The second run, at ``d070e53`` from 02:38 on 2026-12-28, gave ``SIGNOFF PASS`` at both levels
in one pass, ran every one of the project's own checks, and exited 0 at 06:18. ``signoff run --release`` passed
at both levels in the same clone. Later commits change only the testbench, the mutant script, records and
documents (the paragraphs on mutants under Partition and Top); the RTL and the flow are those of ``d070e53``.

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
- Partition grid (``590f666``): the M6 supply straps are 0.416 um wide every 2.97 um, in place of 0.288 um every
  2.7 um, because the first run's top failed its ``VDD_RM`` drop (section The top's drop on ``VDD_RM``).
- Checks (``37b74a1``, ``9a59f91``, ``e474318``, ``d404ddd``): the lost-rail run on the netlists allows a
  ``scan_out`` bit unknown only while the last flop of its chain is allowed, and its snapshot allowance starts
  without a gap; the model no longer drops a saturated lane's queued entries, and ``reset_ring`` checks the
  alternation on lane 1 as well (*Stronger testbench runs against the surviving mutants*, last section).
- Documents (``891e045`` and the above): the interface's gaps that a reader had to guess at, and the power
  sequence's state lengths, which each count from 0 to their limit.

The report's case
-----------------

``hammer_lane`` runs the report's case after a warm-up of 4,000 cycles and counts each channel's periodic
commands at the pins over 24,000 cycles, 80 expiries of every channel at ``T_v`` 300. Run on release 1.2's RTL
(``e429865``) with the same bench, it fails as the report did (build ``r12f``)::

    hammer_lane: lane 0 periodic per channel after 24000 cycles: 80 80 81 80 78 39 0 0
    BENCH FAIL cycle 29291: lane 0 channel 5: 39 periodic refreshes in 24000 cycles, at least 65 expected

and the same for channels 6 and 7 with 0. On release 1.3's RTL lane 0 gets ``80 80 80 80 81 81 81 81`` and every
channel of every lane 80 to 81, with 233 targeted commands on lane 0, so its port sends one command in about 27
cycles. With ``+hammer_window=48000``, the report's window, lane 0 gets 160 or 161 on every channel and 472
targeted commands.

The first version of the change, periodic refreshes first while a channel was behind and alternation again
at 15, also met this case (80 on every channel of lane 0, 235 targeted). The review found its faults in other
cases (S12.1 to S12.3), worked in a cycle model of the timers, ports, token client and allocator, written for
the review and not committed, which reproduced the report's run A (``160 160 160 160 160 80 0 0``).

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

With the wider M6 straps of the second run, a CI trial at ``d070e53`` read::

    ok    utilization 63.0% (target 63% +- 1): cells, taps and macros 9315 um2 over core 14783 um2
    ok    utilization 68.1% (target 68% +- 1): cells and taps 5138 um2 over rows 7546 um2

The top's drop on ``VDD_RM``
----------------------------

The first run's top failed its static drop::

    FAIL  ir           2 of 3 items passed, 2190 s
            fail drop/VDD_RM: 2.0325 % (at most 2), 12.8 mV at u_part_7 (1112.72, 57.867)

Release 1.2's taller partition read 1.90% there. The analysis gives each partition one figure, at a node of its
M6 supply pins near its centre, so the partition's whole current enters the top's grid through its pins there.
A scratch analysis of the first run's layout (the project's own script, with the same layer resistances, bump
points and partition power, not part of any check) gave the same 2.03%, and then the drop with one layer's
resistance scaled at a time:

=================================  ==========
Layer scaled                       ``VDD_RM``
=================================  ==========
none                               2.03%
M6 (the partitions' pins), x 0.5   1.58%
M8, x 0.5                          1.63%
M9, x 0.5                          1.88%
M7, x 0.5                          1.90%
V6, V7 or V8, x 0.5                1.95 to 2.00%
M6, x 0.01                         0.44%
M7 to M9 and V6 to V8, x 0.01      0.29%
=================================  ==========

Most of the drop therefore lay in the partitions' own M6 straps, 0.288 um wide every 2.7 um. M8 is already
filled as far as the kit's spacing allows, and doubling the conductance of the top's M7 pairs over the partitions
with their V6 and V7 cuts read 1.78%, but those pairs of 0.544 um straps already fill most of their 2.16 um
pitch. The partition's M6 straps were widened to 0.416 um, the next width that pdngen accepts (``590f666``):

==========================  ===============  ==================================================================
Straps                      M6 taken         Result
==========================  ===============  ==================================================================
0.288 um every 2.7 um       25%              first run: top ``VDD_RM`` 2.03%
0.416 um every 2.7 um       34%              global routing 16 tracks short on M6, on one row of gcells at the
                                             east pins (x 119.7 to 127.7 um, y 97.5 um); stopped there
0.416 um every 3.24 um      29%              routed globally with no overflow; not taken further
0.416 um every 2.97 um      31%              routed; scratch analysis 1.77% on ``VDD_RM`` and 1.71% on
                                             ``VSS`` (1.94% on the first run's layout), and sign-off's
                                             ``ir`` 1.53% on ``VDD_AO``, in a trial of both levels
==========================  ===============  ==================================================================

The trial's sign-off ``ir`` on ``VDD_RM`` and ``VSS`` is not given, because it read the first run's partition
report, whose layout differed, and gave the partitions no power. The partition's own drop rose from 0.32% to
0.34% with the wider pitch.

Verdicts
--------

::

    SIGNOFF PASS rtm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off, with ``lock`` applicable and passed. ``signoff run --release`` ran on each level in
the same clone, beside the next steps:

::

    SIGNOFF PASS rtm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Partition
---------

Synthesis and layout took about 3 minutes and the whole sign-off about 48 minutes at six jobs, beside a trial
of ``make ci`` and the partition's ``--release``.

================================  ====================================  ====================================
Item                              Release 1.3, second run               First run (``e4fcd16``)
================================  ====================================  ====================================
Cells, synthesized                32,491 (8,395 registers)              the same
Cells, placed                     37,437                                38,530
Cell area                         6,075 um2                             6,167 um2
M6 supply straps                  0.416 um every 2.97 um                0.288 um every 2.7 um
Setup, worst (func, SS)           +39.5 ps                              +16.7 ps
Hold, worst (FF)                  +9.5 ps                               +10.4 ps
Power                             70.7 mW                               71.0 mW
Drop, ``VDD_RM`` / ``VSS``        0.34% / 0.32%                         0.32% / 0.31%
Coverage                          100% of 481 lines, 99.5% of 220       the same
                                  branches
Mutants                           29 of 30, and 17 of 20 in control     27 of 30, and 18 of 20
                                  logic
DRC                               0 violations; 36 of 165 windows       the same
================================  ====================================  ====================================

The uncovered branch is the ``else`` of the port's count of periodic commands in a row, at 7, which only urgent
refreshes reach. The bench's twelve runs took 65 s in all, over the 40 s that sign-off advises.

**Mutants.** The checks added after the first run (``f1c5b6e``, ``d404ddd``) caught the first run's survivors in
the value written into a port's visit pointer and in port 1's alternation term; in this draw those two mutants
were caught by ``reset_ring``. Two mutants of the visit pointers survived: 24, bit 1 of the address of one of the
reset writes of ``port_last``, so that one port keeps its pointer through a reset (the first run's third
survivor, which that run's record read as the address of the visit's write), and 108, ``select`` stuck at 1 as the condition of the pointer writes. The round-robin
check bound only in ``hammer_lane``, where no reset comes. A check of each port's first round after every reset,
added after this run (``d46e784``), catches all four port forms of 24 on mutated copies (*Stronger testbench
runs against the surviving mutants*, last section), and sign-off's own mutant check in a CI trial at ``7580c11``
caught 24 (30 of 30, and 16 of 20 in control logic). It did not catch 108 there: sign-off's mutant changes only
the port pointer ``last_port``, while the copy that the bench catches also changes port 0's channel pointer.
Control mutant 109, ``stat_ready``'s term inverted, caught by ``reset_ring`` in this run, survived in that trial
with the new bench; why was not traced. The other two control survivors are release 1.1's ``cfg_valid_q`` and ``therm_read``, which ``make mutant-proofs`` proves
unable to change an output.

Top
---

Synthesis, layout, the hold ECO and the GDS took about 8 minutes. The top's RTL is release 1.2's, and the ECO
found no data pin under its 3 ps margin. The whole sign-off took 98 minutes at six jobs, beside the
``--release`` runs:

::

    PASS  ir           3 of 3 items passed, 2007 s
    PASS  mutants      2 of 2 items passed, 4924 s
    PASS  drc          3 of 3 items passed, 5864 s
    SIGNOFF PASS rtm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ====================================  ====================================
Item                              Release 1.3, second run               First run (``e4fcd16``)
================================  ====================================  ====================================
Cells, synthesized                23,880 (7,451 registers)              23,865
Cells, placed                     35,537                                not recorded
Hold ECO cells                    0                                     0
Setup, worst (func, SS)           +47.0 ps                              +47.9 ps
Hold, worst (FF)                  +5.7 ps                               +3.1 ps
Flow gate, setup and hold         +47.0 ps, +5.7 ps                     +47.1 ps, +3.0 ps
Port skew, largest figure         13.7 ps                               not recorded
Clock slew (TT, limit 60 ps)      41.4 ps                               not recorded
Power                             578.2 mW, 565.9 mW of it in the       582.9 mW, 570.5 mW
                                  partitions
Static drop (limit 2.0%)          ``VDD_AO`` 1.53%, ``VDD_RM`` 1.76%,   1.63%, 2.03%, 1.95%
                                  ``VSS`` 1.71%
Rows filled (floorplan check)     68.1% (CI trial at ``d070e53``)       67.3%
Die                               1,190.97 x 117.45 um, 139,879 um2     the same
Coverage                          100% of 1,002 lines, 99.3% of 434     not ended
                                  branches
Mutants                           28 of 30, and 14 of 20 in control     not ended
                                  logic (bar 14)
DRC                               0 violations; 288 of 1,440 windows    not ended
================================  ====================================  ====================================

The worst ``VDD_AO`` drop is at the east tap's buffer (``clk_core_tap_east``, 9.64 mV), ``VDD_RM`` at ``u_part_7``
and ``VSS`` at ``u_part_0``. The three uncovered branches are the saturation of the port's periodic count and of
the slices' drop and refusal counts.

**Mutants.** The top met its control bar exactly, 14 of 20. Four survivors are release 1.2's kinds under new
numbers: the lane's ``ready`` (90), the command register's load term (95), the sequencer's ``write_valid`` to
``RAIL_TIMEOUT`` (101) and a partition's ``cfg_valid_q`` (107), which ``make mutant-proofs`` covers. Two are new,
both in the port controller of a partition other than 0, where no check of the order binds: 92 inverts bit 1 of
``periodic_run`` in its increment (``u_part_5``, port 2), and 94 holds ``last_target`` and ``periodic_run`` of
``u_part_1``'s port 3 at their reset values. Checks added after the run (``9f9da67``) catch both on mutated copies,
92 only through the workload's hold, and sign-off's mutant check in the CI trial at ``7580c11`` caught both (28 of
30, and 16 of 20). Among all mutants the clock-gate inversion (1) and the
reset-pipe inversion (18) survive, as in release 1.2.

Project checks
--------------

The project's own checks ran on the release data after both sign-offs, in the same ``make signoff``. The
checks that need only the final data also ran once beside the top's sign-off, in the same clone, with the same
results.

==========================  ===================================================================================
Check                       Result
==========================  ===================================================================================
Scan shift, partition       ``make scan-rtm_part``: 8 chains of 1,049 and 1,050 flops, ``SCAN SHIFT PASS``
Scan shift, top             ``make scan-shift-top``: all nine chains (9,036 to 9,058 flops, and 2,251 on
                            ``clk_ring``), 256 bits compared on each, none wrong, ``SCAN SHIFT PASS``
Power cycle on netlists     ``make power-cycle-netlist``: passed from an unknown and from a zero start, and on
                            the lost rail (below)
Lost rail, RTL four-state   ``make power-lost-rail``: ``lost_rail``, ``lost_rail_up`` and ``drain_stall`` pass
Release proof               ``make release-proof``: release 1.2's top proved equal to release 1.1's with its
                            changes held off, in 3 s. Release 1.3 does not change the top's RTL
Flow gate                   ``make flow-gate``: every check at both levels in every mode. Top: setup +47.0 ps
                            at SS, hold +5.7 ps at FF. Partition: setup +38.0 ps, hold +9.5 ps
Supply intent               ``make upf-check``: 5 of 5
Flat timing                 ``make flat-timing``: passed, nine sessions. Worst setup +39.5 ps at SS, inside a
                            partition; worst hold +5.7 ps at FF. Setup in ``shift`` +331.3 ps
Views against flat timing   ``make view-correlation``: passed on worst path slacks through each partition pin.
                            Worst optimism 0.13 ps (setup) and 0.84 ps (hold) at SS, 0.14 and 0.78 ps at FF.
                            5,371 figures more than 10 ps pessimistic, up to 19.03 ps (hold at SS)
Four-state reset            ``make reset-four-state``: passed on the RTL and on both final netlists
Targets                     ``make check-targets``: 16 met, 0 pending. SLVT 6.0% and 3.6%, utilization 63.0%
                            and 68.1%, channels 6.264 um, latencies 6 and 7 cycles, ``VDD_RM`` sum 1.59% to
                            2.10% (2.10% at ``u_part_7``, against 2.4%)
==========================  ===================================================================================

Every check passed, so ``make signoff`` exited 0, 3 hours 40 minutes after it started.

**Lost rail on the netlists.** The first run's third power-cycle run on the netlists failed on two faults of the
check itself, confirmed by a run with extra prints: the stations' status snapshots were judged in the cycle in
which the flush's countdown reached 0, one cycle before their allowance was set (112 flops), and a ``scan_out``
bit was allowed unknown only until the flush, while chain 7 of that layout ends on a snapshot flop
(``snap_data_q[19]`` of slice 7). The check now holds the snapshot allowance from the flush's end, and allows each
``scan_out`` bit unknown exactly while the last flop of its chain is allowed, found by walking the chain back from
its port in the netlist (``37b74a1``, ``9a59f91``). It then passed on the first run's netlists, and failed on a
copy whose chain 7 last flop loaded partition 7's ``stat_idle`` unclamped. In this run all 32 ports held a command
at the loss, 11 were taken and 21 flushed, up to 1,116 flops were unknown inside the window and none after the
flush outside the snapshots, and over 31,436 judged cycles no top output went unknown.

Hand-off
--------

``make handoff`` wrote 29 files with 0 problems; it ran beside the project checks, once the sign-offs had
ended. The manifest marks the three IR maps as made from a tree with local changes, since ``make check-targets``
redraws them into ``doc/images``; the maps drawn in that run are the ones committed after it. ``make handoff-try``
read every view in 15 of 15 timer sessions, with the top's worst setup +47.0 ps at SS and worst hold +5.7 ps at
FF, and KLayout read both GDS files. A first ``make handoff-try``, started beside the one that the release script then
started, shared its folder with it and counted 5 of 15; the script's run and a third run alone each read every view in 15 of 15 sessions.
