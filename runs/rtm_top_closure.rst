Top closure: memory power, static drop, repair buffers and rows
===============================================================

The first full pass left the top with three misses: static drop on ``VDD_RM`` (2.57%) and ``VSS`` (2.54%)
against the top's 2.0%, 71.4% of its rows filled against the specification's 68%, and 18,292 repair and hold
buffers among its 51,025 cells. This record follows the runs that closed them. Each top run below was made in
a scratch checkout of the commit named, from placement to GDS at four threads, and judged with
``signoff run signoff/rtm_top.toml --only ...`` in a folder of its own.

Memory power counted once
-------------------------

Sign-off adds ``macro_mw`` to a memory view's own power, and the views already charge 1.345 pJ at every clock
edge, so the partition's 89.2 mW held every memory twice. With ``macro_mw`` gone from the limits, the
partition's whole sign-off (``23ab37f``) passed again at 70.9 mW, with its own drop at 0.32% on ``VDD_RM`` and
0.30% on ``VSS``. The top now takes each partition's power from that run.

On the unchanged top layout, ``--only ir`` then read:

========  ===============  ==============================
Net       Drop             Worst place
========  ===============  ==============================
VDD_AO    1.93%, 12.2 mV   north band, (12.9, 119.1)
VDD_RM    2.05%, 12.9 mV   centre of ``u_part_7``
VSS       2.03%, 12.8 mV   centre of ``u_part_0``
========  ===============  ==============================

Where the buffers sat
---------------------

The top's final netlist at ``ddaae87`` held 8,091 hold buffers, 6,288 ``load_slew`` buffers, 2,727 setup
rebuffers, 1,890 input and 758 output buffers. Tracing each hold buffer to its start and end:

========================================  ==========
Path                                      Hold cells
========================================  ==========
``dmd_level`` ports to lane registers     3,224
``act_row`` ports to lane registers       1,688
``act_bank``, ``act_channel`` ports       712
logic to ``ref_row`` and other outputs    about 640
band registers to band registers          about 450
========================================  ==========

Three causes were found.

- **Buffering against crosstalk.** The router's repair after global routing buffered 5,513 nets into and over
  the partitions for sharper edges (its message RSZ-9972). No limit asks for this. With it left out, the
  ``load_slew`` buffers fell from 6,288 to 222 and the setup rebuffers from 2,727 to about 1,000.
- **Hold padding before routing.** The input ports pay the 5% derates on the whole clock latency of both the
  reference register and their own (about 330 ps at the fast corner), so each needs some 30 ps of delay. But
  after the routed repair their median hold slack at the fast corner was 39.8 ps (10th percentile 30.1 ps,
  1,856 ports), so the ports carried about two hold cells more than they needed. The repair before routing
  pads every end that meets hold narrowly while its margin is 0 or more. With the margin just under 0 there,
  and the routed repair's own 5 ps kept, the hold buffers fell by a quarter.
- **Clamps.** The supply intent check found 436 partition outputs reaching their clamps through 627 always-on
  buffers, whose inputs float while ``VDD_RM`` is off, and 29 clamps merged by repair into AND3 gates. Every
  clamp and the net that it gates are now kept as synthesized.

The clock latency itself was left as it is. The trunk already runs on M6 and M7 at twice the width and
spacing, from the port at the middle to eight taps over about 520 um each way, in stages of 21 to 25 ps at
the fast corner. A faster trunk would save at most some 50 ps of the 330 ps, which is about 3 ps of hold a
port. The partition's own 261 ps would need the partition laid out again.

