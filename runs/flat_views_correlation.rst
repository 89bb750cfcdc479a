Partition views against flat timing
===================================

The top ``rtm_top`` holds eight hardened copies of ``rtm_part`` (``u_part_0`` to ``u_part_7``). Sign-off times
the top with the partition's hand-off Liberty, one corner a session, while ``make flat-timing`` times both
levels' netlists flat with each level's sign-off parasitics. A view may be at most 2 ps optimistic against flat
timing on any boundary path: setup and hold of the arcs into the partition, and clock-to-output out of it.

All figures here come from the release 1.0 data at ``d65e4d9`` (the release build's netlists, sign-off
parasitics and views), timed again in ``func`` at SS and FF. The runs named in the tables are:

=================  =============================================================================================
Run                What was timed
=================  =============================================================================================
release flat       ``make flat-timing`` of the release run at ``d65e4d9``, as logged there
flat               both levels flat with the corrected flat session described below
release views      the top's database and parasitics with the release views ``rtm_part_slow.lib`` and
                   ``rtm_part_fast.lib``, read as sign-off reads them (``scripts/views_timing.tcl``)
new views          the same session with views written again from the release partition's final database,
                   on an OpenRCX extraction of its final DEF
=================  =============================================================================================

Two path reports
----------------

The release flat run read worst setup +0.2 ps at SS, sign-off +9.8 ps, on the same path. It starts at the top
input ``ref_ready[19]`` and ends at ``g_slice[1].u_slice.u_south.g_lane[1].u_fifo.head_q[5]/D``, a band FIFO
bit of the top, so no partition view lies on it:

==========================  ================  ================  ================
Figure at SS (ps)           Sign-off (views)  Release flat      Flat, corrected
==========================  ================  ================  ================
Data arrival                1365.0            1374.52           1364.97
Data required               1374.7            1374.73           1374.73
Slack                       +9.8              +0.2              +9.76
==========================  ================  ================  ================

Lines of sign-off's report (ns) and of the corrected flat session's (ps); the release flat run logged the
path's end only:

.. code-block:: text

   sign-off   0.5957 ^ g_slice[7].u_slice.u_station_core.snap_data_q[0]$_DFFE_PP_/CLK
              0.9957 ^ input external delay
              1.3650   data arrival time
              1.3747   data required time
              0.0098   slack (MET)

   flat        995.7 ^ input external delay
              1365.0   data arrival time
              1374.7   data required time
                 9.8   slack (MET)

The required time agrees and the arrival differs by 9.5 ps. In sign-off's report the input delay of 400 ps
counts from the clock pin of ``g_slice[7].u_slice.u_station_core.snap_data_q[0]``, which is the top register
nearest the mean clock arrival (0.5957 ns, then 0.9957 ns with the delay). The top's constraints place every
port budget at the registers' mean arrival. Sign-off reads each partition as a block and leaves it out of
that mean. The flat session had no blocks, so the mean also took in the registers of the eight partitions,
whose clock comes later through each partition's own tree:

==========================  ================  ================
Mean clock arrival (ps)     SS                FF
==========================  ================  ================
Top registers only          554.7             341.8
Whole die                   562.2             347.5
==========================  ================  ================

The reference register moved accordingly, and every top port path in the flat session read about 9.5 ps worse
at SS than in sign-off.

Cause and fix
-------------

There were two causes, one on each side.

The flat session's own constraint reference was wrong for the top's ports. ``scripts/flat_timing.tcl`` now
cuts the partitions' clock inputs while the constraints are read, so that the mean arrival counts the top's
own registers as in sign-off, and restores them before any path is timed. Clock latency, uncertainty, derates
and port delays were otherwise the same as sign-off's. With the change the flat session gives the head FIFO
path at +9.76 ps, the same path and figure as sign-off, and the views session gives the same (+9.76 ps).
Flat setup at FF moved from +197.8 ps to +206.6 ps for the same reason, and hold stayed at +15.0 ps (SS) and
+5.7 ps (FF).

