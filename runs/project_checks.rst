Project checks on the final data
================================

The project's own checks ran in the release 1.1 run of ``make signoff`` (*Release 1.1 sign-off run*), in its
second part at ``24484c7`` with ``FLAT_SESSIONS=3``, on the final netlists, parasitics and drop maps that each
level's whole sign-off wrote in that run, after both sign-offs. Each check was seen to fail once on a bad
input; the inputs are noted above its make target. The first release 1.1 run at ``3c34b46`` and release 1.0
have their figures in their own records; nothing below comes from them.

===============================  ======================================================================
Check (make target)              Result
===============================  ======================================================================
``scan-rtm_part``                passed: ``SCAN SHIFT PASS`` on 8 chains
``scan-shift-top``               passed: ``SCAN SHIFT PASS`` on all nine chains
``power-cycle-netlist``          passed twice (flops from unknown and from 0)
``flow-gate``                    every check in every mode at both levels, nothing pending, on
                                 OpenRCX's parasitics of each final DEF. Top: setup +36.4 ps at SS,
                                 hold +1.9 ps at FF. Partition: setup +21.4 ps, hold +10.1 ps
``upf-check``                    5 of 5 (read, domains, supplies, strategies, crossings)
``flat-timing``                  passed: both levels flat, nine sessions (``func``, ``rm_off``,
                                 ``shift`` at SS, TT and FF), three at a time, no failing endpoint
``view-correlation``             **failed**: 2 findings over 2 ps, both in ``func`` setup at FF (below)
``reset-four-state``             passed on the RTL and on both final netlists: 3,000 ``clk_core``
                                 cycles after the resets, no control output unknown
``check-targets``                16 met, 0 pending, 0 failed
===============================  ======================================================================

Flat timing
-----------

The worst slack over both levels flat, in ps, with each level's extracted parasitics from its sign-off run. The
port budgets count from the mean clock arrival at the top's own registers, as sign-off's do (*Correlation of the
partition's views with flat timing*):

=======  ============  ==========  ============  ==========  ============  ==========
Mode     Setup SS      Hold SS     Setup TT      Hold TT     Setup FF      Hold FF
=======  ============  ==========  ============  ==========  ============  ==========
func     +21.9         +12.6       +140.0        +8.3        +181.0        +2.8
rm_off   +21.9         +12.6       +140.0        +8.3        +181.0        +2.8
shift    +227.9        +12.6       +435.1        +8.3        +553.7        +2.8
=======  ============  ==========  ============  ==========  ============  ==========

The worst setup path lies inside ``u_part_1``'s refresh timers, into ``g_channel[9].pending[2]``, at the
+21.9 ps of the partition's own sign-off; the top's own worst in sign-off is +36.9 ps. The worst hold, +2.8 ps
at FF, equals the top's own worst in sign-off.

Views against flat timing
-------------------------

``make view-correlation`` times the top over each corner's partition view, as sign-off does, and sets each
partition pin's slack and each output's arrival at the top's loads against the figures that flat timing wrote
for the same pin; a view may be at most 2 ps optimistic. Over the views of release 1.1, written on OpenRCX's
parasitics, with each output's last buffer at its pin, 3,216 pins at each corner:

==========================  ============================  ============================
Figure (``func``)           SS: worst optimism, over 2    FF: worst optimism, over 2
==========================  ============================  ============================
Setup slack at a pin        0.21 ps, 0                    2.41 ps, 2
Hold slack at a pin         0.88 ps, 0                    0.62 ps, 0
Latest output arrival       -0.20 ps, 0                   0.10 ps, 0
Earliest output arrival     1.77 ps, 0                    0.26 ps, 0
==========================  ============================  ============================

The two misses are ``scan_out[0]`` and ``scan_out[1]`` of ``u_part_7`` in setup at FF, where flat timing reads
over 600 ps of slack. The views' arrival at those pins agrees with flat timing; the delay calculator degrades
the slew over the top's 17 fF wire to the scan clamp less from the view's pin than from the partition's buffer
(*Correlation of the partition's views with flat timing*, section Output buffers at the pins). The seven
outputs of every partition that missed by up to 8.6 ps in the first release 1.1 run now read within 2 ps.

Targets
-------

======================================  ====================================================
Target                                  Result
======================================  ====================================================
SLVT share                              partition 6.3%, top 2.8% (at most 25%)
Utilization                             partition 62.3% (63%), top 67.5% of its rows (68%)
Channels                                6.264 um, no rows (at most 12 um)
Activation to queue entry               6 edges (at most 7)
Token request to grant                  7 edges (at most 8)
``VDD_RM`` sum, partition and top       1.72% to 2.22%, at most 2.4%; 2.22% at ``u_part_7``
======================================  ====================================================

The sum adds the partition's own worst drop (2.01 mV, 0.32%) to the top's drop at each partition's pins (11.99
mV, 1.90%, at ``u_part_7``). Both levels' own shares are met too. The maps of both rails are in
``doc/images``.
