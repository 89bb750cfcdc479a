=============================
Mandovi-RTM Integration Notes
=============================

Mandovi-RTM is delivered as one hard block, ``rtm_top``, a strip of
1,190.32 by 120.15 um. Its eight ``rtm_part`` partitions stand in one row
along the middle of the strip, and the always-on logic sits in a band of rows
along each long edge and in the two ends. You place the block between the
north and south rows of channel controllers, feed it two supplies and ground
through 72 bumps, and reach its registers over the byte-serial ring at its east end. The
partitions run on ``VDD_RM``, which the package regulator switches on the
block's request, and the rest of the block on ``VDD_AO``. Ports, registers
and protocols are defined in *Mandovi-RTM Interface*, and the design is
described in *Mandovi-RTM Specification*.

The figures in this guide come from the release 1.5 run of ``make signoff``
at ``54d8cc1``, from an empty build, recorded in *Release 1.5 sign-off run*,
unless another record is named. That run signed off both levels, and ``signoff run --release`` passed at
both levels in the same clone.

Placement on the die
====================

Place the block in orientation ``R0`` with partition 0 at the west end. Its
north edge then faces the controllers of channels 0 to 127 and its south edge
those of channels 128 to 255. Coordinates below are in um from the block's
south-west corner. Every partition spans y 4.590 to 112.860, and the channels
between partitions are 6.264 um wide.

============  ======================  ======================  ======================
Partition     x                       North lanes (channels)  South lanes (channels)
============  ======================  ======================  ======================
``u_part_0``  7.776 to 149.256        0, 1 (0 to 15)          16, 17 (128 to 143)
``u_part_1``  155.520 to 297.000      2, 3 (16 to 31)         18, 19 (144 to 159)
``u_part_2``  303.264 to 444.744      4, 5 (32 to 47)         20, 21 (160 to 175)
``u_part_3``  451.008 to 592.488      6, 7 (48 to 63)         22, 23 (176 to 191)
``u_part_4``  598.752 to 740.232      8, 9 (64 to 79)         24, 25 (192 to 207)
``u_part_5``  746.496 to 887.976      10, 11 (80 to 95)       26, 27 (208 to 223)
``u_part_6``  894.240 to 1,035.720    12, 13 (96 to 111)      28, 29 (224 to 239)
``u_part_7``  1,041.984 to 1,183.464  14, 15 (112 to 127)     30, 31 (240 to 255)
============  ======================  ======================  ======================

Pins
----

Each lane has 84 pins on its edge. North lane ``2p`` spreads them evenly over
the west half of partition ``p`` and lane ``2p+1`` over the east half, about
0.84 um apart. South lanes ``16+2p`` and ``17+2p`` take the same places on the
south edge. Within a lane the pins run from west to east in this order, each
bus lowest bit first:

#. ``act_valid``, ``act_channel`` (3 bits), ``act_bank`` (4), ``act_row`` (17)
#. ``dmd_level`` of the lane's eight channels (32 bits, channel ``8g`` first)
#. ``ref_ready``, ``ref_valid``, ``ref_kind``
#. ``ref_channel`` (3), ``ref_bank`` (4), ``ref_row`` (17)

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Edge
     - Layer
     - Pins
   * - North
     - M5
     - Lanes 0 to 15 over their partitions, and ``clk_core`` at x 595.644 in
       the channel between ``u_part_3`` and ``u_part_4``
   * - South
     - M5
     - Lanes 16 to 31 over their partitions
   * - West
     - M4
     - From south to north, evenly between y 2.3 and 115.2, each bus lowest
       bit first: ``sens_valid``, ``sens_die``, ``sens_channel``,
       ``sens_code``, ``reg_rm_on``, ``reg_rm_good``, ``rst_core_n``,
       ``test_mode``, ``scan_en``, ``scan_in``
   * - East
     - M4
     - From south to north, evenly between y 2.5 and 114.9, each bus lowest
       bit first: ``ring_in_valid``, ``ring_in_data``, ``clk_ring``,
       ``rst_ring_n``, ``ring_out_valid``, ``ring_out_data``, ``scan_out``

Signal pins are 0.024 by 0.192 um and sit on the routing tracks. The supply
pins are the M9 straps described under `Supplies and bumps`_.
``flow/rtm_top/pins.tcl`` places every pin from the partition outline, so the
positions move with it.

Put each controller directly across from its lane's pins. No activation or
refresh command travels along the strip, so a lane's wires are short only if
its controller faces it. Put the temperature sensor hub and the regulator
interface beside the west end, and the ring master beside the east end.

Supplies and bumps
==================

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Net
     - Feeds
     - Switched
   * - ``VDD_AO``
     - Every top cell: port registers, command registers, clamps, token
       allocator, sensor aggregator, power sequencer, ring stations
     - Never
   * - ``VDD_RM``
     - The eight partitions and their 80 memories
     - By the package regulator, on ``reg_rm_on``
   * - ``VSS``
     - Both, one ground
     -

Both rails are at one voltage, 0.7 V nominal in the power intent and 0.63 V at
the slow corner, where sign-off analyses the drop. No signal needs a level
shifter.

Bump map
--------

