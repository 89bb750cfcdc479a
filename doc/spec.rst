=========================
Mandovi-RTM Specification
=========================

Mandovi-RTM is the refresh and row-hammer manager on the logic die under an
eight-high wide-I/O DRAM stack. The stack has 256 channels of 16 banks, and
Mandovi-RTM is the only unit that refreshes them. It counts the activations
that the channel controllers issue, finds rows that are activated often
enough to disturb their neighbours, and sends two kinds of per-bank refresh
command back to the controllers: periodic refreshes that walk all rows of
each bank, and targeted refreshes of the rows next to a hammered row. The
number of refreshes running at once across the die is capped by power tokens.

The block is built in ASAP7 for 1.1 GHz. It has one top level, ``rtm_top``,
and one partition, ``rtm_part``, which is hardened once and placed eight
times. Each partition serves 32 channels. The partitions are supplied from
``VDD_RM``, which the package switches off while the stack self-refreshes,
and the top is supplied from the always-on ``VDD_AO``. The design holds about
340,000 cells and 80 SRAM macros, ten in each partition.

Its ports, registers and protocols are given in *Mandovi-RTM Interface*.

Channel mapping
===============

The die sits between two rows of channel controllers. Channels 0 to 127 face
the north edge and channels 128 to 255 face the south edge. Eight channels
form a lane: global lane ``g`` (0 to 31) carries channels ``8g`` to ``8g+7``,
so lanes 0 to 15 are north and lanes 16 to 31 are south.

Partition ``p`` (0 to 7, from west to east) owns four lanes:

.. list-table::
   :header-rows: 1

   * - Local lane
     - Global lane
     - Edge
     - Global channels
   * - 0
     - ``2p``
     - North
     - ``16p`` to ``16p+7``
   * - 1
     - ``2p+1``
     - North
     - ``16p+8`` to ``16p+15``
   * - 2
     - ``16+2p``
     - South
     - ``128+16p`` to ``128+16p+7``
   * - 3
     - ``17+2p``
     - South
     - ``128+16p+8`` to ``128+16p+15``

Inside a partition, local channel ``c = 8l + k`` is channel ``k`` (0 to 7) of
local lane ``l``, and its global channel is ``8g + k``. A partition therefore
lies directly between the 16 north and 16 south channels that it serves, and
neither activations nor refresh commands travel along the strip. Only the
token loop, the temperature bus, configuration and status cross partitions.

Partition
=========

A partition contains four tracker lanes (``rtm_lane``), one scheduler
(``rtm_sched``), one thermal map (``rtm_thermal``) and the configuration
registers (``rtm_cfg``). All inputs are registered at the partition's edge
and all outputs come straight from registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Macros
     - Function
   * - ``rtm_lane``
     - 4
     - Two ``fakeregfile_128x64``
     - Counts activations per bank and queues rows over the threshold
   * - ``rtm_sched``
     - 1
     - One ``fakeram_256x64``
     - Channel timers, refresh credits and row pointers, four command ports,
       token client
   * - ``rtm_thermal``
     - 1
     - One ``fakeregfile_64x64``
     - Temperature code for each channel and die
   * - ``rtm_cfg``
     - 1
     - None
     - Configuration registers

Lanes and the tracker pipeline
------------------------------

A lane takes one activation per cycle from its eight controllers, with no
back-pressure. For each bank of its eight channels it keeps the four rows
that it has seen most often, each with a 15-bit count. The four ways of one
bank form a 128-bit word, and the word of channel ``k`` and bank ``b`` sits
at address ``{k, b}`` of the lane's two tracker macros. Macro A holds ways 0
and 1 and macro B ways 2 and 3. Way ``w`` occupies bits ``[32w+31:32w]`` of
the word, with the row in the upper 17 bits and the count in the lower 15.

The macros are read and written in each cycle, so the update of one bank is a
read-modify-write that runs through these registers. Edges are counted from
the cycle in which the activation is valid at the top's pins (edge 1 ends that
cycle).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work done in the cycle before the edge
   * - 1
     - Band input register in the top
     - Activation crosses from the pins
   * - 2
     - Lane input register (``in_``)
     - Activation crosses the partition boundary
   * - 3
     - Macro read address, read-stage register (``ra_``)
     - Address ``{channel, bank}`` is sampled. The bank's round-clear bit is
       taken
   * - 4
     - ``rd_q``, compute-stage register (``cm_``)
     - Macro data is registered, with forwarding
   * - 5
     - ``upd_q``
     - Hit or replacement, increment, threshold test, queue reservation
   * - 6
     - Macro write, ``wr_q``, mitigation queue
     - ``upd_q`` is written to both macros and copied into ``wr_q``. The row
       is compared with the queue and inserted

A row that crosses the threshold is in the mitigation queue after edge 6,
one cycle inside the limit of 7.

Update rule
-----------

The lane keeps the space-saving summary of the bank's activations. A way
whose count is 0 is empty and never matches. For an activation of row ``r``:

1. If a non-empty way holds ``r``, that way is hit and its count becomes
   count + 1.
2. Otherwise the way with the lowest count is replaced (the lowest index wins
   a tie). It takes row ``r`` and the count that it had, plus 1.
3. If the updated count is at or above ``THRESHOLD``, the row has crossed.
   The lane then tries to reserve a slot in its mitigation queue. With a
   reservation, the way keeps the row, its count is set to the lowest count
   among the other three ways, and the row goes to the queue at edge 6.
   Without one, the count is set to ``THRESHOLD`` and nothing is queued, so
   the row crosses again on its next activation. The refusal is reported on
   ``stat_refuse`` and counted in the partition's ring station.

A count never wraps, because a way at ``THRESHOLD - 1`` or above always takes
the crossing path rather than the increment.

Setting the count to the lowest of the other ways, rather than to zero,
keeps the property that the lowest count of a bank is at least the number of
activations of any row that the bank does not track. A count of zero would
let a row that was evicted with a high count return with a count of 1 and
stay under the threshold for as long again.

When the scheduler finishes a full round of a bank (its row pointer wraps to
zero), it sends a round clear to the bank's lane. The lane sets a clear bit
for the bank, and the next activation of the bank to reach edge 3 takes the
bit and treats all four counts as zero. The rows stay in the word, but the
ways are then empty. An activation that takes the bit at the same edge that
the bit is set does not see it, and the next activation of the bank does.
Activations past edge 3 are not affected. After the round clear, a row's
count again measures the activations since its last periodic refresh.

Forwarding and bypass
---------------------

Consecutive activations of one bank would read a word before the previous
updates are written. Three paths give each activation the result of all
earlier activations of the same bank:

.. list-table::
   :header-rows: 1

   * - Distance at the pins
     - Source of the word used at edge 5
   * - 1 cycle
     - ``upd_q`` of the previous activation, taken in the compute stage
       instead of ``rd_q`` (same-bank bypass)
   * - 2 cycles
     - ``upd_q`` forwarded into ``rd_q`` at edge 4
   * - 3 cycles
     - ``wr_q`` forwarded into ``rd_q`` at edge 4 (the macro read shares the
       edge of the write and its data is unusable)
   * - 4 cycles or more
     - The macro

