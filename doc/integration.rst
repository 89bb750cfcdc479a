=============================
Mandovi-RTM Integration Notes
=============================

Mandovi-RTM is delivered as one hard block, ``rtm_top``, with its eight
``rtm_part`` partitions placed inside it. It sits between the two rows of
channel controllers, takes two supplies, one of which the package switches,
and answers the package regulator over a level handshake. Ports, registers
and protocols are given in *Mandovi-RTM Interface*.

Placement on the die
====================

The block is a strip about 10:1 that sits between the north and south rows
of channel controllers, with its long edges facing them. Its pins follow the
controllers' order:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``act_``, ``dmd_`` and ``ref_`` of channels 0 to 127 (lanes 0 to 15),
       west to east, with ``clk_core`` at the middle
   * - South
     - The same for channels 128 to 255 (lanes 16 to 31), west to east
   * - West
     - ``sens_``, ``reg_rm_on``, ``reg_rm_good``, ``rst_core_n``,
       ``scan_in``, ``scan_en``, ``test_mode``
   * - East
     - ``ring_``, ``clk_ring``, ``rst_ring_n``, ``scan_out``

Place the temperature sensor hub and the regulator interface beside the west
end, and the register ring master beside the east end. Lane ``g``'s pins lie
over the partition that serves it, so each controller should sit directly
across from its lane. The block's outline is set after trial synthesis. The
flow writes it into the LEF.

Supplies
========

.. list-table::
   :header-rows: 1

   * - Net
     - Feeds
     - Switched
   * - ``VDD_AO``
     - Every top cell: port registers, command FIFOs, clamps, allocator,
       sensor aggregator, power sequencer, ring stations
     - Never
   * - ``VDD_RM``
     - The eight partitions and their macros
     - By the package regulator, off while the stack self-refreshes
   * - ``VSS``
     - Both, one ground joined in metal
     -

Both rails are 0.7 V nominal (0.63 V at the SS corner) and need no level
shifters. Supply enters only at a bump array of 50 um pitch over the strip,
24 columns in 3 rows. ``VDD_AO`` has a bump in every third column,
alternately in the south and north row, 8 in all. The other bumps alternate
between ``VDD_RM`` and ``VSS``. The block's grid meets the bumps on M9, and
the flow writes the bump positions for the drop analysis.

Power intent
============

The power intent has two domains:

.. list-table::
   :header-rows: 1

   * - Domain
     - Elements
     - Supply
   * - Always-on (top)
     - ``rtm_top`` except the partitions
     - ``VDD_AO``, ``VSS``
   * - Switched
     - ``u_part_0`` to ``u_part_7``
     - ``VDD_RM``, ``VSS``

``VDD_RM`` is switched outside the die, so the UPF has no power switch on the
die. The isolation cells are in the RTL: ``rtm_clamp`` places an ASAP7
``AND2x2`` on ``VDD_AO`` in the band at every partition output, which drives
0 while ``iso_rm`` is high. The UPF declares them as existing isolation of
the switched domain's outputs, clamping to 0, with ``iso_rm`` as the enable,
placed in the parent. No state is retained: after power-up the partitions
sweep their macros and the sequencer replays their configuration from the
always-on ring.

Inputs of the switched domain are driven from ``VDD_AO`` band registers and
need no isolation. While ``VDD_RM`` is off, the bands hold every activation
valid bit at 0, but the other band registers follow their ports. The UPF in
``upf/rtm_top.upf`` states this intent. No tool of the flow reads it yet, so
its syntax has not been checked by a tool.

Regulator handshake
===================

``reg_rm_on`` asks the package regulator for ``VDD_RM`` and ``reg_rm_good``
answers that the rail is in regulation. Both are levels and are asynchronous
to the block's clocks. ``reg_rm_good`` passes a two-flop synchronizer on
``clk_core``.

The regulator must:

* raise ``reg_rm_good`` only once ``VDD_RM`` is in regulation after
  ``reg_rm_on`` has risen;
* keep ``reg_rm_good`` high while ``reg_rm_on`` is high and the rail is good,
  and lower it if the rail is lost;
* lower ``reg_rm_good`` once the rail is off after ``reg_rm_on`` has fallen.

The sequencer has no time-out while it waits for the regulator.
``reg_rm_on`` falls at a core reset, and the sequencer raises it again only
after it has seen ``reg_rm_good`` low, so every core reset cycles the rail.
``reg_rm_on`` is held high while ``test_mode`` is high. A loss of
``reg_rm_good`` while the partitions are powered is taken as a fault (see
*Mandovi-RTM Interface*, section Where requests meet).

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Notes
   * - ``clk_core``
     - 909 ps (1.1 GHz)
     - Middle of the north edge
     - Balanced tree inside the block, port registers within 45 ps of their
       mean arrival
   * - ``clk_ring``
     - 4 ns (250 MHz)
     - East edge
     - Asynchronous to ``clk_core``
   * - Shift
     - 10 ns on both ports
     -
     - Scan shift, ``test_mode`` and ``scan_en`` high

Drive each clock port with a clock that meets the setup uncertainty of 27 ps
and hold uncertainty of 8 ps that the block's constraints assume. The port
budgets count from the mean clock arrival at the block's port registers, so
the die's clock must reach the block's ``clk_core`` pin aligned with the
controllers' clock at their pins.

Resets
======

``rst_core_n`` and ``rst_ring_n`` are active low, may be asserted at any
time, and are synchronized inside the block. Hold ``rst_core_n`` low for at
least 16 ``clk_core`` cycles and ``rst_ring_n`` for at least 8 ``clk_ring``
cycles, with the clocks running. Each can be used alone. A core reset keeps
the ring's configuration and restarts the power-up sequence, so the stack
must be in self-refresh before ``rst_core_n`` falls and must stay there
until the ring status shows live. A ring reset restores the default
configuration and leaves tracking and refresh running.

Scan
====

The block has nine scan chains: chains 0 to 7 on ``clk_core``, each running
west to east through the partitions, and chain 8 on ``clk_ring``. Inputs are
on the west edge and outputs on the east edge. Shift with both rails on and
``test_mode`` high. ``test_mode`` must stay low in use.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Merged layout of the top with the partitions and macros
   * - LEF
     - Abstract of ``rtm_top``: outline, pins, blockages up to M9
   * - Liberty
     - Timing model of ``rtm_top`` at the slow and fast corners, in
       ``func`` mode
   * - Netlist
     - Routed Verilog of ``rtm_top`` and ``rtm_part``
   * - SPEF
     - Parasitics of each level at each corner
   * - SDC
     - Constraints of ``rtm_top`` by mode (``func``, ``rm_off``, ``shift``)

``make views-NAME`` writes the views of a routed level into
``build/NAME/views``: the LEF abstract, the slow and fast Liberty (each
corner in a session of its own, from the final stage's parasitics where the
flow wrote them), the GDS and the routed netlist. ``make placed-views-NAME``
writes the LEF and Liberty of the placed level, which let the top's
floorplan start before the partition is routed and carry no clock tree. The
SDC files are used as they stand in ``constraints/``. The SPEF of the routed
design stays in the flow's results and is not yet copied beside the other
views.
