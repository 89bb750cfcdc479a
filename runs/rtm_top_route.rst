Clock tree and routing of rtm_top
=================================

The top was taken from placement to a routed, merged GDS at commit ``4970b50`` with ``make gds-rtm_top``, which
runs ``place-rtm_top``, ``cts-rtm_top`` and ``route-rtm_top`` before it. The partitions are the routed partition's
views of 12:06 (``build/rtm_part/views``). Slack is the flow's own: setup at the slow corner and hold at both
corners, with the specification's uncertainties and 5% derates, on placement estimates up to the tree, on the
global routes, and on extracted wires after detailed routing. The whole run, from synthesis to GDS, took 4 min 10 s
on six threads.

.. image:: ../doc/images/rtm_top_routed.png

Scan
----

All 9,995 flops of the top are scan flops. The RTL chains the partitions west to east through their scan
clamps and drives ``scan_out[7:0]`` from the last clamps, so the top's own flops of chains 0 to 7 are stitched
between those clamps and ``scan_out``, the one place where they change no partition input. Each chain takes an
eighth of every segment between two partitions' middles, goes west through every other flop and comes back east
through the rest. Chain 8 holds the 2,234 ``clk_ring`` flops. The 69 synchronizers keep their two stages in a row.

============  =========================================  ===========================
Chain         Path                                       Top flops
============  =========================================  ===========================
0 to 7        ``scan_in``, partitions 0 to 7, top flops  965 to 981 a chain
8             ``scan_in[8]``, ``clk_ring`` flops          2,234
============  =========================================  ===========================

No lockup latch was needed: every link is between flops of ``clk_core`` on taps balanced to within 17 ps, and
the partitions' own links pass only their clamps. A first order that went from the last clamp to the west end in
one link missed setup by 142.6 ps on that link, because the functional mode times the scan links and the
partition's ``scan_out`` comes 447 ps after its clock pin.

Clock tree
----------

``cts.tcl`` builds a binary trunk of 35 ``BUFx16f`` LVT cells in the north band, from the port at the middle
of the north edge to a leaf over each partition's clock pin. Every path has the same buffers and the same wire
(517 um, in segments of at most 80 um), routed on M6 and M7 at twice the width and spacing, each level's nets of
one length. Beside each leaf the same node drives a tap for the top's registers over that partition, and the two
outer nodes drive a tap for each end. The tree builder builds below the taps and the ``clk_ring`` tree from the
east edge.

Each tap then gets a chain of BUFx2 cells ahead of it, RVT and LVT in the mix that brings its registers nearest
to the partitions' registers at the slow and the fast corner together: the partition pins' arrival plus the
midpoint of the partition's shortest and longest clock tree path in its views (261.1 ps slow, 188.8 typical,
146.5 fast). The chains are sized on the tree builder's estimate and lengthened again on the global routes.

Arrivals on the extracted routed design, each corner in a session of its own (mean of early and late, rising):

=====================================  ==============  ==============  ==============
Figure                                 Slow            Typical         Fast
=====================================  ==============  ==============  ==============
Partition clock pins                   270.4 to 280.8  208.9 to 218.0  174.8 to 182.9
Partition registers (pins + view)      537.2           402.8           325.9
Top registers, mean of each tap        510.4 to 527.1  382.4 to 395.2  308.7 to 321.0
Taps against partition registers       -26.8 to -10.1  -20.4 to -7.6   -17.3 to -4.9
Worst register clock slew              59.0            38.5            28.8
=====================================  ==============  ==============  ==============

The partition pins lie within 10.4 ps of each other and the taps within 16.7 ps at every corner. The taps' registers
see the clock 5 to 27 ps before the partitions' registers, since the routed trees came out faster than both
estimates. ``clk_ring`` reaches its registers between 461 and 917 ps at the slow corner; it spans the strip, and
its crossings are all through synchronizers.

Repair
------

The input ports count against the mean register arrival of some 520 ps at the slow corner, and the derates on
that latency take about 90 ps from their hold and again from their setup. The HB delay cells, which the flow bars
with all cells under one drive, are freed for hold repair after the tree, where they give two to three times a
BUFx2's delay for 1.4 times its area. In this run hold repair found 2,181 failing ends after the tree and added
4,228 buffers, then 1,700 and 1,054 more on the global routes, where the HB cells are barred again. Before the HB
cells were freed, repair after the tree stopped at its limit of 7,982 BUFx2 cells with 83 ps still missing.

=====================  =========  =======  ==========  ========  =========================
Stage                  Setup WNS  TNS      Hold WNS    Overflow  Router violations
=====================  =========  =======  ==========  ========  =========================
Placed, before repair  -125.6 ps  -584 ps  +4.7 ps
Placed                 +78.7 ps   0        +3.7 ps
Clock tree             +5.8 ps    0        +10.1 ps
Global route           +26.7 ps   0        +10.4 ps    0
Routed, extracted      +33.8 ps   0        +10.2 ps    0         0
=====================  =========  =======  ==========  ========  =========================

The routed top has 51,025 cells of its own (9,995 flops, 18,292 repair and hold buffers, 714 clock buffers),
3,052 taps and 41,200 fill cells, at 70.6% of its 10,369 um2 of rows, and 431 mm of signal wire on M2 to M7.

Routing
-------

Four faults showed on the way, each mended before the run above:

========================================  ============================================  ======================
Seen                                      Cause and fix                                 After
========================================  ============================================  ======================
144 partition pins without access         the partitions' M4 pins lay 12 nm off the     none
                                          top's M4 tracks; the tracks now follow them
14 mm of signal wire on M8 and M9         the top's own floorplan set no routing        none above M7
                                          layers; it now sources the platform's
Global route overflow 2,916, then 127     twelve rows a band at 74% after hold repair;  overflow 0, 0
                                          fourteen rows, every track counted
5 router violations left at x 1104 um     a spot packed to 123% of the routing; the     0
                                          placement density is now 0.64
========================================  ============================================  ======================

Not checked
-----------

No scan shift simulation of the top has run, so the chains' order and inversions are checked only by the
stitching script's own count of open scan inputs. The power intent is not read by any tool. The taps' registers
remain up to 27 ps ahead of the partitions' registers at the slow corner. Flat timing through the partitions and
equivalence of the routed top with its RTL were not run for this record.
