First placement of rtm_part
===========================

The partition was floorplanned and placed at commit ``9897eab`` with ``make early LEVEL=rtm_part``, which
synthesizes, runs the floorplan and placement stages, writes the placed DEF, the timing report and the
picture, and then runs sign-off's early checks on the DEF. Timing is at the slow corner for setup and the
fast corner for hold, with ideal clocks, placement parasitics, 5% derates and 10% on the memories.

.. image:: ../doc/images/rtm_part_placed.png

Floorplan
---------

The die is 141.48 x 111.24 um and the core 139.32 x 109.08 um, inset by 1.08 um. Each lane's two tracker
memories stand at the west or east edge of its quadrant, 4.06 um apart, with both pin edges towards the
lane's logic and mirrored top to bottom (R180 and MY in the west, R0 and MX in the east). The refresh-state
memory faces the thermal map across an 18.06 um channel in the middle. Rows stop 2 um from every memory.

========================  ==============================================================
Edge                      Pins
========================  ==============================================================
North, x 1.0 to 58.7      Lane 0: ``act_``, ``dmd_level`` of channels 0 to 7, ``ref_`` port 0
North, x 58.7 to 82.7     ``rst_n``, ``tok_``, ``stat_``, ``clk_core`` at x 70.7
North, x 82.7 to 140.5    Lane 1: channels 8 to 15 and port 1
South, x 1.0 to 58.7      Lane 2: channels 16 to 23 and port 2
South, x 58.7 to 82.7     ``temp_``, ``cfg_``
South, x 82.7 to 140.5    Lane 3: channels 24 to 31 and port 3
West                      ``test_mode``, ``scan_en``, ``scan_in``
East                      ``scan_out``
========================  ==============================================================

North and south pins are on M5, west and east pins on M4. The supply pins are the M6 straps of
``VDD_RM`` and ``VSS``, 5.4 um apart.

Results
-------

=================================  ===========================
Figure                             Value
=================================  ===========================
Setup WNS, slow corner             +9.7 ps
Setup TNS, slow corner             0
Hold WNS, fast corner, unrepaired  -4.2 ps
Cells                              35,518, with 8,382 scan flops
Taps                               2,005
Utilization                        59.9% (9,104 um2 over 15,197 um2)
SLVT share                         10.9% of cells
Floorplan check                    10 of 10 passed
Early sign-off                     PARTIAL, 5 groups passed
=================================  ===========================

The stages from the netlist to the placed database took 49 s on six threads, synthesis about 30 s and the
early checks about three minutes.

Worst paths
-----------

The ten worst setup paths all lie in the scheduler's channel timers. The worst runs from
``u_sched.u_timers.g_channel[2].channel_scale[1]`` to ``u_sched.u_timers.g_channel[2].pending[3]`` through
22 gates in 850 ps::

    19  10.7  139.2  115.3  115.3 ^ ...g_channel[2].channel_scale[1]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_L)
    12   6.7   48.2   57.6  172.9 ^ _52646_/Y (AND2x2_ASAP7_75t_L)
     2   1.1   30.0   85.9  299.9 v _52666_/Y (OA332x1_ASAP7_75t_R)
    ...
     1   0.6   11.5   24.3  849.7 v ...g_channel[2].pending[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                              9.7   slack (MET)

The scale register selects one of three 16-bit limits, ``elapsed + 1`` is compared with it, and the result
counts ``pending`` up or down. The scale register drives 19 loads and takes 115 ps, and the select, the
increment and compare and the counter's update take the other 735 ps. The path meets, but with little room
for the clock tree. Registering each channel's limit when its scale changes would take the select out of
the path.

The worst lane path runs from ``g_lane[2].u_lane.cm_clear`` to ``g_lane[2].u_lane.upd_q[46]`` through 19
gates with 21.4 ps to spare, most of it a ripple of ten OR2 gates. Paths into the memories have more than
200 ps to spare, port paths more than 190 ps, and ``scan_en`` reaches the flops' SE pins with 31 ps.

Changes that led here
---------------------

The floorplan and constraints were changed three times before this run, on scripts that were not yet
committed.

.. list-table::
   :header-rows: 1

   * - Before
     - After
   * - Tracker pairs facing each other across an 18 um channel, which points the inner memory's pins away
       from most of its lane; core 142.02 um wide, 58.9% placed
     - Both pin edges turned towards the lane's logic, as the floorplan check asks (that check was not
       run on the first try); core narrowed to 139.32 um
   * - Pairs facing one way with an 18 um channel: lane 0's logic settled inside the channel, behind the
       inner memory's back, and the floorplan check failed
     - The gap narrowed to the two halos (4.06 um), with no rows, so that all lane logic lies on the pin
       side; the check passes
   * - Early sign-off failed ``sdc``: no port budgets, drivers or loads, and no driver on ``clk_core``
     - ``[[timing.port]]`` entries in the sign-off configuration and a driver on every input

Clock tree trial
----------------

To try the settings of the next stage, the flow's clock tree stage was run once by hand on this placement,
outside the make targets. The tree took 690 buffers for 8,401 sinks in seven levels, with 170 to 300 ps of
insertion delay. After the constraints were read again on the built tree, repair left 17.0 ps of setup slack
at the slow corner and 10.0 ps of hold slack at the fast corner, with placement parasitics. It inserted
1,549 hold buffers, most of them behind inputs, whose earliest arrival is taken as the mean clock arrival
itself, and the utilization rose to 62% (9,399 um2 over 15,197 um2).

Not checked
-----------

The clock tree, hold repair and routing were not run, so the hold figure is unrepaired and ideal clocks
hide skew. The scan chains are not stitched: each scan input is looped to its own flop's output. The
memories are timed by their typical-only Liberty, so every path through them is an estimate. The placed
views in ``build/rtm_part/views`` have no clock tree.
