Release 1.5 sign-off run
========================

Release 1.5 took one run of ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6 FLAT_SESSIONS=3``, in a fresh
clone of ``54d8cc1`` with ``build/`` an empty folder, from 23:51 on 2026-12-29, followed in the same clone by
``signoff run --release`` at each level, ``make handoff`` and ``make handoff-try``, until 03:51. Both levels signed off, and the release bars passed at
both levels. Of the project's own checks, ``power-cycle-netlist`` failed in its own chain walk and passed once
the walk was mended (``c768a2b``, section The project's checks after the sign-offs); every other one passed.
``make handoff`` listed 29 files with no problem, and ``make handoff-try`` read every view in 15 of 15 timer
sessions (top setup +49.9 ps at SS, hold +3.5 ps at FF) and both GDS files.

An earlier run at ``842667b``, before the scheduler's mend (section First run at ``842667b``), gave ``SIGNOFF
PASS`` at both levels; its build was lost with the machine before the project's own checks had ended. Three
starts before it did not count: one at ``02f0748`` stopped in the partition's global routing with an overflow
of one track (section Placement), one at ``8356a19`` was stopped once the sign-off bench of the new RTL was
seen to fail ``reset_ring`` (section Bench), and one at ``842667b`` stopped at once, since the whole sign-off
of each level waits for 30 GB of free memory and release 1.4's second run still held it.

What changed from release 1.4
-----------------------------

- Allocator, RTL of both levels (``01647f8``, ``bea27a8``; *Mandovi-RTM Design Review*, row R19, findings
  S14.2 to S14.6). Each partition drives a new output, ``tok_behind``, from a register: high while one of its
  ports has a channel two or more expiries behind and a request of any of its ports waits for its grant. It
  passes the slice's clamp, now nine bits, the band register and the request pipe with ``tok_req``. When fewer
  tokens are free than partitions asking, the allocator grants first to partitions with ``tok_behind`` high
  and then to the others, each group in turn from one pointer, which moves to the first refused partition that
  is behind if there is one. The assertion ``a_behind_first`` checks the order. The first definition of
  ``tok_behind`` (a request of a port that is behind waits) failed the workload's check that a port released
  from a hold gets some grants sooner than the token loop, so ``bea27a8`` counts any waiting request.
- Scheduler, RTL of the partition (``a8413cf``; finding S14.1): a visit of a port with a channel two or more
  expiries behind, sampled with the demand compare in the cycle in which the refresh-state macro reads, sends
  one periodic refresh and keeps the bank's credit, where it paid back with two commands before. Plan
  ``295c843``: *Mandovi-RTM Interface*, Longest ``ref_ready`` low time, gives the stall spacing ``N = (8 x
  (CREDIT_LIMIT + 1) + 1) / (7/8 x R / 32 - 8 / T_v)``, about 8,300 cycles at the defaults, whether or not
  visits pay back.
- Plan of the allocator (``461fca3``, ``8356a19``): the Interface's sections Tokens, the partition's pins and
  Refresh throughput, and the Specification's token client and Token allocator.
- Release proof (``01647f8``): ``scripts/release_gate.sh`` ties the allocator's new input to 0 in every variant.
- Placement: the partition at a target density of 0.64 (``bb00163``), the top at 0.60 (``b23302a``), and the
  top's bump map copied again from the floorplan of release 1.4's outline (``3936d7f``); section Placement.
- Bench and model: ``payback_f`` (``6fa193c``); the model's end of a saturated lane after the hammer
  (``842667b``, section Bench); the model's rule that a port that is behind pays nothing back (``68e0cf2``);
  ``payback_g`` (``e33efef``), which also runs at shift 0 as the second part of the sign-off run ``bypass``
  (``da3e1fd``).

The pay-back runs
-----------------

``make bench-payback`` with the bench of ``54d8cc1``, two threads a run, on the RTL of ``54d8cc1`` (the release),
of ``08c5cfc`` (release 1.4) and of ``842667b`` (the allocator mended, the scheduler not), each in a worktree of
``54d8cc1`` with ``rtl/`` checked out from the commit named. The fewest visits of any channel against the
expiries of the window, and the channels short:

=============  ==================  ==================  ==================
Run            ``54d8cc1``         ``08c5cfc``         ``842667b``
=============  ==================  ==================  ==================
payback_a      136 to 137 of 136   136 to 137 of 136   136 to 137 of 136
payback_b      136 of 136          136 to 137 of 136   136 of 136
payback_c      136 of 136          136 of 136          136 of 136
payback_d      120 of 120          120 of 120          120 of 120
payback_e      120 to 121 of 120   FAIL, 103 to 104    120 to 121 of 120
                                   of 120, 32 short
payback_f      120 to 121 of 120   120 to 121 of 120   120 to 121 of 120
payback_g      101 of 100          FAIL, 82 of 100,    FAIL, 81 to 82 of
                                   32 short            100, 32 short
=============  ==================  ==================  ==================

Each figure spans the four shifts (0, 128, 256 and 384); every run at ``54d8cc1`` passed, at 11 to 25 s a
run. The 32 channels short are partition 0's in each failing run. So ``payback_e`` fails on release 1.4's
allocator at every shift and passes with the new order, and ``payback_g`` fails at every shift until the
scheduler's mend. ``payback_f`` passes on release 1.4's RTL too: it guards the new order rather than showing
the fault.

Two checks were seen to fail in scratch copies. With the allocator's order reversed (the partitions that keep
up ranked first), ``payback_e`` at shift 0 reported ``a_behind_first`` 6,423 times and fell to 96 visits for
120. With the scheduler's pay-back term blind to the port's state (``payback = !demand_high && credit !=
4'd0``) in a copy of ``54d8cc1``, the sign-off run ``bypass`` failed in its second part, ``payback_g``, with 77
failures from "channel 17 cycle 81519: periodic bank 4 row 16, expected bank 5 row 0"; the model judged 958
visits against the port's backlog, 189 of them paid back while the port was behind.

Bench
-----

With the new RTL, sign-off's bench failed ``reset_ring`` in its second part, ``hammer_lane``, with 32 order
failures of lane 0 from cycle 40,874, some 5,000 cycles after the hammer stopped. The model took a hammered
lane's targeted slot as full for the rest of the run. A run with a monitor outside the project showed lane 0's
queue empty at cycle 40,677 and its last targeted command at 40,817, after which the port rightly sent only
periodic refreshes. The model now ends the assumption at the lane's first targeted command after the hammer
stops and leaves that lane's order unjudged from there, about 150 commands a run, counted in the notes. Put back
to "never", the run fails again as before.

Placement
---------

The west side of lane 1's inner tracker macro, where its pins meet the routes of the lane's north pins, is the
partition's tightest spot in global routing (97% in release 1.4's run too). With ``tok_behind`` the run at
``02f0748`` ended global routing with one track of overflow on M2 there. A partial placement blockage in that
corner moved the spot down the macro's side (overflow 4), and moving the new pin to the end of the north list
also gave 4. A target density of 0.66 in place of 0.68 routed with no overflow (``90624a1``). With the
scheduler's mend, 0.66 left two M6 edges one track over capacity west of lane 3's inner macro; in scratch
trials 0.64 routed with setup +14.1 ps and hold +10.2 ps at global route, and 0.62 with +9.9 ps and
+10.1 ps, so the partition places at 0.64 (``bb00163``).