The views themselves were optimistic on the boundary, which the head FIFO path does not show. They were written
from the router's own parasitics of the final partition, while flat timing and sign-off use OpenRCX with the
platform's via resistances. On ``act_row[37]``, for example, the router's extraction gives the port net
1.92 fF and sign-off's 2.36 fF. ``flow/common/write_views.tcl`` now reads the
extraction that ``VIEW_SPEF`` names, and the views rule of the Makefile extracts the final DEF with OpenRCX
(``flow/common/extract_rcx.tcl``) and passes it. Written so from the release partition, the views come within
2 ps of flat timing on every boundary figure except the hold of a few inputs (below). The same views written
from sign-off's own SS and FF parasitics gave exactly the same figures.

Boundary figures
----------------

Each figure is measured on every data pin of the eight copies (2,240 inputs and 960 outputs). An input's slack
is taken where the partition takes it: on the view's pin, and flat on the loads just inside the copy. An
output is measured on the top's loads of its net, which are the same cells in both sessions, so its arrival
there is the clock-to-output that the top sees. Optimism is the view's slack minus flat timing's, or for an
output arrival the amount by which the view is early on the late side or late on the early side.

The worst optimism over all copies and pins, in ps, with the count of figures over 2 ps:

===========================  ====================  ====================  ====================  ====================
Figure                       SS, release views     SS, new views         FF, release views     FF, new views
===========================  ====================  ====================  ====================  ====================
Setup slack                  13.80 (130)           0.12 (0)              4.71 (47)             1.69 (0)
Hold slack                   47.14 (1,300)         2.99 (43)             24.54 (611)           2.91 (32)
Latest output arrival        -0.42 (0)             -0.19 (0)             0.82 (0)              0.01 (0)
Earliest output arrival      8.00 (858)            1.77 (0)              2.89 (129)            0.94 (0)
===========================  ====================  ====================  ====================  ====================

The worst boundary paths in flat timing, and those on which either set of views was most optimistic, in ps:

=======  ======================  ====  =============  =========  ======  =================  =============
Check    Pin                     Side  Release views  New views  Flat    Optimism, release  Optimism, new
=======  ======================  ====  =============  =========  ======  =================  =============
Setup    u_part_6/cfg_data[4]    in    164.00         164.05     164.08  -0.08              -0.03
Setup    u_part_5/act_row[37]    in    563.25         549.31     549.45  13.80              -0.14
Setup    u_part_4/ref_bank[7]    out   296.13         301.19     301.45  -5.32              -0.26
Setup    u_part_2/ref_valid[0]   out   513.33         512.76     513.14  0.19               -0.38
Hold     u_part_0/scan_in[4]     in    19.01          17.54      17.57   1.44               -0.03
Hold     u_part_4/act_bank[0]    in    60.25          53.28      53.00   7.25               0.28
Hold     u_part_0/dmd_level[73]  in    57.93          56.94      54.03   3.90               2.91
Hold     u_part_7/scan_out[7]    out   37.26          37.12      37.02   0.24               0.10
Hold     u_part_2/stat_idle      out   132.73         108.13     108.19  24.54              -0.06
=======  ======================  ====  =============  =========  ======  =================  =============

Setup is at SS and hold at FF, both slacks. The tightest boundary paths keep well over 2 ps either way (17.6 ps
of hold and 164 ps of setup flat), so the release views hid no failing path. The top's worst hold at FF
(+5.7 ps) is inside the top.

Checking the correlation
------------------------

``make view-correlation`` times the top over each corner's view as sign-off does, in a session of its own, and
compares every boundary figure with those that ``make flat-timing`` now writes beside its logs for the same mode
and corner. It fails above 2 ps of optimism, on a pin measured in only one session, on a figure that flat timing
gives and the view does not, and on a missing or unreadable file. You run ``make flat-timing`` first, since the
flat figures come from it. The target was run on the release views and failed with 3,075 figures over the
limit, as it should. On the new views it fails on the seven input ports listed below. Comparing the flat
figures with themselves passed, and a missing file failed. It is a make target only, and is not part of
``project-checks``.

