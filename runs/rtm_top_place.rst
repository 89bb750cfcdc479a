First placement of rtm_top
==========================

The top was synthesized, floorplanned and placed at commit ``46ab16d`` with ``make place-rtm_top``, held to
its floorplan targets with ``make check-floorplan-rtm_top`` and checked with ``make early-rtm_top``. The
partitions are hardened blocks read from the partition's own views of its placed database
(``build/rtm_part/views``), with the typical view written by ``make partition-typical``. Timing is at the
slow corner for setup and the fast corner for hold, with ideal clocks, placement parasitics, 5% derates and
the specification's uncertainties.

.. image:: ../doc/images/rtm_top_placed.png

Floorplan
---------

The die is 1,192.86 x 120.96 um and the core 1,191.78 x 119.88 um, inset by 0.54 um. The eight partitions
(141.48 x 111.24 um each) stand in one row at a pitch of 147.744 um, which leaves channels of 6.264 um. A
band of 12 rows (3.24 um) runs along each pin edge, 1.08 um clear of the partitions, and the ends are 6.10 um
(west) and 5.99 um (east) wide. Rows lie only in the bands and ends (9,082 um2), and a placement blockage
covers the partition row between the ends.

Synthesis with the partition as a hardened block gave 31,876 cells of the top's own (9,945 registers,
4,906 um2), against the planned 25,000. All 9,945 flops became scan flops. The grid ends in 72 bumps,
24 columns by 3 rows at 50 um: 8 VDD_AO, 32 VDD_RM and 32 VSS.

Results
-------

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Setup WNS, slow corner             +76.3 ps (before the repair round: -112.6)
Setup TNS, slow corner             0 (before the repair round: -6,157 ps)
Hold WNS, fast corner, unrepaired  +3.6 ps
Cells placed                       40,871, of which 2,856 taps and 6,322 repair buffers
Utilization over bands and ends    66.8% (6,068 um2 over 9,082 um2)
SLVT share                         3.6% of cells
Floorplan check                    12 of 12 passed
Early sign-off                     PARTIAL, 5 groups passed
=================================  ===========================================

Synthesis took about 10 s, floorplan and placement about two minutes on four threads, and the early checks
about five and a half minutes.

Worst paths before repair
-------------------------

The flow's placement leaves 111 endpoints failing, down to -112.6 ps. One round of setup repair after
detailed placement, mostly sizing (about 16,000 cells resized, no logic changed), clears all of them. The
three groups below are where the RTL leaves the least room, so they are the first to fail again once clock
skew and routing are in.

``rst_slice_q[1]`` to ``g_slice[1].u_slice.u_north.cmd_valid_q[0]``, -112.6 ps, 14 cells after the flop, of
which 12 are buffers. One reset register per slice drives every register of that slice, about 1,250 flops spread over
150 um of both bands, in one cycle. The placer put the register at x 314 um, east of its slice
(x 156 to 298 um). A second reset stage per band would halve the net and the distance::

   rst_slice_q[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)            56.4    56.4
   rebuffer4413 ... rebuffer5312 (12 buffers, 1 inverter)    843.6   900.0
   _51726_/Y (AND2x2_ASAP7_75t_R)                             52.5   952.4
   data required time                                                840.0
   slack                                                            -112.6

``u_powerseq.ack_q[5]`` to ``u_powerseq.cfg_stop_q``, -94.7 ps, 23 cells after the flop, of which 10 are logic
(OR4, OR5, OR2, AO32, OA332, OAI21, INV, AND2, OR3, OR2). The sequencer registers the eleven stations' reload
acknowledges and reduces them to all and any in the same cycle as its state decode. The acknowledge register
for slice 5 is placed at x 536 um, beside the last pipe stage that feeds it, and the sequencer's state at
x 112 um, so the path also crosses 423 um of the strip. Registering the reduced acknowledges at the sequencer
before the decode would take the wire out of the decode's cycle.

