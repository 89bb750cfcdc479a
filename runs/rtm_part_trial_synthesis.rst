Trial synthesis of rtm_part
===========================

The partition was synthesized at the slow corner (SS, 0.63 V, 100 C) with the mitigation queue depth
given on the command line, so that ``MITQ_DEPTH`` could be chosen against the estimate of 39,000 cells
per partition. Each run used commit ``9897eab``, the functional constraints at 909 ps, LVT, RVT and SLVT
cells, the memories' typical-only Liberty, registers kept as written and six threads::

    make synth LEVEL=rtm_part rtm_part_PARAMETERS=MITQ_DEPTH=N rtm_part_SYNTH_DIR=$PWD/build/flow_part/trial-mitqN

Results
-------

=====  ======  =========  ====================  ====================
Depth  Cells   Registers  Area (um2, Liberty)   Slack estimate (ps)
=====  ======  =========  ====================  ====================
6      23,587  5,574      6,550.8               +4
24     30,182  7,518      7,689.4               0
32     33,091  8,382      8,184.0               +1
=====  ======  =========  ====================  ====================

The counts include the ten memories and the registers that synthesis keeps because they pair with the RTL.
Each queue entry costs about 365 cells (9,504 cells over 26 entries), so 39,000 cells would need a depth of
about 48, beyond the accepted range. The depth nearest the estimate is therefore 32, and ``rtl/rtm_part.sv``
now carries it as its default. At depth 32 the netlist holds 84% RVT, 9% LVT and 7% SLVT cells.

The slack figures are synthesis's own estimate of the layout and rest on the memories' typical-only
Liberty, so they are estimates.

Outline
-------

The outline follows from the depth-32 netlist. Its standard cells take 5,065 um2 (8,184.0 um2 less the
memories' 3,118.8 um2 of Liberty area), and the memories take 3,183.5 um2 of core by their LEF outlines.

=========================================================  ============
Item                                                       Value
=========================================================  ============
Placed cell area, 1.3 times the trial netlist's             6,585 um2
Cells and memories                                          9,768 um2
Core for 63%                                                15,505 um2
First placement on a 142.02 x 109.08 um core                9,130 um2, 58.9%
Placement on the chosen core                                9,104 um2, 59.9%
Chosen core, 139.32 x 109.08 um (2,580 sites, 404 rows)     15,197 um2
Die, with 1.08 um on every side                             141.48 x 111.24 um
=========================================================  ============

The first placement, on the RTL of commit ``f3a160b`` and scripts before their first commit, measured 1.18
times the trial netlist's cell area, before the clock tree, hold buffers and repair. On a core sized by the
factor of 1.3 it came to 58.9%, just below the floorplan check's band of 63 +- 4%. The core was narrowed by
2.7 um, so that placement comes to 59.9%. If the tree, hold buffers and repair add the remaining 0.12 of
the factor (about 610 um2), the routed partition comes to about 64%. The core height of
109.08 um leaves bands of about 3.4 um in a strip of 118 um.

Not checked
-----------

The trial netlists were not checked for equivalence and were not simulated. The cell count after the
clock tree and routing is not known yet.
