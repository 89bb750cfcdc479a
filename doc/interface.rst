======================
Mandovi-RTM Interface
======================

Mandovi-RTM meets the channel controllers through 32 lanes of activation,
demand and refresh-command ports, the temperature sensors and the package
regulator at its west end, and the register ring at its east end. Inside, the
top meets each partition through registered ports. The rules below are what
those ports show, cycle by cycle, including the outcome wherever two
requests meet on one address or resource. The testbench and the reference
model are written from them. How the design works inside is described in
*Mandovi-RTM Specification*.

Conventions
===========

Ports are sampled and driven at the rising edge of their clock. Cycle ``n``
is the clock period that ends with edge ``n+1``. A register loaded at edge
``n`` shows its new value during cycle ``n``. When a latency is given as
"``k`` edges", an input valid at the pins in cycle 0 is taken by a register at
edge 1 and reaches the named register at edge ``k``.

Per-lane fields are packed by global lane ``g`` (0 to 31), lowest lane in the
lowest bits: ``act_channel[3g+2:3g]``, ``act_bank[4g+3:4g]``,
``act_row[17g+16:17g]``, and the same for ``ref_``. ``dmd_level[4c+3:4c]`` is
the level of global channel ``c`` (0 to 255). Lane ``g`` carries channels
``8g`` to ``8g+7``, and the channel field of a lane is the channel within the
lane (0 to 7). Partition ``p`` owns global lanes ``2p``, ``2p+1``, ``16+2p``
and ``17+2p`` as its local lanes 0 to 3. In a partition, local channel
``c = 8l + k`` is channel ``k`` of local lane ``l``.

The budget of a port is the external delay allowed on it, counted from the
mean clock arrival at the registers: an input arrives at most that long after
the clock edge, and an output must be valid that long before the next edge.
The minimum external delay is 0 on all ports.

Ports of rtm_top
================

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 45 16

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock
     - 909 ps period
   * - ``clk_ring``
     - in
     - 1
     -
     - Ring clock, asynchronous to ``clk_core``
     - 4 ns period
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
     - Low at least 16 ``clk_core`` cycles
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low
     - Low at least 8 ``clk_ring`` cycles
   * - ``act_valid``
     - in
     - 32
     - ``clk_core``
     - Lane ``g`` issues an activation this cycle
     - In 400 ps
   * - ``act_channel``
     - in
     - 96
     - ``clk_core``
     - Channel within the lane
     - In 400 ps
   * - ``act_bank``
     - in
     - 128
     - ``clk_core``
     - Bank
     - In 400 ps
   * - ``act_row``
     - in
     - 544
     - ``clk_core``
     - Row
     - In 400 ps
   * - ``dmd_level``
     - in
     - 1024
     - ``clk_core``
     - Demand level of each channel, 0 (idle) to 15
     - In 360 ps
   * - ``ref_valid``
     - out
     - 32
     - ``clk_core``
     - Lane ``g`` offers a refresh command, held until taken
     - Out 450 ps
   * - ``ref_kind``
     - out
     - 32
     - ``clk_core``
     - 0 periodic, 1 targeted
     - Out 450 ps
   * - ``ref_channel``
     - out
     - 96
     - ``clk_core``
     - Channel within the lane
     - Out 450 ps
   * - ``ref_bank``
     - out
     - 128
     - ``clk_core``
     - Bank
     - Out 450 ps
   * - ``ref_row``
     - out
     - 544
     - ``clk_core``
     - Periodic: first row of the group. Targeted: the row to refresh
     - Out 450 ps
   * - ``ref_ready``
     - in
     - 32
     - ``clk_core``
     - The controller of lane ``g`` takes the command offered
     - In 400 ps
   * - ``sens_valid``
     - in
     - 1
     - ``clk_core``
     - A temperature reading is present
     - In 480 ps
   * - ``sens_die``
     - in
     - 3
     - ``clk_core``
     - Die 0 to 7 of the stack
     - In 480 ps
   * - ``sens_channel``
     - in
     - 8
     - ``clk_core``
     - Global channel 0 to 255
     - In 480 ps
   * - ``sens_code``
     - in
     - 8
     - ``clk_core``
     - Temperature code, higher is hotter
     - In 480 ps
   * - ``reg_rm_on``
     - out
     - 1
     - async
     - Request for ``VDD_RM`` to the package regulator
     - Register output
   * - ``reg_rm_good``
     - in
     - 1
     - async
     - ``VDD_RM`` is in regulation
     - Two-flop synchronizer
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - A frame byte is present
     - In 1.6 ns
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - Frame byte
     - In 1.6 ns
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - A frame byte leaves the ring
     - Out 1.6 ns
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - Frame byte
     - Out 1.6 ns
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in use
     - Constant in each mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode, 0 in use
     - Constant in each mode
   * - ``scan_in``
     - in
     - 9
     - both
     - Chains 0 to 7 on ``clk_core``, chain 8 on ``clk_ring``
     - In 20% of the period
   * - ``scan_out``
     - out
     - 9
     - both
     - Chain outputs (0 in the RTL, stitched by the flow)
     - Out 20% of the period

Ports of rtm_part
=================

Every input is registered at the partition's edge and every output comes
from a register, so each side of the boundary has half the period. The
budget of every data port is 454.5 ps outside the partition, counted from
the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 45 16

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock
     - 909 ps period
   * - ``rst_n``
     - in
     - 1
     - ``clk_core``
     - Synchronous reset, active low, from the power sequencer
     - 454.5 ps
   * - ``test_mode``
     - in
     - 1
     - static
     - Opens every clock gate (``SE``)
     - 454.5 ps
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - Scan shift enable
     - 454.5 ps
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - Chain inputs, west edge
     - 454.5 ps
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - Chain outputs, east edge (0 in the RTL)
     - 454.5 ps
   * - ``act_valid``
     - in
     - 4
     - ``clk_core``
     - Activation of local lane ``l``
     - 454.5 ps
   * - ``act_channel``
     - in
     - 12
     - ``clk_core``
     - 3 bits per lane, channel within the lane
     - 454.5 ps
   * - ``act_bank``
     - in
     - 16
     - ``clk_core``
     - 4 bits per lane
     - 454.5 ps
   * - ``act_row``
     - in
     - 68
     - ``clk_core``
     - 17 bits per lane
     - 454.5 ps
   * - ``dmd_level``
     - in
     - 128
     - ``clk_core``
     - 4 bits per local channel, ``[4c+3:4c]``
     - 454.5 ps
   * - ``ref_valid``
     - out
     - 4
     - ``clk_core``
     - One-cycle pulse per command on port ``l``
     - 454.5 ps
   * - ``ref_kind``
     - out
     - 4
     - ``clk_core``
     - 0 periodic, 1 targeted
     - 454.5 ps
   * - ``ref_channel``
     - out
     - 12
     - ``clk_core``
     - 3 bits per port
     - 454.5 ps
   * - ``ref_bank``
     - out
     - 16
     - ``clk_core``
     - 4 bits per port
     - 454.5 ps
   * - ``ref_row``
     - out
     - 68
     - ``clk_core``
     - 17 bits per port
     - 454.5 ps
   * - ``ref_accept``
     - in
     - 4
     - ``clk_core``
     - One-cycle pulse: that port's command left the band's command
       register at the pins
     - 454.5 ps
   * - ``tok_req``
     - out
     - 1
     - ``clk_core``
     - One-cycle pulse per token wanted
     - 454.5 ps
   * - ``tok_behind``
     - out
     - 1
     - ``clk_core``
     - Level: a port is behind and a request waits for its grant
     - 454.5 ps
   * - ``tok_grant``
     - in
     - 1
     - ``clk_core``
     - One-cycle pulse per token given
     - 454.5 ps
   * - ``tok_release``
     - out
     - 1
     - ``clk_core``
     - One-cycle pulse per token returned
     - 454.5 ps
   * - ``temp_valid``
     - in
     - 1
     - ``clk_core``
     - Thermal map write
     - 454.5 ps
   * - ``temp_channel``
     - in
     - 5
     - ``clk_core``
     - Local channel 0 to 31
     - 454.5 ps
   * - ``temp_die``
     - in
     - 3
     - ``clk_core``
     - Die 0 to 7
     - 454.5 ps
   * - ``temp_code``
     - in
     - 8
     - ``clk_core``
     - Temperature code
     - 454.5 ps
   * - ``cfg_valid``
     - in
     - 1
     - ``clk_core``
     - Configuration write strobe
     - 454.5 ps
   * - ``cfg_addr``
     - in
     - 3
     - ``clk_core``
     - Register 0 to 7
     - 454.5 ps
   * - ``cfg_data``
     - in
     - 16
     - ``clk_core``
     - Value, low bits used
     - 454.5 ps
   * - ``cfg_stop``
     - in
     - 1
     - ``clk_core``
     - Level: start no visit or command and request no token
     - 454.5 ps
   * - ``stat_idle``
     - out
     - 1
     - ``clk_core``
     - No token requested, granted, held or being released, and no
       command sent and not accepted
     - 454.5 ps
   * - ``stat_ready``
     - out
     - 1
     - ``clk_core``
     - Initialisation sweeps done
     - 454.5 ps
   * - ``stat_refuse``
     - out
     - 4
     - ``clk_core``
     - One-cycle pulse per lane: a row crossed the threshold and found
       no queue slot
     - 454.5 ps