When several earlier activations qualify, the youngest wins: the bypass over
both forwards, and ``upd_q`` over ``wr_q``. Forwarding is decided at edges 3
and 4 from registered addresses, so the compute cycle holds only the bypass
multiplexer, the compares, the increment and the replacement logic.

The macro models return an unknown word for a read of the word that a write
at the same edge changes, so a forwarding fault shows as X in simulation
rather than as a plausible stale count.

Mitigation queue
----------------

Each lane has a queue of ``MITQ_DEPTH`` entries, each holding channel,
bank and row (24 bits). Entries leave in the order they entered. The queue
does not hold a row twice: at edge 6 the row is compared with every valid
entry, and a duplicate is dropped and its reservation returned. A head entry
that is popped in the same cycle no longer counts as valid for that compare.

A reservation is made in the compute stage, before the count is changed. It
is granted while the valid entries, plus the reservation still in ``upd_q``,
are fewer than ``MITQ_DEPTH``. A pop in the same cycle does not free a slot
until the next cycle. A row can therefore lose its count only when a slot is
held for it, and the queue can never be found full at edge 6. Because the
reservation is checked before the duplicate compare, a row that is already
queued and crosses again while the queue is full is refused and counted.

``MITQ_DEPTH`` is the sizing parameter of the design. Its range is 6 to 32,
and trial synthesis set it to 32 (see `Sizes and margins`_).

Scheduler
---------

The scheduler owns the partition's 512 banks. Each of its 32 channels has a
refresh timer. When a timer expires, the channel visits its next bank in
round-robin order (bank 0 to 15) and reloads with the interval
``REF_INTERVAL >> s``, where ``s`` is 0, 1 or 2 for a rate scale of 1, 2 or
4. Each visit chooses the scale from the hottest of the channel's eight die
codes in the thermal map: 4 at or above ``TEMP_HOT``, 2 at or above
``TEMP_WARM``, else 1. The new scale applies to the interval already
running.

The refresh-state macro holds, for each bank, a postponement credit (4 bits)
and a row pointer (17 bits). Word ``{channel, bank[3:1]}`` holds two banks,
with ``bank[0]`` selecting the 32-bit half, the pointer in bits ``[16:0]``
and the credit in bits ``[20:17]``. The macro has one port, so a visit reads
the word in one cycle and writes it back in a later one, and no cycle both
reads and writes.

A visit does one of the following:

.. list-table::
   :header-rows: 1

   * - Condition at the visit
     - Commands
     - State change
   * - Demand at or above ``DEMAND_LEVEL`` and credit below ``CREDIT_LIMIT``
     - None
     - Credit + 1
   * - Demand at or above ``DEMAND_LEVEL`` and credit at or above ``CREDIT_LIMIT``
     - One urgent periodic refresh at the pointer
     - Pointer + ``2**ROW_STEP``
   * - Demand below ``DEMAND_LEVEL``, and credit 0 or the port behind
     - One periodic refresh at the pointer
     - Pointer + ``2**ROW_STEP``
   * - Demand below ``DEMAND_LEVEL``, credit above 0, the port not behind
     - Two periodic refreshes, at the pointer and at the next row group
     - Pointer + ``2 * 2**ROW_STEP``, credit - 1

A port is behind while a channel of it has two or more expiries waiting. The
scheduler samples the port's state in the cycle in which the macro reads,
with the demand compare. A port that is behind pays nothing back, so that it
needs one command a visit while it works off a backlog, and the floor of its
token share covers that need whatever the credits (*Mandovi-RTM Interface*,
section Longest ``ref_ready`` low time).

A periodic refresh carries the first row of its group in ``ref_row``, and the
controller refreshes ``2**ROW_STEP`` rows from there. When the pointer wraps
past row 131,071 to zero, the bank's round is complete and the scheduler
sends the round clear to the lane.

For a targeted refresh, the port pops the head of its lane's queue. An entry
for row ``r`` gives two commands with ``ref_kind`` 1, one for row ``r-1`` and
one for ``r+1``, each with its own token. Row 0 gives only the command for
row 1, and row 131,071 only the command for row 131,070.

Each lane has a command port (port ``l`` carries the channels of lane ``l``).
A port chooses its next command in this order: an urgent periodic refresh;
while a channel of the port has two or more expiries waiting, seven periodic
refreshes for each targeted one; while a channel has an expiry waiting,
targeted and periodic refreshes alternately; and otherwise a targeted refresh
ahead of a periodic one. Strict priority for either kind lets a steady
stream of it starve the other, and the seven-to-one share lets a port that
has fallen behind catch up.

A port has at most one token-holding command that the controller has not yet
accepted. It requests a token as soon as a command waits in its slots, also
while its previous command still waits for ``ref_accept``, so that the wait
for the grant overlaps the previous transfer. A grant that arrives before
that accept is kept, and the port sends the command as a one-cycle
``ref_valid`` pulse in the cycle in which the accept arrives. The port's
outstanding flag, set when it sends and cleared by ``ref_accept``, is its
only flow control: the next command therefore always finds the band's
command register empty (see `Command registers`_). A token is held for
``REFRESH_TIME`` cycles after its command's ``ref_accept`` and then returned
with a ``tok_release`` pulse.

The token client sends the ports' requests to the allocator, one a cycle, and
hands out the partition's grants. Each grant goes to the oldest waiting
request of a port with a channel two or more expiries behind, and otherwise
to the oldest request. A port that pays back postponed refreshes, or whose
lane is hammered, needs more commands than the others, and near
``TOKEN_CAP`` the grants come in bursts that request order alone would share
out equally. The client counts up to 64 tokens requested and not returned,
and its hold list keeps one entry for each cycle with accepts. It drives
``tok_behind`` high, from a register, while a port has a channel two or
more expiries behind and a request of any port waits for its grant.

While ``cfg_stop`` is high, the scheduler starts no visit, pops no queue
entry, requests no token and starts no command. Commands that already have a
token are still sent, and their tokens are returned at the end of the hold.
``stat_idle`` reports that nothing is outstanding.

Thermal map
-----------

The thermal map holds an 8-bit code for each local channel and die, eight
dies to a 64-bit word at address ``{0, channel}``, die ``d`` in bits
``[8d+7:8d]``. A code arriving on ``temp_`` writes its byte under a byte mask.
The scheduler reads a channel's word as it starts a visit of the channel. When a
write and that read meet on one word at one edge, the read data carries the
new byte. The other seven bytes come from the macro, so this relies on the
macro returning the bits that the write leaves unchanged, as the project's
model of ``fakeregfile_64x64`` does. The tracker model, by contrast, returns
X for the whole word. A higher code is hotter. After reset, the initialisation sweep
writes code ``8'hFF`` into all bytes, so all channels run at scale 4 until
its sensors report.

Configuration
-------------

``rtm_cfg`` holds the eight partition registers (``THRESHOLD`` to
``ROW_STEP``). They are written over ``cfg_`` from the partition's ring
station, which keeps the always-on copy. After each reset of the partition
the power sequencer replays all eight from the ring.

