Release 1.1 sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` was run in a fresh clone of the repository with
``build/`` an empty folder at the start, in two parts in the same clone:

- **Partition**, at ``d68e800``, from 17:27. It was synthesized, laid out and signed off from the empty
  ``build/``.
- **Top and own checks**, at ``24484c7``, after ``git pull``, from 18:27 (``FLAT_SESSIONS=3`` was added, so
  that flat timing could run beside the top's ``signoff run --release``). Content hashes reused the
  partition's unchanged results. The top's first layout at ``d68e800`` was stopped during its sign-off once a
  clean clone's ``make ci`` at that commit had failed the top's floorplan check at 70.0% of the rows; the
  routed repair had padded hold with some 3,000 buffers (*Top closure*, section Release 1.1: hold padding
  after routing). ``24484c7`` changes only that repair's hold margin.

Later commits change only records, documents, comments and the tools' notes.

Release 1.1 differs from release 1.0 (*Release 1.0 sign-off run*, at ``d65e4d9``) in these ways:

- RTL (``39eef17``, design review row R15): each ``ref_`` port ends in a one-entry command register in its band
  in place of a four-entry FIFO, and the partition's port controller keeps its outstanding flag and no FIFO
  credits. ``make pin-proofs`` proves the release 1.0 and 1.1 band and port controller equal at their pins
  under the one-command rule (*Stronger testbench runs against the surviving mutants*, section Release 1.1).
- Bench: steps for the review findings S10.4 to S10.7 and S10.10 in ``power_cycle``, ``power_timeout`` and
  ``reset_core`` (``cabe436``).
- Partition layout: each data input's buffer and each output's last buffer stand at their pins (``32784af``,
  ``d68e800``), and the timing views are written on OpenRCX's parasitics (``00c8f2d``, ``46d05ec``;
  *Correlation of the partition's views with flat timing*).
- Top layout: bands of ten rows, ends of 5 um and a halo of five rows (``182bd39``, ``3c34b46``); every M8
  place over the partition row filled, with ``VDD_RM`` and ``VSS`` by turns under each bump row, and M9
  straps of 2.124 um (``58256ca``); the routed repair's hold margin at -0.1 ps (``24484c7``). *Top closure*,
  sections Release 1.1, has the runs behind each.
- Checks: flat timing counts the port budgets from the top registers' mean clock arrival, as sign-off does,
  and ``make view-correlation`` compares the partition's views with it (``aa7703c``, ``5d65226``).

A first release 1.1 run at ``3c34b46`` passed the partition and failed the top on ``VDD_RM`` drop (2.06%
against 2.0%) over the release 1.0 grid, and ``make view-correlation`` on seven outputs of each partition
(186 findings). Its figures are in the history of this file at ``6b44ee0``.

Verdicts
--------

::

    SIGNOFF PASS rtm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off. ``signoff run --release`` ran on each level in the same clone after its sign-off,
and its ``record`` compared the figures with those that the run had just written to ``runs/signoff.csv``:

::

    SIGNOFF PASS rtm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's took 69 minutes at three jobs beside the top's layout and sign-off, and the top's 86 minutes
at six jobs beside the project checks.

Partition
---------

Synthesis and layout took 2 minutes and the whole sign-off 31 minutes at six jobs. Every group passed:

================================  ==========================================================
Item                              Figure
================================  ==========================================================
Setup, worst (func, SS)           +21.9 ps (first 1.1 run: +21.3; release 1.0: +23.7)
Hold, worst (func, FF)            +10.1 ps (+10.1; +9.4)
Power                             71.3 mW, of which 57.6 mW in the memories' views (71.3; 70.9)
Static drop                       0.32% on ``VDD_RM``, 0.30% on ``VSS`` (limit 0.4%)
Die area                          15,738 um2 (goal at most 15,750)
Cells                             33,111 synthesized (33,227 at release 1.0), 39,305 placed
Cell area                         6,223 um2, utilization 62.3%
Coverage                          100% of lines, 99.5% of branches      99.5% of 1,005 lines, 96.9% of 454
Mutants                           29 of 30, and 18 of 20 in control logic
================================  ==========================================================

Top
---

Routing, the hold ECO and the GDS took 9 minutes; the ECO added 5 hold cells before data pins under 3 ps at the
fast corner. The whole sign-off took 92 minutes at six jobs:

::

    PASS  slack        54 of 54 items passed, 525 s
    PASS  ir           3 of 3 items passed, 1563 s
    PASS  mutants      2 of 2 items passed, 4947 s
    PASS  drc          3 of 3 items passed, 5737 s
    SIGNOFF PASS rtm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ====================================  ====================================
Item                              Release 1.1                           Release 1.0
================================  ====================================  ====================================
Setup, worst (func, SS)           +36.9 ps                              +9.8 ps
Hold, worst (FF)                  +2.8 ps                               +5.7 ps
Port skew (SS), clock slew (TT)   23.0 ps (limit 45.5), 37.3 ps (60)    22.0 ps, 37.9 ps
Static drop (limit 2.0%)          ``VDD_AO`` 1.92%, ``VDD_RM`` 1.90%,   1.93%, 1.98%, 1.90%
                                  ``VSS`` 1.74%
Power                             582.3 mW, 570.5 mW of it in the       583.2 mW, 567.2 mW
                                  partitions
Cells, synthesized                23,824 (7,437 registers)              31,240 (10,029 registers)
Cells, placed                     35,696                                43,176
Cell area                         5,037 um2                             6,542 um2
Die                               1,190.97 x 120.42 um, 143,417 um2     1,192.86 x 121.50 um, 144,932 um2
Rows filled (floorplan check)     67.5%                                 68.2%
Coverage                          100% of lines, 99.5% of branches      99.5% of 1,005 lines, 96.9% of 454
                                                                        branches
Mutants                           28 of 30, and 16 of 20 in control     27 of 30, and 13 of 20 (bar 14)
                                  logic (bar 14)
================================  ====================================  ====================================

The drop on ``VDD_RM`` is worst at ``u_part_7`` (1.90%) and ``u_part_6`` (1.81%); the first 1.1 run read 2.06%
and 1.97% there. ``VDD_AO`` is worst at a buffer of the clock trunk in the north band (12.1 mV).

Project checks
--------------

The project's own checks ran on the release data after the sign-offs, in the same ``make signoff``
(*Project checks on the final data* has the tables). All passed but the comparison of the partition's views with
flat timing:

==========================  ===================================================================================
Check                       Result
==========================  ===================================================================================
Scan shift, partition       ``make scan-rtm_part``: 8 chains, ``SCAN SHIFT PASS``
Scan shift, top             ``make scan-shift-top``: all nine chains, ``SCAN SHIFT PASS``
Power cycle on netlists     ``make power-cycle-netlist``: passed from an unknown and from a zero start
Flow gate                   ``make flow-gate``: every check at both levels in every mode, on OpenRCX's
                            parasitics. Top: setup +36.4 ps at SS, hold +1.9 ps at FF. Partition: setup
                            +21.4 ps, hold +10.1 ps
Supply intent               ``make upf-check``: 5 of 5
Flat timing                 ``make flat-timing``: passed, nine sessions. Worst setup +21.9 ps at SS, inside
                            ``u_part_1``'s refresh timers; worst hold +2.8 ps at FF. Setup in ``shift``
                            +227.9 ps
Views against flat timing   ``make view-correlation``: **failed**, 2 findings over 2 ps: ``scan_out[0]`` and
                            ``[1]`` of ``u_part_7`` read 2.41 and 2.2 ps optimistic in setup at FF, against
                            over 600 ps of slack. Every other pin is within 2 ps (worst 1.77 ps, earliest
                            output arrival at SS). The first 1.1 run had 186 findings
Four-state reset            ``make reset-four-state``: passed on the RTL and on both final netlists
Targets                     ``make check-targets``: 16 met, 0 pending. SLVT 6.3% and 2.8%, utilization 62.3%
                            and 67.5%, channels 6.264 um, latencies 6 and 7 cycles, ``VDD_RM`` sum 1.72% to
                            2.22% (2.22% at ``u_part_7``, against 2.4%)
==========================  ===================================================================================

``make signoff`` exited 2, since ``project-checks`` failed on ``view-correlation``.

Hand-off views
--------------

``make handoff`` ran in the same clone after ``make signoff`` (6 minutes), with every timing view of the top
written on OpenRCX's parasitics of its final DEF. It wrote 29 files, 533 MB, into ``build/handoff`` and its
manifest check read ``29 files listed ..., 0 problems``. ``make handoff-try`` (6 minutes) read every view in 15 of
15 timer sessions, the top in three modes and the partition in two, each at SS, TT and FF. The top read setup
+36.9 ps at SS and hold +1.8 ps at FF in ``func``, and the partition setup +21.9 ps and hold +10.1 ps. KLayout
read both GDS files, the top as 1,190.970 x 120.420 um with 352 cells and 45 layers. The three memories have no
geometry in either, since the kit gives them none.

Run time
--------

==============================================  ===========================
Part                                            Wall time
==============================================  ===========================
Partition: synthesis and layout                 2 minutes
Partition: whole sign-off at six jobs           31 minutes
Partition: ``signoff run --release``, 3 jobs    69 minutes, beside the top
Top: routing, hold ECO and GDS                  9 minutes
Top: whole sign-off at six jobs                 92 minutes
Top: ``signoff run --release``, 6 jobs          86 minutes, beside the checks
Scan, power cycle, flow gate, supply intent     4 minutes
Project checks                                  48 minutes, beside the top's ``--release``
==============================================  ===========================

``.ci/run`` passed in a clean clone at ``24484c7`` in 42 minutes, with an empty home, beside this run.

Not run or not signed off
-------------------------

- ``make view-correlation`` failed on ``scan_out[0]`` and ``scan_out[1]`` of ``u_part_7`` (2.41 and 2.2 ps
  optimistic in setup at FF), so ``make signoff`` exited 2 at its project checks.
- The run was made in two parts in one clone, the partition at ``d68e800`` and the top at ``24484c7``, not in
  one pass from one commit.
- The top's sampled DRC found a 15 nm M3 notch (``M3.W.1``) at x 117.0, y 5.27 um inside every partition copy
  that its windows covered, beside a memory pin, and its ``drc`` check passed; the partition's own DRC ran on 36
  of its 180 windows and did not cover that place. It is not mended.
- Memory timing and power rest on the memories' typical-only views, so every figure through a memory is an
  estimate.