Registers
=========

Partition configuration
-----------------------

The partition holds eight configuration registers, written over ``cfg_``.
The ring copy in the partition's station is the source of the values, and
the power sequencer replays it after each partition reset.

.. list-table::
   :header-rows: 1
   :widths: 6 16 8 10 60

   * - Addr
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - ``THRESHOLD``
     - 14:0
     - 4096
     - A row whose count reaches this value crosses. 0 makes every
       activation cross.
   * - 1
     - ``REF_INTERVAL``
     - 15:0
     - 2048
     - Cycles between two visits of one channel at scale 1. At scale 2 and 4
       the interval is ``REF_INTERVAL >> 1`` and ``REF_INTERVAL >> 2``.
   * - 2
     - ``DEMAND_LEVEL``
     - 3:0
     - 12
     - A visit postpones while the channel's demand is at or above this level
   * - 3
     - ``CREDIT_LIMIT``
     - 3:0
     - 8
     - Most postponed refreshes per bank
   * - 4
     - ``REFRESH_TIME``
     - 11:0
     - 200
     - Cycles a token is held after its command's ``ref_accept``
   * - 5
     - ``TEMP_WARM``
     - 7:0
     - ``8'h60``
     - A hottest die code at or above this gives scale 2
   * - 6
     - ``TEMP_HOT``
     - 7:0
     - ``8'hA0``
     - A hottest die code at or above this gives scale 4
   * - 7
     - ``ROW_STEP``
     - 3:0
     - 4
     - A periodic refresh covers ``2**ROW_STEP`` rows

Bits above those listed are ignored by the partition, but the ring copy
keeps all 16 bits written and a ring read returns them. ``TEMP_HOT`` wins
over ``TEMP_WARM`` when both are met.

Ring stations
-------------

Each station holds 16-bit registers. A read of an address that the station
does not list returns 0, and a write to it, or to a read-only register, has
no effect. Counts saturate at ``16'hFFFF`` and are cleared by a core reset.
``REFUSE_COUNT`` is also cleared by the flush after a lost rail (see `Power
sequence at the ports`_). Read-only values are snapshots taken from ``clk_core`` and are at most
16 ``clk_ring`` cycles old when the frame's byte 2 passes the station. After a
ring reset they read 0 until the first snapshot arrives.

.. list-table::
   :header-rows: 1
   :widths: 10 6 16 8 12 48

   * - Station
     - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0 to 7
     - 0 to 7
     - Partition configuration
     - RW
     - As above
     - Ring copy of partition ``p``'s register at the same address
   * - 0 to 7
     - 8
     - ``DROP_COUNT``
     - RO
     - 0
     - Activations of partition ``p``'s lanes dropped while it was not live
   * - 0 to 7
     - 9
     - ``REFUSE_COUNT``
     - RO
     - 0
     - ``stat_refuse`` pulses of partition ``p``, all lanes, since the last
       core reset or lost rail
   * - 8
     - 0
     - ``TOKEN_CAP``
     - RW
     - 192
     - Most tokens held die-wide (bits 7:0)
   * - 8
     - 1
     - ``TOKENS_HELD``
     - RO
     - 0
     - Tokens held die-wide, in bits 7:0
   * - 9
     - 0
     - ``SENS_MAX``
     - RW
     - ``8'hFE``
     - A reading whose code is above this is discarded (bits 7:0)
   * - 9
     - 1
     - ``DISCARD_COUNT``
     - RO
     - 0
     - Readings discarded
   * - 10
     - 0
     - ``SEQ_CMD``
     - WO
     - 0
     - Write 1 to power down, 2 to power up. Other values are ignored.
       Reads 0.
   * - 10
     - 1
     - ``DRAIN_TIMEOUT``
     - RW
     - 4360
     - Cycles that a power-down waits for the partitions to drain. 0
       cancels a power-down after its first cycle in ``DRAIN``, with the
       error bit. See `Drain time-out`_
   * - 10
     - 2
     - ``RESET_CYCLES``
     - RW
     - 16
     - The partition reset is held with the clamps on for ``RESET_CYCLES``
       + 1 cycles after the rail is good
   * - 10
     - 3
     - ``SRF_HOLD``
     - RW
     - 34375
     - Wait before live, in units of 1024 cycles (32 ms)
   * - 10
     - 4
     - ``SEQ_STATUS``
     - RO
     - State 1
     - Power sequencer status, fields below
   * - 10
     - 5
     - ``RAIL_TIMEOUT``
     - RW
     - 4096
     - Longest wait for ``reg_rm_good``, in units of 1024 cycles (4096 is
       3.81 ms). 0 waits without limit. See `Regulator time-out`_

The ring copies of ``TOKEN_CAP`` and ``SENS_MAX`` also keep all 16 bits
written, and a read returns them. Only bits 7:0 are used.

