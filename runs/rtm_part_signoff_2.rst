Sign-off of rtm_part: SIGNOFF PASS
==================================

The routed partition of ``5cbb981`` (unchanged since) was signed off whole twice more with the installed
``signoff`` 1.6d. Its RTL is the frozen RTL of ``4044319``.

Trial run
---------

A run at ``b741c9b`` (``signoff run signoff/rtm_part.toml --out build/rtm_part/signoff_trial -j 4``) read a
testbench that was being edited at the time. It ended ``SIGNOFF FAIL``: ``mutants`` could not run, since the
``thermal`` run failed on the RTL as read for mutants; ``gatesim`` passed every run but failed on the pending
row that still listed the workload; ``record`` failed without ``--record``. Every layout, timing, DRC, LVS and
drop check passed. The gate-level row was then taken out of ``signoff/pending``.

Final run
---------

At ``35ba616``, with the testbench of ``83b5a64`` and no pending row for the partition::

    make signoff-rtm_part SIGNOFF_FLAGS=--record

which runs ``signoff run signoff/rtm_part.toml --out build/rtm_part/signoff_full -j 4 --record``. It took
61 minutes on a loaded machine and ended::

    SIGNOFF PASS rtm_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures were written to ``runs/signoff.csv``.

=================================  ===============================================
Figure                             Final run
=================================  ===============================================
Setup slack (func, SS)             +23.7 ps
Hold slack (func, FF)              +9.4 ps
Setup slack (shift, SS)            +4,704 ps
Clock skew, port skew              24.4 ps, 12.3 ps
Clock latency (SS)                 258 ps
Clock slew at typical              38.7 ps
Utilization                        62.1% (39,188 placed cells)
Router violations, DRC             0, 0 (22,938 stock markers, as a stock block)
Power over the workload window     89.2 mW, of which memories 75.9 mW
Static drop, VDD_RM                0.36%, 2.27 mV (limit 0.4%)
Coverage                           100% lines, 100% branches
Mutants                            27 of 30 (90%), 18 of 20 in control logic (90%)
Gate-level runs                    24 of 24
=================================  ===============================================

Three mutants of the 30 survive: a scale update of one channel in two forms (channels 28 and 7), which a test
could catch but none does yet, and the pay-back row of port 1, which the pins cannot show. They are described
in ``runs/bench_mutants.rst``. Paths and power through the memories rest on their typical-only views, so those
figures are estimates.
