Release 1.1 sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` was run once, without a break, in a fresh clone of the
repository at ``3c34b46``, with ``build/`` an empty folder at the start. It began at 12:32 and ended at 15:20
with exit 2. Both levels were synthesized, laid out and signed off whole from the committed files, and the
project's own checks followed in the same run. Later commits change only records, documents, comments and the
pending list.

Release 1.1 differs from release 1.0 (*Release 1.0 sign-off run*, at ``d65e4d9``) in these ways:

- RTL (``39eef17``, design review row R15): each ``ref_`` port ends in a one-entry command register in its band
  in place of a four-entry FIFO, and the partition's port controller keeps its outstanding flag and no FIFO
  credits. ``make pin-proofs`` proves the release 1.0 and 1.1 band and port controller equal at their pins
  under the one-command rule (*Stronger testbench runs against the surviving mutants*, section Release 1.1).
- Bench: steps for the review findings S10.4 to S10.7 and S10.10 in ``power_cycle``, ``power_timeout`` and
  ``reset_core`` (``cabe436``).
- Layout: the partition keeps each data input's buffer at its pin (``32784af``); the timing views are written
  on OpenRCX's parasitics (``00c8f2d``, ``46d05ec``); the top's bands have ten rows, its ends 5 um and its
  partitions a halo of five rows (``182bd39``, ``3c34b46``; *Top closure*, section Release 1.1).
- Checks: flat timing counts the port budgets from the top registers' mean clock arrival, as sign-off does,
  and ``make view-correlation`` compares the partition's views with it (``aa7703c``, ``5d65226``;
  *Correlation of the partition's views with flat timing*).

Verdicts
--------

::

    SIGNOFF PASS rtm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rtm_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna,
    rebuilt, faults, record

The partition is signed off. The top passes every check but its static drop: ``VDD_RM`` reads 2.06% at
``u_part_7`` against the top's 2.0% (below), so the top is **not signed off**, and ``signoff/pending`` now lists
that item. ``signoff run --release`` on the partition, in the same clone after its sign-off, passed the release
bars too:

::

    SIGNOFF PASS rtm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 64 minutes at three jobs beside the top's sign-off, and its ``record`` compared 17 figures with those
that the run had just written to ``runs/signoff.csv``. ``signoff run --release`` was not run on the top, which
did not pass.

Partition
---------

Synthesis and layout took 4 minutes and the whole sign-off 39 minutes at six jobs. Every group passed:

================================  ==========================================================
Item                              Figure
================================  ==========================================================
Setup, worst (func, SS)           +21.3 ps (release 1.0: +23.7)
Hold, worst (func, FF)            +10.1 ps (+9.4)
Power                             71.3 mW, of which 57.6 mW in the memories' views (70.9)
Static drop                       0.32% on ``VDD_RM`` (limit 0.4%)
Die area                          15,738 um2 (goal at most 15,750)
Cells                             33,111 synthesized (33,227), 39,303 placed
Coverage                          100% of lines and branches
Mutants                           29 of 30, and 18 of 20 in control logic
================================  ==========================================================

Top
---

Synthesis and layout took 6 minutes, the hold ECO among them; the ECO found no data pin under 3 ps of hold at
the fast corner and added nothing. The whole sign-off took 88 minutes at six jobs:

::

    PASS  slack        54 of 54 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 4284 s
    PASS  drc          3 of 3 items passed, 5278 s
    FAIL  ir           2 of 3 items passed, 1205 s
            fail drop/VDD_RM: 2.0602 % (at most 2), 13 mV at u_part_7 (1112.72, 60.567)

================================  ====================================  ====================================
Item                              Release 1.1                           Release 1.0
================================  ====================================  ====================================
Setup, worst (func, SS)           +45.4 ps                              +9.8 ps
Hold, worst (FF)                  +3.1 ps                               +5.7 ps
Port skew (SS), clock slew (TT)   19.5 ps (limit 45.5), 40.6 ps (60)    22.0 ps, 37.9 ps
Static drop (limit 2.0%)          ``VDD_AO`` 1.69%, ``VDD_RM`` 2.06%,   1.93%, 1.98%, 1.90%
                                  ``VSS`` 1.97%
Power                             582.9 mW, 570.5 mW of it in the       583.2 mW, 567.2 mW
                                  partitions
Cells, synthesized                23,877 (7,437 registers)              31,240 (10,029 registers)
Cells, placed                     35,580; 288,683 with the partitions   43,176; 296,894
Cell area                         5,068 um2                             6,542 um2
Die                               1,190.97 x 120.42 um, 143,417 um2     1,192.86 x 121.50 um, 144,932 um2
Rows filled (floorplan check)     67.9%                                 68.2%
Coverage                          100% of 970 lines, 99.5% of 421       99.5% of 1,005 lines, 96.9% of 454
                                  branches                              branches
Mutants                           28 of 30, and 16 of 20 in control     27 of 30, and 13 of 20 (bar 14)
                                  logic (bar 14)
================================  ====================================  ====================================

The drop at each partition's pins on ``VDD_RM`` was 1.88, 1.54, 1.79, 1.61, 1.80, 1.55, 1.97 and 2.06% from
``u_part_0`` to ``u_part_7``, about 4% above release 1.0's at every partition. The ``VDD_RM`` grid has the same
shapes and vias as at release 1.0 (2,520 M8 and 167 M9 segments, 31,744 vias in the final DEF of each), its
pins on the partition's abstract are the same 41 M6 stripes, and the sign-off's 496 feed points lie alike
under the bumps; each partition now draws 71.3 mW against 70.9, 0.6% more, part of it in the input buffers that
now drive the wires at the partition's pins. What makes up the rest of the 4% was not found in this session.
One scratch run (E28 in ``runs/runs.csv``) laid the top out again with the release's settings and partition
and M9 straps of 2.124 um in place of 2.0: ``signoff run --only power,ir`` read ``VDD_RM`` 2.04% and ``VDD_AO``
1.80%, so M9 alone does not close it. Release 1.0 had 0.02 points in hand at ``u_part_7``, and
the grid needs a change for the partitions' rails, judged with ``signoff run --only power,ir``, before the next
release run.

Project checks
--------------

The project's own checks ran on the release data after the sign-offs, in the same ``make signoff``
(*Project checks on the final data* has the tables). All passed but the comparison of the partition's views with
flat timing, which is new in this release:

==========================  ===================================================================================
Check                       Result
==========================  ===================================================================================
Scan shift, partition       ``make scan-rtm_part``: 8 chains, ``SCAN SHIFT PASS``
Scan shift, top             ``make scan-shift-top``: all nine chains, 0 wrong bits
Power cycle on netlists     ``make power-cycle-netlist``: passed from an unknown and from a zero start
Flow gate                   ``make flow-gate``: every check at both levels in every mode, on OpenRCX's
                            parasitics. Top: setup +44.4 ps at SS, hold +2.9 ps at FF. Partition: setup
                            +20.8 ps, hold +10.1 ps
Supply intent               ``make upf-check``: 5 of 5
Flat timing                 ``make flat-timing``: passed, nine sessions. Worst setup +21.3 ps at SS, inside
                            ``u_part_3``'s refresh timers (the partition's own worst path, +21.3 ps in its
                            sign-off); worst hold +3.1 ps at FF. Setup in ``shift`` +373.0 ps
Views against flat timing   ``make view-correlation``: **failed**, 186 findings over 2 ps in ``func``. The
                            seven inputs of release 1.0 now read within 0.2 ps of flat timing in setup. Seven
                            outputs of each partition (``ref_row[38]``, ``[41]``, ``[42]``, ``[43]``,
                            ``[45]``, ``ref_bank[11]``, ``ref_channel[8]``) read their earliest
                            clock-to-output up to 5.0 ps late at SS (2.6 ps at FF), and the top's hold into
                            them up to 8.6 ps optimistic at SS (4.5 ps at FF); ``scan_out[0]`` and ``[1]`` of
                            ``u_part_7`` read 3.9 ps optimistic in setup at FF. Not investigated yet
Four-state reset            ``make reset-four-state``: passed on the RTL and on both final netlists
Targets                     ``make check-targets``: 16 met, 0 pending. SLVT 6.3% and 4.3%, utilization 62.3%
                            and 67.9%, channels 6.264 um, latencies 6 and 7 cycles, ``VDD_RM`` sum 1.85% to
                            2.38% (2.38% at ``u_part_7``, against 2.4%)
==========================  ===================================================================================

``make signoff`` exited 2, since ``signoff-rtm_top`` and ``project-checks`` failed.

Hand-off views
--------------

``make handoff`` ran in the same clone after ``make signoff`` (6 minutes), with every timing view of the top
written on OpenRCX's parasitics of its final DEF. It wrote 29 files, 535 MB, into ``build/handoff`` and its
manifest check read ``29 files listed ..., 0 problems``. ``make handoff-try`` (6 minutes) read every view in 15 of
15 timer sessions, the top in three modes and the partition in two, each at SS, TT and FF. The top read setup
+46.6 ps at SS and hold +2.9 ps at FF in ``func``, and the partition setup +21.2 ps and hold +10.1 ps. KLayout
read both GDS files, the top as 1,190.970 x 120.420 um with 371 cells and 45 layers. The three memories have no
geometry in either, since the kit gives them none.

Run time
--------

==============================================  ===========================
Part                                            Wall time
==============================================  ===========================
Partition: synthesis and layout                 4 minutes
Partition: whole sign-off at six jobs           39 minutes
Top: synthesis, layout and hold ECO             6 minutes
Top: whole sign-off at six jobs                 88 minutes
Scan, power cycle, flow gate, supply intent     3 minutes
Project checks                                  30 minutes
Whole run                                       2 hours 47 minutes
==============================================  ===========================

The partition's ``signoff run --release`` ran beside the top's sign-off at three jobs (64 minutes). ``.ci/run``
passed in a second clean clone at ``3c34b46`` in 21 minutes, beside the first part of this run. An earlier
release run at ``439fb59`` passed the partition (``SIGNOFF PASS``) and then failed the top's global routing on
overflow, as a clean clone's ``make ci`` at that commit had too; it was stopped there. ``3c34b46`` gave the
partitions a taller halo (*Top closure: memory power, static drop, repair buffers and rows*, section Release
1.1), and this run started from an empty folder again.

Not run or not signed off
-------------------------

- The top is not signed off: ``VDD_RM`` static drop, 2.06% against 2.0%, listed in ``signoff/pending``.
- ``signoff run --release`` was not run on the top, which did not pass.
- ``make view-correlation`` failed on seven outputs of each partition and two scan outputs of ``u_part_7``.
- Memory timing and power rest on the memories' typical-only views, so every figure through a memory is an
  estimate.