``g_slice[2].u_slice.u_south.dropped_q[1]`` to ``g_slice[2].u_slice.drops_q[13]``, -74.0 ps, 20 cells after the
flop: three full adders, 13 gates of carry and saturation and four buffers. The slice adds the population count
of all four lanes' drop flags to its saturating 16-bit counter in one cycle, and the flag and the counter sit
in opposite bands, 116 um apart across the partition. Registering the count of the four flags before the add
would split the path.

After the repair round the worst path is ``ref_ready[30]`` to the head of
``g_slice[7].u_slice.u_south.g_lane[0].u_fifo``, +76.3 ps through 7 cells: the FIFO pops from the pin, as the
specification asks, within the 509 ps that the 400 ps input budget leaves.

Placement on the routed partition
---------------------------------

When the partition's views moved to its routed database, the same scripts at ``a7f6e03`` left the scan inputs
as the worst paths: until the chains are stitched, each ``scan_in`` bit reaches all eight partitions, and the
routed partition's scan input takes most of the half period. ``scan_in[2]`` to ``u_part_7/scan_in[2]`` missed by
261 ps after the repair round, across 1,040 um. Scan data moves only while ``scan_en`` is high, which the
functional and partitions-off modes hold low, so those modes now hold the scan inputs at 0 as well (commit
``6531ea1``), and scan shift times them.

Leaving ``scan_en`` and ``test_mode`` free in the functional mode, as the partition does so that the flow
repairs the scan enable tree and the shift paths' hold, was tried too and dropped: the enable's tree spans the
strip, about 1,050 ps from the pin, and reaches the ring's synchronizers under their 909 ps bound. Shift paths'
hold therefore needs the shift constraints at the clock tree stage.

=================================  ===================  ======================  ======================
Figure                             Placed partition     Routed, ``scan_en``     Routed, scan inputs
                                   (``46ab16d``)        free                    held (``6531ea1``)
=================================  ===================  ======================  ======================
Setup WNS before repair            -112.6 ps            -1,617.0 ps             -68.6 ps
Setup TNS before repair            -6,157 ps            -4,210,137 ps           -968 ps
Setup WNS after repair             +76.3 ps             -1,335.0 ps             +91.3 ps
Hold WNS, fast, unrepaired         +3.6 ps              +2.6 ps                 +5.7 ps
Utilization, bands and ends        66.8%                not checked             65.3%
Cells placed                       40,871               not counted             39,262
SLVT share                         3.6%                 not counted             3.9%
=================================  ===================  ======================  ======================

In the last run the worst paths before repair are the slices' drop counters again (``g_slice[3]``, -68.6 ps,
22 cells after the flop), the status return from slice 6 to the sequencer, and the sequencer's decode.
``g_slice[6].g_far.u_status_pipe.stage_q[2][0]`` to ``u_powerseq.ack_q[6]`` misses by 43.9 ps over 720 um
through nine buffers and one gate: the pipe has its three stages, but the placer keeps all of them beside
slice 6, so the last hop spans the strip. The early checks passed on this placement (PARTIAL, 5 groups, 23
exceptions). After repair the worst path is inside the token allocator, ``u_tokens.off_q`` to
``u_tokens.total_q[7]``, +91.3 ps through 23 cells.

Floorplan check on a bad input
------------------------------

A copy of the placed DEF with ``u_part_3`` flipped to ``FS`` fails the check, and a missing settings file
stops it before any check runs::

   FAIL  orientation: partitions whose north lanes do not face the north band: {u_part_3 MX}
   check_floorplan: rtm_top FAILED (1 of 12 checks)

   FAIL  flow/rtm_top/missing.mk is missing
   check_floorplan: cannot run

The same check on the partition's placed DEF passed 10 of 10, and failed on a copy with the first tracker of
lane 0 turned from ``S`` to ``FS`` (not mirrored, pins facing away from the lane).

Not checked
-----------

The scan chains are not stitched yet, so the check only notes that the scan inputs are open. No clock tree,
routing, parasitics, drop analysis or DRC has run on the top, so the bump map and the grid above M6 are
unproved, and the via spacing of the M2 to M7 stacks is unchecked. The cell count is 28% over the plan of
25,000 and within the limit's ceiling of 50,000.
