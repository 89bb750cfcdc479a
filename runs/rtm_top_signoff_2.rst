Whole sign-off of rtm_top
=========================

The routed top of ``ddaae87`` (supply grid of ``runs/rtm_top_grid.rst``, input ports buffered again after the
repair on the global routes) was signed off whole with::

    signoff run signoff/rtm_top.toml --out build/rtm_top/signoff_full -j 6 --record

after the partition's passing run. It took 102 minutes, most of it in ``drc`` (312 windows), and ended::

    SIGNOFF FAIL rtm_top (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen,
    antenna, rebuilt, faults, record

=================================  =======================================================================
Figure                             Result
=================================  =======================================================================
Setup slack                        +23.3 ps (func and rm_off at SS); shift +331.8 ps
Hold slack                         +10.9 ps (FF, every mode)
Clock skew, port skew              35.5 ps, 13.4 ps
Clock slew                         40.7 ps
Placed cells                       52,549 of the top's own
Router violations, DRC             0, 0
Power over the workload window     729.9 mW, with each partition at its own run's 89.2 mW
Static drop                        VDD_AO 1.93%; VDD_RM 2.57% and VSS 2.54% (open, limit 2.0%)
Coverage                           99.3% lines, 96.6% branches
Mutants                            27 of 30 (90%), 14 of 20 in control logic (70%)
Gate-level runs                    24 of 24
=================================  =======================================================================

Every check of layout, timing in the three modes at SS, TT and FF, crossings, electrical limits, DRC, LVS,
equivalence, bench, coverage, mutants and power passed. ``ir`` is open on the two rails listed in
``signoff/pending``.

``levels`` failed with ``rtm_part: no run of its own has judged this GDS``: the top's entry for the partition
did not name the partition's report, so the check looked for it under ``build/signoff``. With
``report = "build/rtm_part/signoff_full/report.json"`` added, ``signoff run --only levels`` passed::

    PASS  levels       1 of 1 items passed, 10 s

A new whole run with that entry would leave ``ir`` as the only open check, so its verdict would be OPEN. That run
has not been made. The sixteen figures of this run were written to ``runs/signoff.csv``. Paths and power through
the memories rest on their typical-only views, so those figures are estimates.