Top
===

The top contains the port registers and command registers in the bands, the
clamps, the token allocator, the sensor aggregator, the power sequencer and
the register ring.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Place
   * - Port registers, command registers, clamps
     - ``rtm_band``, ``rtm_cmd_reg``, ``rtm_clamp``
     - North and south bands, over and under each partition's pins
   * - Token allocator
     - ``rtm_tokens``
     - Band at the middle of the strip
   * - Wire stages
     - ``rtm_pipe``
     - Bands, at most 300 um apart
   * - Sensor aggregator
     - ``rtm_sensor``
     - West end
   * - Power sequencer
     - ``rtm_powerseq``
     - West end
   * - Register ring
     - ``rtm_ring_station``
     - One station over each partition, the others beside their units
   * - Reset synchronizers
     - ``rtm_reset_sync``
     - West end (``clk_core``) and east end (``clk_ring``)

Bands
-----

Each partition has a north band and a south band. The north band serves
global lanes ``2p`` and ``2p+1`` and the south band lanes ``16+2p`` and
``17+2p``. A band registers the activation and demand inputs of its lanes
once (edge 1) and passes them to the partition. While the partition is not
live, the band forces activation valid bits to zero and counts the
activations it drops.

Command registers
-----------------

Each of the 32 command ports ends in a one-entry command register in its
band (``rtm_cmd_reg``, instance ``g_lane[l].u_cmd`` of ``rtm_band``). It is
the port's output register and drives ``ref_valid`` and the command fields,
so the pins see a register. The clamped partition outputs are first taken by
the band register after the clamp, and the command register stands behind
it. Both are kept, so a command reaches the pins at edge 3 after the
partition's output register, and every edge of *Mandovi-RTM Interface*,
section Commands across the partition boundary, holds.

The register pops when ``ref_valid`` and ``ref_ready`` are both high at a
clock edge, and ``ref_ready`` goes straight from the pin to the pop. The
pop drives only the valid bit and the ``ref_accept`` register, which sends
one registered ``ref_accept`` back to the partition for each pop. The
register loads a push only while it is empty, so a held command stays
unchanged at the pins. A port sends its next command only in the cycle in
which ``ref_accept`` for the last arrives or later, and that command reaches
the register at least 4 edges after the pop, so every push finds the
register empty however long the controller holds ``ref_ready`` low. A push that met a held command,
with or without a pop, would be dropped, and a band assertion flags it.

The valid bit and the ``ref_accept`` register are cleared while the core
reset or the partition reset is asserted, and the same reset gates the pop,
so no ``ref_accept`` is made in the cycle of the flush. A partition reset
after a lost rail therefore removes a held command from the pins whether or
not ``ref_ready`` is high, and no ``ref_accept`` returns for it.

Clamps
------

Each functional partition output passes an ``rtm_clamp`` in the band before
its first top register. The clamp is an ASAP7 ``AND2x2`` on ``VDD_AO`` that
forces the bit to 0 while ``iso_rm`` is high, so nothing in the top sees the
unknown outputs of a partition whose rail is off. The partitions' scan
outputs pass clamps too, and each clamped ``scan_out`` feeds the next
partition's ``scan_in`` (partition 7's feeds the top's own scan flops). While
``test_mode`` is high the clamps stay open, so the chains shift through every
partition.

Every clamp and the partition output that it gates are kept as synthesized.
The layout puts no buffer on that net, because a buffer there would sit on
``VDD_AO`` with a floating input while ``VDD_RM`` is off, and it neither
resizes a clamp nor merges one into the logic behind it. Since the net
carries no buffer, each of the 904 clamps of the north and south partition
pins is fixed in the band row beside its pin, at most 1.3 um away. The 64
clamps of the scan outputs, whose pins face the channels, are placed freely.

Token allocator
---------------

The allocator caps the die's concurrent refreshes at ``TOKEN_CAP``. For each
partition it keeps the number of requests pending (0 to 4) and the number of
tokens held, and it keeps the die-wide total held. In each cycle it grants
one token to each partition with a request pending, as long as enough tokens
are free. When fewer are free than partitions asking, the partitions whose
``tok_behind`` is high are served first, then the others, each group from a
round-robin pointer. The pointer moves to the first partition refused, the
first refused with ``tok_behind`` high if there is one, so that partitions
that are behind take turns among themselves. Served in turn alone, a
partition whose four ports all pay back would get an eighth of the tokens
near the token rate, less than it needs. ``tok_behind`` passes the clamp
and the same band register and wire stage as ``tok_req``, and the
allocator's input register. While a partition is isolated or in
reset, its counts are held at zero and its pulses are ignored. The flush
after a lost rail returns the pointer to 0, its reset value (see `Lost
rail`_).

The loop from a partition's request register to its grant input register is
seven edges against the limit of eight: the band register, a wire stage and
the allocator's input register on the way in, the grant register, a wire
stage, the band register and the partition's input register on the way back.
*Mandovi-RTM Interface*, section Tokens, gives the loop edge by edge.

All partitions have the same number of wire stages, including those next to
the middle, so the loop latency is the same for all eight. The release path
has the same stages as the request path.

Sensor aggregator
-----------------

The aggregator at the west end registers the ``sens_`` inputs. It discards a
reading whose code is above ``SENS_MAX`` and counts the discard. Otherwise it
maps the global channel to its partition and local channel and sends the
reading east on the ``temp_`` bus, which has a register stage at most every
300 um. The band of the owning partition passes the reading to the
partition's ``temp_`` inputs.

Power sequencer
---------------

The sequencer at the west end runs on ``clk_core``. It drives ``reg_rm_on``
to the package regulator and takes ``reg_rm_good`` back through a two-flop
synchronizer. It drives the clamp enable ``iso_rm``, the partitions' reset
``rst_n`` and ``cfg_stop``, and tells the bands when the partitions are live.
Its commands come from the ring (``SEQ_CMD``), and its sequences are given in
`Power sequencing`_. Each wait for the regulator has a time-out, after which
the sequencer holds the rail off and reports the fault in its status.

Register ring
-------------

The register ring runs on ``clk_ring`` and is reached through byte-serial
frames that enter and leave at the east end. Stations 0 to 7 serve the
partitions, station 8 the token allocator, station 9 the sensor aggregator
and station 10 the power sequencer. A frame enters at the east end, passes
stations 7 to 0 westward, then 10, 9 and 8 on the way back east, and leaves
at the east end. Each station adds one register stage, and the entry, the
wire stage from the west end to the middle and two stages to the exit add
four more, so a byte takes 15 ``clk_ring`` cycles from entry to exit.