``SEQ_STATUS`` fields:

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - state
     - Sequencer state, coded as in the table below
   * - 4
     - live
     - Activations are tracked and the stack may leave self-refresh
   * - 5
     - error
     - A power-down timed out or the rail was lost. Cleared by the next
       ``SEQ_CMD`` write of 1 or 2
   * - 6
     - rail on
     - ``reg_rm_on`` as requested by the sequencer (before the test-mode
       gate)
   * - 7
     - rail good
     - ``reg_rm_good`` after its synchronizer
   * - 8
     - rail timeout
     - The regulator did not answer within ``RAIL_TIMEOUT``. Cleared by the
       next ``SEQ_CMD`` write of 1 or 2
   * - 15:9
     -
     - 0

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - State
     - Meaning
   * - 0
     - ``OFF``
     - Rail off, clamps on, partitions in reset
   * - 1
     - ``BOOT``
     - After a core reset: all stations send their registers to the core
   * - 2
     - ``BOOT_END``
     - Waits for the stations' acknowledges to fall and for ``reg_rm_good``
       to be low, at most ``RAIL_TIMEOUT``
   * - 3
     - ``RAIL_UP``
     - ``reg_rm_on`` high, waits for ``reg_rm_good``, at most
       ``RAIL_TIMEOUT``
   * - 4
     - ``RESET_HOLD``
     - Partition reset held for ``RESET_CYCLES`` + 1 cycles
   * - 5
     - ``UNCLAMP``
     - Clamps released, reset still held, 9 cycles
   * - 6
     - ``INIT``
     - Reset released, waits for all ``stat_ready``
   * - 7
     - ``RELOAD``
     - All stations send their registers
   * - 8
     - ``RELOAD_END``
     - Waits for the stations' acknowledges to fall
   * - 9
     - ``SRF_WAIT``
     - Waits ``SRF_HOLD`` x 1024 cycles
   * - 10
     - ``LIVE``
     - Tracking and refresh running
   * - 11
     - ``DRAIN``
     - Power-down: waits for the partitions to drain
   * - 12
     - ``ISOLATE``
     - Clamps on, 9 cycles
   * - 13
     - ``PART_RESET``
     - Partition reset asserted, 9 cycles
   * - 14
     - ``RAIL_DOWN``
     - ``reg_rm_on`` low, waits for ``reg_rm_good`` to fall, at most
       ``RAIL_TIMEOUT``
   * - 15
     - ``RAIL_FAULT``
     - After a regulator time-out: rail off, clamps on, partitions in
       reset. Waits for a ``SEQ_CMD`` write

Register ring
=============

Frame
-----

A frame is four bytes on four consecutive ``clk_ring`` cycles with
``ring_in_valid`` high:

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Byte
     - Bits
     - Content
   * - 0
     - ``[7:6]`` op, ``[5:0]`` station
     - op 1 writes, op 2 reads, op 0 and 3 pass all stations untouched
   * - 1
     - ``[3:0]`` register address
     - ``[7:4]`` are ignored
   * - 2
     - data ``[15:8]``
     - Replaced by the register's value on a read
   * - 3
     - data ``[7:0]``
     - Replaced by the register's value on a read

Byte positions are counted from the first valid byte after ``ring_in_valid``
was low, or after reset. While ``ring_in_valid`` stays high, every fourth
byte starts a new frame, so frames may follow each other without a gap. A
cycle with ``ring_in_valid`` low ends any frame in progress.

Each byte leaves at ``ring_out`` 15 ``clk_ring`` cycles after it entered at
``ring_in``, with ``ring_out_valid`` following ``ring_in_valid``. The station
addressed by byte 0 acts on the frame as it passes. A write takes effect in
the ring copy when byte 3 passes, and a frame cut short before byte 3 writes
nothing. A read replaces bytes 2 and 3 with the register's value as it was
when byte 2 passed. A frame for a station number above 10 passes unchanged.

Transfer to the core
--------------------

A write to a configuration register (stations 0 to 10) marks it dirty. Each
station sends its dirty registers to the core side one at a time, lowest
address first, with a ``SEQ_CMD`` write ahead of them. A transfer is taken in
the core within 16 ``clk_ring`` cycles, and the next one can follow it. A
write therefore takes effect in the core within 16 x (``k`` + 1)
``clk_ring`` cycles after its byte 3 leaves at ``ring_out``, where ``k`` is
the number of registers that the station still has to send at that time.

Protocols
=========

Activations
-----------

An activation is a single cycle with ``act_valid[g]`` high. There is no
back-pressure, and each lane can take one in each cycle. The band registers it
at edge 1 and the partition at edge 2. While the partition is not live the
band drops it instead and adds it to ``DROP_COUNT``. The row reaches the
mitigation queue at edge 6 if it crosses the threshold.

Demand levels
-------------

``dmd_level`` is sampled, not handshaken. A visit compares the level of its
channel once. The controller must hold a level for at least 4 cycles before
a visit is expected to see it.

Scheduling
----------

What a visit does is given in *Mandovi-RTM Specification*, section
Scheduler. The rules for when it happens are these:

* The channel timers start at zero when the partition leaves reset, with
  scale 4, so all 32 channels of a partition first expire together,
  ``REF_INTERVAL >> 2`` cycles later.
* A timer expires every ``T_v = REF_INTERVAL >> s`` cycles and then starts
  again from zero. Each visit of the channel chooses the scale ``s`` from the
  channel's eight codes, which it reads from the thermal map as it starts.
  The new scale applies to the interval already running, so a timer that has
  counted past the shorter interval expires in the next cycle.
* A timer counts the expiries that have not yet been visited, up to 15. An
  expiry that finds 15 waiting is lost, unless a visit takes one in the same
  cycle, in which case 15 stay waiting.
* A channel with a waiting expiry is visited when its port has no periodic
  refresh waiting to be sent and ``cfg_stop`` is low. A partition starts at
  most one visit every three cycles. A visit takes one waiting expiry and
  steps the channel's bank pointer (0 to 15, then 0).
* A visit compares the demand level that its channel had at the pins three
  cycles before the visit's decision, and reads the bank's credit and
  pointer from the refresh-state macro.
* A visit of a port that is behind, one with a channel that has two or more
  expiries waiting one cycle before the visit's decision, pays nothing back:
  with demand below ``DEMAND_LEVEL`` and credit above 0 it sends one periodic
  refresh and keeps the credit. The expiry that the visit takes is no longer
  counted then.

When several channels qualify in one cycle, the partition takes the ports in
turn: the first port after the one visited last (port 3 after reset), in port
order and wrapping from 3 to 0, that has a qualifying channel is visited. Each
port holds its own pointer to the channel that it visited last (7 after
reset), and the port's first qualifying channel after it, wrapping from 7 to
0, is visited. A port's visits therefore go round its qualifying channels in
turn, whatever the other ports visit, and a port whose periodic refresh waits
is passed over until that refresh is sent. While a port works off a backlog,
for example after a long ``ref_ready`` stall, its channels' waiting expiries
fall evenly.

A port sends at most one command per grant, and chooses it when the grant
arrives, in this order:

1. An urgent periodic refresh goes first.
2. While a channel of the port has two or more expiries waiting, so has
   missed a whole interval, the port sends seven periodic refreshes for each
   targeted one: a targeted refresh goes only after seven periodic ones in a
   row that passed it, and a periodic refresh goes otherwise.
3. Otherwise, while any channel of the port has an expiry waiting for a
   visit, the two kinds alternate, and the periodic refresh goes if the
   port's last command was targeted.
4. Otherwise a targeted refresh goes ahead of a periodic one.

A kind with nothing to send never holds the other back. What a
configuration must keep so that no expiry is lost is given in `Refresh
throughput`_.

The port pops its lane's queue as soon as its targeted slot is empty and
``cfg_stop`` is low, and sends the command for row ``r-1`` before the one for
row ``r+1``. The slot empties at the edge that sends its last command (edge 1
in `Commands across the partition boundary`_) and takes the head of the queue
at the next edge. The entry leaves the queue one edge later, so a head taken
at edge X no longer counts in the duplicate compare of an insert at edge X+1.
A row that enters an empty queue at edge 6 of its activation, with the slot
empty, is taken at edge 7, and the port's request loads its request register
at edge 8. A ``cfg_stop`` value at the partition's pins in cycle c decides
whether a head may be taken at edge c+2. A visit that issues two periodic
refreshes sends the one at the pointer first.

