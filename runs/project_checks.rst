Project checks on the final data
================================

The project's own checks were run on the final netlists, parasitics and drop maps of both levels: the partition
of ``5cbb981`` as signed off at ``35ba616``, and the top of ``ddaae87``,
as written by its whole sign-off run. Each check was seen to fail once on a bad input; the inputs are noted
above its make target.

===============================  ======================================================================
Check (make target)              Result
===============================  ======================================================================
``flat-timing``                  passed: both levels flat, nine sessions (``func``, ``rm_off``,
                                 ``shift`` at SS, TT and FF), no failing endpoint
``reset-four-state``             passed on the RTL and on both final netlists: 3,021 ``clk_core``
                                 cycles from an unknown start, no control output unknown after reset
``check-targets``                11 met, 5 pending: the ``VDD_RM`` sum across levels at five
                                 partitions (below)
``scan-rtm_part``                passed: 8 chains of 1,048 or 1,049 flops, 256 bits each, 0 wrong
``scan-shift-top``               passed: 9 chains of 9,349 to 9,373 flops (chains 0 to 7, through
                                 the partitions) and 2,234 (chain 8), 0 wrong; ``reg_rm_on`` and
                                 every clamp enable stayed at 1 while the sequencer's 10 registers
                                 took both values
``power-cycle-netlist``          passed twice (flops from unknown and from 0): 7,647 cycles, 860 with
                                 the rail off, 444 with the partition outputs forced unknown; no top
                                 flop or output went unknown; the workload matched the model
``flow-gate``                    8 of 8 checks at each level, nothing pending
===============================  ======================================================================

Flat timing
-----------

The worst slack over both levels flat, in ps, with each level's extracted parasitics from its sign-off run:

=======  ============  ==========  ============  ==========  ============  ==========
Mode     Setup SS      Hold SS     Setup TT      Hold TT     Setup FF      Hold FF
=======  ============  ==========  ============  ==========  ============  ==========
func     +14.7         +15.0       +155.0        +15.3       +221.1        +9.4
rm_off   +14.7         +15.0       +155.0        +15.3       +221.1        +9.4
shift    +331.8        +24.2       +516.7        +15.7       +621.5        +9.7
=======  ============  ==========  ============  ==========  ============  ==========

The release run at ``d65e4d9`` (*Release 1.0 sign-off run*) timed its own final data flat in the same way,
five sessions at a time, and every session passed:

=======  ============  ==========  ============  ==========  ============  ==========
Mode     Setup SS      Hold SS     Setup TT      Hold TT     Setup FF      Hold FF
=======  ============  ==========  ============  ==========  ============  ==========
func     +0.2          +15.0       +127.9        +14.4       +197.8        +5.7
rm_off   +0.2          +15.0       +127.9        +14.4       +197.8        +5.7
shift    +445.0        +21.5       +577.7        +14.4       +655.0        +5.7
=======  ============  ==========  ============  ==========  ============  ==========

Its worst setup path ends at a band FIFO bit of the top,
``g_slice[1].u_slice.u_south.g_lane[1].u_fifo.head_q[5]/D``. Sign-off, which times the top with the
partition's views, reads the top's worst setup at +9.8 ps.

Targets
-------

======================================  ====================================================
Target                                  Result
======================================  ====================================================
SLVT share                              partition 5.1%, top 3.8% (at most 25%)
Utilization                             partition 62.1% (63%), top 71.4% of its rows (68%)
Channels                                6.264 um, no rows (at most 12 um)
Activation to queue entry               6 edges (at most 7)
Token request to grant                  7 edges (at most 8)
``VDD_RM`` sum, partition and top       2.28% to 2.94%; over 2.4% at ``u_part_0``, ``2``,
                                        ``4``, ``6`` and ``7``, pending
======================================  ====================================================

The sum adds the partition's own worst drop (2.27 mV, 0.36%) to the top's drop at each partition's pins. It
exceeds 2.4% wherever the top's share exceeds 2.0%, for the reasons in ``runs/rtm_top_grid.rst``. The maps of
both rails are in ``doc/images/``.