A station keeps the ring copy of its registers. Written values reach the core
side through a four-phase request and acknowledge handshake, with two-flop
synchronizers on both signals and the data held stable while the request is
high. Each station keeps a dirty bit per register and sends dirty registers
lowest address first, so the core always ends with the latest ring value of
every register. Read-only counts and status come the other way,
as a snapshot that a free-running handshake refreshes.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Serves
   * - ``clk_core``
     - 909 ps (1.1 GHz)
     - Middle of the north edge
     - Partitions, bands, allocator, sensor aggregator, sequencer, core side
       of the ring stations
   * - ``clk_ring``
     - 4 ns (250 MHz), asynchronous to ``clk_core``
     - East edge
     - Ring side of the ring stations, ring entry and exit

In ``shift`` both clock ports run at 10 ns (100 MHz).

The top's ``clk_core`` tree is a balanced tree along the strip, with the
same delay from the entry to each partition's clock pin, to each band tap and
to each end, within about 20 ps at all corners. ``flow/rtm_top/cts.tcl``
builds it: a binary trunk from the middle of the north edge to a leaf and a
tap over each partition and a tap at each end. In the routed top the
partitions' clock pins lie within 10.4 ps of each other and the taps within
16.7 ps at the slow corner. The port registers are then held within 5% of the period
(45 ps) of their mean arrival, which a plain trunk from the middle would miss
by about 100 ps between the middle and the ends. Below each partition's tap,
the band registers next to the partition are given the partition's
insertion delay, so the paths across the boundary see little skew.

``clk_ring`` has a small tree from the east edge. Its only
crossings with ``clk_core`` are the handshakes in the ring stations, and the
only asynchronous input is ``reg_rm_good``. Each crossing passes an
``rtm_sync`` synchronizer, and the data of a ring-to-core transfer is stable
for at least two destination cycles before it is sampled.

Clock gates are ``ICGx1`` cells behind ``rtm_clock_gate``. Their ``SE`` input
is ``test_mode``, so all gates are open in scan test.

Resets
======

