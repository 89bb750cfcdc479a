Release 1.1 sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6 FLAT_SESSIONS=3`` was run once, uninterrupted, in a fresh
clone of ``4a92627`` with ``build/`` an empty folder at the start, from 00:18 to 03:01 on 2026-12-27. Both levels
were synthesized, laid out and signed off in that one pass, and the project's own checks ran on its data.
``signoff run --release`` ran on each level in the same clone after its whole sign-off, beside the next steps.
Later commits change only records, documents and the proofs' notes (``7abe9d6`` records the ``therm_read_whole``
proof).

Release 1.1 differs from release 1.0 (*Release 1.0 sign-off run*, at ``d65e4d9``) in these ways:

- RTL (``39eef17``, design review row R15): each ``ref_`` port ends in a one-entry command register in its band
  in place of a four-entry FIFO, and the partition's port controller keeps its outstanding flag and no FIFO
  credits. ``make pin-proofs`` proves the release 1.0 and 1.1 band and port controller equal at their pins
  under the one-command rule (*Stronger testbench runs against the surviving mutants*, section Release 1.1).
- Bench: steps for the review findings S10.4 to S10.7 and S10.10 in ``power_cycle``, ``power_timeout`` and
  ``reset_core`` (``cabe436``); a third netlist run of the power-cycle bench on the lost-rail step of
  ``power_timeout`` (``0874c6b``, review row S10.8).
- Partition layout: each data input's buffer and each output's last buffer stand at their pins (``32784af``,
  ``d68e800``), and the timing views are written on OpenRCX's parasitics, one corner a session (``00c8f2d``,
  ``46d05ec``; *Correlation of the partition's views with flat timing*).
- Top layout: bands of ten rows, ends of 5 um and a halo of five rows (``182bd39``, ``3c34b46``); every M8
  place over the partition row filled, with ``VDD_RM`` and ``VSS`` by turns under each bump row, and M9
  straps of 2.124 um (``58256ca``); the routed repair's hold margin at -0.1 ps (``24484c7``); the clamps of
  partition pins on a west or east edge that meets the die's end rows fixed beside their pins (``f2051ab``).
  *Top closure*, sections Release 1.1, has the runs behind each.
- Checks: flat timing counts the port budgets from the top registers' mean clock arrival, as sign-off does,
  and ``make view-correlation`` compares the partition's views with it (``aa7703c``, ``5d65226``).

Earlier release 1.1 runs
------------------------

- A first run at ``3c34b46`` passed the partition and failed the top on ``VDD_RM`` drop (2.06% against 2.0%)
  and ``make view-correlation`` on seven outputs of each partition (186 findings). Its figures are in the
  history of this file at ``6b44ee0``.
- A second run, in two parts in one clone, signed off the partition at ``d68e800`` and the top at ``24484c7``,
  and both passed ``signoff run --release``; ``make view-correlation`` failed on two scan outputs of
  ``u_part_7`` (2.41 and 2.2 ps optimistic in setup at FF). Its record is the history of this file at
  ``4a92627``.
- The top was then laid out and signed off again at ``f2051ab``, in that clone over the same partition:
  ``SIGNOFF PASS``, 29 passed, with the figures that this run repeats below. Its project checks and its
  ``signoff run --release`` were still running when the machine that held them was shut down, and their
  results were lost with it. This run replaces them.

Verdicts
--------

::

    SIGNOFF PASS rtm_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both levels are signed off. In both whole sign-offs ``lock`` was not applicable: the clone stood where the
command found no copy of the locked limits to compare with, so it compared nothing. ``signoff run --release``
ran after a copy was in reach, and its ``lock`` compared the project's locked files and passed at both levels.
Its ``record`` compared the figures with those that the run had just written to ``runs/signoff.csv``:

::

    SIGNOFF PASS rtm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's ``--release`` took 59 minutes at three jobs beside the top's layout and sign-off, and the top's
68 minutes at six jobs beside the project checks.

The figures that ``--record`` wrote equal those of the second run (partition at ``d68e800``) for the partition,
and those of the top's run at ``f2051ab`` for the top, so ``runs/signoff.csv`` changed only in the top's row,
where the second run's top of ``24484c7`` stood.

Partition
---------