======  ====================================================  ======  =========  =========  ===========
Run     Change (cumulative)                                   Hold    load_slew  Rebuffer   Rows filled
======  ====================================================  ======  =========  =========  ===========
before  14 rows a band, 6 um ends (``ddaae87``)               8,091   6,288      2,727      71.4%
E1      15 rows a band                                        9,932   6,253      2,826      68.8%
E3      14 rows, no crosstalk buffering                       8,796   222        1,022      66.9%
E4      hold margin -0.1 ps before routing                    6,221   219        1,043      64.6%
E5      13 rows, clamps kept, sequencer time-out RTL          6,933   269        1,074      69.5%
E6      7 um ends                                             6,576   280        1,038      67.8%
E8      scan clamps kept too                                  4,495   289        1,039      66.2%
E9      6 um ends                                             5,185   262        981        68.3%
E10     a tenth of each slew and load limit kept in hand      4,873   198        1,021      68.0%
E11     lane clamps fixed beside their partition pins         4,815   230        1,078      68.5%
E12     INVx1 barred from the top's repair                    4,792   169        1,223      68.1%
E13     scan enable and test mode trees repaired              4,791   166        1,223      68.1%
E14     those trees repaired with a quarter in hand           ..      ..         ..         68.2%
E15     and again on the extracted routes                     ..      ..         ..         68.2%
E16     that step repairing hold too (not kept)               ..      ..         ..         68.2%
E17     hold ECO on OpenRCX's parasitics after routing        +1      ..         ..         68.2%
======  ====================================================  ======  =========  =========  ===========

Rows filled swings by about 1.5 points between runs of nearly the same design, as repair takes other paths.
The runs repeat exactly at a fixed thread count, so the figure of the committed flow is the one that counts.

E8 failed sign-off's ``electrical`` check on 11 pins at the slow corner: the repair on the extracted routes
left an INVx1 driving eleven inverters at 347 ps against the 320 ps limit. Slew and load repair now keeps a
tenth of each limit in hand in every stage, the routed repair included (E10).

E10 then failed ``electrical`` on the clamps themselves: the nets from partition pins to clamps may carry no
buffer, and the placer had put clamps up to 130 um from their pins (median 22 um), so four clamp inputs of
``u_part_7`` reached 757 to 904 ps of slew at the slow corner. The floorplan now fixes each of the 896 lane
clamps in the nearest free site of the band row beside its partition pin, at most 1.3 um away (E11). The 64
clamps of the scan outputs, whose pins face the channels, which have no rows, are left to the placer.
``make upf-check`` passes all five of its checks on E10 to E13, against two failing on the layout before.

E11 failed ``electrical`` on 27 pins at the slow corner, at the loads of INVx1 cells that the placement's
setup repair had put into the scan enable tree (355 ps against 320). E12 barred INVx1 from every repair at the
top and still failed on 11 pins (364 ps) behind an INVx1 of the same tree. The functional constraints hold
``scan_en`` and ``test_mode`` at 0, so no repair in the flow ever saw those trees, while sign-off checks slew in
every mode. E13 repairs them after global routing with the case analysis lifted for that one step, and
still failed on two pins 2 to 3% over. E14 kept a quarter of each limit in hand there and failed on three pins
at up to 445 ps, behind a BUFx2 of the test mode tree that drove 77 um once routed. E15 repeats that repair on
the extracted routes, slew and load alone, with the case analysis lifted again, and passed ``electrical``
(19 of 19 items).

The release run of this flow then failed ``slack`` on one endpoint: the scan link from
``g_slice[1].u_slice.u_station.u_sync.sync_q[2]`` to ``g_slice[2].u_slice.u_station.status_q[25]/SI``, a
flop-to-flop link of chain 8 on ``clk_ring``, missed hold at the fast corner by 1.9 ps in every mode. The
``clk_ring`` tree spans the strip in sixteen levels, and the capture flop is clocked 103 ps after the launch
flop (``hold.rpt``, 0.526 against 0.629 ns before pessimism removal). The router's own timing of the
extracted routes reads every hold end at 5.2 ps or more, so neither its routed repair nor E16, which let the
last step repair hold with the case analysis lifted, adds a cell there. E16 was not kept. The next step is a
scripted ECO on the routed database that puts a delay cell before that pin, and a look at the ``clk_ring``
tree's skew between neighbouring stations.