All functional registers have a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. The two reset ports are asserted asynchronously and
pass a two-flop ``rtm_reset_sync`` into their own domain. The clock must run
while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Band registers and command registers, token allocator, sensor
       aggregator, power sequencer, core side of the ring stations and their
       counts, and (through the sequencer's partition reset) every
       partition: trackers, queues, scheduler state, thermal map and
       configuration
     - Ring registers, which the sequencer sends to the core again
   * - ``rst_ring_n``
     - 8 ``clk_ring`` cycles
     - Ring registers (back to their reset values), frame state, ring side
       of every handshake
     - All core state. The defaults are then sent to the core as ordinary
       writes

A port takes nothing while the logic behind it is in reset. During a core
reset, activations are dropped and ``ref_valid`` stays low. During a ring
reset, ring bytes are ignored and ``ring_out_valid`` stays low.

The minimum lengths follow from the longest chain of registers that the
reset must pass, and from the handshakes it must settle.

In ``clk_core`` the reset passes the synchronizer (2 edges) and two
distribution registers, so the top's units are in reset from the fourth edge
after ``rst_core_n`` is first sampled low. The partition reset follows
through the band's control register, the partition's edge register and its
unit registers, so every partition register is in reset by the seventh edge.
The core side of a ring station must also stay in reset until the ring side
has seen its acknowledge fall and dropped its request, which takes up to
three ``clk_ring`` cycles (12 ns, about 13 ``clk_core`` cycles). Otherwise the
core side could take a request from before the reset while the ring side
changes the data. 16 cycles (14.5 ns) cover both. The tracker, thermal and
refresh-state macros need no reset, because the partitions sweep them after
every reset.

In ``clk_ring`` the synchronizer (2 edges) drives the stations directly. The
core side drops its acknowledge within four ``clk_core`` cycles of the
request falling, less than one ``clk_ring`` cycle, and the ring side's
acknowledge synchronizer then needs two cycles to show it. 8 cycles cover
these 5 with margin, so the first transfer after the reset starts from a
settled handshake.

After a core reset alone, the sequencer first has each ring station send
all its registers to the core, which restores ``TOKEN_CAP``, ``SENS_MAX``
and the sequencer's settings. ``reg_rm_on`` is low from the reset on, and the
sequencer waits until it sees ``reg_rm_good`` low, because the rail may still
be good from before the reset and would otherwise be taken as freshly
powered. It then runs the power-up sequence: it raises ``reg_rm_on``, waits
for ``reg_rm_good``, holds the partition reset, waits for the sweeps, replays
the configuration from the ring and waits ``SRF_HOLD`` before the partitions
go live. A core reset therefore also cycles ``VDD_RM``. After a ring reset alone,
tracking and refresh go on. The partitions receive the ring's default values
one register at a time and use each as it arrives.

Power sequencing
================

Power-down starts with a ``SEQ_CMD`` write of 1 while the partitions are
live. The sequencer then:

1. stops forwarding activations (they are dropped and counted from here on);
2. raises ``cfg_stop``, so the schedulers start no command and request no
   token;
3. waits until all partitions report ``stat_idle``, all band command
   registers are empty and the allocator holds and expects no token, for 32
   consecutive cycles so that the last release has reached the allocator.
   If that has not happened within ``DRAIN_TIMEOUT`` cycles, it cancels the
   power-down, lowers ``cfg_stop``, sets the error bit in its status and
   returns to live;
4. asserts ``iso_rm``, which clamps the partition outputs, and waits 9
   cycles (state ``ISOLATE``);
5. asserts the partition reset, which stays asserted while the partitions
   are off, and waits 9 cycles (state ``PART_RESET``);
6. lowers ``reg_rm_on``;
7. waits for ``reg_rm_good`` to fall, at most ``RAIL_TIMEOUT``, and is then
   off.

``DRAIN_TIMEOUT`` must cover the longest ``ref_ready`` stall that the
controllers may make and the drain after it. *Mandovi-RTM Interface*,
section Drain time-out, gives the rule. Its reset value, 4,360 cycles, is the
rule's figure at the other registers' reset values, so a power-down straight
after reset completes through any legal stall.

Power-up starts with a ``SEQ_CMD`` write of 2 while off, and also follows
each core reset once the stations have sent their registers and the rail has
been seen off. The sequencer then:

1. raises ``reg_rm_on`` and waits for ``reg_rm_good``, at most
   ``RAIL_TIMEOUT``;
2. holds the partition reset for ``RESET_CYCLES`` + 1 cycles with the clock
   running;
3. releases ``iso_rm`` 9 cycles before the reset, while the reset still holds
   the partition outputs at their reset values;
4. releases the partition reset;
5. waits for ``stat_ready`` from all partitions (the macro sweeps);
6. replays the configuration from the ring stations;
7. lowers ``cfg_stop``, so the schedulers start, and waits ``SRF_HOLD`` x 1024
   cycles;
8. goes live and forwards activations again.

A ``SEQ_CMD`` write that arrives while a sequence runs is held until the
sequencer is live or off. If ``reg_rm_good`` falls at any time from the
partition reset hold of power-up to the drain of power-down, the sequencer
takes it as a lost rail (see `Lost rail`_). So does a rail first seen low
while the clamps close.

Every wait for the regulator is limited by ``RAIL_TIMEOUT``, in units of 1024
cycles (4096 units, 3.81 ms, after reset). This covers the wait for
``reg_rm_good`` to rise in power-up, to fall in power-down, and to be seen low
after a core reset. A regulator that does not answer in time would otherwise
hold the sequencer for ever with the stack in self-refresh. When the time-out
fires, the sequencer lowers ``reg_rm_on``, keeps the partitions clamped and in
reset, sets the rail timeout bit in its status and waits in the state
``RAIL_FAULT``. It leaves that state only on a ``SEQ_CMD`` write, which clears
the bit. It then waits, under the same time-out, for the rail to be seen off,
and a power-up write goes on to power up again. A ``RAIL_TIMEOUT`` of 0 waits
without limit. *Mandovi-RTM Interface*, section Regulator time-out, gives the
cycle counts and the choice of the reset value.

After a power cycle or a core reset all row pointers and credits start again
at zero, so the scheduler no longer knows which rows the interrupted round
had reached. The stack must therefore stay in self-refresh until the ring
status shows live. ``SRF_HOLD`` defaults to one full refresh round of the
stack's self-refresh (its 32 ms refresh window), so the self-refresh has
covered all rows before the scheduler takes over from row 0.

While ``iso_rm`` is high, no top output and no always-on register depends on
a partition output, and the allocator holds the partitions' token counts at
zero.

Lost rail
---------

A rail can fall without a command, in any state from ``RESET_HOLD`` to
``DRAIN``. The sequencer sees it through the synchronizer, so the clamps
close several cycles after the partition outputs have become undefined. In
those cycles the registers behind the clamps, and the counts and the
arbitration that they feed, take undefined values. The sequencer therefore:

1. sets the error bit in ``SEQ_STATUS``;
2. enters ``ISOLATE``, which asserts ``iso_rm`` for 9 cycles, from the cycle
   after it sees the loss, and keeps the partition reset as it was;
3. enters ``PART_RESET``, which asserts the partition reset for 9 cycles
   and, in the same cycles, the flush;
4. lowers ``reg_rm_on`` and waits for ``reg_rm_good`` to be low, as in a
   power-down, and is then off.

A loss in ``RESET_HOLD`` or ``UNCLAMP`` therefore keeps the partitions in
reset throughout. A rail that is first seen low in ``ISOLATE`` is taken as
lost too, since it may have fallen in the last cycles of a drain, before the
clamps at the east end had closed. The sequencer then sets the error bit and
the flush follows, but the power-down goes on without a change of state.

The flush travels east on the control chain with the partition reset, so
every slice and the allocator see both in the same cycles. By the time it
arrives the clamps have been closed for 9 cycles, and every register that
sampled a partition output has since taken the clamped zeros. After the
flush every always-on register holds the value in the table below, and no
top output is unknown. The ring stations take snapshots of the counts on
their own clock, so a ring read returns the cleared values from 16
``clk_ring`` cycles after the flush.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Register
     - After a lost rail
   * - Band command registers and ``ref_accept``
     - Empty, cleared by the partition reset. A held command leaves the
       pins, and no ``ref_accept`` returns for it
   * - Band and slice registers behind the clamps (command, token and
       status pulses)
     - 0, taken from the clamps
   * - ``REFUSE_COUNT`` of every partition, and the refusals summed in its
       cycle
     - 0, cleared by the flush. Refusals counted before the loss are lost,
       and the error bit tells software so
   * - Allocator's round-robin pointer
     - 0, its reset value, cleared by the flush
   * - Allocator's pending requests, tokens held and total
     - 0, held there while the partitions are isolated or in reset
   * - Sequencer's registers of the partitions' status (drained, ready and
       the allocator's quiet flag)
     - 0, taken from the clamps by the end of ``ISOLATE``
   * - ``DROP_COUNT``, ``DISCARD_COUNT``, ``TOKEN_CAP``, the ring copies of
       the configuration and the sequencer's other registers
     - Kept. None of them samples a partition output

The error bit stays set until the next ``SEQ_CMD`` write. A power-up then
runs as after any power-down, and the replay restores the configuration. A
flush happens only after a lost rail: a commanded power-down drains first,
so no undefined value reaches these registers, and the counts are kept
across it. A core reset clears every register, and takes precedence over a
lost rail in the same cycle.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - Levels
     - Conditions
   * - ``func``
     - Both
     - Both rails on, ``test_mode`` 0, ``clk_core`` at 909 ps, ``clk_ring``
       at 4 ns
   * - ``rm_off``
     - Top only
     - ``VDD_RM`` off, ``iso_rm`` 1, partition outputs clamped, same clocks
       as ``func``
   * - ``shift``
     - Both
     - Both rails on, ``test_mode`` 1, ``scan_en`` 1, both clocks at 10 ns

While ``test_mode`` is high, gates on ``VDD_AO`` after the sequencer's
registers hold ``iso_rm`` at 0 and ``reg_rm_on`` at 1, so a pattern shifted
through those registers can neither clamp the chains nor switch the rail. The
same input opens the clock gates. The ``shift`` constraints set
``test_mode`` to 1 by case analysis.

There are nine scan chains at the top. Chains 0 to 7 run on ``clk_core`` from
the west end through chain ``k`` of each partition, west to east, and out at
the east end. Chain 8 holds the ``clk_ring`` registers. Each partition has
eight chains, with scan inputs on its west edge and outputs on its east
edge, and a lockup latch joins a chain where its clock changes. The scan
flops are inserted by the flow. The RTL ties ``scan_out`` to 0.

Floorplan
=========

The die is a strip close to 10:1 between the north and south controller
rows, planned at about 1,150 by 118 um. With the partition outline (see
`Partition outline`_) and bands of 10 rows it comes to 1,190.32 by 120.15 um.
Its height is the partition's 110.97 um plus, on each side, a halo of 1.35
um, a band of 2.70 um and a margin of 0.54 um, so the partitions stand at
y = 4.59 um and the core is 1,189.24 by 119.07 um. The
eight partitions stand in one row, partition 0 at the west, with 6 um
channels between them (12 um is the limit). The channels carry routing,
clock and power and have no rows.

A band of top rows runs along the north edge and another along the south
edge, between the partitions and the pins. The west end holds the sensor
aggregator, the power sequencer and the ``clk_core`` reset synchronizer, and
the east end the ring entry and exit. The token allocator sits in the bands
at the middle. The top has rows only in the bands and ends, and the 68%
utilization of the top is counted over them.

Inside a partition each lane takes the quadrant under its pins: lane 0
north-west, lane 1 north-east, lane 2 south-west, lane 3 south-east. A lane's
two tracker macros stand side by side in the outer corner of its quadrant,
against the partition's west or east edge. The macros have all their pins on
one long edge on M4, and both macros of a pair are turned so that this edge
faces the lane's logic towards the middle of the partition. The gap between
them, about 3.7 um, holds no rows, and the outer macro's wires cross the
inner one on M5 and M6. The pair's pitch is a multiple of 0.432 um, so that
the M4 pins of both macros meet the tracks. The two macros of a pair are mirrored
top to bottom of each other, the south pairs mirror the north pairs, and the
east pairs the west pairs.

.. list-table::
   :header-rows: 1

   * - Lane
     - Corner
     - Outer macro
     - Inner macro
   * - 0
     - North-west
     - ``R180``
     - ``MY``
   * - 1
     - North-east
     - ``R0``
     - ``MX``
   * - 2
     - South-west
     - ``MY``
     - ``R180``
   * - 3
     - South-east
     - ``MX``
     - ``R0``

The refresh-state macro and the thermal macro face each other across a
channel on the partition's centre line, with the scheduler around them. The
channel holds 14 um of rows between the halos, so that its rows get taps.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - Lane 0 and lane 1 (``act_``, ``dmd_``, ``ref_``, ``ref_accept``)
     - North, west and east of the middle, in channel order
   * - Lane 2 and lane 3
     - South, west and east of the middle, in channel order
   * - ``clk_core``, ``rst_n``, ``tok_``, ``stat_``
     - North, middle
   * - ``temp_``, ``cfg_``
     - South, middle
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - West
   * - ``scan_out``
     - East

North and south pins are on M5, west and east pins on M4, so the top's band
wires on the horizontal layers drop straight onto them.

The long top wires run in the bands on M2, M4 and M6, because over the
partitions the top has only M7, which is vertical. That is why every
partition pin other than scan is on the north or south edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
   * - ``rtm_part``
     - M1 to M6
     - Straps up to M6, where its power pins are
   * - ``rtm_top``
     - M1 to M7
     - M8 and M9, dropping through M7 onto the partitions' M6 pins and onto
       ``VDD_AO`` straps over the bands and ends

Power grid and IR drop
======================

Supply enters only through a bump array of 50 um pitch over the strip, 24
columns in 3 rows on the present outline. Nine of the 72 bumps, one in
eight, are ``VDD_AO``: they are spread evenly from the west column to the
east one, alternately in the south and north row over the bands. The others
alternate between ``VDD_RM`` and ``VSS`` in a checkerboard, 31 and 32.

M8 and M9 carry supply alone, filled as far as the kit allows: straps of
1.8 um on M8 and 2 um on M9 with the 1 um that long wide wires need between
them. M9 runs north to south in a pattern of sixteen straps a bump column,
with a ``VDD_AO`` strap under the middle of every bump and halfway between
columns, and two straps of each other net wholly under every pad. M8 runs
east to west with a ``VDD_AO`` and ``VSS`` pair in each band and, over the
partition row, ``VDD_RM`` and ``VSS`` by turns with ``VDD_AO`` in every
sixth place. M7 drops ``VDD_AO`` onto the band and end rails in pairs every
7.2 um, with one more pair in each end column, and ``VDD_RM`` onto the
partitions' M6 supply pins in pairs every 2.16 um.

The limit is 3% static drop at 1.25 times peak load. Drop is linear in
current, so that is 2.4% at peak load. Peak load is the workload with every
lane updating each cycle and refresh at the hot rate, at the SS corner.

The requirements count 2.0 mW for each tracker macro, 1.5 mW for the
refresh-state macro and 0.8 mW for the thermal macro. Sign-off counts each
memory at its abstract view's own power instead, and adds nothing to it. The
views charge 1.345 pJ at every edge of each clock pin, which at 1.1 GHz is
about 6.0 mW for a macro with a read and a write port (tracker and thermal)
and 3.1 mW for the single-port refresh-state macro. The drop figures are
therefore above what the requirements' counts would give, and they are
estimates, since the views are typical only. The view power holds only
while the memory clocks run every cycle, as they do in this design. A memory
clock must not be gated to lower the drop.

The drops of the two levels add on ``VDD_RM``, so the 2.4% is split:

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition share
     - Top share
     - Sum at peak
   * - ``VDD_RM``
     - 0.4% (2.5 mV at 0.63 V)
     - 2.0% (12.6 mV)
     - 2.4%
   * - ``VDD_AO``
     - None
     - 2.0%
     - 2.0%

The top's limit is one figure for all its nets, so ``VDD_AO`` is held to
2.0% too, although it has no partition share. That leaves 0.4% of margin at
peak on the rail with the fewest bumps, which is kept. A project script adds
the worst drop of each partition to the top's ``VDD_RM`` drop at that
partition's power pins and holds the sum to 2.4%. The IR maps of both
rails are delivered.

Sizes and margins
=================

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Edges
     - Limit
     - Spare
   * - Activation at the pins to its queue entry
     - 6
     - 7
     - 1
   * - Token request to grant
     - 7
     - 8
     - 1

The activation path has one register in the band, the partition's input
register and four lane stages. Nothing in it can be removed: the band
register is the port register, the partition input register splits the
boundary, and the macros need a registered address and give registered data.

Token loop stages
-----------------

The allocator sits at the middle of the strip. The token pins of a
partition are near its middle, and partitions stand at a pitch of about
148 um, so the pins of partitions 0 and 7, the farthest, are 3.5 pitches or
about 520 um from the allocator. A wire between two registers is
held to 300 um, which leaves most of the 909 ps period for clock to output,
setup, skew and repeaters at the slow corner. 520 um needs two segments, so
one wire stage in each direction, which gives the seven edges of the loop.
The middle partitions get the same stage, so the latency is uniform. The
top's first placement meets setup with this spacing (record *First placement
of rtm_top*), before its clock tree and routing.

The control and temperature buses from the west end follow the same rule: a
register stage per pair of partitions, so partition ``p`` is reached
through ``p/2`` stages (rounded down) beyond the first.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - Left inside after 27 ps setup uncertainty (ps)
   * - ``act_`` in
     - 400
     - 482
   * - ``dmd_`` in
     - 360
     - 522
   * - ``ref_ready`` in
     - 400
     - 482
   * - ``ref_`` out
     - 450
     - 432
   * - ``sens_`` in
     - 480
     - 402
   * - ``ring_`` in and out (4 ns)
     - 1,600
     - 2,373

The tightest path is ``ref_ready``: it goes from the pin through the pop to
the command register's valid bit and the ``ref_accept`` register, so the
command registers sit directly at their pins. The sensor inputs have the
next smallest share and are registered at the west end beside their pins.

Partition inputs are registered at the edge and partition outputs come from
registers, so each side of the boundary gets half the period.
The partition is constrained with 50% of the period outside its pins, on
inputs and outputs alike, and the top's side of each boundary path (band
register, clamp or wire to the pin) fits in the other half.

