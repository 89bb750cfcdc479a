Project checks on the final data
================================

The project's own checks ran in the release 1.1 run of ``make signoff`` at ``4a92627`` (*Release 1.1 sign-off
run*), in one pass from an empty ``build/`` with ``FLAT_SESSIONS=3``, on the final netlists, parasitics and drop
maps that each level's whole sign-off wrote in that run, after both sign-offs. Each check was seen to fail once on
a bad input; the inputs are noted above its make target. The earlier release 1.1 runs and release 1.0 have their
figures in their own records; nothing below comes from them.

===============================  ======================================================================
Check (make target)              Result
===============================  ======================================================================
``scan-rtm_part``                passed: ``SCAN SHIFT PASS`` on 8 chains
``scan-shift-top``               passed: ``SCAN SHIFT PASS`` on all nine chains
``power-cycle-netlist``          passed twice (flops from unknown and from 0); **failed** on the lost-rail
                                 run: 63 always-on flops unknown after the flush
``flow-gate``                    every check in every mode at both levels, nothing pending, on
                                 OpenRCX's parasitics of each final DEF. Top: setup +30.8 ps at SS,
                                 hold +3.1 ps at FF. Partition: setup +21.4 ps, hold +10.1 ps
``upf-check``                    5 of 5 (read, domains, supplies, strategies, crossings)
``flat-timing``                  passed: both levels flat, nine sessions (``func``, ``rm_off``,
                                 ``shift`` at SS, TT and FF), three at a time, no failing endpoint
``view-correlation``             **failed**: 1 finding over 2 ps, in ``func`` setup at SS (below)
``reset-four-state``             passed on the RTL and on both final netlists: 3,000 ``clk_core``
                                 cycles after the resets, no control output unknown
``check-targets``                16 met, 0 pending, 0 failed
===============================  ======================================================================

The lost-rail run and the pin slack of the one finding are explained in *Release 1.1 sign-off run*, section
Project checks.

Flat timing
-----------

The worst slack over both levels flat, in ps, with each level's extracted parasitics from its sign-off run. The
port budgets count from the mean clock arrival at the top's own registers, as sign-off's do (*Correlation of the
partition's views with flat timing*):

=======  ============  ==========  ============  ==========  ============  ==========
Mode     Setup SS      Hold SS     Setup TT      Hold TT     Setup FF      Hold FF
=======  ============  ==========  ============  ==========  ============  ==========
func     +21.9         +18.2       +156.3        +11.1       +223.8        +4.6
rm_off   +21.9         +18.2       +156.3        +11.1       +223.8        +4.6
shift    +511.1        +18.2       +620.6        +11.1       +688.2        +4.6
=======  ============  ==========  ============  ==========  ============  ==========

The worst setup path lies inside ``u_part_0``'s refresh timers, into ``g_channel[9].pending[2]``, at the
+21.9 ps of the partition's own sign-off; the top's own worst in sign-off is +30.3 ps. The worst hold, +4.6 ps
at FF into ``g_slice[3].u_slice.refusals_q[15]``, equals the top's own worst in sign-off.

Views against flat timing
-------------------------

``make view-correlation`` times the top over each corner's partition view, as sign-off does, and sets each
partition pin's slack and each output's arrival at the top's loads against the figures that flat timing wrote
for the same pin; a view may be at most 2 ps optimistic. Over the views of release 1.1, written on OpenRCX's
parasitics, with each output's last buffer at its pin and the scan output clamps of ``u_part_7`` beside their
pins, 3,216 pins at each corner:

==========================  ============================  ============================
Figure (``func``)           SS: worst optimism, over 2    FF: worst optimism, over 2
==========================  ============================  ============================
Setup slack at a pin        10.19 ps, 1                   0.12 ps, 0
Hold slack at a pin         0.76 ps, 0                    0.61 ps, 0
Latest output arrival       -0.21 ps, 0                   -0.05 ps, 0
Earliest output arrival     0.47 ps, 0                    0.19 ps, 0
==========================  ============================  ============================

The one finding is ``u_part_5/tok_req`` in setup at SS: the pin slack reads 390.75 ps over the view and 380.56 ps
flat, where the output's arrival at its clamp agrees within 0.73 ps. The worst path through that pin reads
379.21 ps over the view and 391.36 ps flat, so on paths the view is 12.2 ps pessimistic there; the flat session's
pin slack is 10.8 ps below its own worst path. The next setup figure at SS is 0.19 ps. The two scan outputs of
``u_part_7`` that missed at FF in the second release 1.1 run (2.41 and 2.2 ps) read 0.12 ps or less.

Targets
-------

======================================  ====================================================
Target                                  Result
======================================  ====================================================
SLVT share                              partition 6.3%, top 2.9% (at most 25%)
Utilization                             partition 62.3% (63%), top 67.4% of its rows (68%)
Channels                                6.264 um, no rows (at most 12 um)
Activation to queue entry               6 edges (at most 7)
Token request to grant                  7 edges (at most 8)
``VDD_RM`` sum, partition and top       1.72% to 2.22%, at most 2.4%; 2.22% at ``u_part_7``
======================================  ====================================================

The sum adds the partition's own worst drop (2.01 mV, 0.32%) to the top's drop at each partition's pins (11.99
mV, 1.90%, at ``u_part_7``). Both levels' own shares are met too. The maps of both rails are in
``doc/images``, drawn by ``make check-targets`` in this run.

