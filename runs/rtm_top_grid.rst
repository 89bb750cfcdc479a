Supply grid of rtm_top
======================

The top's first whole sign-off (``4970b50``) failed ``ir`` on ``VDD_AO`` at 8.80%, and its analysis drew no
current into the partitions. With each partition given its own measured power (87.1 mW, later 89.2 mW), a run of
``signoff run signoff/rtm_top.toml --only ir`` on the same layout read:

========  ===============  ====================================
Net       Drop             Worst place
========  ===============  ====================================
VDD_RM    13.48%, 84.9 mV  centre of ``u_part_5``
VSS       9.11%, 57.4 mV   centre of ``u_part_7``
VDD_AO    9.03%, 56.9 mV   east end column, (1187.2, 47.3)
========  ===============  ====================================

The limit is 2.0% on every net of the top. The old grid had 1.6 um M8 and M9 straps, each net's M9 strap every
10 um, VDD_RM on M8 only in pairs every 10.8 um over the partitions, M7 pairs every 10.8 um everywhere, and
eight ``VDD_AO`` bumps, one in nine, none at the east end.

How the grid was judged
-----------------------

Each candidate was built on a copy of the routed top by the router's own ``pdngen`` and ``analyze_power_grid``,
with the bumps as feed points and each cell's power taken from the last sign-off run, in a script outside the
project. These are estimates: on the first rebuilt grid they read 1.84% where sign-off read 2.15% on
``VDD_AO``. Only sign-off's figures decide.

================================================  ========  ========  ========
Grid (router's estimate)                          VDD_AO    VDD_RM    VSS
================================================  ========  ========  ========
Old grid and bump map                             8.49%     10.94%    6.57%
M8, M9 filled, partition M7 every 10.8 um         2.00%     4.33%     4.14%
Same, partition M7 every 2.16 um                  2.00%     2.69%     3.05%
M9 cut into cells of each bump's own net          2.06%     3.18%     3.27%
M9 nets chosen column by column for the pads      1.95%     2.77%     3.02%
Every M8 and M9 strap VDD_RM (a bound only)       ..        1.41%     ..
================================================  ========  ========  ========

With the M9 straps taken as ideal sources, ``VDD_RM`` dropped 1.35% between them and the partitions' M6 pins
with M7 pairs every 10.8 um and 0.19% with pairs every 2.16 um, so dense M7 over the partitions removes the
vertical part. The rest is the spreading of 36 mA a bump (31 ``VDD_RM`` bumps for 697 mW) through M8 and M9 at
0.4 ohm a square, which the kit limits to 2 um straps 1 um apart. Even with every strap of both layers given to
``VDD_RM``, the estimate reads 1.41%, so the shared grid cannot bring ``VDD_RM`` and ``VSS`` under 2.0% with
this bump map.

The grid that was built
-----------------------

- Nine ``VDD_AO`` bumps, one in eight, spread evenly from the west column to the east one, alternately in the
  south and north row. The other 63 alternate ``VDD_RM`` and ``VSS`` in a checkerboard, 31 and 32.
- M9: sixteen 2 um straps a bump column, a ``VDD_AO`` strap under the middle of every bump and halfway between
  columns, and two straps of each other net wholly under every pad. Each bump is fed every 2 um along those
  straps over the pad's height (``signoff/rtm_top.bumps.toml``, written by ``flow/rtm_top/bumps.tcl``).
- M8: 1.8 um straps 1 um apart, a ``VDD_AO`` and ``VSS`` pair in each band and ``VDD_RM`` and ``VSS`` by turns
  over the partition row, with ``VDD_AO`` in every sixth place.
- M7: ``VDD_RM`` and ``VSS`` pairs every 2.16 um over the partitions. In the bands, ``VDD_AO`` and ``VSS``
  pairs every 7.2 um with one more pair in each end column.

The bands' M7 pitch was settled by four routed runs:

=================  ======================  ==================  ===============================
Band M7 pitch      VDD_AO in sign-off      Rows filled         Result
=================  ======================  ==================  ===============================
10.8 um, 2 extra   2.15%                   not measured        over the drop limit
3.24 um            not run                 not measured        85 router violations left after
                                                               the routed repair
5.4 um, 1 extra    not run                 72.1%               over the top's 68% +- 4;
                                                               4,176 hold buffers against 3,043
7.2 um, 1 extra    1.93%                   71.4%               built (``d54035d``)
=================  ======================  ==================  ===============================

Result
------

``signoff run signoff/rtm_top.toml --only ir`` on the 7.2 um grid:

========  ===============  ==============================
Net       Drop             Worst place
========  ===============  ==============================
VDD_AO    1.93%, 12.2 mV   north band, (13.1, 119.1)
VDD_RM    2.57%, 16.2 mV   centre of ``u_part_7``
VSS       2.54%, 16.0 mV   centre of ``u_part_0``
========  ===============  ==============================

``VDD_AO`` passes with 0.07% to spare. ``VDD_RM`` and ``VSS`` stay over the limit and are listed in
``signoff/pending`` with the three grids tried. Meeting them needs more current-carrying metal above M9 or more
bumps for these nets, and the bump map and the top supply layer are fixed by the specification. The figures
rest on the memories' typical-only power, so they are estimates.