Partition outline
-----------------

The outline is set after trial synthesis, so that the placed partition, with
scan, clock tree, hold buffers and repair, comes to 63% counted over cells
and macros. The placed cell area is taken as 1.3 times the trial netlist's:

  core area = (1.3 x trial cell area + macro area) / 0.63

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Per partition
     - Area per partition (um2)
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 8
     - 2,247.2
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
     - 1
     - 702.2
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - 1
     - 234.1
   * - Total
     -
     -
     - 10
     - 3,183.5

The record *Trial synthesis of rtm_part* applies the rule. At the chosen
depth the trial netlist's standard cells take 5,065 um2, so the placed cells
are taken as 6,585 um2 and, with the macros, need 9,768 um2, which is
15,505 um2 of core at 63%. The first placement measured 1.18 times the trial
cell area before the clock tree, hold buffers and repair, and came to 58.9%
on that core, so the core was narrowed to 139.32 by 109.08 um (15,197 um2,
die 141.48 by 111.24 um). It placed at 59.9% (record *First placement of
rtm_part*), and the remaining growth is expected to bring the routed
partition near 64%. These are the figures of those runs. The routed
partition came to 62.3% up to release 1.2. With the port's seven-to-one order
and per-port visit pointer of release 1.3 its cells, taps and macros took
9,313 um2, 61.3% of that core, so the core was lowered by eleven rows to
139.32 by 106.11 um (14,783 um2, die 141.48 by 108.27 um), where the routed
partition came to 63.0%. Release 1.4's 64-entry hold list in the token
client and the port's kept grant brought its cells, taps and macros to 9,594
um2, 64.9% of that core, so the core was raised by ten rows to 139.32 by
108.81 um (15,159 um2, die 141.48 by 110.97 um), 63.1% in the floorplan
check. The outline at RTL freeze, one row taller, left global routing three
tracks short on M6 near the north edge.