Over that partition, the top at 0.64 was 20 tracks short on M2, M4 and M6 in the north band near x = 880 um,
where the repair after the tree had rebuilt 299 cones of the allocator. In scratch trials 0.62 missed setup by
3.4 ps at global route, 0.60 met it with +8.5 ps and hold +4.8 ps, and turning the repair's pin swaps and
cone rebuilds off lost 921 ps, so the top places at 0.60 (``b23302a``). The top's bump map had been release
1.3's, 1.35 um low and 0.32 um east of release 1.4's outline, so release 1.4's runs and the first release 1.5
run read the drop from the old feed points; ``3936d7f`` copies it again from the floorplan.

In a working build of ``b23302a``, from an empty ``build/``: the partition's final database at setup +21.9 ps
and hold +9.4 ps on the flow's own parasitics, 0 router violations; the top's at +39.9 ps and +5.1 ps, with no
hold cell from the ECO stage and 0 router violations. Sign-off's slack check of that top alone read setup
+49.3 ps and hold +3.4 ps.

Figures of the run at ``54d8cc1``
---------------------------------

==============================  ==========================  ==========================
Item                            Partition                   Top
==============================  ==========================  ==========================
Sign-off (``make signoff``)     SIGNOFF PASS, 27 passed     SIGNOFF PASS, 28 passed
Release bars (``--release``)    SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
Setup, worst (SS)               +30.1 ps                    +49.3 ps
Hold, worst (FF)                +9.7 ps                     +3.4 ps
Flat timing, both levels        setup +30.1 ps              hold +3.4 ps
Static drop (limit)             VDD_RM 0.34%, VSS 0.32%     VDD_AO 1.84%, VDD_RM 1.68%
                                (0.4%)                      (``u_part_7``), VSS 1.51% (2.0%)