Refresh commands at the pins
----------------------------

Each lane's port is a valid/ready interface. ``ref_valid[g]`` rises with a
command and stays high, with the fields unchanged, until ``ref_ready[g]`` is
high at a clock edge. That edge completes the transfer, and ``ref_valid[g]``
is low in the next cycle. ``ref_ready`` may be high without ``ref_valid`` and
has no effect then.

A periodic command (``ref_kind`` 0) asks the controller to refresh
``2**ROW_STEP`` rows of the bank starting at ``ref_row``. A targeted command
(``ref_kind`` 1) asks it to refresh row ``ref_row`` of the bank.

Commands on one port come in the order the scheduler sends them. A port has
at most one command that holds a token and has not been taken, so at most
one command waits at the pins of a lane at a time. Consecutive commands on
one port are at least 5 cycles apart at the pins when ``ref_ready`` is high,
because the port sends its next command no earlier than the cycle in which
the last one's ``ref_accept`` reaches it. A command reaches the band's
command register at least 4 cycles after the pop of the previous one, so it
always finds the register empty.

Commands across the partition boundary
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 0
     - ``tok_grant`` is high in the partition's input register. The port
       that the grant goes to (see `Tokens`_) sends its command, or keeps
       the grant until its last command's ``ref_accept``
   * - 1
     - ``ref_valid`` pulse and fields in the partition's output registers
   * - 2
     - Band register after the clamp
   * - 3
     - Command register: ``ref_valid`` at the pins
   * - ``A``
     - ``ref_valid`` and ``ref_ready`` high at this edge: the command
       register pops and the band's ``ref_accept`` register loads
   * - ``A+1``
     - ``ref_accept`` in the partition's input register. The token hold
       starts. A port that kept a grant sends its next command in this
       cycle

The port's outstanding flag is its only flow control. It is set when the
port sends and cleared by ``ref_accept``. The port asks for its next token as
soon as a command waits in its slots, also while the last command waits for
``ref_accept``, so the wait for the grant overlaps the command's transfer.
A grant that arrives before the accept is kept, and the port sends in the
cycle of edge ``A+1``. That command reaches the command register at edge
``A+4`` at the earliest.

Tokens
------

A partition sends one ``tok_req`` pulse per token it wants, at most one per
cycle, and gets one ``tok_grant`` pulse per token given. It returns each
token with one ``tok_release`` pulse. Ports asking in the same cycle are
taken lowest first, one per cycle. A port has at most one request waiting
for its grant and asks no more while it keeps a grant, so a port that asks
waits at most 3 cycles behind the lower ports before its request is sent,
unless ``cfg_stop`` rises or the partition already has 64 tokens asked for
and not returned.

Within a partition, each grant goes to the oldest waiting request of a port
that is behind, one with a channel that has two or more expiries waiting. If
no waiting port is behind, it goes to the oldest request. The port's flag is
registered once, so it is seen one cycle after the expiry or the visit that
changes it. A port that has fallen behind, or that pays back postponed
refreshes, therefore takes the grants of its partition that it needs ahead of
the ports that keep up, and a grant can reach a port sooner than 7 edges
after its own request. The limit of 7 edges holds for each ``tok_req`` of the
partition and its ``tok_grant``. A port that keeps up can wait longer for
its own grant while another port of its partition is behind, up to about one
visit interval, until one of its own channels has two expiries waiting.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - 0
     - Partition request register (``tok_req``)
   * - 1
     - Band register after the clamp
   * - 2
     - Wire stage
   * - 3
     - Allocator input register
   * - 4
     - Grant register, if a token is free for this partition
   * - 5
     - Wire stage
   * - 6
     - Band register
   * - 7
     - Partition input register (``tok_grant``)

A partition holds ``tok_behind`` high while one of its ports is behind and a
request of any of its ports waits for its grant. A grant for another port's
older request goes to the port that is behind if it waits by then, and a
port that is behind may hold a kept grant with no request of its own. The
level is registered from the partition's request list and the ports'
registered flags, so it rises one cycle after the ``tok_req`` of the first
waiting request, or one cycle after the flag of a port is seen, and falls
one cycle after the last waiting request is granted or the last flag
clears. It reaches the allocator over the same stages as ``tok_req``.

The allocator holds, for each partition, a pending count (at most 4) and a
held count, and the die-wide total held. In each cycle it grants at most one
token to each partition that has a request pending, up to
``TOKEN_CAP`` minus the total held. When that is fewer than the partitions
asking, the partitions whose ``tok_behind`` is high are served first, then
the others, each group in round-robin order from a pointer, and the first
partition refused in a cycle becomes the first in line for the next cycle.
Served in turn alone, a partition would get an eighth of the tokens near the
token rate however many of its ports pay back; served first while it is
behind, it gets what its ports need, and the partitions that keep up share
the rest. A release reaches the allocator over the same stages as a request
and frees its token for the grants of the following cycle.

The token of a command is held from its grant until ``REFRESH_TIME`` cycles
after the partition sees ``ref_accept``. The partition's ``tok_release``
pulse follows ``REFRESH_TIME`` + 2 cycles after ``ref_accept`` in its input
register, one release per cycle when several holds end together. The token is
therefore free in the allocator no earlier than ``REFRESH_TIME`` + 8 cycles
after the command was taken at the pins. Seen at the pins, no window of
``REFRESH_TIME`` consecutive cycles holds more taken commands than
``TOKEN_CAP``.

A partition asks for at most 64 tokens that it has not yet returned. Its
hold list has 64 entries, one per cycle in which it sees ``ref_accept``, so
it can never be full when an accept arrives.

Configuration
-------------

``cfg_valid`` is a one-cycle strobe with ``cfg_addr`` and ``cfg_data``. The
partition registers the three at its edge and writes the register at the
next edge, so a value is in use within 4 ``clk_core`` cycles after the
station's core side presents it. At the partition's pins, a write in cycle w
is in the register from edge w+2. Each lane registers ``THRESHOLD`` once
more, so an activation uses a new ``THRESHOLD`` in its compute stage from
cycle w+3. Writes to one register are applied in the order they arrive.

``cfg_stop`` is a level. While it is high, the scheduler starts no visit,
requests no token and pops no queue entry, but a port that already asked for
a token sends its command when the grant arrives, and each hold runs to its
end and is released.

Temperature
-----------

A reading with ``sens_valid`` high and ``sens_code`` at most ``SENS_MAX`` is
written into the thermal map of the partition that owns ``sens_channel``. A
reading with a higher code is discarded and counted in ``DISCARD_COUNT``.
Global channel ``c`` belongs to partition ``c[6:4]`` as local channel
``{c[7], c[3], c[2:0]}``. The sensors may send a reading every cycle.

A reading at the pins in cycle ``S`` is written into partition ``p``'s map at
edge ``S + 6 + p/2`` (``p/2`` rounded down). A visit that reads the map at
that edge or later uses it. Readings that reach a partition while it is in
reset or in its initialisation sweep are dropped, and the channel's codes
stay at ``8'hFF`` until the next reading.

Status
------

``stat_idle`` and ``stat_ready`` are levels from registers. ``stat_refuse[l]``
is a one-cycle pulse at the edge after lane ``l`` made its decision (edge 6 of
the refused activation). ``stat_ready`` rises after the sweeps of all its
macros, about 260 cycles after ``rst_n`` is released.

