Release 1.0 sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` was run once, without a break, in a fresh clone of the
repository at ``d65e4d9``, with ``build/`` an empty folder at the start. It began at 05:24 and the sign-offs
ended at 07:41; the project's own checks followed in the same run. Both levels were synthesized, laid out and
signed off whole from the committed files.

An earlier release run, at ``0b3293b`` for the partition and ``d3ec1b3`` for the top, gave the same partition
and failed the top on one hold endpoint (-1.9 ps at FF on a ``clk_ring`` scan link). The top's flow has since
gained a hold ECO after routing (*Top closure: memory power, static drop, repair buffers and rows*, section
Hold ECO), which is the only change to the layout between the two runs.

Verdicts
--------

::

    SIGNOFF PASS rtm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rtm_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna,
    rebuilt, faults, record

The top fails only its control-logic mutant bar, which ``signoff/pending`` lists, so its verdict is open, not
signed off.

Partition
---------

Synthesis and layout took 3 minutes and the whole sign-off 30 minutes at six jobs. Every group passed, with
the same figures as the earlier run:

================================  ==========================================================
Item                              Figure
================================  ==========================================================
Setup, worst (func, SS)           +23.7 ps
Hold, worst (func, FF)            +9.4 ps
Power                             70.9 mW, of which 57.6 mW in the memories' views
Static drop                       0.32% on ``VDD_RM`` (limit 0.4%)
Die area                          15,738 um2 (goal at most 15,750)
Coverage                          100% of lines and branches
Mutants                           29 of 30, and 18 of 20 in control logic
================================  ==========================================================

Top
---

Synthesis and layout took 6 minutes, the hold ECO among them, and the whole sign-off 98 minutes at six jobs.
The ECO found one data pin under 3 ps of hold at the fast corner and put one hold cell before it:

::

    eco_hold: 1 data pins under 3 ps of hold slack
    eco_hold: before -2.09 ps at g_slice[2].u_slice.u_station.status_q[25]$_SDFFE_PP0P_/SI
    eco_hold: 1 hold cells before g_slice[2].u_slice.u_station.status_q[25]$_SDFFE_PP0P_/SI, 11.97 ps estimated
    eco_hold: 1 hold cells added, 2 nets routed again
    route: 0 router violations

Every group but ``mutants`` passed, ``slack``, ``drc``, ``lvs``, ``ir``, ``electrical``, ``clocks``,
``crossings`` and ``levels`` among them:

::

    PASS  slack        54 of 54 items passed, 576 s
    PASS  ir           3 of 3 items passed, 1797 s
    PASS  drc          3 of 3 items passed, 5847 s
    OPEN  mutants      1 of 2 items passed, 5305 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

================================  ==========================================================
Item                              Figure
================================  ==========================================================
Setup, worst (func, SS)           +9.8 ps
Hold, worst (func, FF)            +5.7 ps
Port skew (SS), clock slew (TT)   22.0 ps on ``clk_core`` (limit 45.5 ps), 37.9 ps (limit 60)
Static drop                       ``VDD_AO`` 1.93%, ``VDD_RM`` 1.98% at ``u_part_7``,
                                  ``VSS`` 1.90% (limit 2.0%)
Power                             583.2 mW, of which 567.2 mW in the partitions
Cells                             31,240 synthesized, 43,176 placed; 296,894 with the eight
                                  partitions
Die area                          144,932 um2 (goal at most 146,250)
Coverage                          99.5% of 1,005 lines, 96.9% of 454 branches
Mutants                           27 of 30, and 13 of 20 in control logic (bar 14)
================================  ==========================================================

Each of the seven control-logic survivors is proved by ``make mutant-proofs`` to change no output of its module
under the interface's rules (*Stronger testbench runs against the surviving mutants*), and ``signoff/pending``
lists the bar with that reason.

Project checks
--------------

The project's own checks ran on the release data after the sign-offs, in the same ``make signoff``.

==========================  ===================================================================================
Check                       Result
==========================  ===================================================================================
Scan shift, partition       ``make scan-rtm_part``: every chain, ``SCAN SHIFT PASS``
Scan shift, top             ``make scan-shift-top``: all nine chains, ``SCAN SHIFT PASS``
Power cycle on netlists     ``make power-cycle-netlist``: passed from a zero and from an unknown start
Flow gate                   ``make flow-gate``: 8 of 8 checks in the main mode and 4 of 4 in each other mode,
                            at both levels, on parasitics extracted as sign-off extracts them. Top: setup
                            +10.3 ps at SS, hold +5.6 ps at FF. Partition: setup +14.4 ps, hold +9.3 ps
Supply intent               ``make upf-check``: 5 of 5 (read, domains, supplies, strategies, crossings)
Flat timing                 ``make flat-timing``: passed, nine sessions (three modes at SS, TT and FF),
                            five at a time, in 25 minutes. Worst setup +0.2 ps at SS, into the band FIFO bit
                            ``g_slice[1].u_slice.u_south.g_lane[1].u_fifo.head_q[5]/D``; worst hold +5.7 ps
                            at FF. Setup in ``shift`` +445.0 ps
Four-state reset            ``make reset-four-state``: passed on the RTL and on both final netlists (3,021
                            ``clk_core`` cycles checked, every partition ready after 650)
Targets                     ``make check-targets``: 16 met, 0 pending, 0 failed. SLVT 5.1% and 2.3%,
                            utilization 62.1% and 68.2%, channels 6.264 um, latencies 6 and 7 cycles,
                            ``VDD_RM`` sum 1.79% to 2.30% (2.30% at ``u_part_7``)
==========================  ===================================================================================

Hand-off views
--------------

``make handoff`` ran in the same clone after ``make signoff`` (8 minutes 32 seconds). It wrote 29 files,
596 MB, into ``build/handoff`` and its manifest check read ``29 files listed ..., 0 problems``.
``make handoff-try`` (6 minutes 18 seconds) read every view in 15 of 15 timer sessions, the top in three modes
and the partition in two, each at SS, TT and FF. The top read setup +11.3 ps at SS and hold +5.7 ps at FF in
``func``, and the partition setup +23.7 ps and hold +9.0 ps. KLayout read both GDS files, the top as
1,192.860 x 121.500 um with 381 cells and 45 layers. The three memories have no geometry in either, since the
kit gives them none.

Run time
--------

==============================================  ===========================
Part                                            Wall time
==============================================  ===========================
Partition: synthesis and layout                 3 minutes
Partition: whole sign-off at six jobs           30 minutes
Top: synthesis, layout and hold ECO             6 minutes
Top: whole sign-off at six jobs                 98 minutes
Scan, power cycle, flow gate, supply intent     4 minutes
Project checks                                  25 minutes
Whole run                                       2 hours 44 minutes
==============================================  ===========================

``.ci/run`` passed in a second clean clone at ``d65e4d9`` in 20 minutes, beside the first part of this run.

Not run or not signed off
-------------------------

- ``signoff run --release`` was not run at either level, since the top is not signed off.
- Memory timing and power rest on the memories' typical-only views, so every figure through a memory is an
  estimate.
