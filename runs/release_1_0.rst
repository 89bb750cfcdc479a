Release 1.0 sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` was run in a fresh clone of the repository, with
``build/`` empty at the start. It was run in two parts, in the same clone:

- At ``0b3293b`` (from 01:15) the partition was synthesized, laid out and signed off whole from the empty
  ``build/``. The top's part of that run was stopped during its flow, when a scratch run showed that the top
  still failed sign-off's ``electrical`` check.
- At ``d3ec1b3`` (from 02:15, after ``git pull``) the same ``make signoff`` was started again. No input of the
  partition's stages had changed between the two commits, so the content hashes took the partition's results
  as they were, and the top was synthesized, laid out and signed off whole, then the project's own checks ran.

The testbench is the same at both commits. Later commits of the testbench (``47752d3`` and after) are not in
this run.

Verdicts
--------

::

    SIGNOFF PASS rtm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rtm_top (not signed off): 27 passed; failed: slack; open: mutants; not applicable: frozen,
    antenna, rebuilt, faults, record

Partition
---------

The partition's whole run took 42 minutes at six jobs, after 10 minutes of synthesis and layout. Every group
passed. Excerpts from its report:

================================  ==========================================================
Item                              Figure
================================  ==========================================================
Setup, worst (func, SS)           +23.7 ps
Hold, worst (func, FF)            +9.4 ps
Clock skew, port skew (SS)        24.4 ps, 12.3 ps (limit 45.5 ps)
Clock slew (TT)                   38.7 ps (limit 60 ps)
Power                             70.9 mW, of which 57.6 mW in the memories' views
Static drop                       0.32% on ``VDD_RM``, 0.30% on ``VSS`` (limit 0.4%)
Die area                          15,738 um2 (goal at most 15,750)
Coverage                          100% of 471 lines, 100% of 216 branches
Mutants                           29 of 30, and 18 of 20 in control logic
================================  ==========================================================

Top
---

The top's whole run took about 105 minutes at six jobs, after 8 minutes of layout. It failed on one
hold endpoint and left its control-logic mutants open. Every other group passed, ``drc``, ``lvs``, ``ir``,
``electrical``, ``clocks``, ``crossings`` and ``levels`` among them.

::

    FAIL  slack        51 of 54 items passed
          fail hold/func/FF: -0.001948 ns (at least 0), g_slice[1].u_slice.u_station.u_sync.sync_q[2]$_DFF_P_/QN
          to g_slice[2].u_slice.u_station.status_q[25]$_SDFFE_PP0P_/SI; 1 of 22229 endpoints miss
          (the same path fails in rm_off and shift at FF)
    OPEN  mutants      1 of 2 items passed
          fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    PASS  ir           3 of 3 items passed
    PASS  electrical   19 of 19 items passed

================================  ==========================================================
Item                              Figure
================================  ==========================================================
Setup, worst (func, SS)           +9.8 ps (TT +135.7, FF +206.6)
Hold, worst                       -1.9 ps at FF on one scan link of ``clk_ring``; +21.5 ps at
                                  SS and +12.9 ps at TT
Port skew (SS), clock slew (TT)   22.0 ps on ``clk_core`` (limit 45.5 ps), 37.9 ps
Static drop                       ``VDD_AO`` 1.93%, ``VDD_RM`` 1.98% at ``u_part_7``,
                                  ``VSS`` 1.90% (limit 2.0%)
Power                             583.2 mW, of which 567.2 mW in the partitions
Cells                             31,240 synthesized, 43,175 placed; 296,894 with the eight
                                  partitions
Die area                          144,932 um2 (goal at most 146,250)
Rows filled                       68.2% (floorplan check on the final DEF)
Coverage                          99.5% of 1,005 lines, 96.9% of 454 branches
Mutants                           27 of 30, and 13 of 20 in control logic (bar 14)
================================  ==========================================================

The hold miss and its cause are in *Top closure: memory power, static drop, repair buffers and rows*,
section Where the buffers sat. Each of the seven control-logic survivors is proved by ``make mutant-proofs``
to change no output of its module under the interface's rules (*Stronger testbench runs against the surviving
mutants*), and ``signoff/pending`` lists the bar with that reason. The row's text in the run was the one at
``d3ec1b3``, which called most of them argued; it now says proved.

Project checks
--------------

The project's own checks ran on the release data after the sign-offs (``make signoff`` runs each even when
one before it fails). ``check-targets`` and ``reset-four-state`` were also started by hand in the same clone
while flat timing ran, with the same inputs.

==========================  ===================================================================================
Check                       Result
==========================  ===================================================================================
Scan shift, partition       ``make scan-rtm_part``: every chain, 256 bits compared a chain, 0 wrong
Scan shift, top             ``make scan-shift-top``: all nine chains (9,351 to 9,369 flops in chains 0 to 7,
                            2,251 in chain 8), ``SCAN SHIFT PASS``; the sequencer held ``reg_rm_on`` and every
                            clamp enable at 1
Power cycle on netlists     ``make power-cycle-netlist``: passed from a zero and from an unknown start
Flow gate                   ``make flow-gate``: 8 of 8 checks in the main mode and 4 of 4 in each other mode,
                            at both levels; top hold +8.3 ps at the fast corner by the router's own timing,
                            which does not show the sign-off miss above
Supply intent               ``make upf-check``: 5 of 5 (read, domains, supplies, strategies, crossings)
Targets                     ``make check-targets``: 16 met, 0 pending, 0 failed. SLVT 5.1% and 2.3%,
                            utilization 62.1% and 68.2%, channels 6.264 um, latencies 6 and 7 cycles,
                            ``VDD_RM`` sum 1.79% to 2.30% (2.30% at ``u_part_7``); IR maps redrawn
Four-state reset            ``make reset-four-state``: passed on the RTL and on both final netlists
Floorplan                   ``make floorplan-rtm_part`` and ``check-floorplan-rtm_top``: 10 of 10 and 12 of 12
Flat timing                 not finished when this record was written: ``make flat-timing`` runs two
                            sessions at a time, and its first two (func at SS and TT) had run for 20
                            minutes on the flat 300,000 cells; no result of it is recorded for this run
==========================  ===================================================================================

Hand-off views
--------------

``make handoff`` ran in the same clone after the sign-offs (8 minutes 20 seconds). It wrote 29 files, 596 MB,
into ``build/handoff`` and its manifest check read ``29 files listed ..., 0 problems``. ``make handoff-try``
(which first rebuilt the hand-off, since the IR maps had been redrawn, and took 15 minutes 48 seconds in all)
read every view in 15 of 15 timer sessions (the top in three modes and the partition in two, each at SS, TT and
FF). The top's figures there agree with sign-off, the hold miss included: func and rm_off at FF read setup
+207.1 ps and hold -1.9 ps. KLayout read both GDS files, the top as 1,192.860 x 121.500 um with 381 cells and
45 layers. The three memories have no geometry in either, since the kit gives them none.

Run time
--------

==============================================  ===========================
Part                                            Wall time
==============================================  ===========================
Partition: synthesis and layout                 about 10 minutes
Partition: whole sign-off at six jobs           42 minutes
Top: layout (synthesis reused, same inputs)     about 8 minutes
Top: whole sign-off at six jobs                 about 105 minutes
Scan, power cycle, flow gate, supply intent     about 3 minutes
Project checks                                  over 20 minutes, unfinished
==============================================  ===========================

Not run or not signed off
-------------------------

- ``signoff run --release`` was not run at either level, since the top is not signed off.
- Memory timing and power rest on the memories' typical-only views, so every figure through a memory is an
  estimate.
