First floorplan of rtm_top
==========================

The top's floorplan and placement scripts were first run on a preliminary partition abstract, written from
the partition's placed DEF into ``build/flow_top``, while the partition's own views did not exist yet. The
flow files were not committed yet (HEAD ``6e5ea92``); the committed versions followed in ``ee098ab``. Two
faults showed, and both were mended before the first placement on the partition's own views.

Dropped exceptions
------------------

The scan swap ran after the constraints were read. Swapping a flop's master replaces the instance, so the
router dropped every exception that named a synchronizer or a held handshake register::

   [WARNING STA-3294] set_max_delay -from {clock clk_ring} -to {instance ...u_sync.meta_q[0]$_DFF_P_ ...}
   is dropped: instance u_tokens_station_core.u_sync.meta_q[2]$_DFF_P_ is gone, and -to names nothing else.

The saved constraints then timed the ring crossings as ordinary paths between the two clocks, and the worst
path of the placed design was the status snapshot from ``snap_data_q`` to the ring's ``status_q``. The floorplan
script now swaps the flops before it reads the constraints.

=====================================  ================================  ====================
Figure                                 Swap after the constraints        Swap before
=====================================  ================================  ====================
STA-3294 warnings                      on most crossing exceptions       none
Worst setup path                       ``snap_data_q`` to ``status_q``     power sequencer
Setup WNS before repair, slow corner   -206.4 ps                         -43.5 ps
=====================================  ================================  ====================

Repair after placement
----------------------

With the exceptions in place, the flow's placement left between -43.5 ps and -104.4 ps of setup slack in runs
that differed only in the supply grid, all of it in the power sequencer and the slices' counters. One round
of setup repair after detailed placement took the same database to +61.4 ps, so the placement rule now runs
that round and keeps the report from before it beside the placed one.

Not checked
-----------

The preliminary views came from OpenROAD's timing model writer, which wrote delays in ps and capacitances in fF
under a header of ns and pF. They were rescaled by hand for these runs only, so their figures are estimates and
are not carried into the record of the first placement.