Open items
----------

- The new views still miss the limit on the hold of seven input ports, in every copy: ``dmd_level[72]``,
  ``[73]``, ``[74]``, ``[89]``, ``[100]`` and ``ref_accept[1]``, ``[3]``, by up to 2.99 ps at SS and 2.91 ps at
  FF. The same pins are pessimistic in setup by about as much (``dmd_level[73]``: -2.78 ps at SS). Their views
  carry a large input capacitance (10.8 fF on ``dmd_level[73]``, against 0.85 fF on ``dmd_level[20]``), since a
  long wire inside the partition runs from the pin to its first buffer. The view lumps that wire on the pin, so
  the top's driver is slowed by it as well. Placing those input buffers at their pins in the partition would
  remove it. This was not tried here, so ``make view-correlation`` fails on these pins.
- Only ``func`` was compared. ``rm_off`` gave the same flat figures as ``func`` in the release run, and
  ``shift`` was not timed over the views.
- The new views were written in this run from the release database, not by a whole ``make views`` of the
  partition, and the top's own hand-off views (``make handoff``) still read the router's parasitics.
- The flat runs took 13 and 18 minutes with about 6.4 GB each. The views sessions took 1.5 minutes each.

Release 1.1
-----------

The release 1.1 run at ``3c34b46`` (*Release 1.1 sign-off run*) wrote the partition's views on OpenRCX's
parasitics, with the partition's data inputs buffered at their pins, and ran ``make view-correlation`` after
flat timing on its own final data. Every input came within 2 ps (worst 0.9 ps, hold of ``act_bank[8]`` at SS),
the seven inputs of the table above among them. Seven outputs of every partition did not: ``ref_row[38]``,
``[41]``, ``[42]``, ``[43]``, ``[45]``, ``ref_bank[11]`` and ``ref_channel[8]`` read their earliest
clock-to-output up to 5.0 ps late in the views at SS (2.6 ps at FF), and the top's hold into them up to 8.6 ps
optimistic (4.5 ps at FF); ``scan_out[0]`` and ``scan_out[1]`` of ``u_part_7`` read up to 3.9 ps optimistic in
setup at FF. The check failed with 186 findings. The cause was not looked for in that release; flat timing reads
31 ps of hold or more at those pins.

Output buffers at the pins
--------------------------

The seven outputs shared one trait in the views: each arc's load axis kept only four of the driver's six
points (``ref_row[43]``: 4.2, 23.0, 46.1 and 92.2 fF), and each output's last buffer stood up to about 30 um
from its pin inside the partition. Over such a wire the clock-to-output delay is not linear in the load, so
the model's interpolation between those points ran up to 7 ps late at the top's loads, in both the earliest
and the latest arrival. Other outputs with the same sparse axis had loads nearer a kept point. The partition's
parasitics were not the cause: the views' OpenRCX extraction and sign-off's give the same net totals.

``flow/rtm_part/port_buffers.tcl`` now moves each output's last buffer to its pin as well, before the repair
that moves no cell. A scratch partition at ``11bfb3a`` with that change was laid out and its views written;
``make flat-timing`` (``func`` at SS and FF) and ``make view-correlation`` then ran over the release 1.1 top
with the partition's netlist, its OpenRCX parasitics and the new views:

==========================================  ===============  ===============  ========================
Partition                                   Worst optimism   Worst optimism   Findings over 2 ps
                                            SS               FF
==========================================  ===============  ===============  ========================
Release 1.1, buffers where placement left   8.6 ps, hold     4.5 ps, hold     186
Output buffers at their pins                0.7 ps, hold     2.6 ps, setup    2
Same, with each output buffer a BUFx4       1.0 ps, hold     3.6 ps, setup    2
==========================================  ===============  ===============  ========================