Synthesis and layout took 2 minutes, the whole sign-off 32 minutes at six jobs and the views one more. Every
group passed:

================================  ==========================================================
Item                              Figure
================================  ==========================================================
Setup, worst (func, SS)           +21.9 ps (first 1.1 run: +21.3; release 1.0: +23.7)
Hold, worst (func, FF)            +10.1 ps (+10.1; +9.4)
Port skew (SS), clock slew (TT)   14.9 ps (limit 45.5), 39.6 ps (limit 60)
Power                             71.3 mW, of which 57.6 mW in the memories' views (71.3; 70.9)
Static drop                       0.32% on ``VDD_RM``, 0.30% on ``VSS`` (limit 0.4%)
Die area                          15,738 um2 (goal at most 15,750)
Cells                             33,111 synthesized (33,227 at release 1.0), 39,305 placed
Cell area                         6,223 um2, utilization 62.3%
Coverage                          100% of lines, 100% of branches
Mutants                           29 of 30, and 18 of 20 in control logic
DRC                               0 violations; the deck ran on 36 of the die's 180 windows
================================  ==========================================================

Top
---

Synthesis, layout, the hold ECO and the GDS took 3 minutes; the ECO added 3 hold cells before data pins under
3 ps at the fast corner (the worst before it -0.01 ps, at ``g_slice[3].u_slice.refusals_q[14]``). The whole
sign-off took 77 minutes at six jobs:

::

    PASS  slack        54 of 54 items passed, 484 s
    PASS  ir           3 of 3 items passed, 1366 s
    PASS  mutants      2 of 2 items passed, 4074 s
    PASS  drc          3 of 3 items passed, 4645 s
    SIGNOFF PASS rtm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

================================  ====================================  ====================================
Item                              Release 1.1                           Release 1.0
================================  ====================================  ====================================
Setup, worst (func, SS)           +30.3 ps                              +9.8 ps
Hold, worst (FF)                  +4.6 ps                               +5.7 ps
Port skew, largest figure         28.8 ps (``clk_ring`` at FF, limit    22.0 ps
                                  200); ``clk_core`` 16.2 ps (SS,
                                  limit 45.5)
Clock slew (TT, limit 60 ps)      37.1 ps                               37.9 ps
Static drop (limit 2.0%)          ``VDD_AO`` 1.74%, ``VDD_RM`` 1.90%,   1.93%, 1.98%, 1.90%
                                  ``VSS`` 1.74%
Power                             582.6 mW, 570.5 mW of it in the       583.2 mW, 567.2 mW
                                  partitions
Cells, synthesized                23,824 (7,437 registers)              31,240 (10,029 registers)
Cells, placed                     35,237                                43,176
Cell area                         5,028 um2                             6,542 um2
Die                               1,190.97 x 120.42 um, 143,417 um2     1,192.86 x 121.50 um, 144,932 um2
Rows filled (floorplan check)     67.4%                                 68.2%
Coverage                          100% of lines, 99.5% of branches      99.5% of 1,005 lines, 96.9% of 454
                                                                        branches
Mutants                           28 of 30, and 16 of 20 in control     27 of 30, and 13 of 20 (bar 14)
                                  logic (bar 14)
DRC                               0 violations; 312 of 1,560 windows
================================  ====================================  ====================================

The drop on ``VDD_RM`` is worst at ``u_part_7`` (12.0 mV), on ``VDD_AO`` at a delay cell of the clock trunk in
the west end (``clk_core_delay_west_2``, 11 mV) and on ``VSS`` at ``u_part_0``. Against the second run's top of
``24484c7``, setup is 6.6 ps lower (+30.3 against +36.9 ps), hold 1.8 ps higher, and ``VDD_AO`` drop 0.18
points lower; the clamps of ``u_part_7``'s east pins moved into the end rows beside their pins, and the layout
around them with them.

Project checks
--------------

The project's own checks ran on the release data after both sign-offs, in the same ``make signoff``
(*Project checks on the final data* has the tables). All passed but two:

==========================  ===================================================================================
Check                       Result
==========================  ===================================================================================
Scan shift, partition       ``make scan-rtm_part``: 8 chains, ``SCAN SHIFT PASS``
Scan shift, top             ``make scan-shift-top``: all nine chains (9,013 to 9,028 flops, and 2,251 on
                            ``clk_ring``), 256 bits compared on each, none wrong, ``SCAN SHIFT PASS``
Power cycle on netlists     ``make power-cycle-netlist``: passed from an unknown and from a zero start;
                            **failed** on the lost-rail step (below)
Flow gate                   ``make flow-gate``: every check at both levels in every mode, on OpenRCX's
                            parasitics. Top: setup +30.8 ps at SS, hold +3.1 ps at FF. Partition: setup
                            +21.4 ps, hold +10.1 ps
Supply intent               ``make upf-check``: 5 of 5
Flat timing                 ``make flat-timing``: passed, nine sessions. Worst setup +21.9 ps at SS, inside a
                            partition; worst hold +4.6 ps at FF. Setup in ``shift`` +511.1 ps
Views against flat timing   ``make view-correlation``: **failed**, 1 finding over 2 ps: the pin slack of
                            ``u_part_5/tok_req`` in setup at SS, 390.75 ps over the view against 380.56 ps
                            flat (below). At FF every pin is within 0.61 ps, and the two scan outputs of
                            ``u_part_7`` that failed in the second run read 0.12 ps
Four-state reset            ``make reset-four-state``: passed on the RTL and on both final netlists
Targets                     ``make check-targets``: 16 met, 0 pending. SLVT 6.3% and 2.9%, utilization 62.3%
                            and 67.4%, channels 6.264 um, latencies 6 and 7 cycles, ``VDD_RM`` sum 1.72% to
                            2.22% (2.22% at ``u_part_7``, against 2.4%)
==========================  ===================================================================================

``make signoff`` exited 2, since ``power-cycle-netlist`` and ``project-checks`` failed.

**Lost rail on the netlists.** The third run of ``make power-cycle-netlist`` takes ``power_timeout``, whose rail
is lost while live. Its held-command check passed: all 32 ports held a command at the loss, 11 were taken and 21
flushed, and the windows closed after 16 cycles. After the partition reset's flush, 63 always-on flops that were
known before the loss were still unknown: the ``refusals_q`` counters of the eight slices (60 bits) and the token
allocator's ``pointer_q`` (3 bits). The partitions' outputs give spurious ``tok_req`` and ``tok_release`` pulses
in the cycles between the loss and the clamps' closing, and the four-state simulation turns them into unknown
values there; only a core reset clears those flops. One top output bit is unknown from cycle 6,144, right after
the flush, and from the allocator's pointer the unknown spreads to the grants and to ``ref_valid`` after the next
power-up: over the run's 39,944 judged cycles, 33,858 have a top output unknown, and the bench counts 162,826
failures against its model. In silicon
each of those flops holds some value: any of the pointer's eight values is legal, and the counters count the
spurious pulses (*Mandovi-RTM Integration Notes*, section Lost rail; *Mandovi-RTM Design Review*, row S10.8). The
run stays in as a listed miss. Clearing the pointer while the rail is off would change the RTL, which this
release keeps to the command register, and was not done.

**Pin slack of ``u_part_5/tok_req``.** The check compares the timer's slack at each pin, which it keeps for every
pin as it propagates required times, between the two sessions. The path reports of the two sessions through that
pin, side by side, give this (``func``, SS, the same top parasitics in both):