Release 1.2 confinement proof
-----------------------------

``make release-proof`` (``mk/release_proof.mk``) compares release 1.1's top, written from ``201c2ea`` into
``tests/release_1_1`` by ``scripts/release_1_1_reference.sh``, with release 1.2's top in ``rtl/``, copied by
``scripts/release_gate.sh`` with the slices' ``ctl_flush`` and the allocator's ``flush`` tied to 0 and
``DRAIN_TIMEOUT`` back to 4096 in ``rtm_top.sv``. Both tops are read into generic gates with the eight
partitions as boxes, and the equivalence checker compares them register by register, at the 851 output bits of
the top and the 2,264 input pins of the boxes, with every input free and no reset assumed. Each run took under
10 s of wall time into ``build/release_proof``, on three CPUs. The checker's own lines from these runs are in
``tools/README.rst``.

At ``e675ac2`` the proof failed. The checker reported the two releases not equivalent at the inputs of
``u_powerseq.error_q`` and ``u_powerseq.part_rst_n_q``. That commit holds two changes of the sequencer beyond the
flush and the time-out, both from the review of the change: a rail first seen low in ``ISOLATE`` sets the error
and counts as lost (``rail_fell``, review S11.2), and a loss in ``RESET_HOLD`` or ``UNCLAMP`` keeps ``part_rst_n``
low through ``ISOLATE`` (S11.3). The gate then held neither of them off, so the releases differed at the
sequencer's status and at every partition's reset whenever the rail dropped there, with one-frame witnesses in
``ISOLATE`` and ``RESET_HOLD``.

``scripts/release_gate.sh`` now has a third group of edits, in the copy of ``rtm_powerseq.sv``: ``rail_fell`` is
tied to 0, and the partition reset is released in ``ISOLATE`` as in release 1.1. With all three groups the proof
passes on the RTL of release 1.2, and leaving out any one group fails:

=======================================================  ===========================================
Gate                                                     Result
=======================================================  ===========================================
all three groups held off (``RELEASE_GATE=proof``)       proved equivalent, 2 s
time-out left at 4360 (``RELEASE_GATE=timeout``)         not equivalent, 2 s
``ISOLATE`` changes left in (``RELEASE_GATE=isolate``)   not equivalent, 2 s
flush left active (``RELEASE_GATE=flush``)               no answer, 26 s, registers of the gate
                                                         without partner
=======================================================  ===========================================

Before the review's changes, on the work tree that held the flush and the time-out alone (run with
``RELEASE_RTL`` set to a copy of it), the proof paired 7,309 registers in 3 s, and the time-out input failed at
``u_seq_station.copy_q[0][3]`` and ``[8]`` and ``u_powerseq.timeout_q[3]`` and ``[8]``.

The flush input fails the target but gets no counterexample, because a register-by-register comparison has no
partner for the gate's live flush registers. The reading into gates sweeps registers that are constant or
unread from both tops alike, and the proof takes that on trust. The release 1.2 flush registers are among them
in the passing run, and the two gate files of that run were the same byte for byte apart from the top's name.

Two sequential runs from reset, with release 1.1's word-level reference as the golden design and the resets
held 8 ticks, gave no answer within their budgets (1,208 s and 738 s) and are not part of the target. The
Yosys miter and the bench comparison that would stand in for the checker were not tried, since the register
proof above decided.