The two findings left are the setup of ``u_part_7``'s ``scan_out[0]`` and ``scan_out[1]`` at FF, 2.58 and
2.20 ps optimistic against 636 and 682 ps of slack. Path reports of ``scan_out[0]`` from both sessions show
where it comes from. The arrival at the scan clamp's input agrees within 0.3 ps (484.3 ps in the views, 484.6
flat), but the slew there does not: 69.8 ps when the delay calculator starts from the view's pin (53.2 ps) and
80.0 ps when it starts from the partition's buffer (46.9 ps) over the same 17 fF of top wire. The clamp's AND
gate is then 2.2 ps faster in the views. A stronger buffer made it worse, so the drive strength is not the
cause. The slew over a long wire is where the two calculations part, so a shorter top wire from that pin to
its clamp in the band should remove it; that was not tried in this session.
The flow keeps the output buffers at their pins as BUFx2.

Scan output clamps at their pins
--------------------------------

The scan outputs of ``u_part_0`` to ``u_part_6`` leave the east edge into a channel inside the top's placement
blockage, and the placer puts their clamps at the channel's mouths, up to 72 um from their pins, next to the
following partition's scan inputs. Those of ``u_part_7`` face the die's east end rows instead and feed the top's
own scan flops. Left to the placer there, they stood up to 72 um north of their pins, toward those flops
(``scan_out[0]``'s clamp at y 84.2 um, its pin at y 12.4 um), which made the 17 fF wire of the two misses above.
A stronger driver had already made the miss worse, so the wire itself was shortened. The other partitions'
scan outputs, over wires as long, read within 2 ps before and after the change; why they differ from
``u_part_7``'s was not looked into further.

``flow/rtm_top/clamps.tcl`` now fixes the clamp of each pin on a partition's west or east edge in the nearest
free sites at the pin's height, where a row meets that edge within 5 um. On the release 1.1 floorplan this
places ``u_part_7``'s eight scan output clamps in the east end rows, at most 2.34 um from their pins; the clamps
of the pins that face a channel stay with the placer. The top was laid out and signed off again at
``f2051ab`` over the unchanged partition of ``d68e800``, and ``make flat-timing`` and ``make view-correlation``
ran on that sign-off's data:

==========================  ============================  ============================
Figure (``func``, FF)       Clamps left to the placer     Clamps at their pins
==========================  ============================  ============================
Setup slack at a pin        2.41 ps, 2 over 2 ps          0.12 ps, 0
Hold slack at a pin         0.62 ps, 0                    0.61 ps, 0
Latest output arrival       0.10 ps, 0                    -0.05 ps, 0
Earliest output arrival     0.26 ps, 0                    0.19 ps, 0
==========================  ============================  ============================

Each figure is the worst optimism of the views over 3,200 pins or 960 outputs. The first column is the release
1.1 run at ``24484c7``; the second is a ``func`` run at FF alone on the data of ``f2051ab``, made while that
run's sign-off was still going. Those runs' data were lost with the machine they ran on; the release run of
*Release 1.1 sign-off run* checks the views again at SS and FF. There, at ``4a92627``, every pin at FF read
within 0.61 ps, ``u_part_7``'s scan outputs 0.12 ps or less, and one pin at SS, ``u_part_5/tok_req``, read
10.19 ps better in pin slack over the view, while its worst path reads 12.2 ps worse over the view (that record,
section Project checks).

Worst path slack through each pin
---------------------------------

The pin slack that the check compared until release 1.1 is the timer's slack property at the pin's loads. It
merges every path through the pin before clock reconvergence credit is settled, so it need not be the slack of
any path that an integrator's report shows. On ``u_part_5/tok_req`` at SS the flat pin slack (380.56 ps) sat
10.8 ps below the worst path through the pin (391.36 ps), whose launch and capture clocks share the trunk up to
``clk_core_trunk_ew_node`` and so take 38.06 ps of credit. Over the view the pin slack read 390.75 ps, 10.19 ps
better than flat, while the worst path read 379.21 ps, 12.15 ps worse. ``make view-correlation`` now compares the
worst path slack through each pin instead.

Each boundary pin of the eight copies is searched once in each session, with the same settings: paths through
the places where the pin is measured (the view's pin, or the loads just inside a flat copy, and for an output the
top's loads of its net), to the endpoints in their fanout, ``-path_delay min_max``, 1,000 paths in a group and
20 at an endpoint, no unique-path option, and clock reconvergence pessimism removal on (``same_pin``). The worst
setup and hold path is kept for the rise and for the fall at the pin, so each pin gives four figures. The
endpoint count matters because the timer ranks enumerated paths by their slack before credit: over the view a
search that kept one path at the endpoint returned the 390.75 ps path of ``tok_req`` and missed the 379.21 ps
one. You can read the pin slacks beside the path slacks in ``func.figures.tsv``, but they are not judged.

The search settings were tried on the release 1.1 data (*Release 1.1 sign-off run*, ``4a92627``) before the
full run:

- 200 paths at an endpoint and 100,000 in a group gave exactly the same figures as 20 and 1,000 on all 402 pins
  of ``u_part_5``, in both sessions. No search in the full run kept more than 6 paths for a check.
- A search to every endpoint gave the same figures as one limited to the fanout on every pin of ``u_part_2`` and
  ``u_part_5`` over the view, and on 57 pins of ``u_part_5`` flat (every seventh). It took 1.5 s flat against
  55 ms, and 130 ms over the view against 10 ms.

A figure fails when the view's path slack is more than 2 ps above flat timing's, when only one session finds a
path, when a search keeps as many paths as it is allowed, and when a table is missing, empty, short of a pin's
four rows or unreadable. Figures more than 10 ps pessimistic are printed and written to ``func.pessimism.tsv``
in the check's folder, with the share of the gap that comes from the capture clock, the rest of the required
time and the arrival. That list does not fail the check.

Figures at the release 1.1 database
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make flat-timing`` (``func`` at SS and FF) and ``make view-correlation`` ran on the release 1.1 build with the
changed scripts. The worst optimism of the views over 6,400 figures a check and corner, and the figures more
than 10 ps pessimistic:

==============  ====================  ====================  ====================  ====================
Check           Pin slack, release    Path slack, optimism  Path slack, worst     Path figures over
                1.1 run               (over 2 ps)           pessimism             10 ps pessimistic
==============  ====================  ====================  ====================  ====================
Setup at SS     10.19 ps (1)          0.19 ps (0)           16.83 ps              1,413
Hold at SS      0.76 ps (0)           0.76 ps (0)           18.20 ps              1,767
Setup at FF     0.12 ps (0)           0.12 ps (0)           15.45 ps              1,720
Hold at FF      0.61 ps (0)           0.61 ps (0)           16.19 ps              1,766
==============  ====================  ====================  ====================  ====================

The check passes. On ``u_part_5/tok_req`` the setup at the rise reads 379.21 ps over the view and 391.36 ps
flat, the figures of the release 1.1 investigation.

Pessimism over the views
^^^^^^^^^^^^^^^^^^^^^^^^

The list holds 854 of the 960 output pins at each corner and 32 scan inputs. Over all 1,920 output figures of a
check, the outputs read a median 12.2 ps pessimistic in setup and 14.4 ps in hold at SS (13.1 and 14.1 ps at
FF). The worst are ``u_part_5/tok_release`` in hold at SS (18.20 ps) and ``u_part_6/ref_row[50]`` in setup at
SS (16.83 ps). Every output of the views has two ``clk_core`` arcs. The second, with an ``sdf_cond``, holds the
early times and is about 25 ps faster at SS. On ``u_part_5/tok_req`` the path of 379.21 ps takes 556.92 ps on
that arc and 0.00 ps of clock reconvergence credit, and the path of 390.75 ps takes 583.45 ps on the first arc
and 38.06 ps of credit. Every listed output shows the same split: at the same capture clock the view's worst
path has its required time 37.7 to 38.1 ps earlier at SS (24.6 to 24.9 ps at FF), which is the credit, and its
arrival 20 to 28 ps earlier (9 to 13 ps at FF). Why the timer gives no credit on the early arc was not looked
into.

The scan inputs ``scan_in[0]`` to ``[7]`` of ``u_part_1``, ``u_part_3``, ``u_part_5`` and ``u_part_7`` (and the
scan outputs that feed them) read up to 17.2 ps pessimistic in hold at SS and 15.6 ps at FF, and a few up to
15.2 ps in setup. Their paths run from one view to the next, so both ends are models, and the paths end at the
view's own check at its pin, not at a flat register. The split was not taken further.

Integration gets this margin back only by timing flat. Timing over the views reads the same arcs, so wherever
its path search reaches the early arc its boundary slacks come out low by about that much. Sign-off's own
reports were not checked for this.

Run time
^^^^^^^^

The two flat sessions ran side by side at one thread each and took 15 minutes 24 seconds. The path searches took
330 s of each. The first copy took about 130 s, most of it probably the timer's first update of required
times, and each later copy took 26 to 31 s. Each session over a view took about
1.5 minutes, with 33 s (SS) and 37 s (FF) of path searches. Both stay well within 20 minutes a session.

A bad view
^^^^^^^^^^

A copy of the release 1.1 slow view was made in a scratch folder with every ``cell_rise`` and ``cell_fall``
value of ``ref_bank[13]``'s two ``clk_core`` arcs lowered by 5 ps. Then
``make view-correlation VIEW_CORNERS=SS:slow PART_VIEWS=`` that folder, over the same flat figures, gave:

.. code-block:: text

   view_correlation: SS setup  6400 path figures, worst optimism   5.04 ps, 4 over 2.0 ps, ...
   view_correlation:   u_part_3/ref_bank[13]         rise view    485.89  flat    480.85  optimism   5.04
   view_correlation:   u_part_3/ref_bank[13]         fall view    513.09  flat    508.08  optimism   5.01
   view_correlation:   u_part_5/ref_bank[13]         fall view    516.27  flat    512.43  optimism   3.84
   view_correlation:   u_part_5/ref_bank[13]         rise view    485.31  flat    481.60  optimism   3.71
   view_correlation: FAIL SS setup: 4 path figures over 2.0 ps, up to 5.04 ps, on u_part_3/ref_bank[13], u_part_5/ref_bank[13]
   view_correlation: FAILED, 4 findings

In the other six copies ``ref_bank[13]`` reads about 12 ps pessimistic over the release view, because of the
arc described above, so 5 ps left them 7 ps pessimistic and within the limit. Copies of a views table of
``u_part_5`` edited to have a missing pin, a missing row, a path in one session only, a saturated search, an
unreadable figure, a short line, no rows or no file each failed as well. The same table against itself passed.

Open items
^^^^^^^^^^

- The enumeration depth was checked by doubling it tenfold on one copy, and the fanout limit on two copies over
  the view and one seventh of a copy flat. Neither is a proof for other data. A search that fills its count
  fails the check, so a deeper design would be caught, but a path to a point that the fanout does not name as an
  endpoint would not be.
- An input's view path ends at the view's own check while its flat path ends at the register inside, so for
  inputs the split into clock, required time and arrival is only a pointer.
- The arrivals at the top's loads are written for reading and are no longer judged on their own. A late or early
  clock-to-output shows in the setup or hold path slack through the pin.
- Only ``func`` was compared, as before.