Hold ECO (E17)
~~~~~~~~~~~~~~

The gap lay in the extraction, not in the timing. The release run's routed top was timed in the router's
session with the functional constraints at the fast corner on three sets of parasitics:

=========================================================  ====================  ==========================
Parasitics of the release run's ``6_final``                Hold at ``.../SI``    Capture minus launch clock
=========================================================  ====================  ==========================
The router's own extraction (``6_final.spef``)             +10.26 ps             88.6 ps
OpenRCX, platform rules, no via resistance                 +1.86 ps              ..
OpenRCX, platform rules and the platform's via resistance  -2.09 ps              103.2 ps
Sign-off's own parasitics (``parasitics/FF.spef``)         -2.09 ps              103.2 ps
=========================================================  ====================  ==========================

The router's extraction reads the long ``clk_ring`` wires light (the launch flop's clock arrived 40 ps
earlier on it), so the repair on the extracted routes, which extracts the same way, saw no miss. The top
now has a stage between routing and the final database (``make eco-rtm_top``, ``flow/rtm_top/eco_hold.tcl``):
the filled, routed database is written as DEF, extracted with OpenRCX and the platform's via resistances
(``flow/common/extract_rcx.tcl``), and timed in the functional mode and with ``scan_en`` and ``test_mode``
at 1. Each data pin under 3 ps of hold at the fast corner gets ``HB1xp67`` cells in front, one at a time,
until it meets 3 ps with its new nets counted as bare; only the new cells are legalized and only the touched
nets are routed again. On the release run's routed top (scratch worktree at ``611c26c`` with this stage) one
pin was under 3 ps, the scan link above, at -2.09 ps. One cell went in (estimate +11.97 ps), two nets were
routed again with no violation, and the stage took 40 s. The flow gate, which now times OpenRCX's
parasitics of the final DEF too, read on the ECO's final database:

* hold +5.6 ps at the fast corner in ``func``, ``rm_off`` and ``shift`` (the clk_core FIFO bit
  ``g_slice[0].u_slice.u_south.g_lane[0].u_fifo.head_q[21]/D``), setup +10.3 ps at the slow corner;
* on the release run's own final database, without the ECO, it failed hold in all three modes at -2.1 ps,
  as sign-off did.

``signoff run signoff/rtm_top.toml --only slack,electrical`` on the ECO's final design: ``slack`` 54 of 54
items passed (setup +9.8 ps, hold +5.7 ps), ``electrical`` 19 of 19. The whole run is the release run.
The ``clk_ring`` tree itself was not rebuilt: the ring runs at 4 ns, so its skew costs hold only, and one
link in chain 8 was short.

Static drop
-----------

Two grid changes were tried on top of the measured baseline:

=======================================================  ========  ========  ========
Grid (sign-off ``--only ir``)                            VDD_AO    VDD_RM    VSS
=======================================================  ========  ========  ========
Baseline, old rows (``ddaae87`` layout, 70.9 mW parts)   1.93%     2.05%     2.03%
M9: the ``VDD_AO`` strap halfway between columns given   2.22%     2.05%     2.01%
to ``VDD_RM`` and ``VSS`` by turns (15 rows)
M8: ``VDD_AO`` in every twelfth place over the           3.40%     4.13%     3.46%
partition row, not every sixth (E7)
Grid unchanged, 13 rows, 7 um ends, fewer buffers (E8)   passed    1.97%     passed
Grid unchanged, 13 rows, 6 um ends (E12)                 1.93%     1.98%     1.90%
=======================================================  ========  ========  ========