Regulator handshake
-------------------

``reg_rm_on`` and ``reg_rm_good`` are a level handshake. The sequencer raises
``reg_rm_on`` and waits for ``reg_rm_good`` to rise, and lowers it and waits
for ``reg_rm_good`` to fall. ``reg_rm_good`` passes a two-flop synchronizer,
so changes shorter than two ``clk_core`` cycles may be missed. Each wait is
limited by ``RAIL_TIMEOUT`` (see `Regulator time-out`_).

Resets at the ports
-------------------

Let ``E`` be the first ``clk_core`` edge at which ``rst_core_n`` is sampled
high. The top's core logic leaves reset at edge ``E+3`` and takes its first
inputs at edge ``E+4``: an activation at the pins in the cycle before edge
``E+4`` is the first one counted in ``DROP_COUNT``. Until the power-up that
follows is complete the partitions are not live, so all activations are
dropped and counted.

Let ``E'`` be the first ``clk_core`` edge that samples ``rst_core_n`` low.
``ref_valid`` is low from edge ``E'+4`` until the partitions send again. A
command still offered in the cycle before edge ``E'+4`` is removed at that
edge whether or not ``ref_ready`` is high, so the controller may count it as
taken or not.

Let ``R`` be the first ``clk_ring`` edge at which ``rst_ring_n`` is sampled
high. Ring bytes sampled at edge ``R+2`` and later are taken, so a frame whose
byte 0 is present in the cycle before edge ``R+2`` is the first one that
counts. ``ring_out_valid`` is low from the second edge after ``rst_ring_n``
is sampled low until a frame taken after the reset reaches the exit.

Let F be the first edge at which a partition samples ``rst_n`` high. Its
``cfg_valid``, ``tok_grant`` and ``ref_accept`` pulses sampled at edge F+2
and later are taken, and those sampled before are dropped. Activations that
arrive before ``stat_ready`` rises may be dropped, because the lanes sweep
their macros first.

Both clocks must run while their reset is asserted.

In scan test the command registers, their ``ref_accept`` registers and the
ports' outstanding flags are scan flops. While ``scan_en`` is high they take
chain data, so the ``ref_`` pins toggle and carry no commands. The controllers
must ignore the ``ref_`` pins while ``test_mode`` is high. After shift the
registers and the flags need not agree: a register can offer a command
that no port sent, and a port whose flag is set with an empty register
never sends again: it asks for one more token and keeps the grant. A core reset of at least 16 ``clk_core``
cycles, with ``test_mode`` and ``scan_en`` low, must therefore follow scan
test before the block is used.

Power sequence at the ports
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Seen at the ports
   * - Power-down command
     - ``SEQ_CMD`` written with 1 while live. Activations are dropped and
       counted from then on. Commands already granted still appear at the
       ``ref_`` pins. No new command starts.
   * - Drained
     - All partitions idle and all band command registers empty for 32
       consecutive cycles, within ``DRAIN_TIMEOUT`` cycles of the start of
       the drain. Otherwise the power-down is cancelled: the sequencer returns to live,
       sets the error bit and traffic resumes.
   * - Isolated
     - Clamps on, and 9 cycles later the partition reset, which stays
       asserted while the partitions are off. 9 cycles after that
       ``reg_rm_on`` falls. After
       a lost rail, ``REFUSE_COUNT`` of every partition reads 0 from 16
       ``clk_ring`` cycles after the end of the partition reset
   * - Rail off
     - ``reg_rm_on`` falls. The state is ``OFF`` once ``reg_rm_good`` has
       fallen
   * - Power-up command
     - ``SEQ_CMD`` written with 2 while off, or a core reset (which first
       passes ``BOOT`` and waits for ``reg_rm_good`` to be low)
   * - Rail on
     - ``reg_rm_on`` rises. The sequence goes on once ``reg_rm_good`` is high
   * - Partitions start
     - Reset held ``RESET_CYCLES`` + 1 cycles with the clamps on, clamps
       released, reset released 9 cycles later, sweeps, configuration
       replayed
   * - Self-refresh hold
     - ``SRF_HOLD`` x 1024 cycles. The schedulers run, activations are still
       dropped
   * - Live
     - ``SEQ_STATUS`` live bit set. Activations are tracked

Regulator time-out
------------------

The sequencer waits for the regulator in three states: ``RAIL_UP`` for
``reg_rm_good`` to rise, ``RAIL_DOWN`` for it to fall, and ``BOOT_END``, after
a core reset, for it to be low. Each wait is limited to ``RAIL_TIMEOUT`` units
of 1024 ``clk_core`` cycles, counted from the edge that enters the state.

Let ``E`` be the edge at which the sequencer enters one of these states (in
``RAIL_UP`` the edge at which ``reg_rm_on`` rises, in ``RAIL_DOWN`` the edge at
which it falls) and ``T`` the value of ``RAIL_TIMEOUT``. The wait ends in time
if ``reg_rm_good`` is sampled at the pins with the awaited value at edge
``E + 1024T - 1`` or earlier, because the synchronizer takes two edges. In
``BOOT_END`` the stations' acknowledges must also have fallen by then, which
takes well under 1024 cycles. Otherwise the sequencer enters ``RAIL_FAULT`` at
edge ``E + 1024T + 1``. In a power-up that times out, ``reg_rm_on`` is
therefore high for exactly ``1024T + 1`` cycles.

At the edge that enters ``RAIL_FAULT``:

* ``reg_rm_on`` is low, or falls in the power-up case, and stays low.
* ``iso_rm`` stays high and the partition reset stays asserted. They are
  already so in every state from which the time-out can fire.
* ``cfg_stop`` stays high and the live bit stays clear, so activations are
  dropped and counted as while off.
* ``SEQ_STATUS`` shows state 15 and sets the rail timeout bit (bit 8).
* A ``SEQ_CMD`` value held by the sequencer, or taken by it in the same
  cycle, is discarded.

The sequencer stays in ``RAIL_FAULT`` until it takes a ``SEQ_CMD`` write of 1
or 2. The write clears bit 8 (and bit 5) at the edge at which the sequencer
takes it, and the sequencer enters ``RAIL_DOWN`` at the next edge, with
``reg_rm_on`` still low. There it waits for ``reg_rm_good`` to be low, under
the same time-out, and then enters ``OFF``. A power-up write then starts
``RAIL_UP`` at the next edge, so a write of 2 retries the power-up. A
power-down write is discarded in ``OFF``, so a write of 1 leaves the
sequencer off. If ``reg_rm_good`` stays high, ``RAIL_DOWN`` times out again
and the sequencer returns to ``RAIL_FAULT``.

A ``RAIL_TIMEOUT`` of 0 turns the time-out off, and the sequencer waits for
the regulator without limit. A new value is compared with the count from the
cycle after it reaches the sequencer and does not restart the count, so a
value at or below the count already reached fires the time-out in that
cycle. A core reset clears bit 8 and starts the sequencer again from
``BOOT``.