``MITQ_DEPTH`` is chosen in the same step: it is the value in 6 to 32 that
brings the trial netlist nearest 39,000 cells per partition. Each step of
depth adds, in each of the four lanes, a 24-bit entry with its valid bit,
clock gate and compare, about 365 cells per partition in the trial runs. The estimate of
39,000 cells would need a depth of about 48, beyond the range, so the depth
is 32, where the trial netlist has 33,091 cells. The counts are estimates and
rest on synthesis alone.

The strip's length follows from eight partition widths, seven channels of
6.26 um (the partition pitch rounded up to the top's track grid), the halos
and the two ends of 6 um.

Top rows
--------

The top's rows lie only in the bands and ends and are sized so that the
routed top, with scan flops, buffers and clock tree, comes to 68% of them.
The estimated 25,000 top cells need about 5,500 um2 of rows, so each band
needs only about 10 to 12 rows (2.7 to 3.2 um) over the strip's length, and
the ends take the rest. In the record *First placement of rtm_top* synthesis
gave 31,876 cells of the top's own (4,906 um2), more than the estimate, and
bands of 12 rows (3.24 um) came to 66.8% after placement, but global routing
overflowed in the bands once the clock trees and hold buffers were in. Bands
of 14 rows (3.78 um) then filled to 71.4% when routed, with 18,292 repair and
hold buffers among the top's 51,025 cells. With the router's buffering
against crosstalk left out, which no limit asks for, and hold repaired before
routing only where it fails, the floorplan uses bands of 13 rows (3.51 um)
and ends of about 6 um, 9,726 um2 of rows in all, which the routed top fills
to 68.1% (record *Top closure: memory power, static drop, repair buffers and
rows*, section Where the buffers sat). The bands' horizontal tracks on M2, M4
and M6 are checked against the long top wires (temperature bus, token wires,
controls and status) before the heights are fixed. Taps in the bands are
placed by a script of the flow, because the stock step gives none to rows
under 14 um next to a macro.

Verification
============

Reference model
---------------

The reference model (``tb/rtm_model.sv``) is behavioural SystemVerilog that
the testbench instantiates beside the design, with no DPI. It is written from
*Mandovi-RTM Interface*. It keeps the four ways of each bank with the update
rule and round clears, the mitigation queues with reservation and duplicate
rules, the channel timers with scale, credits and pointers, and the thermal
map. It predicts each port's command sequence and the ring's register values.
The testbench compares every command at the pins with the model, in order per
port, and checks the token cap at the pins.

Top-level testbench
-------------------

The self-checking testbench ``rtm_tb`` drives ``rtm_top`` at its ports only.
Each run is chosen with ``+test=NAME`` and ``+seed=N``, and the last line of
a passing run is ``BENCH PASS``. The partitions are tested where they stand.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Shows
   * - ``workload``
     - Every lane activated every cycle, hot temperature on every channel,
       mixed hammer and random rows. One port in every partition, each local
       port number twice, is held with ``ref_ready`` low for 700 cycles
     - Every command matches the model. The run prints
       ``FIGURE activations_per_kcycle N`` for its measured window (32,000
       expected) only if all matched, and gives the activity for power.
       After the hold, each held port sends its next six commands periodic,
       no two targeted refreshes in a row, and a targeted one among its
       second to ninth commands
   * - ``reset_core``
     - Core reset alone in mid-traffic, activations in the first cycle after
       it ends
     - Ring registers kept, configuration reloaded, partitions back to live
       only after ``SRF_HOLD``, drops counted, commands match the model.
       After every reset of a run, each port whose lane has no demand that
       can postpone a visit sends its first eight periodic refreshes from
       channel 0 to 7 in order. The run summary counts these rounds on
       partition 0's lanes, and those after a reset that found the lane's
       last visit away from channel 7
   * - ``reset_ring``
     - Ring reset alone in mid-traffic, a frame in the first cycle after it
       ends. Then, after a reset, lane 0 activated in every cycle on bank 3
       of its channels in turn with ``REF_INTERVAL`` 1200, ``THRESHOLD`` 60
       and the reset token settings, so that its queue stays full. Lane 1
       is activated in every fourth cycle on four rows of bank 5, so that it
       crosses about every 200 cycles (216 targeted refreshes in the window at seed 1).
       Nine more lanes, at least one in every partition (lanes 4, 7, 9, 12,
       15, 19, 22, 26 and 29), are activated the same way in every 16th cycle
     - Ring registers back to defaults and sent to the partitions, tracking
       and refresh not interrupted. Every channel of every lane gets its
       periodic refreshes over a window of 24,000 cycles (80 expiries), less
       the 15 expiries that may wait at its end. Lane 0 refuses rows
       (``REFUSE_COUNT`` of partition 0 above zero), its targeted refreshes
       come in pairs around rows activated on it earlier, and its port
       never sends a periodic refresh after seven in a row that passed a
       ready targeted one unless it is urgent. Because every channel keeps
       one interval, the most visits seen on a channel of a partition bound
       every channel's expiries from below. With that bound, no port visits
       a channel while an earlier one in its round-robin order has an expiry
       waiting, and no port sends two targeted refreshes in a row while its
       periodic slot is full and an expiry waits. Every port of partition 0
       has visits checked. Lanes 0 and 1 and the nine others each have targeted
       refreshes checked, and each shows at least one targeted refresh sent
       after a periodic one while two or more expiries of the lane waited
   * - ``reset_min``
     - Each reset at its minimum length, alone and together, from a random
       start state. Then the core reset during a ``THRESHOLD`` write to
       partition 0, placed from the ``clk_ring`` edge that samples the
       write's byte 3 at ``ring_in``. It is first sampled low at each
       ``clk_core`` edge from 36 to 56 after it (21 points, one cycle
       apart). These span the core side's handshake from 4 edges before the
       request reaches its first synchronizer stage (edge 40 or 41) until
       the acknowledge falls (edge 55 or 56). It is also lowered after each
       ``clk_ring`` edge from 6 to 26 except 8 to 12, whose cycles the
       first points already take (16 points, one ring cycle apart), so every
       ring cycle from the write reaching station 0 (edge 8) to 16 cycles
       later has a point. Last, the ring reset after each ``clk_ring`` edge
       from 6 to 25 of the same write (20 points)
     - Same outcomes as the long resets. After each core reset the
       partition crosses a row at exactly the value last written, with no
       refresh after one activation fewer
   * - ``power_cycle``
     - Power-down in mid-traffic, then power-up. Then, after a reset, the
       rail lost in each state of the power-up from ``RESET_HOLD`` to
       ``SRF_WAIT``, in ``ISOLATE`` at each edge from one before to four
       after a drain's end, and with a core reset up to two cycles before or
       after the loss
     - No command lost or repeated, tokens back to zero, clamps and
       regulator handshake in order, configuration reloaded, traffic matches
       the model afterwards. After each loss the error bit is set,
       ``REFUSE_COUNT`` reads 0, ``DROP_COUNT`` is kept, no command reaches
       the pins from a partition in reset, and the next power-up matches
       the model, each port's first round from channel 0 included
   * - ``power_timeout``
     - Power-down with ``ref_ready`` held low past ``DRAIN_TIMEOUT``. Then,
       after a reset, the rail lost in ``LIVE`` and ``DRAIN`` with commands,
       grants and releases in flight, ring reads and a ``TOKEN_CAP`` write
       at the flush, ``SEQ_CMD`` writes in the lost-rail power-down, a
       second loss, a rail time-out after a loss and the loss in the cycle
       of the drain's time-out
     - Power-down cancelled, error bit set, traffic resumes. After each
       loss the same outcomes as in ``power_cycle``, the allocator serving
       partition 0 first again, and ``TOKENS_HELD`` 0
   * - ``tokens``
     - ``TOKEN_CAP`` at 1 with one partition asking, then more partitions
       asking than tokens free
     - One token per request, the cap at the pins, every partition served
   * - ``stalls``
     - Highest command rate with long random ``ref_ready`` stalls. Then,
       after a reset, a power-down whose command is held by a stall of
       ``S_max + D_tok`` cycles, with ``DRAIN_TIMEOUT`` and the partitions'
       configuration at their reset values
     - Every command seen once and in order. No window of ``REFRESH_TIME``
       cycles holds more accepted commands than ``TOKEN_CAP``. The stalled
       power-down completes without the error bit, and with
       ``DRAIN_TIMEOUT`` 4096 written the same stall cancels it
   * - ``queue``
     - Queue one short of full with its port stalled, two crossings on
       consecutive cycles, duplicates, pop and insert together
     - Reservation rules, refusal pulse and count, refused row offered again,
       neighbour rows of a targeted refresh including rows 0 and 131,071.
       With eight entries in every lane and one expiry on every channel,
       every port alternates the two kinds until seven periodic refreshes
       have gone, and sends its last periodic refresh after every targeted
       one
   * - ``bypass``
     - Same-bank pairs at distances 1 to 5 cycles, single-bank bursts, round
       clears against activations of the same bank. Then, after a reset,
       ``payback_g`` at shift 0
     - Every count and queue entry matches the model, no X. Then the
       outcomes of ``payback_g``
   * - ``thermal``
     - Sensor writes aligned with the scheduler's reads, codes over
       ``SENS_MAX``, scales 1, 2 and 4, a power cycle at a hot temperature
     - No X at any output, discards counted, refresh intervals right from
       the first reload after power-up
   * - ``ring``
     - Reads and writes of every station register, pass-through operations,
       cut frames, writes during a reload
     - Register values and access, frame format and latency, last write
       wins in the partition
   * - ``payback_a`` to ``payback_g`` (``make bench-payback``; of these,
       sign-off runs only ``payback_g`` at shift 0, as the second part of
       ``bypass``)
     - Ports that pay back postponed refreshes near the token rate.
       ``ref_ready`` high, no sensor readings (scale 4), demand 0 except on
       lane 0's channels. Credits are built with demand 15 on lane 0 (in
       ``payback_a`` and ``payback_b`` at ``TOKEN_CAP`` 255 with partition 0
       at ``REF_INTERVAL`` 512), then every visit of lane 0 pays back for a
       window of 136 intervals: ``REF_INTERVAL`` 1200 in ``payback_a``
       (need 0.880 against ``R`` = 0.893), 1440 in ``payback_b``, and 1200
       with lane 0 hammered on eight rows of bank 3 (``THRESHOLD`` 60) in
       ``payback_c``. ``payback_d`` and ``payback_e`` keep ``TOKEN_CAP`` at
       255 throughout and build the credits at the window's interval:
       ``REF_INTERVAL`` 960 with lane 0 paying back (need 1.10 against
       1.186), and 1000 with all four lanes of partition 0 paying back and
       lane 0 hammered (need 1.16), over 120 intervals. ``payback_f`` is
       ``payback_e`` at ``REF_INTERVAL`` 1200 with one lane of each other
       partition paying back as well (need 1.155), so that several
       partitions are behind at once. ``payback_g`` keeps the reset values
       (``T_v`` 512, ``CREDIT_LIMIT`` 8), pays back on ``payback_f``'s lanes
       (need 0.672 against 0.893) and holds ``ref_ready`` low on all 32
       ports for 3,872 cycles four times, 8,300 cycles apart, over a window
       of 100 intervals on all 256 channels. Each runs at four shifts of
       partition 0's timers against the others' (``+payback_shift``), which
       in ``payback_g`` moves the stalls against the timers
     - Every channel of the die gets at least one visit per expiry of the
       window once the waiting expiries have drained, and every command
       matches the model

Separate simulations and checks
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - Power-cycle simulation on the final netlists
     - With every partition output forced unknown while ``VDD_RM`` is off, no
       top output and no always-on register goes unknown. After power-up the
       workload again matches the model. After a rail lost while live, every
       flop is known again from the end of the flush
   * - Lost-rail simulation of the RTL in four states
     - Every loss of ``power_cycle`` and ``power_timeout``'s second parts is
       taken in the state that the step names, the flush reaches every slice
       and the allocator for 9 cycles, and every top register is known from
       the end of the flush (the stations' snapshots 16 ``clk_ring`` cycles
       later)
   * - Scan shift simulation
     - Every chain shifts end to end. Patterns that load 1 into the
       sequencer's registers leave ``reg_rm_on`` at 1 and ``iso_rm`` at 0
   * - Four-state reset simulation
     - No control output is unknown after reset
   * - Flat timing
     - Setup and hold across the hierarchy with each level's parasitics
   * - Floorplan and scan check
     - Utilization within 1 point of 63% (partition) and 68% (top), channel
       widths, keep-outs, pin sides, macro orientation, chains and routing
       layers, on each level's finished DEF
   * - Limit checks of the project
     - SLVT share, both latencies, and the ``VDD_RM`` drop summed across
       the levels