The M9 straps halfway between columns carry ``VDD_AO`` down to the bands between its bumps, so giving them away
raised ``VDD_AO`` and left ``VDD_RM`` as it was. The M8 pattern broke the spread of all three nets and was
dropped. The drop came under the limit with the grid unchanged once the strip was 0.54 um lower and the top's
own cells fewer. With the partition's own 0.32%, the ``VDD_RM`` sum at ``u_part_7`` is 2.30% in E12, under
2.4%. E12's drop at each partition's pins on ``VDD_RM`` was 1.83, 1.47, 1.75, 1.53, 1.76, 1.49, 1.92 and 1.98%
from ``u_part_0`` to ``u_part_7``. The margin at ``u_part_7`` is 0.02 points, so a change to the grid, the bump
map or the partition's power needs this run again. All of these figures rest on the memories' typical-only
views and are estimates.

Release 1.1: bands for the one-entry command registers
------------------------------------------------------

Release 1.1 replaced each port's four-entry band FIFO by a one-entry command register (review row R15), and
synthesis took the top from 31,248 to 23,849 cells (10,029 to 7,437 registers) at ``39eef17``. The bands then
held far fewer cells than their 13 rows, so they were derived again. Each run below went from placement to GDS
at six threads in a scratch checkout at ``39eef17`` with the floorplan settings named, over the partition of
``39eef17``; utilization is the floorplan check's on the final DEF (cells and taps over rows). E18 to E24 read
the partition's views as written then, on the router's own parasitics; E25 reads views written on OpenRCX's
(*Correlation of the partition's views with flat timing*).

======  ===============================================  ==========  ===================================================
Run     Bands, ends, core margin                         Rows        Result
======  ===============================================  ==========  ===================================================
E18     10 and 10 rows, 6 um ends, 0.54 um               65.4%       routed clean; 5,097 um2; taps within 18 ps
E19     10 south and 9 north, 6 um ends, 0.54 um         --          global routing overflowed: 344 gcell edges in
                                                                     the edge gcell rows under the lanes' pins, 152%
                                                                     at the tightest (x 24 to 75 um)
E20     10 and 9, 6 um ends, 0.81 um                     71.4%       routed, but the tap under ``u_part_0`` came
                                                                     about 50 ps late and hold repair took 3,864
                                                                     buffers (5,347 um2)
E21     10 and 10, 6 um ends, 0.81 um                    --          stopped: the same late tap, 3,538 hold buffers
                                                                     before detailed routing
E22     10 and 9, 6 um ends, 0.81 um, density 0.70       --          global routing overflowed
E23     10 and 10, 5 um ends, 0.54 um                    68.1%       routed clean; 317 hold buffers; taps within
                                                                     16 ps; sign-off ``--only slack,electrical``:
                                                                     setup +14.9 ps, hold +4.1 ps, 19 of 19
E24     10 and 10, 4.8 um ends, 0.54 um                  --          global routing overflowed (144% at x 116 um)
E25     as E23, views on OpenRCX's parasitics            68.0%       routed; setup +25.3 ps and hold +5.2 ps on the
                                                                     router's extraction; 5,149 um2
======  ===============================================  ==========  ===================================================

The cells and taps of E18 lay 68% and 64% in the south and north bands and 67% in the ends, so no whole number
of rows in both bands reaches 68%: twenty rows read 65.4% and nineteen about 71%. Nineteen rows also crowd the
edge gcell rows, which carry the wires along the die edge to the lanes' pins, and moving the core inward to
relieve them shifted the partitions and the tree's taps enough to leave the first tap late. The ends were the
other lever: at 67% they were no emptier than the bands, and 5 um ends (E23) bring the rows to 68.1% with the
taps balanced, while 4.8 um ends overflowed. The flow took E23's settings: ten rows a band and 5 um ends.

The partition then kept its input buffers at its pins (*Correlation of the partition's views with flat
timing*), and a clean clone's ``make ci`` at ``439fb59`` overflowed with those settings in the gcell row
between each band and the partitions' pins (151 gcell edges, 141% at the tightest, x 994 um). That row holds
no cells, only the wires into the partitions' pins, so two runs gave it more tracks by a taller halo, over the
new partition built from an empty folder:

======  ===============================================  ==========  ===================================================
Run     Bands, ends, halo above and below                Rows        Result
======  ===============================================  ==========  ===================================================
E26     10 rows, 5 um ends, 5 rows (1.35 um)             67.9%       routed clean; 127% at the tightest; 337 hold
                                                                     buffers before routing; router's setup +41.1 ps,
                                                                     hold +5.5 ps; taps within 26 ps
E27     10 rows, 5 um ends, 6 rows (1.62 um)             69.3%       routed clean; 122% at the tightest; taps within
                                                                     10 ps; 110 um2 more repair buffers than E26
======  ===============================================  ==========  ===================================================

The flow takes E26's settings: ten rows a band, 5 um ends and a halo of five rows, a die of 1,190.97 x
120.42 um (143,415 um2) against 1,192.86 x 121.50 um (144,932 um2) at release 1.0. The bump map follows the new
outline.

Release 1.1: drop on the partitions' rail
-----------------------------------------

The release 1.1 run read 2.06% on ``VDD_RM`` at ``u_part_7`` (*Release 1.1 sign-off run*). The sign-off's own
current file for that run shows where the drop builds up. Its heaviest ``VDD_RM`` segments are on M9 at the
edges of the pads, up to 12.5 mA in one strap at the middle row against 8.0 mA at release 1.0, so a bump's
current runs along its two M9 straps out of the pad to reach M8 of its net. Under the pads, M8 held two
``VDD_RM`` straps in the south and middle rows and one in the north row. The M8 row was also laid in whole
repeats of its twelve-place pattern, which left two of its 38 places empty at this outline. Each run below laid
the top out again in a scratch checkout of ``11bfb3a`` over the release 1.1 partition and was judged with
``signoff run signoff/rtm_top.toml --only power,ir``:

======  ======================================================  ========  ========  ========
Run     Grid                                                    VDD_AO    VDD_RM    VSS
======  ======================================================  ========  ========  ========
rel.    Release 1.1 grid (release run)                          1.69%     2.06%     1.97%
E28     M9 straps of 2.124 um in place of 2.0                   1.80%     2.04%     1.96%
E29     Every M8 place filled; the places under each bump row   1.74%     1.93%     1.76%
        hold ``VDD_RM`` and ``VSS`` by turns, and ``VDD_AO``
        one place in six between the rows
E30     E29 with M9 straps of 2.124 um                          1.84%     1.90%     1.74%
E31     E30 with M8 over the partition row in 0.996 um straps   1.69%     1.82%     1.72%
        0.5 um apart (72 places, 12 of them ``VDD_AO``)
======  ======================================================  ========  ========  ========

E29 gives the bumps three ``VDD_RM`` straps under the south and middle rows and two under the north row. Straps
narrower than 1 um need only 0.5 um between them in the kit's LEF, so E31 covered 67% of the partition row
against 64% and crossed M7 and M9 twice as often. The sign-off deck holds any two M8 edges of 1 um or longer
1 um apart, though, and ``signoff run --only grid,routing,drc`` on E31's layout passed grid and routing but
found rule ``M8.S.8`` between the narrow straps in each of the first 79 of its 312 windows, a class that no
earlier layout had; the run was stopped there. ``--only drc`` on E30's layout found only classes that the
release 1.1 layout had too, over the 279 of 312 windows that it ran before it was stopped for the release
run's own. The flow takes E30's grid. The release 1.1 run then read ``VDD_AO`` 1.92%, ``VDD_RM`` 1.90% and
``VSS`` 1.74% on its own layout (*Release 1.1 sign-off run*). All of these figures rest on the memories'
typical-only views and are estimates.

Release 1.1: hold padding after routing
---------------------------------------

With the partition's outputs buffered at their pins (*Correlation of the partition's views with flat timing*),
a clean clone's ``make ci`` at ``d68e800`` failed the top's floorplan check at 70.0% of the rows. The routed
hold slack was 3.7 ps with no end failing, and the repair on the extracted routes, whose hold margin was 5 ps,
padded the 2,121 ends that it judged to meet hold narrowly. Hold cells in the final netlist went from 4,784 to
7,856 against the same grid over the earlier partition. Runs from that routed stage in the same clone:

=======================  ===========  ===============  ===================  ==========
Routed hold margin       Hold cells   Rows filled      Hold ECO             Result
                         added        (check)
=======================  ===========  ===============  ===================  ==========
5 ps (as before)         3,371        70.0%            --                   failed
3 ps                     3,059        --               --                   stopped
-0.1 ps                  0            67.5%            5 cells, pins from   passed
                                                       1.5 to 3.0 ps
=======================  ===========  ===============  ===================  ==========

The clock tree stage already repairs hold at -0.1 ps for the same reason, and the hold ECO on sign-off's kind
of parasitics keeps every data pin at 3 ps or more, so the routed repair now takes -0.1 ps too (``24484c7``).

Release 1.2: the trunk's east end and the hold ECO's port reference
-------------------------------------------------------------------

Release 1.2 adds the lost-rail flush to the top: a sixth bit on the control chain and a flush register in
each slice and in the allocator. Synthesis gave 23,946 cells (7,451 registers) against release 1.1's 23,824
(7,437). The top was laid out again over release 1.1's partition, outline, bands, grid and clock trunk, in
``/work/main``'s build folder, and judged with the flow gate and with ``signoff run --only power,ir`` in a
clone whose testbench was release 1.1's (the workload run that gives the activity is unchanged).

=======================  =================  ==============  ============  ===============================
Trial                    Flow gate, func    ECO hold cells  ``VDD_AO``    Worst ``VDD_AO`` place
                         setup / hold                       drop