The reset value, 4096 units (4,194,304 cycles, 3.81 ms at 1.1 GHz), is chosen
because the specification gives no ramp time for the regulator. It is
several times the soft-start of a typical package regulator, so a working
regulator does not trip it, and it is an eighth of the 32 ms self-refresh
hold that every power-up waits anyway, so a regulator that never answers is
reported at a small cost in time. The longest setting, 65,535 units, is
61.0 ms. The power-up that follows a core reset starts as soon as the
stations have sent their registers, so at start-up it normally runs with the
reset value. If your regulator is slower, write a longer ``RAIL_TIMEOUT`` and
then ``SEQ_CMD`` 2 when you find the fault.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two activations of one lane, channel and bank at distance 1 to 5
       cycles at the pins
     - The second is counted on the result of the first, exactly as if the
       first had been written before the second was read. The word comes
       from the first's ``upd_q`` (distance 1 and 2), its ``wr_q`` (3) or the
       macro (4 and more). With several earlier activations of the bank in
       flight, each activation sees all of them.
   * - A crossing row already valid in the lane's queue
     - Not inserted. Its way's count is already set to the lowest of the
       other three ways. No ``stat_refuse`` pulse. The reservation is
       returned.
   * - Two crossings in consecutive cycles with one slot free
     - The first is reserved and queued. The second is refused: its count is
       set to ``THRESHOLD``, ``stat_refuse`` pulses and ``REFUSE_COUNT``
       counts it. The second row crosses again on its next activation.
   * - A crossing while the queue is full, with a pop in the same cycle
     - Refused. A pop frees its slot only for the next cycle's decision.
   * - A crossing of a row that is queued, while the queue is full
     - Refused and counted, because the reservation is decided before the
       duplicate compare.
   * - The same row crossing in two consecutive activations
     - The first is queued. The second is a duplicate of it and is dropped.
       This holds also when the first entry is taken by an empty slot at
       once. Two activations two cycles apart then give two entries, because
       the first is being popped when the second is compared.
   * - A pop and an insert in one cycle
     - Both take effect and the occupancy is unchanged. The popped head no
       longer counts as valid, so an insert equal to it is queued.
   * - Several channels of a partition qualifying for a visit in one cycle
     - The first port with a qualifying channel after the port visited last,
       and its first qualifying channel after the one it visited last (see
       `Scheduling`_). The others wait for later visits.
   * - An expiry and a visit of one channel in one cycle
     - Both count, and the number of expiries waiting is unchanged. At 15
       waiting the expiry is kept.
   * - A grant in the cycle in which a visit fills the port's periodic slot,
       or a queue entry its targeted slot
     - The grant chooses from the slots as they were before that cycle. The
       new refresh goes with a later grant.
   * - A command reaching a band command register that holds a command,
       with or without a pop in that cycle
     - Does not occur, because a port's next command reaches the register
       at least 4 cycles after the previous pop. The register loads only
       while empty, so such a command would be dropped and the held command
       would stay unchanged at the pins.
   * - ``ref_ready`` high in the cycle in which the partition reset of a
       lost rail flushes the band's command register
     - The command leaves the pins at that edge whether or not
       ``ref_ready`` is high, so the controller may count it as taken or
       not. No ``ref_accept`` returns. A core reset does the same (see
       `Resets at the ports`_).
   * - A round clear and an activation of the same bank
     - Let ``X`` be the cycle in which the visit that wraps the bank's
       pointer is decided. An activation of the bank at the pins in cycle
       ``X+1`` or later counts from the cleared state. One at the pins in
       cycle ``X`` takes the clear bit at the edge that sets it, does not
       see it and leaves it for the next. The wrapping periodic command
       reaches the pins in cycle ``X+4`` at the earliest, so every
       activation of the bank from 3 cycles before that command first
       appears counts from the cleared state. Earlier ones may fall on
       either side.
   * - ``TOKEN_CAP`` reached
     - No grant while the total held equals or exceeds ``TOKEN_CAP``.
       Lowering the cap below the total revokes no token. Grants resume once
       releases bring the total under it. A cap of 0 stops all commands.
   * - More partitions asking than tokens free
     - Partitions with ``tok_behind`` high first, then the others, each in
       round robin from the pointer. The first partition refused becomes
       first in line for the next cycle, the first refused with
       ``tok_behind`` high if there is one. A partition with ``tok_behind``
       high, or any partition while none is high, waits no more than 8
       cycles with a free token in each of them. A partition with
       ``tok_behind`` low waits while partitions that are behind take every
       free token, until one of its own ports is behind. The limit of 8 cycles from request to grant is met by the
       token loop itself (`Tokens`_); it holds for a request that finds a
       token free for its partition after the partitions that are behind.
   * - A release and a request at the allocator in one cycle
     - The request is served from the tokens free before the release. The
       released token can be granted from the next cycle.
   * - Several ports of one partition asking for a token in one cycle
     - The lowest port's request is sent first, one a cycle. Each grant
       goes to the oldest waiting request of a port that is behind, and
       otherwise to the oldest request (see `Tokens`_).
   * - A partition's request or release while it is isolated or in reset
     - Ignored. Its counts stay at zero. A release for a partition that
       holds no token is ignored.
   * - A ring write during a reload
     - The register is marked dirty again and sent after the value in
       flight. The station acknowledges the reload only once no register is
       dirty, so the replay ends with the latest ring value of every
       register.
   * - A ring write after the station has acknowledged the reload
     - Sent as an ordinary write and applied by the partition when it
       arrives.
   * - A ``SEQ_CMD`` write while station 10 has registers to send
     - A transfer already started finishes first. The command is sent next,
       ahead of the dirty registers.
   * - Two ring writes to one register
     - Applied to the ring copy in order. The core may skip the first but
       ends with the second.
   * - A ring write to a partition register while the partition is off or
       in reset
     - Kept in the ring copy and applied by the replay at the next power-up.
   * - A sensor write and a scheduler read of one word at one edge
     - The read returns the new code for the die written and the stored
       codes of the other seven dies.
   * - Two readings for one channel and die
     - Written in order. The later one stays.
   * - A power-down with commands in flight
     - Commands whose port has asked for a token are sent when the grant
       arrives and are taken. Their holds end and the tokens are released.
       Queue entries, refreshes that wait in a port without a token request,
       and visits not yet started are discarded. Isolation starts only after
       32 drained cycles.
   * - A power-down that cannot drain (``ref_ready`` held low)
     - After ``DRAIN_TIMEOUT`` cycles in ``DRAIN`` the power-down is
       cancelled: live again, ``cfg_stop`` low, error bit set. The waiting
       command is still offered, unchanged, and is taken once when
       ``ref_ready`` rises. With ``DRAIN_TIMEOUT`` at the rule's value or
       above, no legal stall does this (see `Drain time-out`_).
   * - The drain ends in the cycle in which ``DRAIN_TIMEOUT`` is reached
     - The power-down goes on to ``ISOLATE``, and no error is set.
   * - A ``SEQ_CMD`` write while a sequence runs
     - Held and acted on when the sequencer next reaches ``LIVE``, ``OFF``
       or ``RAIL_FAULT``. A later write replaces it. A power-up while live
       or a power-down while off is discarded. A held write is discarded if
       the regulator time-out fires.
   * - A ``SEQ_CMD`` write in the cycle in which the sequencer acts on a
       held one
     - The held command is carried out. The new write is held and acted on
       when the sequencer next reaches ``LIVE``, ``OFF`` or ``RAIL_FAULT``.
   * - A ``SEQ_CMD`` write in the cycle in which the regulator time-out
       fires
     - Discarded. The rail timeout bit is set and stays set, and the
       sequencer waits in ``RAIL_FAULT`` for the next write.
   * - A core reset during a ring-to-core transfer
     - The core side takes the transfer again after the reset. The
       sequencer's ``BOOT`` and ``RELOAD`` steps send every register again,
       so the core ends with the latest ring value of every register.
   * - A ring reset during a ring-to-core transfer
     - The ring copy returns to its defaults and every register is sent
       again once the core's acknowledge of the broken transfer has fallen.
       The core may apply the value that was in flight first, and ends with
       the defaults.
   * - A ring reset during a reload
     - The stations start the reload again from their defaults. The
       sequencer goes on once every station has sent all its registers, and
       the partitions end with the defaults.
   * - A core reset during a power-down or power-up
     - The sequence is abandoned. The sequencer starts again from ``BOOT``,
       waits for the rail to be seen off and powers up.
   * - ``reg_rm_good`` falls while the partitions are powered
     - Taken as a lost rail in every state from ``RESET_HOLD`` to ``DRAIN``,
       and in ``ISOLATE``:
       error bit set, clamps on, partition reset, ``reg_rm_on`` low, then
       ``OFF``. Until the clamps engage, the band samples the partition's
       undefined outputs, for as long as the rail was out of regulation
       before ``reg_rm_good`` was first sampled low and for 4 to 7 edges
       after. A command held in a command register stays unchanged, but the
       ``ref_`` pins of an empty one may offer a command that no partition
       sent, until the partition reset flushes it. ``REFUSE_COUNT`` and
       ``TOKENS_HELD`` read in that window, or up to 16 ``clk_ring`` cycles
       after the flush, are undefined. The flush that
       comes with the partition reset then clears every partition's
       ``REFUSE_COUNT`` and the allocator's round-robin pointer, and the
       allocator's counts are already held at zero, so from the end of the
       flush every top output and register is defined (*Mandovi-RTM
       Specification*, section Lost rail). ``DROP_COUNT`` and the
       configuration are kept. A power-up command is needed to restart. The
       lost rail wins over any other step due in the same cycle, including
       the end of the drain and its time-out.
   * - ``reg_rm_good`` does not fall after ``reg_rm_on`` falls
     - The sequencer waits in ``RAIL_DOWN``, or after a core reset in
       ``BOOT_END``, for ``RAIL_TIMEOUT`` and then enters ``RAIL_FAULT``
       with the rail timeout bit set (see `Regulator time-out`_).
   * - ``reg_rm_good`` does not rise after ``reg_rm_on`` rises
     - The sequencer waits in ``RAIL_UP`` for ``RAIL_TIMEOUT``, then lowers
       ``reg_rm_on`` and enters ``RAIL_FAULT`` with the rail timeout bit
       set. The partitions stay clamped and in reset.
   * - ``reg_rm_good`` arrives in the last cycle of the wait
     - The wait ends normally if the pins show it at edge ``E + 1024T - 1``,
       and the time-out fires if they show it later.
   * - A ``RAIL_TIMEOUT`` write while the sequencer waits for the regulator
     - The running count is compared with the new value from the next
       cycle. 0 stops the time-out. A value at or below the count reached
       fires it at once.
   * - ``cfg_stop`` rises while a port waits for its grant
     - The grant is used and the command sent.
   * - ``THRESHOLD`` lowered below counts already stored
     - A way at or above the new ``THRESHOLD - 1`` crosses on its next
       activation.
   * - ``CREDIT_LIMIT`` lowered below a bank's credit
     - The bank's next visit issues an urgent refresh if demand is high (the
       credit stays), or, if demand is low, pays back one credit unless the
       port is behind (see `Scheduling`_), when it refreshes once and the
       credit stays.
   * - ``ROW_STEP`` changed during a round
     - Pointers advance by the new step from their current row. A round ends
       when a pointer passes row 131,071, wherever it then lands.
   * - ``REF_INTERVAL`` changed while timers run
     - The running intervals compare against the new value at once. A timer
       that has already counted that far expires in the next cycle.
   * - ``TEMP_WARM``, ``TEMP_HOT`` or ``DEMAND_LEVEL`` changed while timers
       run
     - A visit compares the demand with ``DEMAND_LEVEL`` one cycle before
       its decision, and the codes with ``TEMP_WARM`` and ``TEMP_HOT`` in
       its decision cycle, with the values that the partition holds then. A
       channel keeps its scale until its next visit.
   * - ``REFRESH_TIME`` changed while tokens are held
     - The holds already running compare against the new value at once.
       Holds that have already lasted that long end together and are
       released one a cycle, oldest first.
   * - ``TOKEN_CAP`` or ``SENS_MAX`` changed while traffic runs
     - Used from the cycle after the value reaches the allocator or the
       aggregator. Grants already made and readings already passed stand.

