Project checks on the final data
================================

The project's own checks ran in the release 1.1 run of ``make signoff`` at ``3c34b46`` (*Release 1.1 sign-off
run*), on the final netlists, parasitics and drop maps that each level's whole sign-off wrote in that run, after
both sign-offs. Each check was seen to fail once on a bad input; the inputs are noted above its make target.
Release 1.0's figures are in *Release 1.0 sign-off run*; nothing below comes from an earlier run.

===============================  ======================================================================
Check (make target)              Result
===============================  ======================================================================
``scan-rtm_part``                passed: 8 chains of 1,046 or 1,047 flops, 256 bits each, 0 wrong
``scan-shift-top``               passed: 9 chains of 9,013 to 9,027 flops (chains 0 to 7, through
                                 the partitions) and 2,251 (chain 8), 0 wrong; ``reg_rm_on`` and
                                 every clamp enable stayed at 1 while the sequencer's 10 registers
                                 took both values
``power-cycle-netlist``          passed twice (flops from unknown and from 0): 8,474 cycles, 939 with
                                 the rail off, 523 with the partition outputs forced unknown; no top
                                 flop or output went unknown; the workload matched the model
``flow-gate``                    8 of 8 checks in ``func`` and 4 of 4 in each other mode at both
                                 levels, nothing pending, on OpenRCX's parasitics of each final DEF.
                                 Top: setup +44.4 ps at SS, hold +2.9 ps at FF. Partition: setup
                                 +20.8 ps, hold +10.1 ps
``upf-check``                    5 of 5 (read, domains, supplies, strategies, crossings)
``flat-timing``                  passed: both levels flat, nine sessions (``func``, ``rm_off``,
                                 ``shift`` at SS, TT and FF), five at a time, no failing endpoint
``view-correlation``             **failed**: 186 findings over 2 ps in ``func`` at SS and FF (below)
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
func     +21.3         +8.0        +166.2        +5.1        +220.7        +3.1
rm_off   +21.3         +8.0        +166.2        +5.1        +220.7        +3.1
shift    +373.0        +8.0        +534.5        +5.1        +631.1        +3.1
=======  ============  ==========  ============  ==========  ============  ==========

The worst setup path now lies inside ``u_part_3``, from ``u_sched.u_timers.g_channel[9].elapsed[1]`` to
``pending[2]``, the partition's own worst path at +21.3 ps in its sign-off. Release 1.0's worst flat path,
+0.2 ps into a band FIFO bit from ``ref_ready``, read 9.5 ps worse flat than in sign-off because flat timing
then counted the port budgets from a mean clock arrival that took in the partitions' registers; on the
release 1.0 data with the corrected reference it reads +9.8 ps, as in sign-off. The top's worst setup in sign-off
is +45.4 ps, from ``sens_channel[3]``.

Views against flat timing
-------------------------

``make view-correlation`` times the top over each corner's partition view, as sign-off does, and sets each
partition pin's slack and each output's arrival at the top's loads against the figures that flat timing wrote
for the same pin; a view may be at most 2 ps optimistic. Over the views of release 1.1, written on OpenRCX's
parasitics, 3,216 pins at each corner:

==========================  ============================  ============================
Figure (``func``)           SS: worst optimism, over 2    FF: worst optimism, over 2
==========================  ============================  ============================
Setup slack at a pin        0.20 ps, 0                    3.93 ps, 2
Hold slack at a pin         8.61 ps, 56                   4.45 ps, 48
Latest output arrival       -0.12 ps, 0                   0.63 ps, 0
Earliest output arrival     5.00 ps, 48                   2.64 ps, 32
==========================  ============================  ============================

The misses are all on outputs: ``ref_row[38]``, ``[41]``, ``[42]``, ``[43]``, ``[45]``, ``ref_bank[11]`` and
``ref_channel[8]`` of every partition, whose earliest clock-to-output the views give up to 5 ps later than flat
timing, so that the top's hold into the band registers reads up to 8.6 ps better through the views; and
``scan_out[0]`` and ``scan_out[1]`` of ``u_part_7`` in setup at FF. The seven inputs that missed on the release
1.0 data (*Correlation of the partition's views with flat timing*) now read within 2 ps. The cause of the output
misses was not looked for in this release. The hold slack that flat timing itself reads at those pins is
31 ps or more at FF and 99 ps or more at SS, and 635 ps of setup at the two scan outputs, so no path fails; the
views are only the less trustworthy there.

Targets
-------

======================================  ====================================================
Target                                  Result
======================================  ====================================================
SLVT share                              partition 6.3%, top 4.3% (at most 25%)
Utilization                             partition 62.3% (63%), top 67.9% of its rows (68%)
Channels                                6.264 um, no rows (at most 12 um)
Activation to queue entry               6 edges (at most 7)
Token request to grant                  7 edges (at most 8)
``VDD_RM`` sum, partition and top       1.85% to 2.38%, at most 2.4%; 2.38% at ``u_part_7``
======================================  ====================================================

The sum adds the partition's own worst drop (2.01 mV, 0.32%) to the top's drop at each partition's pins. It
stays under the 2.4% that the two levels share, while the top's own share of 2.0% is exceeded at ``u_part_7``
(2.06%), which sign-off fails. The maps of both rails are in ``doc/images``.
