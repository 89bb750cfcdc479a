Release 1.2 sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6 FLAT_SESSIONS=3`` was run once, uninterrupted, in a fresh
clone of ``f02f87d`` with ``build/`` an empty folder at the start, from 07:06 to 09:47 on 2026-12-27, and it
exited 0. Both levels were synthesized, laid out and signed off in that one pass, and the project's own checks
ran on its data. ``signoff run --release`` ran on each level in the same clone after its whole sign-off, beside
the next steps. Later commits change only records and documents, and the partition comparison's report of time
stamps (``2e02bdb``).

Release 1.2 differs from release 1.1 (*Release 1.1 sign-off run*, at ``4a92627``) in these ways:

- RTL of the top only (``e675ac2``, ``d853bf9``, ``e707838``; design review rows R16 and R17, findings S11.2 and
  S11.3). After a lost rail the sequencer sends a flush with the partition reset, as a sixth bit of the control
  chain, and the slices' refusal counts and the token allocator's round-robin pointer are cleared by it. A rail
  first seen low in ``ISOLATE`` counts as lost, and a loss in ``RESET_HOLD`` or ``UNCLAMP`` keeps the partitions
  in reset through ``ISOLATE``. ``DRAIN_TIMEOUT`` resets to 4,360 cycles, the interface's rule at the reset
  values. The allocator's two count assertions judge only known counts. The partition's RTL is unchanged.
- Review before the change (``2aeec57``): *Mandovi-RTM Design Review*, section on the lost-rail flush, findings
  S11.1 to S11.14, each with the run that covers it or the reason it has none.
- Confinement (``16a1a30``, ``66295fb``): ``make release-proof`` proves the release 1.1 and 1.2 tops equal at
  every output and every partition input pin with the flush tied off, ``DRAIN_TIMEOUT`` at 4096 and the two
  ``ISOLATE`` changes held off, and fails with any one of the three left in (*Project checks on the final
  data*, section Release 1.2 confinement proof).
- Bench (``5b7cad1`` to ``e6ac1d2``): the lost-rail steps in each sequencer state and the drain stall at the reset
  values, as the second parts of ``power_cycle``, ``power_timeout`` and ``stalls``, timed from the pins; the
  four-state lost-rail runs of the RTL (``make power-lost-rail``) that confirm each step's state inside the top
  and require every top register known after each flush; the third netlist run judged after the flush.
- Top layout (``430df03``; *Top closure*, section Release 1.2): the clock trunk's buffers and delay chains keep
  free sites beside them, which took ``VDD_AO`` drop at the east end from 2.006% to 1.82% in a trial, and the
  hold ECO reads the constraints again on its parasitics, as sign-off times the ports. The outline, bands, grid,
  bumps and trunk are release 1.1's.
