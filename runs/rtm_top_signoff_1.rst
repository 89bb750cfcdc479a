First whole sign-off of rtm_top
===============================

The routed top of *Clock tree and routing of rtm_top* (commit ``4970b50``) was signed off once in full with
``make signoff-rtm_top``, which runs ``signoff run signoff/rtm_top.toml --out build/rtm_top/signoff_full -j 4``
under the sign-off lock, from 13:42. The partitions are timed by their routed views as given, not flat.

Verdict
-------

The run had not ended when this record was written (14:45, after 63 minutes): the timing audits behind
``clocks``, ``sdc``, ``constrained`` and ``exceptions``, and ``drc``, ``mutants``, ``levels``, ``goals``, ``faults``
and ``record`` were still to report. Of the 24 checks that had reported, 19 passed, two failed and three had
nothing to judge, so the verdict can be no better than FAIL.

=============  =======  ===============================================================================
Check          Result   Figure or first failing item
=============  =======  ===============================================================================
lock           PASS     2 of 2
placement      PASS     4 of 4
size           PASS     2 of 2, cells inside the partitions not counted
grid           PASS     9 of 9
structure      PASS     6 of 6
design         PASS     14 of 14
crossings      FAIL     11 unlisted crossings in func and rm_off; shift entry for the resets matched nothing
macros         PASS     7 of 7
equiv          PASS     6 of 6, with scan_en = 0 and the scan outputs left out
lvs            PASS     7 of 7
routing        PASS     6 of 6
parasitics     PASS     3 of 3
electrical     PASS     19 of 19
slack          PASS     54 of 54: setup, hold and pulse width in func, rm_off and shift at SS, TT and FF
corners        PASS     14 of 14
rtl            PASS     6 of 6
power          PASS     4 of 4
coverage       PASS     3 of 3
bench          PASS     16 of 16
ir             FAIL     drop/VDD_AO 8.80% (at most 2), 55.5 mV at (1187.22, 47.25)
gatesim        PASS     24 of 24
frozen         N/A      the configuration freezes nothing
rebuilt        N/A      no view is listed
antenna        N/A      the kit has no antenna rules
=============  =======  ===============================================================================

Setup, hold and pulse width passed in all three modes at every corner, with the port budgets counted from the
mean register arrival, and so did the electrical limits and LVS of the merged GDS. ``clocks`` had not reported; on
an earlier layout (twelve rows a band, before the scan inputs were buffered and timed), a run of the timing group
alone passed it, 24 of 24 items. That run also failed ``slack`` (input ports short of setup by up to 13.4 ps, scan
inputs short of hold in shift by up to 52.3 ps), ``electrical`` (eight scan inputs without a port buffer) and
``exceptions`` (two case analyses read as having no reason, one of them on the scan inputs, which the
constraints no longer hold). The first two pass in this run; whether the third does was still to be reported.
The items below failed.

Crossings
---------

Eleven crossings had no entry: the sequencer's reload request (``u_powerseq.reload_q``) and its copies in the
control pipe (``g_chain[*].u_ctl_pipe.stage_q``) reach each ring station's two-flop synchronizer into ``clk_ring``.
The shift-mode entry for the resets matched nothing, since sign-off does not search the shift mode. Both were
mended in the configuration at ``f45cd07``, and ``signoff run --only crossings`` on the same layout then passed
10 of 10 items::

   PASS  crossings    10 of 10 items passed, 151 s

Supply drop
-----------

``VDD_AO`` drops 8.80% (55.5 mV) at the slow corner's workload, against 2.0%, at a register that placement put in
the east end column (1187.2, 47.3). The voltage map of the run gives the means by region:

================  =========  ===============
Region            Pins       Mean voltage
================  =========  ===============
South band        40,850     0.609 V (-3.3%)
North band        40,013     0.611 V (-3.0%)
West end          7,218      0.593 V (-5.8%)
East end          7,196      0.582 V (-7.6%)
================  =========  ===============

The flow's own estimate, fed over every top strap, already gave 6.40% on ``VDD_AO``, so the bumps are not the
main cause. The band rails are 18 nm M2 fed by M7 straps 10.8 um apart, and each end column has a single
``VDD_AO`` M7 strap that M8 feeds only at the two bands, 45 to 60 um away. The bump map also has no ``VDD_AO`` bump
at the east end: with 24 columns, every third column stops at column 21, 116 um short of it. The grid needs
denser straps over the bands and ``VDD_AO`` on M8 across the ends, and the bump map a ``VDD_AO`` bump at each end.
That rework was not made in this run.

Not checked
-----------

The check ``levels`` reads the partition's last whole run, which ended FAIL (mutants, gatesim, ir, record), so it
is expected to fail here until the partition passes. ``record`` needs a row of the top in ``runs/signoff.csv``,
which a whole run with ``--record`` writes once the rest passes. Both stand in ``signoff/pending`` with the drop.
The mutants row there is the bench's. The results of the checks still running are in
``build/rtm_top/signoff_full/report.json`` once the run ends, and are not in this record.
