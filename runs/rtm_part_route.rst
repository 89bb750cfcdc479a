Routing of rtm_part
===================

The partition was taken from its placement to a routed, filled database, DEF, netlist and GDS with::

    make final LEVEL=rtm_part

which runs the stages ``cts``, ``grt``, ``route`` and ``final`` in turn, each on the saved database of the
stage before. The runs below were made on six threads. Timing is setup at the slow corner and hold at the
fast corner, from placement parasitics after the tree, global routes after global routing and extracted
wires after detailed routing, with 5% derates and 10% on the memories, whose Liberty is typical-only, so
every path through a memory is an estimate.

.. image:: ../doc/images/rtm_part_routed.png

Scan chains
-----------

Global placement is followed by the stitching script, which cuts the scan flops (8,386 in the final
netlist) into eight horizontal bands of equal count and runs each chain west to east through columns of
32 flops, up one column and down the next. Chain ``k`` enters at ``scan_in[k]`` through a buffer at the west
edge and leaves through a buffer at ``scan_out[k]`` on the east edge, in place of the tie cell that
synthesis left there. The partition holds no synchronizer, so no chain can end on a synchronizer's first
stage. The last run stitched these chains:

=====  =====  ===============  ====================================================
Chain  Flops  Links (um)       Ends
=====  =====  ===============  ====================================================
0      1,048  1,488            ``g_lane[2]`` input register to ``g_lane[3].wr_q``
1      1,048  1,512            ``g_lane[2].wr_q`` to ``g_lane[3].wr_q``
2      1,048  1,744            ``g_lane[2].wr_q`` to ``g_lane[3].wr_q``
3      1,049  1,743            ``g_lane[2]`` input register to ``g_lane[1]`` queue slot 29
4      1,048  1,851            ``g_lane[2].threshold_q`` to ``g_lane[1]`` queue slot 29
5      1,048  2,114            ``g_lane[0].rd_q`` to ``g_lane[1]`` queue slot 23
6      1,048  1,531            ``g_lane[0].wr_q`` to ``g_lane[1].wr_q``
7      1,049  1,519            ``g_lane[0].wr_q`` to ``g_lane[1].wr_q``
=====  =====  ===============  ====================================================

Repair after placement builds the ``scan_en`` tree, which in the final netlist holds 566 buffers in 11
levels, with at most 64 loads on a net. ``make scan
LEVEL=rtm_part`` shifts a random pattern of each chain's length plus 256 bits through all eight chains of
the final netlist and compares the last 256 bits at ``scan_out``, taking the inversion of each ``QN`` into
account: all 2,048 bits matched on every routed netlist. With the scan input of
``g_lane[1].u_lane.rd_q[40]`` tied low in a copy of an earlier final netlist, chain 5 returned 122 wrong bits
of 256 and the test failed, as it must. The simulation
uses ideal cells, so it checks connection and order, not hold, which timing covers.

Clock tree
----------

The tree is bounded to 20 ps of skew and a slew aim of 60 ps at the slow corner, with clock wires
estimated on M5. The memories' clock pins are taken off the clock before the tree is built and given one
buffer each after it, four microns into the rows beside the memory and driven from the tree net above the
leaf of the nearest ungated register. The first trial hung the pins on that leaf net itself.

==================================  ==============  ==================  ==================
Figure                              Pins on leaves  Own buffers, at pin  Own buffers, 4 um
==================================  ==============  ==================  ==================
Minimum input delay                 0               25 ps               25 ps
Hold buffers after the tree         3,106           1,420               1,254
of them before memory pins          731             454                 not counted
Setup WNS after the tree (slow)     +23.1 ps        +17.5 ps            +23.5 ps
Hold WNS after the tree (fast)      +10.0 ps        +10.1 ps            +10.1 ps
Utilization after the tree          62%             61.6%               61%
==================================  ==============  ==================  ==================

The memory pins want 50 ps of hold, and the outer memory of each lane has its pins 17 to 19 um from the
nearest register, so a leaf net reached it late (366 ps at the slow corner against about 300 for the
registers). A buffer of its own takes the leaf buffer's place and clocks the memory with its registers.
A trial that hung the pins two levels higher loaded an upper tree net with a long wire and made one
register's clock 573 ps late, so it was dropped.