Drop, both levels added         --                          at most 2.02%, ``u_part_7``
Power (SS)                      70.8 mW                     578.5 mW
Cells, synthesized / final      33,313 / 38,716             24,316 / 35,445
Utilization (check-targets)     63.1%                       68.5% of rows
SLVT share                      5.9%                        4.6%
Die area                        15,700 um2                  143,017 um2
Coverage, lines / branches      100% / 99.6%                100% / 99.3%
Mutants                         96.7% and 85%               93.3% and 75%
Bench run time                  61 s                        65 s
DRC, LVS                        0, pass                     0, pass
==============================  ==========================  ==========================

Flat timing covers ``func``, ``rm_off`` and ``shift`` at SS, TT and FF, with no failing endpoint; the limit
of the drop of both levels added is 2.4%. The partition's worst setup path runs inside lane 2's update pipe (``upd_q[65]`` to ``upd_q[78]``), its worst
hold path at FF from lane 2's sweep address to a scan input. The top's worst setup path is the input
``sens_channel[4]`` to its register in the sensor block, and its worst hold path at FF the input
``act_row[527]`` to ``g_slice[7].u_slice.u_south.act_row_q[17]``. The top's hold ECO added no cell, and the
router reported no violation at either level. The top's ``VDD_AO`` drop peaks at a buffer of the east-west
clock trunk, its ``VDD_RM`` drop at ``u_part_7``.

Sign-off's lock check was not applicable in this run, since the clone had no ``../shared`` beside it when
``make signoff`` started; ``signoff run --only lock`` in the same clone passed at both levels once it had,
and the release bars below ran with it. The record check is not applicable in a run with ``--record``, which
wrote ``runs/signoff.csv``.