==============================  ==================  ==================
Figure                          Over the view       Flat
==============================  ==================  ==================
Pin slack (the check's figure)  390.75 ps           380.56 ps
Worst path through the pin      379.21 ps           391.36 ps
Clock pin to ``tok_req``        583.45 ps           582.66 ps
Arrival at the clamp            920.88 ps           920.15 ps
==============================  ==================  ==================

The arrival at the clamp agrees within 0.73 ps, and the top's cells after it differ by at most 0.11 ps.
The flat session's pin slack is 10.8 ps below its own worst path through the pin: of the six paths through the
clamp's input that it reports (60 asked for), the worst has 391.36 ps, with the 38.06 ps of clock reconvergence
credit that the common trunk to ``clk_core_part_5`` gives. Over the view, the timer reports a path of 379.21 ps
on the other of the view's two rising-edge arcs from ``clk_core`` to ``tok_req`` (556.92 ps there), which gets no
such credit, while its pin slack keeps 390.75 ps. On paths, the view is therefore 12.2 ps pessimistic at that
pin, not optimistic. Why the flat pin slack loses the credit at this one output and not at the other partitions'
``tok_req`` (within 0.6 ps of the view at each) was not found. The check was not changed, so ``view-correlation``
stays failed and is listed. The reports come from probe sessions outside the make targets, on the release run's
data beside it (``/var/cache/mandovi-rtm/tokinv``), and were not committed.

DRC marker inside the partition
-------------------------------

The second run's sampled top DRC listed a 15 nm ``M3.W.1`` marker at x 117.0, y 5.27 um inside each partition
copy that its windows covered, and its ``drc`` check passed. This run's DRC lists no ``M3.W.1`` marker at either
level, in the whole sign-offs or in the ``--release`` runs. The partition's GDS of this run, read in KLayout at
that place, holds a patch of the router's, 18 nm wide and 15 nm tall (y 5.269 to 5.284 um), on the net from a
memory's read data (``g_lane[3].u_sram_b``) to its first gate. It overlaps that net's M3 wire, so that merged M3
there is one shape 18 nm wide and 64 nm tall. A width check at 18 nm on the merged M3 within 2 um of it gives no
marker, where the same check at 20 nm gives 22 on the minimum-width wires there. In the second run's data the
sign-off's window clip at that place held the patch without the wire and vias beside it, so the marker came from
the clip, not from the layout. Nothing was mended.

Hand-off views
--------------

``make handoff`` ran in the same clone after ``make signoff`` (6 minutes), with every timing view of the top
written on OpenRCX's parasitics of its final DEF, one corner a session. It wrote 29 files, 533 MB, into
``build/handoff``, and its manifest check read ``29 files listed ..., 0 problems``. The manifest marks the top's
``VDD_AO`` map as drawn with local changes: ``make check-targets`` had drawn the three IR maps again in the clone,
and that one differed from the committed picture, which now follows the run. ``make handoff-try`` (5 minutes)
read every view in 15 of 15 timer sessions, the top in three modes and the partition in two, each at SS, TT and
FF. The top read setup +31.0 ps at SS and hold +4.6 ps at FF in ``func``, and the partition setup +21.9 ps and
hold +10.1 ps. KLayout read both GDS files, the top as 1,190.970 x 120.420 um with 373 cells and 45 layers, the
partition as 141.480 x 111.240 um with 258 cells and 36 layers. The three memories have no geometry in either,
since the kit gives them none.

Run time
--------

==============================================  ===========================
Part                                            Wall time
==============================================  ===========================
Partition: synthesis and layout                 2 minutes
Partition: whole sign-off at six jobs           32 minutes
Partition: views                                1 minute
Partition: ``signoff run --release``, 3 jobs    59 minutes, beside the top
Top: synthesis, layout, hold ECO and GDS        3 minutes
Top: whole sign-off at six jobs                 77 minutes
Scan, power cycle, flow gate, supply intent     11 minutes
Project checks                                  36 minutes, beside the top's ``--release``
Top: ``signoff run --release``, 6 jobs          68 minutes, beside the checks
Hand-off views and their trial                  12 minutes
Whole ``make signoff``                          2 hours 43 minutes (00:18 to 03:01)
==============================================  ===========================

``.ci/run`` passed in a clean clone of ``4a92627`` in 18 minutes, with an empty home, beside this run.

Not run or not signed off
-------------------------

- ``make power-cycle-netlist`` fails on its lost-rail run: 63 always-on flops, and after power-up one top output
  bit, stay unknown after the flush in four-state simulation (above).
- ``make view-correlation`` fails on the pin slack of ``u_part_5/tok_req`` in setup at SS (10.19 ps), where the
  path reports read the view 12.2 ps pessimistic (above); why the flat pin slack loses its clock reconvergence
  credit there was not found.
- ``make signoff`` therefore exited 2.
- In both whole sign-offs ``lock`` was not applicable; ``signoff run --release`` compared the lock at both
  levels and passed.
- Memory timing and power rest on the memories' typical-only views, so every figure through a memory is an
  estimate.