- Checks: ``make view-correlation`` compares the worst path slack through each partition pin (``2d93dd1``;
  *Correlation of the partition's views with flat timing*, section Worst path slack through each pin), and the
  pictures have captions (``c6bf7d8``).

Verdicts
--------

::

    SIGNOFF PASS rtm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off. This time ``lock`` was applicable and passed in both whole sign-offs, since a copy of
the locked limits was in reach of the clone. ``signoff run --release`` then passed at both levels, with its
``record`` comparing the figures that the run had just written to ``runs/signoff.csv``:

::

    SIGNOFF PASS rtm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's ``--release`` took 65 minutes at three jobs beside the top's layout and sign-off, and the top's
69 minutes at six jobs beside the project checks and the hand-off views.

Partition
---------

Synthesis and layout took 1 minute, the whole sign-off 33 minutes at six jobs and the views one more. Every
figure equals release 1.1's: setup +21.9 ps (func, SS), hold +10.1 ps (FF), 71.3 mW, drop 0.32% on ``VDD_RM``,
33,111 cells synthesized and 39,305 placed, 6,223 um2 of cells, utilization 62.3%, coverage 100% of lines and
branches, mutants 29 of 30 and 18 of 20, DRC 0 on 36 of 180 windows.

``scripts/partition_compare.sh`` set the partition's data of this run against release 1.1's
(``/var/cache/mandovi-rtm/rel14_build``, the release 1.1 run's build folder on this machine):

::

    partition_compare: same       rtm_part/synth/rtm_part.v (c55c00ea230c90fa)
    partition_compare: same       rtm_part/rtm_part_final.def (bb46c3163700059a)
    partition_compare: same       rtm_part/rtm_part_final.v (70fe7306007205a2)
    partition_compare: stamps     rtm_part/rtm_part_final.gds (d90c55580159616e against 6df2595a86519a38), the same but for its time stamps
    partition_compare: same       rtm_part/rtm_part_final_chains.txt (37eb1156f2dceb92)
    partition_compare: same       rtm_part/views/rtm_part.lef (6ad5e0e4db266ddb)
    partition_compare: same       rtm_part/views/rtm_part_slow.lib (5e1185ff6ce22fc7)
    partition_compare: same       rtm_part/views/rtm_part_fast.lib (6071de7b78e0cb13)
    partition_compare: stamps     rtm_part/views/rtm_part.gds (d90c55580159616e against 6df2595a86519a38), the same but for its time stamps
    partition_compare: same       rtm_part/views/rtm_part.v (70fe7306007205a2)
    partition_compare: stamps     rtm_part/views_rcx.spef (dcbc326f1a305f0b against 415866f595adbec6), the same but for its time stamps
    partition_compare: same       rtm_top/partition_typical/rtm_part_typical.lib (b1cf20ecb967fa92)
    partition_compare: 9 of 12 files the same, 3 the same but for their time stamps

The two GDS files differ only in the modification and access dates of the library and cell records, and the
parasitics only in their ``*DATE`` line, which the writers take from the clock. Every other file is the same byte
for byte. The script was seen to fail on a copy with one GDS byte changed outside the dates, one capacitance of
the parasitics changed, a blank added to the slow view and the abstract removed.

Top
---

Synthesis, layout, the hold ECO and the GDS took 3 minutes; the ECO added 23 hold cells before data pins under
3 ps at the fast corner, most of them on partition 7's south ``dmd_level`` inputs (the worst before it -3.26 ps,
at ``u_sensor.channel_q[7]``). The whole sign-off took 70 minutes at six jobs:

::

    PASS  ir           3 of 3 items passed, 1362 s
    PASS  mutants      2 of 2 items passed, 3811 s
    PASS  drc          3 of 3 items passed, 4150 s
    SIGNOFF PASS rtm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ====================================  ====================================
Item                              Release 1.2                           Release 1.1
================================  ====================================  ====================================
Cells, synthesized                23,938 (7,451 registers)              23,824 (7,437 registers)
Cells, placed                     35,580                                35,237
Cell area                         5,044 um2                             5,028 um2
Hold ECO cells                    23                                    3
Setup, worst (func, SS)           +43.5 ps                              +30.3 ps
Hold, worst (FF)                  +5.2 ps                               +4.6 ps
Flow gate, setup and hold         +41.4 ps, +3.1 ps                     +30.8 ps, +3.1 ps
Port skew, largest figure         14.7 ps                               28.8 ps (``clk_ring`` at FF)
Clock slew (TT, limit 60 ps)      41.2 ps                               37.1 ps
Power                             582.8 mW, 570.5 mW of it in the       582.6 mW, 570.5 mW
                                  partitions
Static drop (limit 2.0%)          ``VDD_AO`` 1.82%, ``VDD_RM`` 1.90%,   1.74%, 1.90%, 1.74%
                                  ``VSS`` 1.74%
Rows filled (floorplan check)     67.6%                                 67.4%
Die                               1,190.97 x 120.42 um, 143,417 um2     the same
Coverage                          100% of 987 lines, 99.5% of 427       100% of 970 lines, 99.5% of 421
                                  branches                              branches
Mutants                           28 of 30, and 16 of 20 in control     28 of 30, and 16 of 20
                                  logic (bar 14)
DRC                               0 violations; 312 of 1,560 windows    0 violations; 312 of 1,560 windows
================================  ====================================  ====================================

The worst ``VDD_AO`` drop is now at a leaf buffer of the east tap (``clkbuf_leaf_6_clk_core_tap_east_net``,
11.4 mV), ``VDD_RM`` at ``u_part_7`` and ``VSS`` at ``u_part_0``. The two uncovered branches are the saturation
of the slices' drop and refusal counts, as in release 1.1.

**Mutants before and after.** The draw differs from release 1.1's in one mutant of the 30 drawn from all logic:
release 1.1's ``drop_count_q[1]`` of slice 4 stuck at 1 gave way to a constant inverted in the flush's clear of
slice 3's ``refuse_count_q`` (``rtl/rtm_slice.sv:303``), which ``reset_ring`` caught. The 20 control mutants are
the same, the other 29 are the same with the file lines moved, and the same six survive: the
clock-gate inversion (1) and the reset-pipe inversion (18) among all mutants, and in control logic the lane's
``ready`` (90), the command register's load term (93), the sequencer's ``write_valid`` to ``RAIL_TIMEOUT`` (98)
and the partition's ``cfg_valid_q`` (103). None is new, so no test was added for one. ``make mutant-proofs``
holds the proofs of the four control survivors from release 1.1; it was not rerun in this session.

Project checks
--------------

The project's own checks ran on the release data after both sign-offs, in the same ``make signoff``
(*Project checks on the final data* has the tables):

==========================  ===================================================================================
Check                       Result
==========================  ===================================================================================
Scan shift, partition       ``make scan-rtm_part``: 8 chains of 1,046 and 1,047 flops, ``SCAN SHIFT PASS``
Scan shift, top             ``make scan-shift-top``: all nine chains (9,014 to 9,033 flops, and 2,251 on
                            ``clk_ring``), 256 bits compared on each, none wrong, ``SCAN SHIFT PASS``
Power cycle on netlists     ``make power-cycle-netlist``: passed from an unknown and from a zero start, and on
                            the lost rail (below)
Lost rail, RTL four-state   ``make power-lost-rail``: ``lost_rail``, ``lost_rail_up`` and ``drain_stall`` pass,
                            each loss in its named state and every one of the top's 868 registers (7,499 bits)
                            known after each flush
Release proof               ``make release-proof``: release 1.2's top proved equal to release 1.1's with its
                            changes held off, in 2 s
Flow gate                   ``make flow-gate``: every check at both levels in every mode, on OpenRCX's
                            parasitics. Top: setup +41.4 ps at SS, hold +3.1 ps at FF. Partition: setup
                            +21.4 ps, hold +10.1 ps
Supply intent               ``make upf-check``: 5 of 5
Flat timing                 ``make flat-timing``: passed, nine sessions. Worst setup +21.9 ps at SS, inside a
                            partition; worst hold +5.2 ps at FF. Setup in ``shift`` +524.6 ps
Views against flat timing   ``make view-correlation``: passed on worst path slacks through each partition pin.
                            Worst optimism 0.21 ps (setup) and 0.76 ps (hold) at SS, 0.24 and 0.62 ps at FF.
                            6,951 figures more than 10 ps pessimistic (below)
Four-state reset            ``make reset-four-state``: passed on the RTL and on both final netlists
Targets                     ``make check-targets``: 16 met, 0 pending. SLVT 6.3% and 3.3%, utilization 62.3%
                            and 67.6%, channels 6.264 um, latencies 6 and 7 cycles, ``VDD_RM`` sum 1.72% to
                            2.22% (2.22% at ``u_part_7``, against 2.4%)
==========================  ===================================================================================

Every check passed, so ``make signoff`` exited 0.

**Lost rail on the netlists.** The third run of ``make power-cycle-netlist`` takes the first part of
``power_timeout``, whose rail is lost while live with every port holding a command. All 32 ports held a command
at the loss, 11 were taken and 21 flushed, and the windows closed after 16 cycles. Up to 1,116 flops were unknown
inside the window and none after the flush, outside the stations' snapshots, which are judged 16 ``clk_ring``
cycles later. Over the run's 31,405 judged cycles, none had a top output unknown, and the bench matched the
model through the power-ups that follow. In release 1.1 the same run left 63 flops unknown after the flush and a
top output unknown in 33,858 of 39,944 cycles.

**Views against flat timing.** The compared figure is now the worst path slack through each pin, for the rise and
the fall at the pin, in setup and hold, at SS over the slow view and at FF over the fast one, with the same path
search in both sessions. No figure is more than 0.76 ps optimistic. Of the 6,951 figures more than 10 ps
pessimistic, written to ``func.pessimism.tsv`` in the check's folder, 6,819 are on 883 of the 960 outputs of the
eight copies, with medians of 12.6 ps in setup and 14.8 ps in hold at SS (13.5 and 14.5 ps at FF), and the worst
18.72 ps in hold at SS on ``u_part_4/tok_release``. At each such output the view's worst path takes the view's
second ``clk_core`` arc, the early one, and no clock reconvergence credit, about 38 ps at SS and 25.6 ps at FF,
which the flat session gives. The other 132 are on the 32 scan inputs of ``u_part_1``, ``u_part_3``, ``u_part_5``
and ``u_part_7``, up to 17.38 ps (hold at SS, ``u_part_7/scan_in[5]``), on paths from one view to the next. Integration gets that margin back
only by timing flat (*Mandovi-RTM Integration Notes*, section Views). Why the timer gives no credit on the early
arc was not found. The pin slacks that release 1.1 compared are kept in ``func.figures.tsv`` for reading; at
``u_part_5/tok_req`` the pin slack had read 10.19 ps better over the view while the worst path read 12.2 ps
worse, so the pin slack was not the figure that an integrator's timing uses. The check was seen to fail on a view
with one output arc 5 ps faster (*Correlation of the partition's views with flat timing*, section A bad view).

Hand-off views
--------------

``make handoff`` ran in the same clone after ``make signoff`` (10 minutes, beside the top's ``--release``). It
wrote 29 files, 532 MB, into ``build/handoff``, and its manifest check read ``29 files listed ..., 0 problems``.
The manifest marks the top's ``VDD_AO`` map as drawn with local changes, since ``make check-targets`` had drawn it
again in the clone; the committed picture now follows the run. ``make handoff-try`` read every view in 15 of 15
timer sessions. The top read setup +41.7 ps at SS and hold +2.8 ps at FF in ``func``, and the partition setup
+21.9 ps and hold +10.1 ps. KLayout read both GDS files, the top as 1,190.970 x 120.420 um with 366 cells and
45 layers, the partition as 141.480 x 111.240 um with 258 cells and 36 layers. The three memories have no
geometry in either, since the kit gives them none. The top's hold over the hand-off files (+2.8 ps) is 2.4 ps below
sign-off's +5.2 ps, as release 1.1's was (+1.8 against +4.6 ps). The written-back constraints name one reference
register for each budget over all three corners, where sign-off finds it at each corner (*Mandovi-RTM
Integration Notes*, section Views), which may account for it; the gap was not traced.

Run time
--------

==============================================  ===========================
Part                                            Wall time
==============================================  ===========================
Partition: synthesis and layout                 1 minute
Partition: whole sign-off at six jobs           33 minutes
Partition: views                                1 minute
Partition: ``signoff run --release``, 3 jobs    65 minutes, beside the top
Top: synthesis, layout, hold ECO and GDS        3 minutes
Top: whole sign-off at six jobs                 70 minutes
Scan, power cycle, lost rail, proof, flow gate  9 minutes
Hand-off views and their trial                  10 minutes
Project checks                                  45 minutes, beside the top's ``--release``
Top: ``signoff run --release``, 6 jobs          69 minutes, beside the checks
Whole ``make signoff``                          2 hours 41 minutes (07:06 to 09:47)
==============================================  ===========================

``.ci/run`` passed in a clean clone of ``bad0da7`` in 18 minutes, with an empty home, beside the start of this
run; ``f02f87d`` adds only the netlist power runs' ``+second_part=none``, which CI does not run.

Not run or not signed off
-------------------------

- ``make mutant-proofs`` was not rerun; the draw and its survivors are release 1.1's, whose proofs stand.
- Review findings S11.4 and S11.11 have no bench step, and S11.7 and S11.8 are tested at one cycle of the flush
  rather than at each (*Mandovi-RTM Design Review*).
- ``make power-cycle-netlist`` takes the first parts of the merged runs only, so the lost-rail steps in each state
  are not part of ``make signoff`` on the netlists. They ran on this run's final netlists after it, in four states
  (``make -f mk/bench.mk bench-netlist`` with this run's netlists named, the sign-off bench alone): ``lost_rail``,
  ``lost_rail_up`` and ``drain_stall`` passed. Sign-off's ``gatesim`` also ran every run, second parts included, on
  the netlists and passed.
- Scan capture is not timed.
- Memory timing and power rest on the memories' typical-only views, so every figure through a memory is an
  estimate.