Surviving mutants. Partition: 22 (bit 0 of ``now + 13'd1`` inverted in hold entry 39's time stamp), 108 (the
port pointer's ``select`` stuck at 1), and control mutants 92 (``cfg_valid_q`` stuck at 1 for ``THRESHOLD``)
and 107 (``therm_read`` stuck at 1). The scheduler's new mutant 105 (``visit_lane[1]`` inverted in the
``lane_behind`` sample) was caught by ``bypass``. Top: 1 (a clock gate's clock inverted in a port of partition
6), 18 (a status pipe's reset inverted), and control mutants 90, 92, 95, 101 and 108; one other control mutant
was proved equivalent by sign-off. ``make mutant-proofs``, run on ``54d8cc1``'s RTL in a working tree, passed
its ten proofs, which cover the changes of the partition's 92 and 107 and the top's 1, 90, 95, 101 and 108.

The project's checks after the sign-offs
----------------------------------------

=========================  ============================================================================
Step                       Result
=========================  ============================================================================
``scan-rtm_part``          pass: every chain of the partition shifts
``scan-shift-top``         pass
``power-cycle-netlist``    FAIL at ``54d8cc1``: "chain 1 holds 415 top flops, ... gives 655"; pass at
                           ``c768a2b`` on the same netlists (see below)
``power-lost-rail``        pass: ``lost_rail``, ``lost_rail_up`` and ``drain_stall``
``release-proof``          pass: the proof gate equal to release 1.1's top
``flow-gate``              pass: 0 failing at both levels, 0 router violations
``upf-check``              pass: 5 checks, 0 failing
``flat-timing``            pass (figures above)
``view-correlation``       pass: within 0.92 ps of flat timing on every path through a partition pin;
                           6,756 of the 25,664 figures more than 10 ps pessimistic, up to 20.77 ps
``reset-four-state``       pass on the RTL and on the final netlists
``check-targets``          16 met, 0 pending, 0 failed
=========================  ============================================================================

``power-cycle-netlist`` walks each of the top's scan chains back from its ``scan_out`` buffer through
buffers and inverters, and compares the count of top flops with the chain list before it simulates. The
repair after the top's tree had put a ``CKINVDCx20_ASAP7_75t_R`` (``rebuffer9616``) on chain 1, and the walk
took only cells named ``BUF``, ``HB`` or ``INV``, so it stopped after 415 flops. ``c768a2b`` takes ``CKINVDC``
cells as inverters. In a worktree of ``c768a2b`` whose ``build/`` was the release run's, ``make
power-cycle-netlist`` then passed all three parts on the release's netlists: from an unknown start and from 0,
7,475 flops watched and none unknown while the partitions' outputs were forced, and on the lost rail no flop
known before the flush unknown after it. With chain 1's count lowered by one in a copy of the list, the walk
fails with "chain 1 holds 655 top flops, ... gives 654".

First run at ``842667b``
------------------------

A run of the same command in a fresh clone of ``842667b``, from 19:34 on 2026-12-28, with the partition at
0.66 and the top at 0.64 over release 1.3's bump map, gave ``SIGNOFF PASS`` at both levels, 28 checks passed at
the partition and 29 at the top, and the partition's release bars passed (29 checks). Its build and logs were
lost with the machine before the top's release bars and the project's own checks had ended; its figures,
noted from its reports before then:

==============================  ==========================  ==========================
Item                            Partition                   Top
==============================  ==========================  ==========================
Sign-off                        SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
Release bars                    SIGNOFF PASS, 29 passed     lost before it ended
Setup, worst (SS)               +22.4 ps                    +46.0 ps
Hold, worst (FF)                +10.7 ps                    +4.3 ps
Static drop (limit)             VDD_RM 0.34%, VSS 0.32%     VDD_AO 1.69%, VDD_RM 1.76%
                                (0.4%)                      (``u_part_7``), VSS 1.55% (2.0%)
Power                           71.0 mW                     579.9 mW
Cells, synthesized / placed     33,640 / 39,752             24,308 / 35,656
Utilization (floorplan check)   63.7%                       68.8% of rows
Coverage, lines / branches      100% / 99.6%                100% / 99.3%
Mutants                         96.7% and 85%               93.3% and 75%
DRC, LVS                        0, pass                     0, pass
==============================  ==========================  ==========================

The top's worst setup path ran from the allocator's ``off_q`` to a partition's held count
(``u_tokens.held_q[1][2]``), whose grant logic the new order lengthened. Its hold ECO added one cell. Its mutant checks caught 29 of 30 and 17 of 20 at the partition and 28 of 30
and 15 of 20 at the top; the list of its survivors went with the build.