=======================  =================  ==============  ============  ===============================
RTL before the review    not run            2               not run       --
Committed RTL            +34.9 / +1.2 ps    6               2.006%        ``clk_core_tap_east``,
                                                            (limit 2.0)   1113.86, 119.61 um
Trunk ends spread        +41.4 / -1.7 ps    6               1.82%         a leaf buffer of the east tap,
                                                                          1186.43, 116.37 um
ECO on re-read SDC       +41.4 / +3.1 ps    23              --            --
=======================  =================  ==============  ============  ===============================

**Trunk's east end.** The trunk places the buffer at a partition's clock pin, that partition's tap and the end's
tap at one point two rows below the core's top edge, and the delay chains that balance the taps start at the
same point. In the second trial the legalizer put the three ``BUFx16f`` cells and ten delay cells of partition
7's pin and the east end within 3.6 um of the top three rows, and ``VDD_AO`` read 12.6 mV (2.006%) at
``clk_core_tap_east``, against 1.74% at release 1.1, where the same cells stood over a wider stretch and the
worst place was the west end's twin. Each trunk buffer now keeps 10 free sites on either side and each delay
cell 4, and both are fixed once they are legalized, since later legalizations keep no padding of their own
(``flow/rtm_top/cts.tcl``, ``CTS_TRUNK_PAD`` and ``CTS_DELAY_PAD``). The cells then spread over 5.2 um, the
east cluster is no longer the worst place, and ``VDD_AO`` read 1.82%, ``VDD_RM`` 1.90% and ``VSS`` 1.74%.

**Hold ECO's port reference.** The third trial failed the flow gate's hold at the fast corner on five
``dmd_level`` inputs of partition 7's south band (-1.69 ps at ``dmd_level_q[16]``). The ECO had read that pin at
3.01 ps. It timed the routed database with the routed stage's written constraints, whose input delays are fixed
numbers, while the flow gate and sign-off read the project's constraints, which count the port delays from the
registers' mean clock arrival on the extracted routes. A session with both showed the reference 4.7 ps apart
on that database. The ECO now reads the constraints again after the parasitics (``flow/rtm_top/eco_hold.tcl``);
it then added 23 hold cells, and the flow gate passed in every mode. These figures rest on the memories'
typical-only views and are estimates; the release run (*Release 1.2 sign-off run*) gives the signed-off ones.