Supply enters only through 72 bumps over the strip, 24 columns by 3 rows at a
pitch of 50 um, with pads of 16 um. The centre of the bump in column ``c`` (0
to 23) lies at x = 20.485 + 50c, and the rows lie at y 8.725 (south), 58.725
(middle) and 108.725 (north), centred on the die. Nine bumps carry ``VDD_AO``,
31 ``VDD_RM`` and 32 ``VSS``. ``VDD_AO`` takes one bump in eight, spread
evenly from the west column to the east one and alternately in the south and
north row. The other bumps alternate between ``VDD_RM`` and ``VSS`` in a
checkerboard.

======  ==========  ==========  ==========  ==========
Column  x           South       Middle      North
======  ==========  ==========  ==========  ==========
0       20.485      ``VDD_AO``  ``VSS``     ``VDD_RM``
1       70.485      ``VSS``     ``VDD_RM``  ``VSS``
2       120.485     ``VDD_RM``  ``VSS``     ``VDD_RM``
3       170.485     ``VSS``     ``VDD_RM``  ``VDD_AO``
4       220.485     ``VDD_RM``  ``VSS``     ``VDD_RM``
5       270.485     ``VSS``     ``VDD_RM``  ``VSS``
6       320.485     ``VDD_AO``  ``VSS``     ``VDD_RM``
7       370.485     ``VSS``     ``VDD_RM``  ``VSS``
8       420.485     ``VDD_RM``  ``VSS``     ``VDD_RM``
9       470.485     ``VSS``     ``VDD_RM``  ``VDD_AO``
10      520.485     ``VDD_RM``  ``VSS``     ``VDD_RM``
11      570.485     ``VSS``     ``VDD_RM``  ``VSS``
12      620.485     ``VDD_AO``  ``VSS``     ``VDD_RM``
13      670.485     ``VSS``     ``VDD_RM``  ``VSS``
14      720.485     ``VDD_RM``  ``VSS``     ``VDD_AO``
15      770.485     ``VSS``     ``VDD_RM``  ``VSS``
16      820.485     ``VDD_RM``  ``VSS``     ``VDD_RM``
17      870.485     ``VDD_AO``  ``VDD_RM``  ``VSS``
18      920.485     ``VDD_RM``  ``VSS``     ``VDD_RM``
19      970.485     ``VSS``     ``VDD_RM``  ``VSS``
20      1,020.485   ``VDD_RM``  ``VSS``     ``VDD_AO``
21      1,070.485   ``VSS``     ``VDD_RM``  ``VSS``
22      1,120.485   ``VDD_RM``  ``VSS``     ``VDD_RM``
23      1,170.485   ``VDD_AO``  ``VDD_RM``  ``VSS``
======  ==========  ==========  ==========  ==========

``flow/rtm_top/bump_map.tcl`` derives the map from the die's width, so a
change of outline changes the number of columns and the nets with it.
``flow/rtm_top/bumps.tcl`` writes the feed points of every bump for the drop
analysis into ``signoff/rtm_top.bumps.toml``: eight points 2 um apart along the
one ``VDD_AO`` strap under each ``VDD_AO`` pad, and sixteen along the two
straps of its own net under every other pad. The table above agrees with
that file at all 72 bumps.

Grid under the bumps
--------------------

The block's supply pins are its M9 straps, 2.124 um wide and running north
to south over the whole core height, sixteen to each bump column. A
``VDD_AO`` strap lies under the middle of every bump and halfway between
columns, and two straps of each other net lie wholly under every pad. M8 runs
east to west in 1.8 um straps 1 um apart. Each band has a ``VDD_AO`` and
``VSS`` pair, and 38 straps fill the partition row. Under each bump row they
carry ``VDD_RM`` and ``VSS`` by turns, so that every pad crosses straps of
its own net, and between the rows six of them carry ``VDD_AO``. M7 drops ``VDD_AO`` and ``VSS`` onto the band and end rails
in pairs every 7.2 um, with one more pair in each end column, and ``VDD_RM``
and ``VSS`` onto the partitions' M6 supply pins in pairs every 2.16 um.

Static drop at peak load, at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Net and level
     - Drop
     - Limit
     - Record
   * - ``VDD_AO``, top
     - 1.84%, at the east-west clock trunk
     - 2.0%
     - *Release 1.5 sign-off run*
   * - ``VDD_RM``, top
     - 1.68%, at ``u_part_7``
     - 2.0%
     - Same
   * - ``VSS``, top
     - 1.51%
     - 2.0%
     - Same
   * - ``VDD_RM``, partition
     - 0.34%
     - 0.4%
     - Same
   * - ``VSS``, partition
     - 0.32%
     - 0.4%
     - Same
   * - ``VDD_RM``, both levels added
     - At most 2.02%, at ``u_part_7``
     - 2.4%
     - Same