Obligations of the system
=========================

Self-refresh after power-up or core reset
-----------------------------------------

After a power-up or a core reset, all row pointers and credits start at
zero. The stack must stay in self-refresh until ``SEQ_STATUS`` shows live,
which is ``SRF_HOLD`` x 1024 cycles after the configuration replay (32 ms
with the default). ``SRF_HOLD`` must cover one full refresh round of the
stack's self-refresh, its refresh window. The schedulers already send commands during this hold, and the
controllers must take them within the limit below. They may discard them
while the stack self-refreshes.

Longest ``ref_ready`` low time
------------------------------

While ``ref_ready[g]`` is low, the port of lane ``g`` sends nothing, and the
visits of its eight channels wait. After ``ref_ready`` rises, the port needs a
token for each command, which costs up to ``D_tok`` cycles. The delay that a
stall adds to a channel's refreshes must fit within the postponement that the
credits allow, ``CREDIT_LIMIT`` visit intervals:

  ``S_max + D_tok <= CREDIT_LIMIT x T_v``

``T_v = REF_INTERVAL >> 2`` is the visit interval at scale 4, the hottest.
A channel can move to scale 4 at any visit during a stall, so a controller
must keep to the limit at scale 4 whatever the die's temperature. ``D_tok`` is the longest wait for a token. A token held by an accepted
command is free again at most ``REFRESH_TIME`` + 8 cycles after the command
was taken. At most two tokens per port (64 in all) stay held through a stall,
one by a command that has not been taken and one kept by the port for its
next command. With ``TOKEN_CAP`` at least 96 (the default is 192), at least
32 tokens come free within that time, which serves all requests ahead of a
port that is behind: those of the partitions with a port behind, which the
allocator serves first, one per port at most. Adding the
request and grant path gives

  ``D_tok = REFRESH_TIME + 24``

A port that keeps up can wait longer while a port of its own or of another
partition is behind, but none of its channels then has more than one expiry
waiting, and once one has two, its requests go ahead of those of the ports
that keep up.
With ``TOKEN_CAP`` of 65 to 95, at least ``TOKEN_CAP`` - 64 tokens come free
in each ``REFRESH_TIME`` + 8 cycles, so ``D_tok = ceil(32 / (TOKEN_CAP - 64))
x (REFRESH_TIME + 8) + 16``. With 64 or less no stall is bounded.

With the defaults at scale 4 (``T_v`` = 512, ``CREDIT_LIMIT`` = 8,
``REFRESH_TIME`` = 200), a controller may hold ``ref_ready`` low for at most
``8 x 512 - 224 = 3,872`` cycles (3.5 us) at a time. A channel's timer keeps
up to 15 expiries that have not been visited. A stall within the limit adds
at most ``CREDIT_LIMIT`` + 1 of them to the one or two that a channel may
already have waiting, and the port then works them off with seven periodic
refreshes for each targeted one. A stall that starts before the port has
worked the last one off adds to what is left of it, so ``ref_ready`` must
then stay high long enough for the backlog to drain at the port's surplus
over its need.