The functional inputs now have a minimum delay of 25 ps, the fast clock-to-output of the smallest LVT
scan flop that the top's band registers use (26.8 ps, less the 5% early derate). It holds while the top
clocks its band registers no earlier than the partition's mean arrival. Scan and test inputs keep zero.

Routing
-------

Global routing ends with no overflow, at 21 to 23% of the M2 to M6 tracks. Its tightest area is at 94 to
96% of what detailed routing can fill, beside the west memories of lane 0, and no congestion report holds
an entry. One global route, made while the outer memories' clock buffers were held at the inner
memories' row ends, left one M2 overflow at (24.5, 91.8) um. The next, with those buffers moved past the
inner memories, had none, and ``make grt`` stops on any overflow. The first detailed route left 829
violations, every one of them on M4 and M5 at x = 21.8 um, beside the pins of the two mirrored inner west
memories::

    Violations left: 458 Metal Spacing on M4, 184 Lef58SpacingEndOfLine on M4, 94 Corner Spacing on M4,
    89 Lef58EolKeepOut on M4, 4 Lef58EolKeepOut on M5.
      27 at ( 21.76 79.20 ) - ( 21.83 80.52 ): pins or wires hemmed in by obstructions or supply wires

The memories' M4 pins are 24 nm squares at their edge, 48 nm from the ends of their M4 supply stripes. At
a pair pitch of 12.42 um the mirrored inner memories met the M5 tracks 12 nm further in than the outer
ones, and the router could not reach them past the stripes. The floorplan now sets each pair's pitch to
12.096 um, a multiple of 0.432 um (the common multiple of the site width and the M3 and M5 pitches), so
that both memories of a pair meet the tracks alike. The next detailed route had no violation.

Equivalence
-----------

``make equiv LEVEL=rtm_part`` proves the final netlist equal to the RTL in functional mode, with
``scan_en`` and ``test_mode`` held at 0, ``scan_out`` left out of both sides and the ten memories compared
at their pins. It passed on every routed netlist in about 25 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; ...;
    boxes, compared at their pins alone: 10

With one ``AND2x2`` of the final netlist turned into an ``OR2x2`` in a copy, given as
``rtm_part_EQ_NETLIST``, the check ended ``NOT-EQUIVALENT (exit 1)`` and the target failed, as it must.
The registers are free rather than paired, and the mode compares from any power-up state that serves, so
the proof says nothing about reset values, which sign-off's ``rtl`` check covers.

Results
-------

The last run, at commit ``5cbb981`` on the RTL of commit ``4044319`` (8,386 registers), with the grid that
the first two sign-offs asked for (M5 straps every
2.16 um, M6 every 2.7 um and M5 every 1.08 um over the thermal map's memory):

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
Setup WNS, slow, extracted             +9.9 ps
Hold WNS, fast, extracted              +9.0 ps
TNS, setup and hold                    0
Global route overflow                  0
Router violations                      0
Wire length                            202 mm, none on M1 or M7
Cells, memories, no fill or taps       39,198 (8,386 scan flops)
Design area, utilization               9,439 um2, 62%
Hold buffers, tree and global route    1,993 and 752
Tree latency and skew, slow, placed    269 to 294 ps, 25.3 ps
Static drop, flow's own estimate       0.25% (VDD_RM), 0.24% (VSS)
=====================================  ===========================

The flow's figures are more pessimistic than sign-off's, which read +26.6 ps of setup and +9.2 ps of hold
on the run before this one. Each run from the netlist to the GDS took 2 to 3 minutes, of which detailed
routing took 8 to 40 s.

The count of hold buffers moves with small changes of placement: 1,254 on the run before this one and
1,993 here, of which 725 sit before scan inputs, where a chain link joins flops on different clock leaves.
Ordering each chain by clock leaf after the tree would take most of those away, and was not tried.

Not checked
-----------

The flow's drop estimate uses default switching activity, not the workload that sign-off runs. The
partition's clock tree was not balanced against the top's, which is the top's work.