The top's figures count each partition at 70.8 mW. They rest on the
memories' typical-only views, so they are estimates. The first release 1.1
run read 2.06% on ``VDD_RM`` at ``u_part_7`` over the release 1.0 grid; the
grid above, with every M8 place filled and both supply nets under every bump
row, brought it to 1.90% (*Top closure*, section Release 1.1). With each
partition counted at 89.2 mW, each ``VDD_RM`` bump carried about 36 mA
(record *Supply grid of rtm_top*). The IR maps of ``VDD_AO`` and ``VDD_RM``
at the top, and of ``VDD_RM`` in the partition, in ``doc/images`` are those
of the release 1.5 run. The analysis takes each partition's current in at a
node of its M6 supply pins near its centre, so most of the top's ``VDD_RM``
and ``VSS`` drop lies in those straps. With the partition 2.97 um lower and
its straps 0.288 um wide every 2.7 um, the drop at ``u_part_7`` rose to 2.03%
in a first release 1.3 run; straps of 0.416 um every 2.97 um brought it to
1.76% (*Release 1.3 sign-off run*, section The top's drop on ``VDD_RM``).
Release 1.2 keeps release 1.1's grid; its trunk's
buffers keep free sites beside them, since abutted at the east end they took
``VDD_AO`` to 2.006% in a trial (*Top closure*, section Release 1.2).

Power intent and clamps
=======================

The power intent, ``upf/rtm_top.upf``, has two domains:

.. list-table::
   :header-rows: 1

   * - Domain
     - Elements
     - Supplies
   * - ``PD_AO``
     - ``rtm_top`` except the partitions
     - ``VDD_AO``, ``VSS``
   * - ``PD_RM``
     - ``u_part_0`` to ``u_part_7``
     - ``VDD_RM``, ``VSS``

Its power states are ``func`` and ``shift`` with all supplies on, and
``rm_off`` with ``VDD_RM`` off. The die has no power switch, because the
package switches ``VDD_RM``, and the block retains no state across an off
period. After each power-up the partitions sweep their memories and the
sequencer replays their configuration from the always-on ring.

Every output of a partition passes a clamp before it reaches any top register
or the next partition. The clamps are ``AND2x2`` cells on ``VDD_AO``, in the
RTL as ``rtm_clamp``, and each drives 0 while its partition's isolation enable
is high. The layout keeps every clamp as the synthesized cell and puts no
buffer between a partition output and its clamp, because such a buffer would
sit on ``VDD_AO`` with a floating input while ``VDD_RM`` is off. The power
intent declares them as existing isolation of the switched domain's outputs,
one strategy per partition, placed in the parent.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 40

   * - Partition outputs
     - Bits
     - Clamped to
     - Place of the clamps
   * - ``ref_valid``, ``ref_kind``, ``ref_channel``, ``ref_bank``,
       ``ref_row``
     - 104
     - 0
     - Band row beside the partition pin, at most 1.3 um from it, before
       the band registers and command registers
   * - ``tok_req``, ``tok_behind``, ``tok_release``, ``stat_idle``,
       ``stat_ready``, ``stat_refuse``
     - 9
     - 0
     - Slice of the partition, in the band row beside the pin, at most
       1.3 um from it, before its status registers
   * - ``scan_out``
     - 8
     - 0
     - Partitions 0 to 6: placed freely at the channel's mouths, before the
       next partition's ``scan_in``. ``u_part_7``: in the die's east end
       rows beside the pin, at most 2.34 um from it, before the top's own
       scan flops

While ``VDD_RM`` is off, the block's pins behave as follows:

* ``ref_valid`` is low on all 32 lanes. The bands' command registers were
  emptied by the drain or flushed by the partition reset before the rail went
  off, and the clamps hold the partitions' commands at 0.
* ``reg_rm_on`` is low.
* Activations are dropped and counted in ``DROP_COUNT``. Sensor readings are
  taken, and those for a partition that is off are dropped there.
* The ring runs as usual, and ring writes to a partition's registers are kept
  in the ring copy and replayed at the next power-up.

The partitions' inputs are driven from ``VDD_AO`` registers and have no
isolation. While ``VDD_RM`` is off, the partition reset is held asserted,
``cfg_stop`` is high and the bands hold every activation valid bit at 0, but
the other band registers follow their ports and so may toggle into the
unpowered partitions.

While ``test_mode`` is high, gates after the sequencer's registers hold the
isolation enables at 0 and ``reg_rm_on`` at 1, so the clamps stay open and
the rail stays on during scan.

``make upf-check`` reads the power intent over the top's final database and
holds it to the cells' supply pins, the supply nets and the clamps. All five
of its checks pass on the top of the release run, and the top's CI runs it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - ``func`` and ``rm_off``
     - ``shift``
     - Entry
   * - ``clk_core``
     - 909 ps (1.1 GHz)
     - 10 ns (100 MHz)
     - North edge, x 596.508
   * - ``clk_ring``
     - 4 ns (250 MHz), asynchronous to ``clk_core``
     - 10 ns (100 MHz)
     - East edge, y 39.99

The block is timed with 27 ps of setup and 8 ps of hold uncertainty on both
clocks, 5% on-chip variation on cells and wires, and 10% on the memories. The
setup uncertainty must cover the jitter of your clocks.

``clk_core`` drives a balanced tree along the strip, with the same delay from
the pin to each partition's clock pin and to each band tap. In the release
run its mean arrival at the top's port registers is 585.1 ps at SS, 440.7 ps
at TT and 357.1 ps at FF, and over every register of the die, partitions
included, 587.8, 441.4 and 357.9 ps (flat timing's notes). The release
record gives no arrivals by kind of register, so the table below is still
that of an earlier layout, in the record *Clock tree and routing of rtm_top*
(``4970b50``):

=====================================  ==============  ==============  ==============
Arrival (ps)                           Slow            Typical         Fast
=====================================  ==============  ==============  ==============
Partition registers                    537.2           402.8           325.9
Top registers, mean of each tap        510.4 to 527.1  382.4 to 395.2  308.7 to 321.0
=====================================  ==============  ==============  ==============

``clk_ring`` reached its registers between 461 and 917 ps at the slow corner
in that run. Its only crossings with ``clk_core`` pass synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Release run
     - Top
     - Partition
     - Limit
   * - Skew between port registers, ``clk_core`` (SS)
     - 16.2 ps
     - 14.9 ps
     - 45.5 ps
   * - Skew between port registers, ``clk_ring`` (SS)
     - 7.7 ps
     -
     - 200 ps
   * - Clock skew, sign-off's figure
     - 65.0 ps
     - 20.3 ps
     -
   * - Clock slew (TT)
     - 37.1 ps
     - 39.6 ps
     - 60 ps

The top's largest skew between port registers is that of ``clk_ring`` at FF,
28.8 ps against 200 ps. The top's own timing views are written by ``make
handoff`` (see `Views`_).

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. Balance your tree so that the controllers'
registers see ``clk_core`` at the same time as the block's port registers,
which is later than the block's ``clk_core`` pin by the mean latency above
(0.555 ns at the slow corner).

Port budgets
============

The budget of a port is the delay left to your side of the path, counted
from the mean clock arrival at the block's registers. For an input, your
clock to output and wire must deliver the value within the budget after the
edge, and must not change it before the edge, because the minimum external
delay is 0 on every port. For an output, your wire and your register's setup
must fit in the budget before the next edge, and your register must need no
hold time after the edge. Every input is timed as driven by a
``BUFx2_ASAP7_75t_R``, and every output with a load of 5 fF. Drive the inputs
at least as strongly and keep each output's load within 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 12 8 23 23

   * - Ports
     - Clock
     - Dir
     - ``func``, ``rm_off``
     - ``shift``
   * - ``act_valid``, ``act_channel``, ``act_bank``, ``act_row``
     - ``clk_core``
     - in
     - 400 ps
     - 400 ps
   * - ``dmd_level``
     - ``clk_core``
     - in
     - 360 ps
     - 360 ps
   * - ``ref_ready``
     - ``clk_core``
     - in
     - 400 ps
     - 400 ps
   * - ``ref_valid``, ``ref_kind``, ``ref_channel``, ``ref_bank``,
       ``ref_row``
     - ``clk_core``
     - out
     - 450 ps
     - 450 ps
   * - ``sens_valid``, ``sens_die``, ``sens_channel``, ``sens_code``
     - ``clk_core``
     - in
     - 480 ps
     - 480 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ``clk_ring``
     - in
     - 1.6 ns
     - 1.6 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``clk_ring``
     - out
     - 1.6 ns
     - 1.6 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - in, out
     - 181.8 ps (20%)
     - 2 ns (20%)
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_ring``
     - in, out
     - 800 ps (20%)
     - 2 ns (20%)
   * - ``test_mode``, ``scan_en``
     - static
     - in
     - Held at 0
     - Held at 1
   * - ``rst_core_n``, ``rst_ring_n``, ``reg_rm_good``
     - async
     - in
     - None
     - None
   * - ``reg_rm_on``
     - async
     - out
     - None
     - None

The asynchronous inputs reach only their two-flop synchronizers, and the
block bounds each of those paths to 909 ps inside itself. ``reg_rm_on`` leaves
a register of the sequencer, bounded to 909 ps from that register to the pin.
Your side has no timing to meet on these four ports, but ``reg_rm_good`` must
hold each level for at least two ``clk_core`` cycles, or the synchronizer may
miss it.

The block meets every port budget in the release run at SS, TT and FF in
all three modes. The worst setup slack of the top is +30.3 ps and its worst
hold slack +4.6 ps. Timed flat, with the partitions' netlists and parasitics
in place of their views, both levels together give +21.9 ps of
setup at SS, inside a partition's refresh timers, and +4.6 ps of hold at FF.
The partition's timing views read within 2 ps of flat timing at every pin but
``tok_req`` of ``u_part_5`` at SS, whose pin slack the view gives 10.2 ps
better than flat, with over 380 ps of slack; the worst path through that pin
reads 12.2 ps worse over the view than flat (*Project checks on the final
data*).

Resets
======

Both reset ports are active low, may be asserted at any time and pass a
two-flop synchronizer into their own clock domain. The clock of each domain
must run while its reset is asserted. Either reset can be used alone.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Reset
     - Domain
     - Shortest assertion
     - Effect
   * - ``rst_core_n``
     - ``clk_core``, ``VDD_AO``
     - 16 ``clk_core`` cycles
     - Clears the bands, allocator, sensor aggregator, sequencer and the core
       side of the ring stations, and through the sequencer every partition.
       Keeps the ring registers. Cycles ``VDD_RM`` and ends with the
       self-refresh hold.
   * - ``rst_ring_n``
     - ``clk_ring``, ``VDD_AO``
     - 8 ``clk_ring`` cycles
     - Returns the ring registers to their reset values and sends them to
       the core. Tracking and refresh go on.
   * - Partition reset (inside the block)
     - ``clk_core``, ``VDD_RM``
     - Set by the sequencer
     - Held for ``RESET_CYCLES`` + 1 cycles (17 after reset) with the clamps
       on and 9 more with the clamps off after the rail is good. Asserted 9
       cycles before ``reg_rm_on`` falls and held while the rail is off.

Put the stack into self-refresh before ``rst_core_n`` falls, and keep it there
until ``SEQ_STATUS`` shows live. The core reset lowers ``reg_rm_on`` and waits
to see ``reg_rm_good`` low before it powers the partitions up again, so your
regulator must turn the rail off after every core reset, as after a
power-down. *Mandovi-RTM Interface*, section Resets at the ports, gives the
first edge at which each domain takes its inputs again.

``reg_rm_on`` comes from a register with a synchronous reset, so its value is
undefined from the time ``VDD_AO`` comes up until the core reset has reached
that register, which happens within the shortest core reset. Hold
``rst_core_n`` low with ``clk_core`` running from power-on, and have the
regulator ignore ``reg_rm_on`` until the core reset has lasted 16 cycles.

Power sequencing
================

The power sequencer at the west end drives ``reg_rm_on`` to the package
regulator and takes ``reg_rm_good`` back. You control it through station 10
of the ring:

====  ==================  ======  =======  ==================================================
Addr  Register            Access  Reset    Use
====  ==================  ======  =======  ==================================================
0     ``SEQ_CMD``         WO      0        1 powers down, 2 powers up
1     ``DRAIN_TIMEOUT``   RW      4360     Longest drain, in cycles
2     ``RESET_CYCLES``    RW      16       Partition reset with the clamps on after the rail is
                                           good, held ``RESET_CYCLES`` + 1 cycles
3     ``SRF_HOLD``        RW      34375    Self-refresh hold, in units of 1024 cycles
                                           (32 ms)
4     ``SEQ_STATUS``      RO      State 1  State (bits 3:0), live (4), error (5), rail on
                                           (6), rail good (7), rail timeout (8)
5     ``RAIL_TIMEOUT``    RW      4096     Longest wait for ``reg_rm_good``, in units of
                                           1024 cycles (3.81 ms). 0 waits without limit
====  ==================  ======  =======  ==================================================

*Mandovi-RTM Interface*, section Ring stations, defines every field and state
code.

Regulator handshake
-------------------

``reg_rm_on`` asks for ``VDD_RM`` and ``reg_rm_good`` answers that the rail is
in regulation. Both are levels. Your regulator must:

* Raise ``reg_rm_good`` only once ``VDD_RM`` is in regulation after
  ``reg_rm_on`` has risen.
* Keep ``reg_rm_good`` high while ``reg_rm_on`` is high and the rail is good,
  and lower it if the rail is lost.
* Lower ``reg_rm_good`` once the rail is off after ``reg_rm_on`` has fallen.
* Answer each change of ``reg_rm_on`` within ``1024 x RAIL_TIMEOUT - 1``
  ``clk_core`` cycles, which is 4,194,303 cycles (3.81 ms) with the reset
  value.

Power-down
----------

A power-down starts with a ``SEQ_CMD`` write of 1 while the block is live.
Activations are dropped and counted from that write on, and no longer
tracked, so the stack should issue none after it.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - State (code)
     - What happens
     - Length
   * - ``DRAIN`` (11)
     - ``cfg_stop`` high, so no new command starts. Commands already granted
       are still offered, and the controllers must take them.
     - 32 cycles with every partition idle, every band command register
       empty and no token held, within ``DRAIN_TIMEOUT``
   * - ``ISOLATE`` (12)
     - Clamps on
     - 9 cycles
   * - ``PART_RESET`` (13)
     - Partition reset asserted, and after a lost rail the flush
     - 9 cycles
   * - ``RAIL_DOWN`` (14)
     - ``reg_rm_on`` low, waits for ``reg_rm_good`` to fall
     - At most ``RAIL_TIMEOUT``
   * - ``OFF`` (0)
     - Rail off, clamps on, partitions in reset
     - Until a ``SEQ_CMD`` write of 2

If the drain does not end within ``DRAIN_TIMEOUT`` cycles, for example because
a controller holds ``ref_ready`` low, the power-down is cancelled. The
sequencer returns to live, sets the error bit and traffic resumes.

``DRAIN_TIMEOUT`` must be at least ``CREDIT_LIMIT x T_v + REFRESH_TIME +
64`` cycles, so that a controller holding ``ref_ready`` low for the longest
time it is allowed, with a command offered when the drain starts, does not
cancel the power-down. Its reset value, 4,360 cycles, is that figure at the
reset values of the other registers, so a power-down straight after reset
needs no write. If you raise ``REF_INTERVAL``, ``CREDIT_LIMIT`` or
``REFRESH_TIME``, raise ``DRAIN_TIMEOUT`` by the same rule before you power
down. *Mandovi-RTM Interface*, section Drain time-out, derives the rule.
Releases 1.0 and 1.1 reset it to 4096, under the rule, so with those
releases software had to write it.

Power-up
--------

A power-up starts with a ``SEQ_CMD`` write of 2 while off. After a core reset
it starts by itself, once the sequencer has passed ``BOOT`` (1), where every
station sends its registers to the core, and ``BOOT_END`` (2), where it waits
at most ``RAIL_TIMEOUT`` to see ``reg_rm_good`` low.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - State (code)
     - What happens
     - Length
   * - ``RAIL_UP`` (3)
     - ``reg_rm_on`` high, waits for ``reg_rm_good``
     - At most ``RAIL_TIMEOUT``
   * - ``RESET_HOLD`` (4)
     - Partition reset held, clamps on
     - ``RESET_CYCLES`` + 1 cycles
   * - ``UNCLAMP`` (5)
     - Clamps off, partition reset still held
     - 9 cycles
   * - ``INIT`` (6)
     - Partition reset released, memories swept
     - About 260 cycles
   * - ``RELOAD`` (7), ``RELOAD_END`` (8)
     - Configuration replayed from the ring
     - Until every station has sent its registers
   * - ``SRF_WAIT`` (9)
     - ``cfg_stop`` low, so the schedulers run and send commands.
       Activations are still dropped.
     - ``SRF_HOLD`` x 1024 cycles
   * - ``LIVE`` (10)
     - Live bit set, activations tracked
     -

A ``SEQ_CMD`` write that arrives while a sequence runs is held until the
sequencer is live, off or in ``RAIL_FAULT``. A power-up while live or a
power-down while off is discarded.

Self-refresh hold
-----------------

After every power-up and every core reset, the row pointers and credits of
all banks start again at zero, so the block no longer knows which rows the
interrupted round had reached. Keep the stack in self-refresh until
``SEQ_STATUS`` shows live, which is ``SRF_HOLD`` x 1024 cycles after the
configuration replay. With the reset value that is 35,200,000 cycles, or
32.0 ms at 1.1 GHz. ``SRF_HOLD`` must cover one full refresh round of the
stack's self-refresh. During the hold the controllers must take the commands
that are offered, and may discard them.

Once live, your controllers must keep to the limits in *Mandovi-RTM
Interface*, section Obligations of the system. With the reset values a
controller may hold ``ref_ready`` low for at most 3,872 cycles (3.5 us) at a
time, and the sensors should repeat each reading at least once every
``REF_INTERVAL`` cycles.

Regulator time-out
------------------

Each wait for the regulator, in ``RAIL_UP``, ``RAIL_DOWN`` and ``BOOT_END``,
ends after ``RAIL_TIMEOUT`` units of 1024 ``clk_core`` cycles. The wait ends in
time if ``reg_rm_good`` shows the awaited value at the pins by edge
``E + 1024T - 1``, where ``E`` is the edge that entered the state and ``T`` is
``RAIL_TIMEOUT``. Otherwise the sequencer enters ``RAIL_FAULT`` (15) at edge
``E + 1024T + 1``. At that edge:

* ``reg_rm_on`` is low, or falls if the time-out fired in ``RAIL_UP``. In a
  power-up that times out it has been high for exactly ``1024T + 1`` cycles.
* The clamps stay on, the partition reset stays asserted and activations
  are dropped.
* ``SEQ_STATUS`` shows state 15 with the rail timeout bit (8) set.
* A ``SEQ_CMD`` value held by the sequencer or arriving in that cycle is
  discarded.

To recover, write ``SEQ_CMD`` with 1 or 2. The write clears bits 8 and 5,
and the sequencer enters ``RAIL_DOWN`` and waits, under the same time-out,
for ``reg_rm_good`` to be low. A write of 2 then powers up again once the rail is
seen off. A write of 1 leaves the block off. If ``reg_rm_good`` stays high,
``RAIL_DOWN`` times out again and the sequencer returns to ``RAIL_FAULT``.

The reset value of 4096 units (3.81 ms) was chosen because the specification
gives no ramp time for the regulator. The longest setting, 65,535 units, is
61.0 ms. The power-up after a core reset starts as soon as the stations have
sent their registers, so at start-up it runs with the reset value. If your
regulator needs longer, write a larger ``RAIL_TIMEOUT`` and then ``SEQ_CMD``
2 when the fault shows. A value of 0 turns the time-out off. *Mandovi-RTM
Interface*, section Regulator time-out, gives every cycle count.

Lost rail
---------

If ``reg_rm_good`` falls in any state from ``RESET_HOLD`` to ``DRAIN``, or
is first seen low in ``ISOLATE``, the sequencer takes it as a lost rail. It sets the error bit, turns the clamps
on, resets the partitions, lowers ``reg_rm_on`` and goes to ``OFF``. Until
the clamps engage, the bands sample the partitions' undefined outputs, for 4
to 7 edges after ``reg_rm_good`` is first sampled low and for as long as the
rail was out of regulation before that. A command that a band already held
stays unchanged until the partition reset flushes it, but the ``ref_`` pins
of a lane with no command held may offer one that no partition sent, until
that flush. ``REFUSE_COUNT`` and ``TOKENS_HELD`` read in that window, or
up to 16 ``clk_ring`` cycles after the flush, are undefined.

With the partition reset the sequencer sends a flush, which clears every
partition's ``REFUSE_COUNT`` and the token allocator's round-robin pointer.
From the end of the flush, when the partition reset of the lost rail ends,
every top output and every always-on register is defined:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State
     - After a lost rail
   * - ``ref_`` command registers
     - Empty. A held command leaves the pins without a ``ref_accept``
   * - ``REFUSE_COUNT`` of each partition
     - 0. Refusals counted before the loss are lost
   * - ``TOKENS_HELD`` and the allocator's pointer
     - 0
   * - ``DROP_COUNT``, ``DISCARD_COUNT``, ``TOKEN_CAP``, the configuration
       copies and the sequencer's registers
     - Kept
   * - ``SEQ_STATUS``
     - State ``OFF``, error bit set until the next ``SEQ_CMD`` write

The error bit tells you that the counts restarted. Read ``DROP_COUNT`` and
the status after the loss if you need them, and write ``SEQ_CMD`` 2 to power
up again. The power-up replays the configuration, as after any power-down.
Release 1.1 left the refusal counts and the pointer unknown in four-state
simulation after a lost rail (design review R16).

Scan
====

The block has nine scan chains. Their inputs are on the west edge and their
outputs on the east edge. No chain needs a lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 30

   * - Chain
     - Clock
     - Path
     - Flops
   * - 0 to 7
     - ``clk_core``
     - ``scan_in[k]``, chain ``k`` of partitions 0 to 7 through their
       clamps, then top flops, to ``scan_out[k]``
     - 9,013 to 9,028 a chain
   * - 8
     - ``clk_ring``
     - ``scan_in[8]``, the ring's flops, to ``scan_out[8]``
     - 2,251

Scan shift through the chains passed at both levels on the netlists of the
release run, which gives the flop counts above. Every chain shifted end to end
with no wrong bit in 256 compared, and ``reg_rm_on`` stayed high and every
clamp open throughout.

To shift, keep both rails on, hold ``test_mode`` and ``scan_en`` high, and run
both clocks at 10 ns (100 MHz). ``test_mode`` opens every clock gate, keeps the
clamps open and holds ``reg_rm_on`` high, so a shifted pattern can neither
clamp the chains nor switch the rail. While ``scan_en`` is high the band's
command registers and the partitions' port state shift chain data, so the
``ref_`` pins toggle. Have your controllers ignore the ``ref_`` pins while
``test_mode`` is high. After scan test, and before the block is used, assert
``rst_core_n`` for at least 16 ``clk_core`` cycles with ``test_mode`` and
``scan_en`` at 0, because shift can leave a command offered that no port
sent, or a port that never asks for a token again (*Mandovi-RTM Interface*,
section Resets at the ports). In use, hold ``test_mode`` and ``scan_en``
at 0. The functional modes are timed with both at 0, so no mode of the
block's constraints times capture with ``test_mode`` high and ``scan_en``
low, and no test patterns have been generated.

Layers and routing over the block
=================================

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Layer
     - Partition
     - Top
   * - M1
     - Cell pins, supply rails
     - Cell pins, supply rails
   * - M2, M3
     - Signals, M2 supply rails
     - Signals, M2 supply rails
   * - M4
     - Signals, clock, west and east pins
     - Signals, clock, west and east pins
   * - M5
     - Signals, clock, supply straps, north and south pins
     - Signals, clock, north and south pins
   * - M6
     - Signals, clock, supply straps and supply pins
     - Signals, clock
   * - M7
     - Not used
     - Signals, clock, supply pairs
   * - M8
     - Not used
     - Supply only
   * - M9
     - Not used
     - Supply only, supply pins under the bumps

Signals route on M2 to M6 in the partition and on M2 to M7 in the top, and the
clock keeps to M4 and above at both levels. Over the partitions, whose
abstracts block M1 to M6, the top routes only on M7, so its long wires run in
the bands.

The block uses every layer from M1 to M9 across its outline, and its
abstract view, written with every occupied layer blocked, shows them so.
Route nothing of the die over the block. The channels between partitions
carry the block's own routing, clock and supply, and have no rows, so they
offer no feedthrough either. Reach the block only at its edge pins and
through the bumps.

Views
=====

``make handoff`` gathers the views of both levels from their final data into
``build/handoff``, with a manifest that names the source and stage of every
file:

* GDS of the partition, and of the top with the partitions merged into it
* LEF abstracts of both levels
* Liberty of both levels at SS, TT and FF, in the ``func`` mode
* netlists with and without the physical-only cells
* the sign-off runs' parasitics of both levels at each corner
* the constraints of each mode (``func``, ``rm_off`` and ``shift`` for the
  top), written by the timer over the final netlist and parasitics
* the power intent and the IR maps

``make handoff-try`` then times every mode at every corner from those files
alone, as you would, and reads both GDS files. Both ran on the release run's
data; *Release 1.2 sign-off run*, section Hand-off views, records them.

Note these points when you use the views:

* The timing model leaves out the exceptions given with ``-through`` or
  ``-to``, so it may be tighter than the block.
* One set of extraction rules serves every corner, so the three parasitics
  files of a level hold the same extraction.
* The written constraints name, for each budget, the register nearest the
  mean clock arrival over all three corners. Sign-off finds that register at
  each corner on its own, so the two may differ.
* The memories are black boxes without geometry in the kit, so the GDS holds
  each memory as an empty cell. Merge the memories' own layouts into your
  GDS.

Timing over the partition's views is never optimistic by more than 2 ps on
a path through a partition pin, against flat timing of both levels'
netlists (``make view-correlation``). It is pessimistic by more than 10 ps
on most outputs, and you get that margin back only by timing flat. The
figures are from the release 1.2 run (*Release 1.2 sign-off run*), and the
whole list is in the check's folder (``func.pessimism.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Pins
     - Pessimism over the views
     - Cause
   * - 883 of the 960 outputs of the eight copies
     - Median 12.6 to 14.8 ps, at most 18.7 ps (hold at SS)
     - Each output has a second ``clk_core`` arc, the early one, which is
       about 25 ps faster at SS. Paths through it take no clock
       reconvergence credit (about 38 ps at SS and 25 ps at FF) in the
       timer, which the flat session gives. Why was not found
   * - ``scan_in[0]`` to ``[7]`` of ``u_part_1``, ``u_part_3``,
       ``u_part_5`` and ``u_part_7``
     - Up to 17.4 ps in hold at SS
     - Paths from one view's scan output to the next view's scan input,
       which end at the view's own check at its pin

Estimates and open items
========================

Memory views
------------

The three memories (``fakeregfile_128x64``, ``fakeram_256x64`` and
``fakeregfile_64x64``, 80 in all) have abstract views only, with timing and
power at the typical corner alone. Every figure that includes a memory is
therefore an estimate:

* Timing through a memory uses the typical view at every corner, with a 10%
  derate in place of the cells' 5%.
* The views charge 1.345 pJ at every edge of a memory's clock pin, about
  6.0 mW for a two-port memory and 3.1 mW for the single-port one at
  1.1 GHz, above the specification's 2.0, 0.8 and 1.5 mW.
* In the release 1.5 run the partition drew 70.8 mW, with each memory
  counted once at its view's power.
* In the same run the top drew 578.5 mW, of which 566.3 mW in the eight
  partitions. The drop figures above take each partition at 70.8 mW.

The memories are simulated with the project's own models. The thermal map
relies on a read of a word that a write changes at the same edge returning
the bytes that the write leaves unchanged, as the model of
``fakeregfile_64x64`` does. Check that the memory you build in behaves so.

Open items
----------

These are the limits not met and the weaknesses still listed as pending for
sign-off or in the README, with what else bears on integration.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - State
     - Record
   * - Release bars
     - Passed on release 1.5 at both levels: ``signoff run --release`` on
       the top (30 checks) and on the partition (29)
     - *Release 1.5 sign-off run*
   * - Hold margin at the fast corner
     - +3.4 ps at the top in release 1.5's sign-off, at FF, from the input
       ``act_row[527]`` to its register in a slice, with no hold cell from
       the ECO stage, whose margin is 3 ps on OpenRCX's parasitics. A change
       to the top's layout should be judged on those parasitics
     - *Release 1.5 sign-off run*
   * - Timing views against flat timing
     - Within 0.92 ps of flat timing on the worst path through every pin
       in release 1.5, and pessimistic by more than 10 ps on 6,756 of the
       25,664 figures, up to 20.77 ps (see `Views`_)
     - *Release 1.5 sign-off run*
   * - Lost rail
     - Every top output and always-on register is defined from the end of
       the flush on the RTL in four states, and on the final netlists of
       release 1.5, with the stations' status snapshots, and a ``scan_out``
       bit whose chain ends on one, defined 16 ``clk_ring`` cycles later.
       ``REFUSE_COUNT`` restarts from 0 (see `Lost rail`_)
     - *Release 1.5 sign-off run*, *Mandovi-RTM Design Review*, rows R16,
       S11.1 to S11.14
   * - Stalls of ``ref_ready`` at the limit
     - Stalls at the limit (3,872 cycles at the defaults) lose no expiry
       when they are at least ``N = (8 x (CREDIT_LIMIT + 1) + 1) / (7/8 x
       R / 32 - 8 / T_v)`` cycles apart, about 8,300 at the defaults,
       whether or not visits pay back. The figure needs ``R`` above ``8/7 x
       256 / T_v`` (0.571 at ``T_v`` 512) and ``CREDIT_LIMIT`` at 12 or
       less; a configuration that stalls near the limit must keep both.
       ``payback_g`` runs four stalls 8,300 cycles apart at the defaults
       while ports pay back, on all 32 ports
     - *Mandovi-RTM Interface*, Longest ``ref_ready`` low time;
       *Mandovi-RTM Design Review*, S14.1
   * - Review findings without a test
     - S11.4 (a regulator that lowers ``reg_rm_good`` after the outputs
       fail) and S11.11 (``RESET_CYCLES`` and ``DRAIN_TIMEOUT`` at 0 and
       65,535) have no bench step; S11.7 and S11.8 are tested at one cycle of
       the flush, not at each. Of the port change's findings, S12.1, S12.3,
       S12.4, S12.6, S12.9 and S12.10 were worked in a cycle model, not in
       the bench
     - *Mandovi-RTM Design Review*, sections on the lost-rail flush and on
       the port's order
   * - Mutants
     - Partition 29 of 30, and 17 of 20 in control logic; top 28 of 30, and
       15 of 20. The survivors, and what they leave untested, are listed in
       the README's open items
     - *Release 1.5 sign-off run*
   * - Cell counts
     - Partition 33,313 logic cells synthesized at ``MITQ_DEPTH`` 32, the
       top of its range, and 38,716 in the final netlist, against the
       estimate of 39,000. Top 24,316 synthesized and 35,445 in the final
       netlist, against about 25,000.
     - *Release 1.5 sign-off run*
   * - Scan capture
     - Not timed, and no test patterns generated
     - None
   * - Hand-off trial
     - Passed on the release 1.5 data: 15 of 15 timer sessions read every
       view (top hold +3.5 ps at FF, setup +49.9 ps at SS), and KLayout read
       both GDS files
     - *Release 1.5 sign-off run*

Other results of the release 1.5 run bear on integration. The top's die is
143,017 um2 with its rows 68.5% filled, and the partition's die 15,700 um2.
The power-cycle run on the netlists passed from an unknown and from a zero
start, and on the lost rail, with the chain walk of ``c768a2b``.