A port that is behind pays nothing back: while a channel of the port has two
or more expiries waiting, each visit of the port refreshes once and keeps its
credit (see `Scheduling`_). A visit decided before the port fell behind still
sends both its commands, so the backlog of a port after a stall is at most
``8 x (CREDIT_LIMIT + 1) + 1`` commands, and through its drain the port needs
one command a visit, ``8 / T_v`` per cycle, whether or not its channels have
credit. A port that is behind gets at least ``R / 32`` commands per cycle,
the share it gets when all four ports of every partition are behind, since
the allocator serves the partitions that are behind in turn, ahead of the
others, and seven eighths of it go to periodic refreshes. The surplus is
therefore at least ``7/8 x R / 32 - 8 / T_v`` commands per cycle, and two
stalls at the limit must be at least

  ``N = (8 x (CREDIT_LIMIT + 1) + 1) / (7/8 x R / 32 - 8 / T_v)``

cycles apart, from the end of one to the start of the next. At the defaults
that is ``73 / (0.0244 - 0.0156)``, about 8,300 cycles. Once the port has
caught up its visits pay back again, and if its share then falls short of
their need, a channel reaches two expiries waiting, the port is behind and
stops paying back: a port never holds more than the one or two waiting
expiries a channel from which the figure starts. With ``CREDIT_LIMIT`` at 12
or less, the default 8 included, stalls at the limit spaced at least ``N``
cycles apart lose no expiry, whether or not visits pay back. At 13 to 15 a
stall at the limit can lose expiries.

The figure needs ``R`` above 8/7 of the periodic need at the hottest scale in
use, ``8/7 x 256 / T_v``: 0.571 at ``T_v`` 512, against the default ``R`` of
0.893. A controller that stalls ``ref_ready`` must keep the configuration
there. Between ``256 / T_v`` and that, the rule of `Refresh throughput`_ is
kept and no expiry is lost without stalls, but a port whose lane's queue never
empties may not catch up while every port is behind, and the time to work off
a stall's backlog grows without bound as the token rate nears the need, so no
spacing follows from the configuration alone.

Drain time-out
--------------

A power-down must not be cancelled by a stall that keeps to the limit
above. A command at the pins when the drain starts may be held by a stall
of ``S_max`` cycles, and a grant still on its way when ``cfg_stop`` rises adds up to ``D_tok``
before its command appears. A grant that the stalled port kept sends one more
command 5 cycles after the held one is taken. Either way the last command is
taken at most ``CREDIT_LIMIT x T_v`` cycles into the drain. Its hold of ``REFRESH_TIME``
cycles, the path of ``stat_idle`` to the sequencer and the 32 drained
cycles then add about 45 cycles more, which the rule rounds up to 64:

  ``DRAIN_TIMEOUT >= CREDIT_LIMIT x T_v + REFRESH_TIME + 64``

At the defaults at scale 4 this is ``4,096 + 200 + 64 = 4,360`` cycles, and
that is the reset value of ``DRAIN_TIMEOUT``. A power-down straight after
reset therefore completes through any legal stall. Software that changes
``REF_INTERVAL``, ``CREDIT_LIMIT`` or ``REFRESH_TIME`` must keep
``DRAIN_TIMEOUT`` at the rule's value or above before it powers down.

Refresh throughput
------------------

A token serves at most one command every ``REFRESH_TIME`` + 15 cycles: 7
cycles from its grant until the controller can take the command, the hold,
and 8 cycles from the end of the hold until the allocator can grant the token
again. The die therefore issues at most ``R = TOKEN_CAP / (REFRESH_TIME + 15)``
commands per cycle. Periodic refresh alone needs ``256 / T_v`` per cycle at
the hottest scale in use, a visit with a pay-back needs two, and every queue
entry gives up to two targeted commands. The configuration must keep the
token rate ``R`` above the sum. A configuration that does so loses no expiry
on any channel, as long as ``T_v`` at the hottest scale in use is 240 cycles
or more and stalls of ``ref_ready`` keep to `Longest ref_ready low time`_.

The bound on ``T_v`` keeps each partition and each port within its own
rates, which no token setting raises. A partition's scheduler starts at most
one visit every three cycles, so its 32 channels need ``T_v`` of 96 cycles or
more. A port sends at most one command every 8 cycles on its own requests, and a
visit that pays back takes two commands and the visit's own start, about 20
cycles, so a port that pays back on every visit with its lane hammered
needs 8/7 of ``16 / T_v``, one command in 13.1 cycles at ``T_v`` 240. The
rule on ``R`` alone keeps ``T_v`` above ``256 x (REFRESH_TIME + 15) /
TOKEN_CAP``, which is above 240 at the default ``REFRESH_TIME`` of 200 for
any ``TOKEN_CAP`` up to 229. The bound matters only for a shorter
``REFRESH_TIME`` or a ``TOKEN_CAP`` near its maximum.

Near ``TOKEN_CAP``, requests wait for releases, and the releases come in
bursts, because tokens granted together are released together. A port that
needs more than the others, because its visits pay back or its lane is
hammered, still gets its commands. It asks for its next token while its last
command is on its way, so it can send one command every 8 cycles, and once a
channel of the port has two expiries waiting its requests go ahead of those
of the partition's other ports, and the partition's ahead of those of
partitions whose ports keep up (see `Tokens`_). A partition can hold 64
tokens, enough for the periodic refreshes and pay-backs of its four ports
under the rule above at any ``TOKEN_CAP``. It therefore sends at most
``64 / (REFRESH_TIME + 15)`` commands per cycle, 0.30 at the default, and its
lanes' targeted refreshes beyond that wait in their queues. Targeted
refreshes beyond what a port can send after its periodic ones fill its
lane's queue, and crossings that find it full are refused and counted in
``REFUSE_COUNT``. While partitions that are behind recover, after stalls
or while they pay back, a partition that keeps up gets only the tokens that
they leave, so its lanes' targeted refreshes wait longer and more crossings
can be refused. Urgent periodic refreshes go first
whatever the count, so a lane whose demand stays at or above
``DEMAND_LEVEL`` gets no targeted refresh while its channels are due. A
configuration beyond the rule can let expiries wait, up to 15 per channel,
and lose later ones.

The defaults give ``R = 192 / 215 = 0.89`` commands per cycle. That covers
periodic refresh at scale 4 (0.5), which every channel runs at after each
power-up until the sensors report, and leaves 0.39 commands per cycle for
pay-backs and targeted refreshes.

Sensors and regulator
---------------------

The sensors should repeat each channel and die reading at least once per
``REF_INTERVAL`` cycles, so that a code lost during a reset or power-up is
replaced. The regulator must keep ``reg_rm_good`` high while ``VDD_RM`` is in
regulation and ``reg_rm_on`` is high, and lower it when ``reg_rm_on`` has
fallen and the rail is off. If the rail leaves regulation while
``reg_rm_on`` is high, it must lower ``reg_rm_good`` no later than the
partitions' logic stops holding its values, so that the sequencer's
decisions in the cycles before it sees the loss rest on defined status. It
must answer each change of ``reg_rm_on``
within ``1024 x RAIL_TIMEOUT - 1`` cycles (3.81 ms with the reset value), or
the sequencer stops in ``RAIL_FAULT``. A core reset lowers ``reg_rm_on``, and the
sequencer raises it again only after it has seen ``reg_rm_good`` low, so the
regulator must turn the rail off after each core reset as after a
power-down.
