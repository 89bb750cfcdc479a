=========================
Mandovi-RTM Design Review
=========================

The table lists every fault shown in the plan of the design, each with the
case that fails, its severity, the fix that followed or the reason for
leaving it, and the run or check that covers it. Findings R1 to R14 concern
the first plan, S1 to S5 the plan after their fixes, S6 to S8 faults
found in the design's own runs and derivations as it was built, S9 a
fault of the design at RTL freeze, fixed after it, R15 the change of
release 1.1, which replaces the band's command FIFOs by one-entry command
registers, R16 and R17 the faults of release 1.1 that release 1.2 fixes
with the lost-rail flush and a new reset value of ``DRAIN_TIMEOUT``, and R18
the fault of release 1.2 that release 1.3 fixes with a new order of a port's
commands and of the partition's visits, and R19 the fault of release 1.4 that
release 1.5 fixes with the allocator's order. The reviews of the S9 fix, of
the R15 change, of the R16 and R17 change, of the R18 change, of release
1.4's token grants and of the R19 change follow the table, with their own
findings S9.1 to S9.6, S10.1 to S10.13, S11.1 to S11.14, S12.1 to S12.11,
S13.1 to S13.7 and S14.1 to S14.6. A bench run
is named as ``+test=NAME`` or by its name alone, and its result is in the bench's
sign-off report, not here. The sign-off bench takes at most 12 runs, so
``lost_rail``, ``lost_rail_up``, ``drain_stall``, ``hammer_lane`` and
``payback_g`` run as the second parts of ``power_timeout``, ``power_cycle``,
``stalls``, ``reset_ring`` and ``bypass``, and each can also run alone; their steps are named ``lost_rail, step NAME`` in the run's notes. The project's own checks are named by their make
targets, and their results by run in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A token request held as a level for the 8 edges of the loop is granted
       up to eight times, so seven tokens sit unused and other partitions
       starve at a small cap.
     - Serious
     - One request pulse per token. The allocator counts pending requests per
       partition.
     - ``tokens`` (cap 1 with one partition, then with all) and an
       allocator assertion that a grant goes only to a partition with a
       request pending
   * - R2
     - The token hold started when the band took the command, so with
       ``ref_ready`` low for 1,000 cycles the token came back while the
       command still waited, and up to 64 refreshes beyond the cap could run.
     - Serious
     - The band returns ``ref_accept`` at the pin handshake and the hold
       starts there.
     - ``stalls``: no window of ``REFRESH_TIME`` cycles holds more taken
       commands than ``TOKEN_CAP``
   * - R3
     - Two-entry skid buffers lose commands: four registers lie between the
       band and the scheduler, so three commands reach a full buffer when
       ``ref_ready`` falls at one command a cycle.
     - Serious
     - Four-entry FIFO per port under credit flow, credits returned by
       ``ref_accept``.
     - ``stalls`` and the FIFO overflow assertion
   * - R4
     - Two rows crossing one cycle apart with one queue slot left both lose
       their counts, and the second is then dropped at a full queue with a
       count of 0.
     - Serious
     - The compute stage reserves a slot, counting the insert in flight, and
       lowers a count only with a reservation.
     - ``queue`` (one slot, two crossings) and a lane assertion that a
       reservation always finds a slot
   * - R5
     - Activations of one bank 3 cycles apart: the second reads at the edge
       of the first's write, and no register held the first's result.
     - Serious
     - ``wr_q`` holds the written word. ``rd_q`` forwards from ``upd_q``
       then ``wr_q``. The macro models return X on a same-edge read and
       write.
     - ``bypass`` (distances 1 to 5, single-bank bursts) and ``workload``
   * - R6
     - Power-down did not stop the schedulers: commands kept coming, sat in
       band buffers when the clamps engaged, and late releases reached a
       cleared allocator.
     - Serious
     - ``cfg_stop``, ``stat_idle``, empty FIFOs before isolation, a drain
       time-out with an error bit, counts held at zero while isolated.
     - ``power_cycle`` and ``power_timeout``
   * - R7
     - A 1 shifted through the sequencer's registers clamps every
       ``scan_out`` and toggles ``reg_rm_on`` during scan.
     - Serious
     - Gates after those registers hold ``iso_rm`` at 0 and ``reg_rm_on`` at
       1 under ``test_mode``. ``shift`` sets ``test_mode`` by case analysis.
     - The top's scan shift simulation (``make scan-shift-top``), which
       holds ``reg_rm_on`` and every clamp enable at 1 through all nine
       chains, and the partition's own shift simulation
   * - R8
     - After a power cycle or core reset the map came back cold, so a hot
       channel refreshed at a quarter of its rate until its sensors reported.
     - Serious
     - The sweep writes ``8'hFF``, the hottest code.
     - ``thermal`` (power cycle with lane 0 hot)
   * - R9
     - A plain clock trunk from the middle puts the port registers under the
       middle and end partitions about 100 ps apart, against 45 ps.
     - Serious
     - Balanced ``clk_core`` tree with equal delay to every partition and
       band tap.
     - Sign-off's clock and slack checks at the top, and flat timing of
       both levels at every mode and corner (``make flat-timing``)
   * - R10
     - Top rows over the whole strip are filled to about 17%, and a partition
       sized at 63% on its trial netlist lands at 74 to 82% after placement.
     - Serious
     - Partition outline for 63% after placement (1.3 times the trial area).
       Top rows only in bands and ends.
     - Floorplan check in CI
   * - R11
     - A ``temp_`` write and a scheduler read of one word at one edge return
       X, which reaches a channel timer and ``ref_valid``.
     - Serious
     - The written code is forwarded into the read data.
     - ``thermal`` (readings against reloads)
   * - R12
     - The kit's macro models are single-port and OR their writes.
     - Minor
     - The project's own models behind the wrappers.
     - Every simulation uses them
   * - R13
     - The cell ceilings (twice each estimate) would pass a design far above
       its planned size.
     - Minor
     - Left as it is: counts are estimates, and ``MITQ_DEPTH`` is set against
       the 39,000-cell estimate and recorded.
     - None
   * - R14
     - ``VDD_AO`` is held to the top's 2.0% although it has no partition
       share.
     - Minor
     - Left as it is: the limit is one figure per level, and the margin sits
       on the rail with the fewest bumps.
     - The targets check (``make check-targets``), which adds each
       partition's drop to the top's at its pins and draws both rails' maps
   * - S1
     - Clearing a count to 0 at a crossing lets an untracked row that had
       reached the old lowest count enter with a count of 1, so it can stay
       under the threshold for a second full threshold of activations.
     - Serious
     - The count is set to the lowest count of the other three ways.
     - ``workload`` and ``queue``, against the model
   * - S2
     - Row pointers and credits restart at 0 after a power cycle or core
       reset, so rows that the interrupted round had not reached could wait
       up to two rounds if the stack left self-refresh at once.
     - Serious
     - Live only after ``SRF_HOLD``, one full refresh round. The stack stays in
       self-refresh until live.
     - ``power_cycle`` and ``reset_core``
   * - S3
     - A targeted refresh carried the hammered row itself, so its neighbours
       were never refreshed.
     - Serious
     - Two commands, rows ``r-1`` and ``r+1``, each with its own token. One
       at the first and last row.
     - ``queue`` (rows 0 and 131,071) and ``workload``
   * - S4
     - With one grant per cycle die-wide, eight partitions asking together
       wait up to 7 more cycles, 14 edges against the limit of 8.
     - Serious
     - Each cycle grants one token to every partition asking while tokens
       last. Round robin only when fewer are free.
     - ``tokens`` (four far partitions in one cycle) and a top assertion of
       the 8-edge limit
   * - S5
     - A port stalled by ``ref_ready`` kept requesting tokens for the
       commands behind its first, so stalled ports could hold four tokens
       each, 128 in all, and take every token under the cap of 64.
     - Serious
     - At most one token-holding command not yet taken per port.
     - ``stalls``
   * - S6
     - Strict priority on a port starves one kind of refresh. With targeted
       refreshes first, a steady hammering load left channels' periodic
       visits waiting until their expiry counts overflowed. With waiting
       periodic refreshes first, the ``stalls`` run (``REF_INTERVAL`` 256)
       sent no targeted refresh at all on any port.
     - Serious
     - Urgent periodic refreshes first. While a channel of the port has an
       expiry waiting, targeted and periodic refreshes alternate, and
       otherwise targeted ones go first.
     - ``stalls`` (nothing owed at the end) and ``thermal`` (periodic rate
       under targeted load)
   * - S7
     - The partitions' scan outputs reached the top with no clamp, so a
       partition that is off could drive an unknown into the next
       partition's chain and the top's scan output.
     - Minor
     - Every partition's ``scan_out`` passes an always-on clamp before it
       feeds the next partition or the top's ``scan_out``. ``test_mode``
       holds the clamps open during shift.
     - The power-cycle bench on RTL and on the final netlists
       (``make power-cycle-netlist``) and the top's scan shift simulation
   * - S8
     - At a token cap of 64 and a refresh time of 200 cycles the die issues
       at most 0.30 commands per cycle, while periodic refresh at scale 4,
       the rate after every power-up, needs 0.5, so visits are lost until
       the sensors report.
     - Serious
     - ``TOKEN_CAP`` resets to 192, which gives 0.89 commands per cycle. The
       interface gives the rule that any other setting must keep.
     - ``power_cycle`` (scale 4 after power-up) and ``ring`` (reset values)
   * - S9
     - A regulator that never raises ``reg_rm_good`` after ``reg_rm_on``
       rises, or never lowers it after ``reg_rm_on`` falls or after a core
       reset, holds the sequencer in ``RAIL_UP``, ``RAIL_DOWN`` or
       ``BOOT_END`` for ever, with the stack in self-refresh and nothing in
       the status to show why.
     - Serious
     - Each of these waits ends after ``RAIL_TIMEOUT`` (station 10,
       address 5, 4096 units of 1024 cycles). The rail is then requested
       off, the partitions stay clamped and in reset, ``SEQ_STATUS`` bit 8
       is set, and the sequencer waits in ``RAIL_FAULT`` (state 15) for a
       ``SEQ_CMD`` write, which clears the bit. It then waits for the rail
       to be seen off, and a power-up write retries. The change is in the
       sequencer, the ring station (a register above the status word) and
       the top. The partition is unchanged.
     - ``rail_timeout``, run alone and as the last step of
       ``power_timeout``
   * - R15
     - Three of the four entries of each band FIFO, and the partition's four
       credits per port, never change an output. A port holds at most one
       command that the controller has not taken and asks for its next
       token only after ``ref_accept``, so every push finds the FIFO empty,
       even with ``ref_ready`` low for 1,000 cycles. The equivalence proofs
       of the surviving FIFO select and credit mutants of release 1.0 show
       it. That is 32 x 75 tail flops with their pointers and read
       multiplexers at the top, and 32 three-bit counters in the
       partitions, in a top of 31,240 synthesized cells against an estimate
       of 25,000.
     - Minor
     - One command register per port in the band, which is the port's
       output register. ``ref_ready`` still goes straight from the pin to
       its pop, the port's outstanding flag is the only flow control, and
       ``stat_idle`` no longer counts credits.
     - ``stalls`` (highest command rate, random ``ref_ready`` stalls, every
       command matched once with the model), a band assertion that a push
       never meets a held command, a proof that the band's pins are
       unchanged under the one-command rule, and the review below (S10.1 to
       S10.13)
   * - R16
     - A lost rail leaves always-on registers that no reset defines. Until
       the clamps engage, the slices and the allocator sample undefined
       partition outputs, and the partition reset that follows clears the
       band command registers but not what counted or arbitrated on those
       samples. In the lost-rail step of ``power_timeout`` on the release
       1.1 netlists (``make power-cycle-netlist``, third run), 63 always-on
       flops stay unknown after the flush: 60 bits of the slices' refusal
       counts and the allocator's 3-bit round-robin pointer, which only a
       core reset clears. After the next power-up the grants and
       ``ref_valid`` are unknown at the pins.
     - Serious
     - The sequencer drives a registered flush in ``PART_RESET`` of a
       power-down that a lost rail started. It travels east as a sixth bit
       of the control chain, beside the partition reset. While it is high
       each slice clears its refusal count and the refusals summed in its
       cycle, and the allocator clears its pointer to 0. ``REFUSE_COUNT``
       restarts from 0, and the error bit tells software so. The drop
       count and the partition are unchanged. The review below (S11.1 to
       S11.14) found faults at the edges of the change.
     - ``lost_rail`` and ``lost_rail_up``, a step for each state from
       ``RESET_HOLD`` to ``ISOLATE``, ``make power-lost-rail`` on the RTL in
       four states, and ``make power-cycle-netlist``, third
       run, on the netlists of the change, with no unknown at any top
       output or always-on flop after the flush and the model matched
       after the power-up
   * - R17
     - ``DRAIN_TIMEOUT`` resets to 4096, below the interface's own rule,
       ``CREDIT_LIMIT x T_v + REFRESH_TIME + 64``, which gives 4,360 at the
       reset values at scale 4. Straight after reset, with no register
       written, a command at the pins when the drain starts and
       ``ref_ready`` held low for a legal 3,872 cycles from then would let
       the drain end at about cycle 4,115, and the time-out cancels the
       power-down first with the error bit (S10.6).
     - Minor
     - ``DRAIN_TIMEOUT`` resets to 4,360 in the sequencer and in station
       10's defaults. S11.12 shows that the figure holds at scale 4 only.
     - ``+test=drain_stall``, the ``ref_ready`` stall at the interface's
       figure with every configuration value at its reset value, the
       power-down reaching ``OFF`` with no error bit
   * - R18
     - ``REF_INTERVAL`` 1200 and ``THRESHOLD`` 60 in every partition, no
       sensor readings (scale 4, ``T_v`` 300), ``TOKEN_CAP`` 192,
       ``REFRESH_TIME`` 200, ``ref_ready`` always high, and one activation a
       cycle on lane 0 only (channel ``n mod 8``, bank 3, one of eight rows).
       The need is at most 0.879 commands a cycle against a token rate of
       0.893, yet lane 0 sends a command only every 19 to 27 cycles, and
       while a channel of the port has an expiry waiting and the queue holds
       an entry, every second command is targeted. Periodic refresh then gets
       one command in 38 to 55 cycles against a need of one in 37.5.
       Channels 6 and 7 of lane 0 got no periodic refresh in 48,000 cycles,
       and in another run channel 7 fell 26 expiries behind, while every
       other lane got all 160 of each channel's.
     - Serious
     - A channel with two or more expiries waiting is flagged behind. While
       a channel of the port is behind, the port sends seven periodic
       refreshes for each targeted one, and it orders its commands as before
       otherwise. The partition takes the ports in turn for visits, and each
       port keeps its own pointer to the channel it visited last. The review
       below (S12.1 to S12.11) found that the change meets the failing case,
       but that the interface's new rule for a port's own rate leaves this
       very configuration outside its promise (S12.9).
     - ``hammer_lane``
   * - R19
     - ``TOKEN_CAP`` 255, ``REFRESH_TIME`` 200, ``REF_INTERVAL`` 1000 (``T_v``
       250) in every partition, scale 4, ``ref_ready`` always high, every
       channel of partition 0's four lanes with credits at ``CREDIT_LIMIT``
       and demand 0, so that each of its visits pays back, and lane 0 also
       hammered. The need is 1.16 commands a cycle against a token rate of
       1.186. Partition 0 needs 0.26 and got about 0.20: the allocator
       served the partitions in turn, each of its ports had one request out
       at a time, and about 8% of the tokens stood idle in the loop. Each of
       its channels got 103 to 107 visits for 120 expiries at four timer
       shifts, while every other channel kept up.
     - Serious
     - Each partition drives ``tok_behind`` while a port is behind and a
       request waits, and the allocator serves those partitions first, in
       turn among themselves. The review below (S14.1 to S14.6) found that
       the change meets the case, and that the stall spacing never counted
       the second command of a visit that pays back (S14.1), which a port
       that is behind now skips.
     - ``payback_e``, ``payback_f`` (``make bench-payback``)

Review of S9
------------

The change for S9 was read in full against *Mandovi-RTM Interface*, sections
Ring stations, Regulator handshake, Power sequence at the ports, Regulator
time-out and Where requests meet, against *Mandovi-RTM Specification*,
section Power sequencing, and against *Mandovi-RTM Integration Notes*,
sections Regulator handshake and Regulator time-out. The RTL read was the sequencer, both sides of the
ring station, the synchronizer and the top's station 10. In the testbench the
``rail_timeout`` step, its regulator model and the reference model's reset
values were read.

Two kinds of run were made on the RTL as it was changed for S9:

* The top's ``lock``, ``design`` and ``bench`` checks at ``8702959`` passed 2
  of 2, 14 of 14 and 16 of 16 items. ``power_timeout``, which ends with the
  ``rail_timeout`` step, is among them, and ``+test=rail_timeout`` alone also
  passed.
* A directed simulation of the sequencer alone drove ``reg_rm_good`` on
  ``clk_core`` edges, so that each edge named in the interface could be hit.
  It is not part of the testbench and is not kept in the project. It failed
  on a sequencer whose time-out compare used ``>`` in place of ``>=``, and
  passed on the committed one.

The directed simulation gave the results below, which agree with the
interface except where a finding is named.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Result
   * - ``RAIL_TIMEOUT`` 1, ``reg_rm_good`` never rises
     - ``reg_rm_on`` high for 1,025 cycles, then state 15 with bit 8 set
   * - ``RAIL_TIMEOUT`` 2, ``reg_rm_good`` at the end of the wait
     - Sampled at edge ``E + 2047`` it ends the wait, and sampled at
       ``E + 2048`` it comes too late and ``RAIL_FAULT`` follows
   * - ``RAIL_TIMEOUT`` 65,535
     - ``reg_rm_on`` high for 67,107,841 cycles. With 0, a count set to
       ``16'hFFFE`` stops at ``16'hFFFF``
   * - ``RAIL_TIMEOUT`` 0
     - No time-out in 70,000 cycles
   * - ``RAIL_TIMEOUT`` written during the wait
     - A value above the count does not fire. One at or below it gives
       ``RAIL_FAULT`` at the edge after the one that loads it
   * - A power-up write in the first cycle of ``RAIL_FAULT``
     - Taken. ``reg_rm_on`` rises again 4 cycles after it fell (S9.2)
   * - A ``SEQ_CMD`` write in the cycle of the time-out
     - Dropped, and bit 8 stays set, but bit 5 is cleared (S9.1)
   * - A core reset in ``RAIL_FAULT``
     - ``BOOT`` with bit 8 clear, then a time-out in ``BOOT_END`` with
       ``reg_rm_good`` high
   * - Every edge of these runs
     - The clamp enable never fell and the partition reset was never
       released while ``reg_rm_on`` was low. In ``RAIL_FAULT`` the clamp
       enable and ``cfg_stop`` were high, the partition reset asserted, and
       the live and reload outputs low

Reading found no fault in the following. ``reg_rm_on`` comes from a register
with only the static test-mode gate after it, so the time-out cannot make it
glitch. ``RAIL_TIMEOUT`` reaches the core through the station's existing
transfer with held data, and ``reg_rm_good`` still passes its two-flop
synchronizer, so the change adds no clock crossing. The count saturates, and
a value of 0 never fires. Station 10 maps its registers to addresses 1, 2, 3
and 5 with the status word at 4, and every other station keeps its map. The
reset value 4096 is the same in the sequencer, the station's defaults and the
reference model. The state code now uses all 16 values. The waits share their
counter with the self-refresh hold and the drain, but only one of these states
is active at a time, and a retry after a fault passes the whole configuration
replay and self-refresh hold again.

Not checked here: the netlists, the power-aware simulation through
``RAIL_FAULT``, the timing of the new compare, and the bench's coverage and
mutants on the change, which the record *RTL freeze*, section Changes after
freeze, gives (control-logic mutants 13 of 20 against a bar of 70%). The
directed simulation drives the sequencer's own ports, so the ring path of
``RAIL_TIMEOUT`` and of bit 8 is covered only by the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S9.1
     - A ``SEQ_CMD`` write in the cycle in which the time-out fires is
       dropped, but it still clears the error bit (bit 5). Bit 5 may be set
       then, for example after a lost rail whose ``reg_rm_good`` came back
       and stayed high until ``RAIL_DOWN`` timed out, and its record is gone
       although the write did nothing else. The interface calls
       the write discarded, and the bit's own row says that the next
       ``SEQ_CMD`` write clears it, so the two rules disagree in that cycle.
     - Minor
     - Open. The RTL stays as it is, and the interface should say that the
       dropped write clears bit 5.
     - The directed simulation only
   * - S9.2
     - After a time-out in ``RAIL_UP``, ``reg_rm_good`` never rose, so
       ``RAIL_DOWN`` ends in its first cycle. A power-up write taken in the
       first cycle of ``RAIL_FAULT`` raises ``reg_rm_on`` again 4 cycles
       after it fell. The regulator is given no shortest low time of
       ``reg_rm_on``, so one that is still ramping may take the low as a
       glitch or restart half way.
     - Minor
     - Open. The clamps and the partition reset stay on until
       ``reg_rm_good`` is seen high, so the partitions are not at risk. The
       regulator's obligations should give a shortest low time, or the
       sequencer should hold ``reg_rm_on`` low for one.
     - None in the testbench
   * - S9.3
     - ``SEQ_STATUS`` does not show which wait timed out, and bit 8 is
       described as the regulator not answering. ``BOOT_END`` also times out
       if the stations' acknowledges have not fallen, for example with
       ``clk_ring`` stopped, and reports it the same way. Bit 7 tells a time-out in
       ``RAIL_UP`` from the other two only while the regulator holds its
       level.
     - Minor
     - Open, in the documents only.
     - None
   * - S9.4
     - The reset value, 4096 units (3.81 ms), rests on the soft-start of a
       typical package regulator, because the specification gives no ramp
       or discharge time. Before the change, a core reset with the rail on
       waited as long as ``reg_rm_good`` took to fall and then powered up
       by itself. A rail that takes longer than 3.81 ms to go off now stops
       in ``RAIL_FAULT`` until you write ``SEQ_CMD``.
     - Minor
     - Open until the regulator's ramp and discharge times are known. The
       interface tells you to write a longer ``RAIL_TIMEOUT`` for a slower
       regulator.
     - None
   * - S9.5
     - ``BOOT``, ``INIT``, ``RELOAD`` and ``RELOAD_END`` still wait without
       limit, for the stations' acknowledges or for every ``stat_ready``. A
       partition whose sweep never ends, or a station that never
       acknowledges, holds the sequencer with the stack in self-refresh,
       which is the hazard that S9 removes for the regulator. ``SEQ_STATUS``
       shows the state in which it waits.
     - Minor
     - Open, outside the change for S9.
     - None
   * - S9.6
     - The ``rail_timeout`` step checks what the interface gives where it
       checks: 1,025 cycles of ``reg_rm_on`` at ``RAIL_TIMEOUT`` 1, then
       state 15 with bit 8, the rail request low, the live bit clear,
       activations dropped and counted, no token held, the held power-up
       dropped, clearing by a write of 1 or 2, a second time-out in
       ``RAIL_DOWN`` and the time-out in ``BOOT_END``. It leaves out every
       value but 1 (the reset value, larger values and 0), a
       ``RAIL_TIMEOUT`` write during a wait, ``reg_rm_good`` at the last
       edge in time and one edge later, a ``SEQ_CMD`` write in the cycle of
       the time-out, a core reset in ``RAIL_FAULT``, bits 5 and 8 set
       together, and the order of ``RAIL_DOWN``, ``OFF`` and ``RAIL_UP`` in
       a retry. The edge of the time-out is checked exactly only in
       ``RAIL_UP``, to within a few hundred cycles in ``RAIL_DOWN`` and to
       within 3,000 cycles in ``BOOT_END``. The clamp enable and the
       partition reset are not pins, and the step sees them only through
       dropped activations, a quiet ``ref_valid`` and no token held.
     - Minor
     - Open. The directed simulation covers these cases at the sequencer's
       ports, but it is not in the testbench, so neither the bench nor its
       mutants use it.
     - ``rail_timeout``, in part

Review of the one-entry command register (release 1.1)
------------------------------------------------------

The change for R15 was reviewed as a plan, because its RTL was being written
at the same time and was not read. The plan was read in its sections
Partition units and pipeline, Top units, and Clocks, resets and power
sequencing, against *Mandovi-RTM Interface*, sections Refresh commands at the
pins, Commands across the partition boundary, Tokens, Resets at the ports,
Power sequence at the ports, Where requests meet and Longest ``ref_ready``
low time, and against *Mandovi-RTM Specification*, sections Scheduler,
Command FIFOs under credit flow, Resets, Power sequencing and Modes. To see
how release 1.0 handled each case, its RTL of the band and the command FIFO,
the port controller, the token client, the partition's reset and input
registers, the top's logic beside each partition and the sequencer was read.
In the testbench the command-port checks and the steps of ``stalls``,
``tokens``, ``power_cycle``, ``power_timeout``, ``rail_timeout``,
``reset_core`` and ``reset_min`` were read, and so was the power-cycle bench.
No simulation or proof was run for this review.

Every case below rests on one spacing. A port asks for its next token in the
cycle in which ``ref_accept`` reaches its input register, and the grant
comes back over the 7 edges of the token loop, so the port's next command
reaches the band's command register at least 12 edges after the pop of the
one before. The register therefore meets a push only where the port has
lost track of it: after a partition reset that leaves it full, after scan
shift, or from a partition whose rail is failing.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S10.1
     - A push that meets a held command, and a push in the cycle of a pop.
       Neither occurs under the one-command rule, but the plan does not say
       what the register does if one did. If it loads its fields on every
       push, a push that meets a held command changes the fields while
       ``ref_valid`` is high. If it loads a push in the cycle of a pop,
       ``ref_ready`` reaches the enables of the 25 field flops from the
       pin. The release 1.0 FIFO took both, and a push behind a valid head
       went to the tail.
     - Minor
     - The register loads a push only while it is empty. A held command
       then stays unchanged at the pins, and ``ref_ready`` drives only the
       valid bit and the ``ref_accept`` register. A push that meets a held
       command, with or without a pop, is dropped, and the band assertion
       is written as ``push |-> !valid``, so that it flags both cases. The interface's row for a
       command reaching the band in the cycle of a pop should say this in
       place of "The FIFO would take both".
     - The band assertion named in R15, in every bench run, and the proof
       of the band's pins under the one-command rule
   * - S10.2
     - ``ref_ready`` high with no command in the register.
     - None
     - The pop is ``ref_ready`` and the valid bit together, and
       ``ref_accept`` is the registered pop, as in the release 1.0 FIFO.
       The gating is needed: a ``ref_accept`` made from ``ref_ready`` alone
       would reach the port while its command is still between its output
       register and the command register, clear the outstanding flag,
       start the token hold early, and let the next command meet this one.
     - ``stalls`` (random ``ref_ready``, high with no command in most
       cycles), with the band's push assertion and the port's assertion
       that ``ref_accept`` finds its command outstanding
   * - S10.3
     - The plan makes the command register "the port's output register"
       and also keeps a clamp and then a top register on every partition
       output, without saying whether these are two registers. If the
       register after the clamp were dropped, the command would reach the
       pins at edge 2, and the figures that rest on edge 3 would no longer
       hold: 13 cycles between commands on a port, 12 edges from a pop to
       the next push, the edge table of *Mandovi-RTM Interface*, section
       Commands across the partition boundary, and the ``REFRESH_TIME`` +
       15 cycles per token of section Refresh throughput.
     - Minor
     - Keep the band register after the clamp and put the command register
       behind it, where the FIFO's head was, so that every edge of the
       interface stands. The plan should say so.
     - The bench's check of at least 13 cycles between commands on a port,
       in every run, and ``tokens`` (commands taken exactly
       ``REFRESH_TIME`` + 15 cycles apart with one token)
   * - S10.4
     - A power-down whose drain starts while a port has ``ref_valid`` high
       and ``ref_ready`` low.
     - None
     - The command keeps its token until ``REFRESH_TIME`` cycles after its
       ``ref_accept``, so ``stat_idle`` stays low and the drain cannot end
       while the command is held. The clamps and the partition reset
       therefore find the register empty. It sits on ``VDD_AO`` behind the
       clamp and the band register, so the clamps do not touch it. The
       empty flag in the drained condition repeats what ``stat_idle``
       already says and stays, as the plan has it. The release 1.0 FIFO
       behaved the same.
     - ``power_cycle`` (``ref_ready`` low in 30% of cycles at the
       power-down, and port 9 held with a command at the pins for 1,000
       cycles from the ``SEQ_CMD`` write, half its ``DRAIN_TIMEOUT``). The
       held command is taken once, the port sends nothing new,
       ``reg_rm_on`` falls at least ``REFRESH_TIME`` + 48 cycles after the
       take, and ``OFF`` is reached with no error bit and no token held
   * - S10.5
     - ``ref_ready`` held low past ``DRAIN_TIMEOUT``.
     - None
     - The cancel lowers ``cfg_stop`` and returns to ``LIVE`` without a
       partition reset, so the register keeps the command unchanged and
       the port keeps its outstanding flag and asks for no token. When
       ``ref_ready`` rises the command is taken once, its hold starts, and
       the token is free again some ``REFRESH_TIME`` + 8 cycles later, so the
       allocator's count comes back to zero once traffic stops. The
       release 1.0 FIFO behaved the same.
     - ``power_timeout`` (cancel after ``DRAIN_TIMEOUT``, error bit set,
       the command still offered, traffic against the model).
       ``TOKENS_HELD`` comes back to 0 after the resume, and a second
       power-down reaches ``OFF`` with no error bit and no token held,
       followed by a power-up, before the lost-rail step
   * - S10.6
     - At the defaults a controller may hold ``ref_ready`` low for 3,872
       cycles (*Mandovi-RTM Interface*, section Longest ``ref_ready`` low
       time). If a command is at the pins when the drain starts and
       ``ref_ready`` stays low that long, the command is taken at about
       cycle 3,872 of the drain. Its hold ends ``REFRESH_TIME`` + 2 cycles
       after the partition sees ``ref_accept``, the idle status needs some
       10 cycles to reach the sequencer, and the drain then needs 32
       drained cycles, so it would end at about cycle 4,115.
       ``DRAIN_TIMEOUT``, 4096 after reset, cancels it first and sets the
       error bit although both sides kept their rules. A port whose grant
       was still on its way when ``cfg_stop`` rose adds up to ``D_tok``
       (224 cycles) before its command appears. Release 1.0 had the same
       limits.
     - Minor
     - Open. The interface should give the rule that ``DRAIN_TIMEOUT`` is
       at least ``CREDIT_LIMIT x T_v + REFRESH_TIME + 64`` cycles (4,360 at
       the defaults), and the reset value should meet it, for example
       8,192, alike in the sequencer, station 10's defaults and the
       reference model. The power-down then waits longer only when a
       controller stalls.
     - The longest-stall step at the end of ``power_timeout``, with
       ``REF_INTERVAL``, ``CREDIT_LIMIT``, ``REFRESH_TIME`` and
       ``TOKEN_CAP`` at their reset values. Port 5 has a command at the
       pins when ``SEQ_CMD`` 1 is written, and its ``ref_ready`` stays low
       for at least 3,872 cycles from the start of the drain. With
       ``DRAIN_TIMEOUT`` at its reset value the power-down is cancelled
       with the error bit, as the count above predicts. With 4,360, the
       least value of the rule, it reaches ``OFF`` with no error bit
   * - S10.7
     - ``reg_rm_good`` falls while live and port ``g`` holds a command with
       ``ref_ready`` low. The sequencer clamps, resets the partitions and
       goes to ``OFF``. The plan names no reset of the command register.
       If only the core reset clears it, the command stays at the pins
       with the partitions off. After the power-up the port, whose
       outstanding flag the partition reset cleared, sends its first
       command into a full register, so one of the two is lost, and the
       old command's ``ref_accept`` later clears the new command's flag
       and starts its hold early. The release 1.0 FIFO was reset by the
       core reset and the partition reset together, so the partition reset
       flushed it.
     - Serious
     - RTL, as in release 1.0: the register's valid bit and its
       ``ref_accept`` register are cleared while the core reset or the
       partition reset is asserted, and the pop is gated by the same
       reset, so that no ``ref_accept`` is made in the cycle of the flush.
       At the pins this is the interface's lost-rail row: the command is
       removed at the flush whether or not ``ref_ready`` is high, and no
       ``ref_accept`` returns. The plan and the specification should say
       so.
     - The lost-rail step of ``power_timeout``. Every port is held by
       ``ref_ready`` low until it shows a command, and ``ref_ready`` is
       raised at random on some ports in the 16 cycles after
       ``reg_rm_good`` falls. A held command may leave the pins only while
       the rail is lost, all within 4 cycles, and a flushed port offers
       nothing until the power-up. After it every port sends again, with a
       crossing on every lane, every command matched once with the model
       and no band assertion firing
   * - S10.8
     - On a lost rail the partition outputs are undefined until the clamps
       engage. The clamp enable follows ``reg_rm_good`` through its
       synchronizer, the sequencer's register, up to 3 control stages and
       the register beside the partition, so the band register after the
       clamp samples undefined outputs for 4 to 7 edges after
       ``reg_rm_good`` is first sampled low, and for as long as the rail
       was out of regulation before that. A spurious ``ref_valid`` then
       pushes into the command register. In release 1.0 it went behind a
       held head. With one entry and the fix of S10.1, a held command
       stays unchanged, but an empty register can take a command that no
       partition sent and offer it until the flush. The power-cycle bench
       forces the partition outputs unknown only in ``power_cycle``, whose
       rail goes off after the clamps, so this case was not simulated before
       the lost-rail run of ``make power-cycle-netlist``.
     - Minor
     - Open. The register needs nothing beyond S10.1 and S10.7. The
       lost-rail row of *Mandovi-RTM Interface*, section Where requests
       meet, and *Mandovi-RTM Integration Notes*, section Lost rail, say
       that the ``ref_`` pins may offer commands that no partition sent
       until the partition reset, and that the counts may take spurious
       pulses. The netlist run shows one more effect, which neither names.
       The spurious ``tok_req`` and ``tok_release`` pulses reach the
       allocator's request registers 3 edges before its ``off`` register
       is set, so its round-robin pointer, which only the core reset
       clears, takes an undefined value. Any value is a legal start, but in
       a four-state simulation the pointer stays unknown, and after the
       power-up so do the grants and every ``ref_valid``.
     - ``make power-cycle-netlist``, third run: the lost-rail step of
       ``power_timeout`` on the final netlists, flops from unknown. A
       port's ``ref_`` pins, the top's flops and ``scan_out`` may be
       unknown from the fall of ``reg_rm_good`` until the first edge that
       samples the port's partition reset low, for at most 32 cycles. Every
       flop known before must be known after it, and a command held at the
       fall must keep its fields until it is taken or flushed. On the
       release netlists the run fails. The windows closed after 16 cycles
       and all 32 held commands kept their fields (11 taken, 21 flushed),
       but 60 bits of the refusal counts and the allocator's 3-bit pointer
       stay unknown after the flush. A copy of the top netlist whose port 0
       command register loads at every edge fails the held-command check
   * - S10.9
     - A regulator time-out with the ports in any state.
     - None
     - The partition reset is asserted in ``BOOT_END``, ``RAIL_UP``,
       ``RAIL_DOWN`` and ``RAIL_FAULT``. ``RAIL_DOWN`` is reached after a
       drain, which leaves the register empty, or after a lost rail, whose
       ``PART_RESET`` has flushed it (S10.7). With that flush the register
       stays empty in every state of the time-out, and a core reset in
       ``RAIL_FAULT`` clears it as well. The release 1.0 FIFO was held in
       reset the same way.
     - ``rail_timeout`` (no ``ref_valid`` while the partitions are off, no
       token held), once S10.7 is in the RTL
   * - S10.10
     - A core reset in mid-transfer: ``rst_core_n`` falling while a command
       is held at the pins, while its ``ref_accept`` is in flight, or while
       a command is between the partition's output register and the band
       register, and rising with any of these before it.
     - None
     - The core reset clears the band registers, the command register and
       its ``ref_accept`` register at the same edge at which the clamp
       enable beside the partition is set and the partition reset is
       asserted. The partition's units follow 2 edges later. A held command
       is removed at edge ``E'+4`` (*Mandovi-RTM Interface*, section Resets
       at the ports). A command in the partition's output register meets a
       set clamp, and one in the band register is cleared. A ``ref_accept``
       in the band's register is cleared, and one already in the
       partition's input register is used before the port's own reset
       clears its state. After the release the partitions stay clamped
       and in reset until the power-up, so the register starts empty.
       Release 1.0 behaved the same.
     - ``reset_core`` (every port holding a command at the reset, every
       port sending again, then the core reset sweep) and ``reset_min``.
       In the sweep ``rst_core_n`` is first sampled low at each offset of
       0 to 15 cycles after the first targeted refresh of a crossing on
       lane 22 is taken with ``ref_ready`` high and the other ports idle.
       After each reset ``ref_valid`` is low from ``E'+4``, and the first
       periodic refreshes after the power-up and the next crossing's
       commands match the model
   * - S10.11
     - A ``ref_accept`` that reaches a partition after the partition's
       reset.
     - None
     - It needs a command in the band that outlives the port's state. A
       core reset clears both (S10.10). A partition reset alone comes only
       after a drain, which leaves the register empty, or after a lost
       rail, where the flush of S10.7 clears the register and its
       ``ref_accept`` register at the reset's first edge, 2 edges before
       the partition's units, and the reset lasts at least 8 cycles. A
       ``ref_accept`` made while the clamps are on after a lost rail
       reaches a partition that is isolated and then reset, and the
       allocator ignores its pulses while isolated. The port also takes
       ``ref_accept`` only while its command is outstanding, and asserts
       that it is.
     - The port's assertion, in every bench run, and the lost-rail step
       of ``power_timeout``
   * - S10.12
     - Scan shift with a command held. While ``test_mode`` is high the
       clamps are open and the test-mode gates hold ``iso_rm`` at 0 and
       ``reg_rm_on`` at 1. With ``scan_en`` high the command register, its
       ``ref_accept`` register and the port's outstanding flag are scan
       flops and take chain data, not the clamped command or
       ``ref_ready``, so the ``ref_`` pins toggle during shift. After shift
       they need not agree. A valid register with the flag clear offers a
       command that no port sent. A set flag with an empty register keeps
       the port from asking for a token again, so its eight channels are
       never refreshed and no drain ends. Release 1.0 had the same, and a
       shifted credit count of 0 also stopped a port. The documents do not
       say that a core reset must follow scan test.
     - Minor
     - Open, in the documents. The integration notes, section Scan, and
       the interface, section Resets at the ports, should say that the
       controllers ignore the ``ref_`` pins while ``test_mode`` is high,
       and that a core reset of at least its minimum length, with
       ``test_mode`` and ``scan_en`` low, must follow scan test before
       use.
     - The top's scan shift simulation (``make scan-shift-top``) for the
       chains, and ``reset_min`` (both resets at their minimum from the
       simulator's start state, then traffic against the model) for the
       recovery
   * - S10.13
     - The specification (sections Scheduler, Command FIFOs under credit
       flow, Resets, Power sequencing and Port budgets), the interface
       (sections Ports of rtm_part, Refresh commands at the pins, Commands
       across the partition boundary, Power sequence at the ports and
       Where requests meet) and the integration notes (sections Power-down
       and Lost rail) still describe the four-entry FIFO and the four
       credits per port, for example "If another command is waiting in the
       FIFO, it is offered in the next cycle". The testbench and the
       reference model are written from these documents.
     - Minor
     - Open, with the change. Those passages are rewritten for one command
       register per port without credits, and the outcomes of S10.1,
       S10.3, S10.7 and S10.8 are added to the rows that they touch.
     - None

Review of the lost-rail flush and the drain time-out (release 1.2)
------------------------------------------------------------------

The change for R16 and R17 was reviewed as *Mandovi-RTM Specification*,
sections Power sequencing and Lost rail, describes it, because its RTL was
being written at the same time and was not read. The sequencer gets a
registered flush output, high during the 9 cycles of ``PART_RESET`` in a
power-down that a lost rail started, from a flag set at the loss and cleared
once the power-down has passed the partition reset. The flush travels east
as a sixth bit of the control chain, through the same stages as the
partition reset. Each slice registers it and, while it is high, clears
``refusals_q`` and ``refuse_count_q``. The allocator registers it and, while
it is high, clears ``pointer_q`` to 0. ``DRAIN_TIMEOUT`` resets to 4,360 in
the sequencer and in station 10's defaults, and nothing else changes.

The RTL of release 1.1 at ``201c2ea`` was read for the sequencer, the slice,
the band, the command register, the allocator, the wire stages, both sides
of the ring station and the top, and the change was worked through it cycle
by cycle. The specification was also read in its sections Resets, Token
allocator, Command registers and Clamps, *Mandovi-RTM Interface* in its
sections Ring stations, Power sequence at the ports, Regulator time-out,
Where requests meet, Longest ``ref_ready`` low time and Drain time-out, and
*Mandovi-RTM Integration Notes* in their sections Power sequencing and Lost
rail, each as commit ``45cf897`` left it when it specified the change. No
simulation or proof was run for this review, and the partition's RTL was not
read.

Let ``F`` be the first ``clk_core`` edge that samples ``reg_rm_good`` low at
the pins in a state from ``RESET_HOLD`` to ``DRAIN``, and ``S`` the number of
control stages in front of slice ``p`` (``p / 2``, so 0 to 3). The allocator
takes its controls after two stages. With the change, a lost rail runs as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Event
   * - ``F + 2``
     - ``ISOLATE`` entered, clamp enable and error bit set, flag set
   * - ``F + 3 + S``
     - Clamps of slice ``p`` closed. This is the last edge at which its
       registers take an undefined partition output, so 4 to 7 edges from
       ``F`` as the interface gives
   * - ``F + 5 + S``
     - Last edge at which ``refusals_q`` of slice ``p`` takes an undefined
       sum
   * - ``F + 5``, ``F + 6``
     - The allocator's ``off`` register is set, and its pending, held and
       total counts are cleared. ``F + 6`` is the last edge at which the
       pointer can take an undefined value
   * - ``F + 11``
     - ``PART_RESET`` entered, partition reset asserted, flush high for 9
       cycles
   * - ``F + 13 + S`` to ``F + 21 + S``
     - Slice ``p`` clears its refusal count, and its command registers are
       cleared from the first of these edges
   * - ``F + 15`` to ``F + 23``
     - The allocator clears its pointer
   * - ``F + 20``, ``F + 21``
     - ``reg_rm_on`` falls, and ``OFF`` is entered with ``reg_rm_good``
       already low

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case or question
     - Severity
     - Finding and fix or reason
     - Covered by
   * - S11.1
     - The rail lost in ``INIT``, ``RELOAD``, ``RELOAD_END``,
       ``SRF_WAIT``, ``LIVE`` or ``DRAIN``, including the cycle in which
       the drain ends and the cycle in which it times out.
     - None
     - The flush reaches each slice 9 cycles after its clamps closed and 8
       edges after the last undefined sum entered its count, and the
       allocator 9 edges after the last undefined pointer update. From
       ``off`` onwards no partition requests a token, so the pointer cannot
       move again before ``INIT`` of the next power-up, when the partition
       outputs are reset values. The lost rail wins over the end of the
       drain and over its time-out, so both set the flag. A loss in
       ``RELOAD`` lowers the reload request, and the stations' handshake
       starts again in the next power-up's ``RELOAD``.
     - ``+test=lost_rail``, steps ``INIT``, ``RELOAD``, ``RELOAD_END``,
       ``SRF_WAIT``, ``LIVE`` and ``DRAIN``, the last also in the cycle of
       the drain's end and of its time-out, and
       ``make power-cycle-netlist``, third run
   * - S11.2
     - A commanded power-down whose drain ends at edge ``D`` (``ISOLATE``
       from ``D``), with ``reg_rm_good`` first sampled low at the pins at
       any edge from ``D - 1`` to ``D + 4``.
     - Serious
     - The sequencer sees the fall only after its synchronizer, in
       ``ISOLATE``, which is not a lost-rail state, so no error bit and no
       flag are set and no flush follows. The clamps of slice ``p`` close
       after edge ``D + 1 + S``, so the slices and the allocator sample the
       failing outputs as in R16. The refusal counts and the pointer stay
       unknown, an empty command register can offer a command that no
       partition sent until ``D + 11 + S``, and the power-down reaches
       ``OFF`` as if it were clean. Fix in the sequencer: in ``ISOLATE`` a
       low ``reg_rm_good`` after its synchronizer sets the error bit and the
       flag and leaves the state alone, so the flush follows in
       ``PART_RESET``. Adding ``ISOLATE`` to the states of the present
       lost-rail branch would not do, because that branch sets the next
       state to ``ISOLATE`` and would hold the sequencer there for as long
       as ``reg_rm_good`` stays low. The specification's range of lost-rail
       states and the interface's lost-rail row become ``RESET_HOLD`` to
       ``ISOLATE``.
     - ``lost_rail, step ISOLATE``, with the fall at each edge from
       ``D - 1`` to ``D + 4`` of a commanded power-down, error bit set and
       no unknown after the flush, and
       ``make power-cycle-netlist``, third run, with that step
   * - S11.3
     - The rail lost in ``RESET_HOLD`` or ``UNCLAMP``.
     - Minor
     - ``ISOLATE`` decodes the partition reset as released, so a loss in
       either state releases it for the 9 cycles of ``ISOLATE`` and asserts
       it again in ``PART_RESET``. In ``UNCLAMP`` the clamps are open, so
       at edge ``F + 3 + S`` the band register takes an undefined
       ``ref_valid`` in the edge at which the command register leaves
       reset, and from ``F + 4 + S`` to ``F + 13 + S`` the port offers a
       command that no partition sent, with ``ref_accept`` sent to an
       isolated partition if ``ref_ready`` is high. The port's pins were
       known and in reset when the rail fell, so the check of
       ``make power-cycle-netlist`` that a flop known before the window is
       known after it fails in this step. In ``RESET_HOLD`` the clamps were
       closed throughout, so only the reset pulse remains, and the flush
       clears counts that took no undefined value. Fix in the sequencer:
       ``ISOLATE`` keeps the partition reset as it was
       (``part_rst_n_q <= (state_next inside {INIT .. DRAIN}) ||
       (state_next == ISOLATE && part_rst_n_q)``), which leaves a
       commanded power-down and a loss from ``INIT`` to ``DRAIN``
       unchanged.
     - ``lost_rail, step RESET_HOLD`` and ``lost_rail, step UNCLAMP``,
       with ``ref_valid`` low at every edge, and
       ``make power-cycle-netlist``, third run
   * - S11.4
     - ``reg_rm_good`` falling one cycle or more after the partition
       outputs become undefined, in ``INIT`` with every partition ready or
       in ``DRAIN`` after 31 drained cycles, in a four-state simulation.
     - Minor
     - The sequencer's ``ready_q`` and ``drained_q`` take the undefined
       status 2 edges after the outputs fail, the same delay as the
       synchronizer, so with a regulator that lowers ``reg_rm_good`` with
       the rail the lost-rail branch wins in time. If ``reg_rm_good`` comes
       later, the next state in ``INIT`` (through ``all_ready``) or in
       ``DRAIN`` (through the quiet count at 31) rests on an unknown. On
       the netlists the state register then goes unknown, and since the
       lost-rail branch decodes the state it does not recover before a
       core reset. In silicon ``INIT`` may step to ``RELOAD`` for a cycle,
       which the loss then overrides, and the drain may end early, which
       S11.2's fix covers. No RTL change. The interface's regulator
       obligations should say that ``reg_rm_good`` falls no later than
       ``VDD_RM`` leaves regulation, and the power-cycle bench lowers it no
       later than it forces the partition outputs unknown.
     - ``make power-cycle-netlist``, third run, steps ``INIT`` (every
       partition ready) and ``DRAIN`` (31 drained cycles) with the fall at
       the edge of the forcing. Not added: the steps are not in the
       netlist run, and the bench's regulator lowers ``reg_rm_good`` at
       the edge of the forcing in every lost-rail step
   * - S11.5
     - A core reset whose first reset edge at the units falls in the cycle
       in which the loss is seen, or one or two cycles before or after it.
     - None
     - The reset distribution brings the sequencer, the control stages,
       the slices and the allocator into reset at one edge. Each slice's
       clamp enable resets to closed at that edge, so the clamps close no
       later than on the lost-rail path, and every register that took an
       undefined value is cleared while the reset lasts. The flag and the
       flush reset to 0, so a reset that ends the lost-rail sequence leaves
       no flush behind, and the sequencer starts again from ``BOOT``, which
       is not a lost-rail state. A reset in the cycle of the loss takes
       precedence, as the specification says. The ring-side snapshots are
       not cleared by it (S11.7).
     - ``lost_rail, step CORE_RESET``, with the reset reaching the units
       at each offset from 2 cycles before to 2 cycles after the loss is
       seen, and ``reset_core``
   * - S11.6
     - A token grant or release in flight at the loss.
     - None
     - A grant already in the allocator's grant register goes on through
       its wire stage and the slice to a partition that is off, and
       ``off`` clears the grant register from ``F + 6``. A release that
       reaches the allocator before ``off`` is counted, and later ones are
       ignored. The pending, held and total counts are held at 0 until
       ``INIT`` of the next power-up, and the partition reset clears every
       port's outstanding flag and hold, so no grant or release of the old
       power-up reaches the new one. The latency assertion takes
       ``open_slot``, which includes ``~off``, so a request met by ``off``
       does not fire it.
     - ``lost_rail, step LIVE``, with grants and releases in flight at the
       loss
   * - S11.7
     - A ring read of ``REFUSE_COUNT`` or ``TOKENS_HELD`` in the cycles of
       the flush, and any status snapshot taken between the loss and the
       flush.
     - Minor
     - The station's core side captures ``refusals_q`` until ``F + 13 + S``
       and the allocator's total until ``F + 6`` while they are undefined,
       and the ring copy keeps such a snapshot until the next one arrives,
       up to 16 ``clk_ring`` cycles (about 71 ``clk_core`` cycles) later.
       A core reset clears neither copy. So a read whose byte 2 passes the
       station up to 16 ``clk_ring`` cycles after the flush can return an
       undefined value at ``ring_out_data``, and the snapshot flops of
       stations 0 to 8 may still be unknown some 90 cycles after ``F``,
       past the 32-cycle window of the netlist run. The specification's
       section Lost rail, *Mandovi-RTM Interface*, sections Power sequence
       at the ports and Where requests meet, and *Mandovi-RTM Integration
       Notes*, section Lost rail, promise 0 and every register defined from
       the end of the flush, without this delay. Fix in the documents:
       these reads return 0 from 16 ``clk_ring`` cycles after the flush and
       may return any value before, and the netlist run checks the snapshot
       flops and the ring reads from then on. No RTL change.
     - ``lost_rail, step RING``, reading both registers in every cycle of
       the flush and after it. As added, the step reads both registers
       back to back around the flush and checks them from 16 ring cycles
       after it, but not in every cycle of the flush, and
       ``make power-cycle-netlist``, third run, with the later check
   * - S11.8
     - A ``TOKEN_CAP`` or ``SEQ_CMD`` write in a cycle of the flush, and a
       ``SEQ_CMD`` write anywhere in the lost-rail power-down.
     - None
     - ``TOKEN_CAP`` is kept and used from the next cycle, and the flush
       touches neither it nor the totals that ``off`` already holds at 0. A
       ``SEQ_CMD`` write is held until ``OFF``, so a write of 2 powers up
       straight after the loss and a write of 1 is dropped there. The
       write clears the error bit at once, as the bit's row says, even in
       ``ISOLATE`` before the flush. This is safe only while the flag is a
       register of its own. It must be set by the lost rail alone and not
       by the error set, which a drain time-out also raises, or the next
       commanded power-down would clear counts that it should keep, and a
       ``SEQ_CMD`` write must not clear it, or the write would stop the
       flush.
     - ``lost_rail, step SEQ_CMD``, with writes in ``ISOLATE`` and in
       each cycle of the flush, and a time-out of ``power_timeout``
       followed by a commanded power-down that keeps ``REFUSE_COUNT``. As
       added, one write of 1 in ``ISOLATE`` and one of 2 in the flush, not
       one in each cycle. With the fix of S11.2 a rail still low in
       ``ISOLATE`` sets the error bit again in each cycle there, so a write
       in ``ISOLATE`` does not clear it; the step expects the bit to stay
       set, which the lost rail's precedence gives
   * - S11.9
     - Scan shift with ``test_mode`` high.
     - None
     - The clamps stay open and ``reg_rm_on`` high after their gates. The
       flush drives only the clears of always-on counts, so it needs no
       test-mode gate. Its registers are scan flops like the rest of the
       control chain, and chain data in them can clear counts only in a
       capture cycle. The core reset that must follow scan test (S10.12)
       clears the flag and the flush with the rest.
     - The top's scan shift simulation (``make scan-shift-top``)
   * - S11.10
     - A second loss, and a rail time-out after a loss.
     - None
     - A fall in ``PART_RESET`` or later is not taken again, and the
       flag is clear from ``RAIL_DOWN``. A loss after the next power-up
       sets it anew. If ``reg_rm_good`` rises again after the loss,
       ``RAIL_DOWN`` times out into ``RAIL_FAULT``, bit 8 is set, bit 5
       stays set and no flush follows, and with ``RAIL_TIMEOUT`` 0 the
       sequencer waits in ``RAIL_DOWN`` with the rail request low.
     - ``lost_rail, step SECOND`` and ``lost_rail, step RAIL_TIMEOUT``
   * - S11.11
     - ``RESET_CYCLES`` and ``DRAIN_TIMEOUT`` at 0 and at 65,535.
     - None
     - The flush lasts its 9 cycles whatever these values are, because
       ``ISOLATE`` and ``PART_RESET`` count to a fixed 8. ``RESET_CYCLES`` 0
       gives a ``RESET_HOLD`` of one cycle, with the clamps closed, and
       65,535 a long one, and a loss in either is S11.3. ``DRAIN_TIMEOUT``
       0 cancels every power-down in its first ``DRAIN`` cycle, unless the
       rail is lost in that cycle, which wins and sets the flag. At 65,535
       the count saturates and the time-out still fires.
     - ``lost_rail, step RESET_HOLD`` at both ends of ``RESET_CYCLES``
       and ``lost_rail, step DRAIN`` at both ends of ``DRAIN_TIMEOUT``.
       Not added
   * - S11.12
     - The reset value against the interface's rule, at the reset values
       of the other registers.
     - Minor
     - The arithmetic holds at scale 4: ``T_v`` = 2048 >> 2 = 512,
       ``8 x 512 + 200 + 64 = 4,360``, with ``S_max`` = 3,872 and
       ``D_tok`` = 224. The interface takes ``T_v`` at the hottest scale in
       use, however, and on a cool die every channel runs at scale 1 once
       the sensors report. There a controller may hold ``ref_ready`` low
       for ``8 x 2048 - 224 = 16,160`` cycles, and the rule asks for
       16,648 cycles (8,456 at scale 2). Failing case: reset values, every
       sensor code below ``TEMP_WARM``, a command at port 5 when
       ``SEQ_CMD`` 1 is written and ``ref_ready`` low for 16,000 cycles.
       The power-down is cancelled with the error bit. Fix, in the
       interface, not the RTL: the stall limit takes ``T_v`` at scale 4,
       which every channel runs at after a power-up and which a channel
       can reach at its next visit after a hot reading, so 4,360 covers
       every legal stall. Otherwise the reset value must be 16,648. The
       specification's sentence should say "at scale 4".
     - ``drain_stall`` at scale 4. The interface now gives the stall
       limit at scale 4 whatever the temperature, so no step at scale 1 is
       needed
   * - S11.13
     - Where the old reset value still stands.
     - Minor
     - *Mandovi-RTM Interface* and the specification give 4,360, but
       *Mandovi-RTM Integration Notes* still give 4096 in the register
       table of their section Power sequencing and in their open items, and
       the README lists the old value as an open item. The reference model
       and the testbench's reset-value check still expect 4096, so ``ring``
       fails on the changed RTL until they follow, and the stall step of
       ``power_timeout`` still expects the reset value to cancel. Station
       10's defaults hold 4096 twice, and only the last field, address 1,
       changes, while ``RAIL_TIMEOUT`` stays 4096. Fix: these passages and
       the model follow the change.
     - ``ring`` (reset values), once the model follows
   * - S11.14
     - The cycle counts and the table of the specification's section Lost
       rail.
     - Minor
     - ``ISOLATE`` and ``PART_RESET`` each last 9 cycles (the count runs
       from 0 to 8 against a limit of 8), while the section and
       *Mandovi-RTM Interface*, sections Ring stations (the state table)
       and Power sequence at the ports, say 8. The section's "the
       partition reset for 8 cycles" can be read as a reset that ends,
       while it stays asserted until the next power-up. The table says that
       the sequencer's registers sample no partition output, but its
       drained, ready and token-quiet registers do, through the status
       stages. They take the clamps' zeros (quiet 1) by about ``F + 10``
       and are not used before the next ``INIT`` or ``DRAIN``, so the
       table, and the like table of *Mandovi-RTM Integration Notes*,
       section Lost rail, should name them with the registers behind the
       clamps. Fix in the documents only.
     - None

Review of the port's command order (release 1.3)
------------------------------------------------

The change for R18 was read in full: the RTL of the port controller, the
channel timers and the scheduler at ``ee878b9``, with the token client and
the allocator as they stand, and the plan, *Mandovi-RTM Specification*,
sections Scheduler and Token allocator, and *Mandovi-RTM Interface*,
sections Scheduling, Refresh commands at the pins, Commands across the
partition boundary, Tokens, Longest ``ref_ready`` low time, Drain time-out
and Refresh throughput, at ``c36b691``. The testbench and the run records were
not read, and no bench run, proof or synthesis was made for this review.

A cycle model of the timers, the visit selection, the four ports, the token
client and the allocator of all eight partitions was written for this review.
It is not part of the testbench and is not kept in the project. It takes the
edges of *Mandovi-RTM Interface*, sections Commands across the partition
boundary and Tokens, and the RTL's choice of command. The lane's tracker is
not modelled: queue entries arrive at random, 0.0125 a cycle (0.025
targeted commands), into a queue of 24 without deduplication. With the
release 1.2 order and the failing case of R18 the model gives lane 0
160, 160, 160, 160, 160, 80, 0 and 0 periodic commands on channels 0 to 7,
880 targeted commands, a mean spacing of 27.3 cycles and 0.863 grants a
cycle die-wide, which are the figures of the release 1.2 design in that
case, where the die gave 0.864 grants a cycle. Every figure below is from
this model, over 48,000 cycles after 4,000, with the configuration of R18
unless another is named. A stall is ``ref_ready`` low
on lane 0 from cycle 10,000 for ``CREDIT_LIMIT x 300 - 224`` cycles, the
longest that the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 30

   * - Case
     - Lane 0 expiries lost
     - Targeted commands
     - Most expiries waiting, channels 0 to 7
   * - Release 1.2 order
     - 384
     - 880
     - 1 1 1 1 1 15 15 15
   * - Order of the change
     - 0
     - 490
     - 1 1 1 1 1 2 2 2
   * - Change, stall at ``CREDIT_LIMIT`` 8 (2,176 cycles)
     - 0
     - 412
     - 7 7 8 8 8 9 12 14
   * - Change, stall at ``CREDIT_LIMIT`` 9 (2,476 cycles)
     - 313
     - 758
     - 8 8 9 9 9 15 15 15
   * - Change, stall at ``CREDIT_LIMIT`` 13 (3,676 cycles)
     - 351
     - 758
     - 12 12 14 15 15 15 15 15
   * - Change without the case at 15, stall at ``CREDIT_LIMIT`` 13
     - 14
     - 371
     - 12 12 13 13 13 15 15 15
   * - Change without the case at 15 and with a pointer per port, stall at
       ``CREDIT_LIMIT`` 13
     - 0
     - 350
     - 13 13 13 13 13 14 14 14
   * - Change, no queue entries, every visit of lane 0 with a pay-back
     - 385
     - 0
     - 1 1 1 1 1 15 15 15

The change was then revised at ``9b26ce2`` (RTL) and ``e839e7a``
(documents), and the revision was reviewed in the same way. Its RTL was read
in full: the port controller, the channel timers and the scheduler, with the
token client and the allocator as they stand. So were *Mandovi-RTM
Specification*, section Scheduler, and *Mandovi-RTM Interface*, sections
Scheduling, Refresh commands at the pins, Commands across the partition
boundary, Tokens, Longest ``ref_ready`` low time, Drain time-out and Refresh
throughput. The testbench, the run records and the bench run
``hammer_lane`` were not read, and no bench run, proof or synthesis was
made. The model above was brought to the revision and checked against its
RTL: a count of periodic commands sent while a targeted one waits, cleared
by a targeted command or by a periodic one sent with the targeted slot
empty, and the visit order of ports in turn with a pointer per port. Its
edges for the visit, the request, the grant, the accept and the release
match *Mandovi-RTM Interface*. It differs from the RTL in these ways: it has
no demand levels, so no visit is urgent or postponed, and a pay-back is
forced on every visit of a named lane instead; it has no deduplication in
the queue and no row 0 or 131,071. The figures below are from this model,
over 48,000 cycles after 4,000 with the configuration of R18 unless another
is named.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 30

   * - Case, revision
     - Lane 0 expiries lost
     - Targeted commands
     - Most expiries waiting, channels 0 to 7
   * - Failing case of R18
     - 0
     - 480
     - 1 1 1 2 2 2 2 2
   * - Failing case of R18, seven to one with the shared pointer
     - 0
     - 480
     - 1 1 1 1 1 2 2 2
   * - Stall at ``CREDIT_LIMIT`` 9 (2,476 cycles)
     - 0
     - 394
     - 9 9 9 9 10 10 10 10
   * - Stall at ``CREDIT_LIMIT`` 12 (3,376 cycles), from cycle 10,000 and
       from four starts up to 280 cycles later
     - 0
     - 361 (start 10,000)
     - 12 12 12 12 13 13 13 13 at most
   * - Stall at ``CREDIT_LIMIT`` 13 (3,676 cycles)
     - 0
     - 350
     - 13 13 13 13 14 14 14 14
   * - Stall at ``CREDIT_LIMIT`` 15 (4,276 cycles)
     - 4
     - 332
     - 15 on every channel
   * - Two stalls of 2,176 cycles, 14 cycles apart (``CREDIT_LIMIT`` 8)
     - 6
     - 334
     - 15 on every channel
   * - ``T_v`` 512, three stalls of 3,872 cycles, 14 cycles apart
       (``CREDIT_LIMIT`` 8), 24,000 cycles
     - 60
     - 297
     - 15 on every channel
   * - No queue entries, every visit of lane 0 with a pay-back
     - 315
     - 0
     - 15 on every channel
   * - ``T_v`` 512, every visit of lane 0 with a pay-back, lane 0 hammered
     - 0
     - 1,217
     - 1 1 1 1 1 1 2 2, one command every 17.7 cycles
   * - ``T_v`` 120, ``TOKEN_CAP`` 255, ``REFRESH_TIME`` 50, 0.0125 entries a
       cycle on every lane, 16,000 cycles
     - 0
     - 164
     - 2 on every channel, one command every 13.0 cycles
   * - ``T_v`` 110, ``TOKEN_CAP`` 255, ``REFRESH_TIME`` 50, lane 0
       hammered, 16,000 cycles
     - 1, and rising
     - 153
     - 15 on every channel, one command every 13.0 cycles

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case or question
     - Severity
     - Finding and fix or reason
     - Covered by
   * - S12.1
     - The failing case of R18 with ``CREDIT_LIMIT`` 9, and one stall of
       2,476 cycles on lane 0, within the interface's limit of
       ``9 x 300 - 224``.
     - Serious
     - The stall leaves channels 5 to 7 at 15. The port then alternates, so
       periodic refresh gets one command in about 57 cycles against a need
       of one in 37.5, and the port cannot get back under 15 while the
       queue stays full. The fall-back keeps the release 1.2 fault for as
       long as the hammering lasts: 313 expiries are lost after the stall,
       and channels 6 and 7 get 22 and 21 of their 160 commands. At
       ``CREDIT_LIMIT`` 8 the stall leaves channel 7 at 14, one expiry from
       the same state. A power-down cancelled by its time-out (4,360 cycles
       of ``cfg_stop`` at the reset value, 14 or 15 expiries at ``T_v``
       300) should lead to the same state, but was not modelled. The RTL's
       comment that a channel at 15 is losing expiries already is also not
       true, since the next expiry is lost only if no visit takes one.
       Fix in the port: drop the case at 15, and keep targeted refreshes
       from starving by a fixed share while a channel is behind, for
       example one targeted command after every seven periodic ones. In the
       model that loses nothing with the stall at ``CREDIT_LIMIT`` 13 (with
       the pointer of S12.3), and at ``T_v`` 64 lane 0 still sends 70
       targeted commands in 20,000 cycles.

       Fixed by the revision: the case at 15 is gone, and while a channel
       of the port is behind, the port sends one targeted command after
       every seven periodic ones. In the model the stall at
       ``CREDIT_LIMIT`` 9 now loses nothing, with 10 expiries waiting at
       most, and stalls at 12 and 13 lose nothing either. The cancelled
       power-down was not modelled.
     - No step. ``hammer_lane`` runs the case without the stall, which the
       first change met as well
   * - S12.2
     - The per-port rule of *Mandovi-RTM Interface*, section Refresh
       throughput. The failing case of R18 without the hammering, after a
       long high demand on the channels of lane 0, so that every visit of
       the port pays back a credit.
     - Serious
     - The die needs 0.853 + 0.027 = 0.880 commands a cycle against 0.893,
       and the port's need, 16 / 300, is under 1/13, so both rules hold.
       The port still sends only one command in 27.3 cycles, because every
       port asks in the same part of each interval and the allocator's
       round robin and the partition's request order give each of the 32
       ports about a 32nd of the token rate, ``TOKEN_CAP / (32 x
       (REFRESH_TIME + 15))`` (one command in 35.8 cycles here), and
       somewhat more at the end of each interval. Channels 6 and 7 get no
       periodic refresh and 385 expiries are lost, with the pay-backs
       lasting the whole window. With up to
       8 credits in each of 16 banks, a port can pay back for 128 visits,
       38,400 cycles at ``T_v`` 300. The 1/13 is the port's rate only when
       the grant comes at once. Also, at ``T_v`` 208 the need with pay-backs
       equals 1/13, so "under" does not hold there: at ``TOKEN_CAP`` 255 and
       ``REFRESH_TIME`` 100, with every visit of lane 0 paying back, the
       port's spacing is 13.9 cycles and channel 7 loses 110 expiries.
       Fix in the interface: a port's own need (``8 / T_v``, twice that
       while it pays back, plus its lane's targeted commands) must stay
       below both 1/13 and a 32nd of the token rate. No RTL change is
       needed for it.

       The revision adds the port's rule to the interface, with the need
       doubled while every visit pays back, so both cases now lie outside
       it (``8/7 x 16/300 = 0.061`` against ``R/32 = 0.028``, and
       ``8/7 x 16/208`` against 1/13). The design does not meet them: the
       model still loses 315 expiries in the first. The rule as written has
       faults of its own (S12.9).
     - No step
   * - S12.3
     - The visit pointer. How long the highest channel of a port can wait.
     - Serious
     - In the failing case of R18 with the change, channel 7 of lane 0
       waits up to 639 cycles (2 expiries). After a stall at the default
       ``CREDIT_LIMIT`` the port works off its lowest channels first, since
       the other ports move the pointer, and channel 7 goes 4,200 cycles
       without a visit and reaches 14 expiries against 7 for channel 0.
       Beyond the port's rate (``T_v`` 64), on lanes 0 and 1, the two
       listed, only channel 0 is visited, and channels 1 to 7 get no
       periodic refresh at all. Even
       with the case at 15 dropped, a stall at ``CREDIT_LIMIT`` 9 loses 1
       expiry and one at 13 loses 14, all on channels 5 to 7. With a
       pointer per port (each port's next visit goes to its first qualifying
       channel after the one it visited last), the port's channels wait
       alike (3,800 to 3,940 cycles after the stall at 13) and nothing is
       lost. The change of the pointer is therefore needed for no expiry to
       be lost after a legal stall. Fix in the scheduler, with the
       interface's two rules on the visit order rewritten for it.

       Fixed by the revision as proposed. In the RTL a qualifying channel
       waits at most seven visits of its port, and a port with a qualifying
       channel and an empty periodic slot waits at most three visits of
       other ports, since the port turn moves only on a visit. A port whose
       slot is full is passed over, which costs it nothing, because it could
       not take the visit. The interface's section Scheduling describes the
       new order. In the model, after the stall at 13, the port's channels
       wait 3,832 to 3,940 cycles and nothing is lost.
     - No step. ``hammer_lane`` does not tell the pointers apart: in the
       model its case loses nothing with the seven-to-one order and the
       shared pointer
   * - S12.4
     - A stall within the interface's limit with ``CREDIT_LIMIT`` 14 or 15.
     - Minor
     - Such a stall adds up to ``CREDIT_LIMIT`` + 1 expiries, 15 or 16, to a
       channel that can hold 15, whatever the port's order. With the case
       at 15 dropped and a pointer per port in the model, a stall of 4,276
       cycles at 15 loses 3 expiries. This was so before the change. Fix in
       the interface: ``CREDIT_LIMIT`` must be 13 or less, which in the
       model leaves every channel at 14 at most after the stall.

       The revision states in section Longest ``ref_ready`` low time that
       no expiry is lost with ``CREDIT_LIMIT`` at 12 or less, and that at
       13 to 15 a stall at the limit can fill a channel's 15. In the model
       a stall at 13 or 14 loses none and one at 15 loses 4, so the
       sentence should say that expiries can be lost at the top of the
       range. It is a statement, not a limit on ``CREDIT_LIMIT``, which is
       acceptable, but it holds only for one stall (S12.10).
     - No step
   * - S12.5
     - The targeted rate of the hammered lane in the failing case of R18.
     - Minor
     - The change takes lane 0 from 880 targeted commands to 490, against
       the 1,200 that the model's queue asks for, and the queue refuses 391
       rows instead of 183. While the port works off a stall it sends
       almost no targeted refresh, for about 3,000 cycles by count. The
       die-wide rule counts these commands but no rule of a port does, so
       neither release serves the lane's targeted need although the rule
       holds. Fix in the
       interface, with S12.2: the port's own need includes its lane's
       targeted commands.

       Not fixed as proposed. The revision gives lane 0 480 targeted
       commands in the case, with 394 rows refused, and the interface now
       says that targeted refreshes beyond what is left of a port's rate
       fill the queue and that crossings which find it full are refused and
       counted. The lane's targeted need is therefore a documented limit,
       but still not a rule that a configuration can be checked against.
     - ``hammer_lane`` runs the case
   * - S12.6
     - S6's purpose: ``REF_INTERVAL`` 256 at scale 4 (``T_v`` 64), a queue
       entry every 80 cycles on every lane. The threshold of 2 and the
       boundary at 15.
     - Minor
     - Once channels of a port are at 15, the port alternates and lane 0
       sends 279 targeted and 279 periodic commands in 20,000 cycles, so
       S6's purpose holds there. Before that, from the first expiry that
       leaves a channel behind until one reaches 15, about 15 x 64 = 960
       cycles here, the port sends no targeted refresh, and where the
       port's rate is just above its periodic need, targeted refreshes get
       only the small remainder. The 960 cycles are counted, not modelled.
       The state does not move back and forth at the boundary beyond the
       port's rate, because several channels stay
       at 15, and near the rate the change from 15 to 14 never brings the
       port back (S12.1). A threshold of 1 would give periodic refreshes
       the port whenever a channel is due, which is the failure of S6. A
       threshold of 2 keeps every channel at 2 or less in the failing case
       of R18. The share of S12.1 bounds the starvation in every case.

       Fixed by the revision's share, which starts at the threshold of 2,
       so no span without targeted refreshes remains while the port is
       behind. Urgent periodic refreshes still go ahead of the share
       (S12.11). ``T_v`` 64 was not modelled again.
     - No step for the start of the load. ``stalls`` (S6) was not read
       for this review
   * - S12.7
     - Statements that the change makes untrue or leaves untrue.
     - Minor
     - The specification, section Scheduler, says that periodic refreshes
       first keep a hammered lane refreshed whenever the token rate is
       above the need, and the interface, section Scheduling, that a port
       that has fallen behind catches up whenever its share covers its
       periodic need and that the load is beyond the port's rate once a
       channel holds 15. S12.1 and S12.2 show cases against each. Section
       Longest ``ref_ready`` low time says that the port works a stall's
       expiries off at one command per token loop, which the alternation at
       15 and the wait for the grant do not give, and that no visit is lost
       at the defaults, which at ``T_v`` 300 holds by one expiry in the
       model (S12.3). ``T_v`` 512 was not modelled. The plan's section
       Partition units and pipeline still gives targeted refreshes first
       with only the urgent exception, as it has since S6, and S6's row
       describes the order of release 1.2. The interface's section Refresh
       commands at the pins is not changed by ``c36b691``, and its
       13-cycle figure is the one the new sentence cites. Fix: these
       passages follow the fixes of S12.1 to S12.4.

       Partly done. The revision rewrites the specification's section
       Scheduler and the interface's sections Scheduling, Longest
       ``ref_ready`` low time and Refresh throughput. The plan's section
       Partition units and pipeline is unchanged. S6's row records the fix
       of its own time and stays. The new passages have faults of their own
       (S12.11).
     - None
   * - S12.8
     - The figures that must not change: the activation path of 6 edges,
       the token loop of 7, one command per port that holds a token and has
       not been taken, ``r-1`` before ``r+1``, and the drain time-out rule.
     - None
     - The change adds two flags decoded from the timers' existing counts
       and one more term in the command choice, which is made at the grant
       as before. No register is added to the activation path, the token
       loop, the request or the outstanding flag, ``target_low`` still goes
       first, and the drain and its time-out do not use the choice. The
       longer path from the counts through the choice to the command
       registers was not timed here.

       The revision holds them too. It adds a three-bit count in each port,
       a three-bit pointer per port and a two-bit port pointer, and drops
       the full flag. ``want``, the request, the outstanding flag, the token
       client and the allocator are unchanged, and so are the stall limit's
       formula and the drain rule. The visit choice is now a round robin
       within each port and one across the ports, in series in the cycle of
       ``select``, which feeds the timers' take, the bank pointers and the
       macro address. That path was not timed.
     - None
   * - S12.9
     - The interface's rule for a port's own rate, section Refresh
       throughput, worked for the failing case of R18 and for the defaults.
     - Serious
     - The interface bounds a port's rate from below only by ``R / 32``,
       when every port of the die keeps asking, and gives 1/13 as an upper
       bound. The lower bound holds: with every lane hammered, beyond the
       die's rule, every port in the model sends one command every 35.6 to
       35.7 cycles, against ``32 / R = 35.8``. In R18's configuration
       ``R / 32 = 0.0279`` and ``8/7 x 8/300 = 0.0305``, so R18's case, which keeps the die's rule and which
       release 1.3 is to meet, lies beyond the port's rule, and the section
       says that such a configuration loses expiries. The design does
       better than the rule: the revision meets the case, and in the model
       the port sends one command every 27.3 cycles (0.037), because the
       other ports do not keep asking. The rule is therefore narrower than
       the design and narrower than the die's rule that R18 holds the
       design to, and it cannot be checked from the configuration, since
       the rate it names depends on the other ports' load. The defaults
       fail it too once every visit of a port pays back (``8/7 x 16/512 =
       0.036`` against 0.028), which the section's closing figure leaves
       out, while the model loses nothing there (17.7 cycles a command).
       The sentence that a configuration beyond either rule loses expiries
       is untrue of both cases. Fix in the interface: give a lower bound on
       a port's rate that follows from the die's rule and the allocator
       (the other ports' need and the grant wait), check it in the model,
       and state the port's rule with it, so that R18's configuration and
       the defaults are inside. A wider share while behind is another way:
       with ``k`` periodic refreshes for each targeted one, the port's rule
       at ``R / 32`` needs ``(k+1)/k x 8/T_v < R/32``, which R18's margin
       meets from ``k`` = 22, at the cost of the hammered lane's targeted
       rate. Done: Refresh throughput now gives the port's rate as one
       command every ``13 + W`` cycles with ``R / 32`` as the floor that the
       configuration alone fixes, states that a port above 7/8 of the floor
       keeps the rule only while the others leave it a faster rate, and
       gives R18's case as inside by the rate that its port reaches in
       ``hammer_lane``. No lower bound that follows from the die's rule was
       found, and the rule still cannot be checked from the configuration
       alone. A wider share was not taken, because it cuts the hammered
       lane's targeted rate.
     - ``hammer_lane`` runs R18's case, which the design meets. No step for
       the rule
   * - S12.10
     - The failing case of R18 with two stalls on lane 0 of 2,176 cycles
       each, 14 cycles apart, each within the limit at the default
       ``CREDIT_LIMIT`` 8 (``8 x 300 - 224``). The same at the defaults
       (``T_v`` 512, inside both rules of Refresh throughput) with three
       stalls of 3,872 cycles.
     - Minor
     - Lane 0 loses 6 expiries in the model in the first case and 60 in the
       second, and every channel reaches 15. Section Longest ``ref_ready``
       low time limits each stall but not the time between stalls, so its statement that no expiry is lost with
       ``CREDIT_LIMIT`` at 12 or less, and Refresh throughput's claim that
       a configuration within both rules loses none however hard its lanes
       are hammered, do not hold for a controller that keeps to the limit.
       Any stall that starts before the port has worked off the previous
       one adds to it. Fix in the interface: bound the low time over a
       window as well, for example that after a stall ``ref_ready`` stays
       high long enough for the port to work off its backlog, derived from
       the port's margin over its need, and state that the two statements
       rest on it. Done: the stall limit now asks for ``ref_ready`` high
       between two stalls long enough to drain ``8 x (CREDIT_LIMIT + 1)``
       visits at the port's surplus over its need at the floor rate, about
       8,200 cycles at the defaults, and Refresh throughput's claim names
       the stall limit.
     - No step
   * - S12.11
     - Statements that the revision makes untrue or gives twice.
     - Minor
     - The interface's section Scheduling says that a port that has fallen
       behind catches up whenever its rate covers its periodic need,
       however full its lane's queue is. With a full queue the port gives
       periodic refresh seven eighths of its rate, so it needs 8/7 of its
       need, as Refresh throughput says. With ``T_v`` 110, ``TOKEN_CAP`` 255
       and ``REFRESH_TIME`` 50 (token rate 3.92 against 2.34 needed), lane
       0 hammered sends one command every 13 cycles, above its need of one
       in 13.75, yet every channel reaches 15 and expiries are lost. The
       specification's section Scheduler says that the share lets a port
       catch up under any targeted load that its lane can queue, with no
       condition on the port's rate, and S12.2's case loses expiries with no
       targeted load at all. Scheduling also says that the
       lane gets an eighth of the port's commands when the load is beyond
       its rate, so that neither kind starves. An urgent periodic refresh
       still goes first whatever the count (``periodic_urgent`` in
       ``use_target``). With demand at or above ``DEMAND_LEVEL`` on every
       channel of a hammered lane beyond its rate (``T_v`` 64), once each
       bank's credit is at ``CREDIT_LIMIT`` every visit is urgent. With the
       partition's other lanes quiet, the slot is filled again 4 cycles
       after each send while grants are at least 13 apart, and the lane
       gets no targeted refresh. This is worked from the RTL and not
       modelled, and release 1.2 did the same. The
       port's condition and the eighth are stated in both Scheduling and
       Refresh throughput. Fix: state the port's rule once, in Refresh
       throughput, with the urgent exception, and let Scheduling and the
       specification refer to it. Done as proposed.
     - No step

Review of the token grants for ports that fall behind (release 1.4)
-------------------------------------------------------------------

Near the token rate, a port that pays back postponed refreshes, or whose
lane is hammered, needs more commands than the others. Release 1.3 gave it no
more: the port asked for its next token only after its last accept, the
partition served its ports in request order, and a partition held at most 32
tokens. Grants and releases fall into bursts there, and the port lost
expiries while the die kept its rule. Release 1.4 lets a port ask while its
last command is on its way and keep a grant that comes before the accept,
gives a partition's grants first to a port with a channel two or more
expiries behind, and lets a partition hold 64 tokens.

The plan as changed, *Mandovi-RTM Specification*, section Scheduler, and
*Mandovi-RTM Interface*, sections Refresh commands at the pins, Commands
across the partition boundary, Tokens, Longest ``ref_ready`` low time, Drain
time-out and Refresh throughput, at ``c12125a``, was reviewed against the
requirements. The RTL and the testbench were not read. A cycle model of the
plan was written for the review and is not kept in the project. It has the
channel timers, visits at most one every three cycles per partition, credits
and pay-backs, the port's order, the early request and kept grant, the
client's order and 64-token limit, the 7-edge loop, the allocator, the hold
and ``ref_ready`` stalls. It assumes one edge from a visit to the slot, has
no row pointers, round clears or temperature, and feeds targeted entries at
a fixed rate. It did not reproduce the loss of case B before the change, so
its passes are weaker evidence than its failures. With the old behaviour it
loses 216 expiries in case A, and with the change none in A, B or C, with at
most two expiries waiting.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S13.1
     - The claim that a configuration keeping ``R`` above the need loses no
       expiry ignores the scheduler's visit rate, one visit every three
       cycles per partition. With ``TOKEN_CAP`` 255, ``REFRESH_TIME`` 40 and
       ``REF_INTERVAL`` 360 (``T_v`` 90), ``R`` is 4.64 against a need of
       2.84, but each partition needs 0.356 visits a cycle against 0.333;
       the model loses 3,504 expiries in 40,000 cycles
     - Serious
     - Done: the claim now also asks for ``T_v`` of 240 cycles or more at the
       hottest scale in use, which the port's own rate of one command every
       8 cycles and the visit's start also need for a port that pays back
       on every visit with its lane hammered. At the default
       ``REFRESH_TIME`` the rule on ``R`` already gives it for any
       ``TOKEN_CAP`` up to 229
     - Model only
   * - S13.2
     - The stall spacing gave a port that is the only one behind in its
       partition ``R / 8`` and about 900 cycles between stalls at the
       limit. With one request in flight the port waits the loop and its
       partition's turn: at the defaults, with the other partitions' lanes
       hammered (need 0.881), the model's port sends 0.057 to 0.068 a cycle
       and four stalls at the limit 900 cycles apart lose 10 expiries
     - Serious
     - Done: only the worst case is given, ``R / 32`` and about 8,200
       cycles, which held in every model run
     - Model only
   * - S13.3
     - A port that keeps up loses every grant that comes while a port of its
       partition that is behind has a request waiting, even with tokens
       free. With port 0 of partition 0 stalled and port 1 hammered, port
       1's wait for its grant rose from 7 to 123 cycles
     - Moderate
     - Done: Tokens states that the limit of 7 edges holds for the
       partition's ``tok_req`` and ``tok_grant``, and that a port that keeps
       up can wait longer for its own grant while another port of its
       partition is behind, up to about one visit interval. The
       requirement's token request to grant is the partition's loop, which
       is unchanged
     - ``check-targets`` latency (partition's loop)
   * - S13.4
     - The partition's 64 tokens cap its commands at ``64 / (REFRESH_TIME +
       15)`` per cycle, targeted ones included. With ``TOKEN_CAP`` 255,
       ``REF_INTERVAL`` 1600 and all four lanes of partition 0 paying back
       and hammered, the die needs 1.02 against 1.186 but partition 0 0.46
       against 0.298; 3,136 crossings are refused, no expiry is lost
     - Moderate
     - Done: Refresh throughput gives the partition's limit and says that
       targeted refreshes beyond it wait in their queues
     - Model only
   * - S13.5
     - Sentences that still stated the old behaviour: 12 edges from a pop
       to the command register (specification, Command registers), grants
       in request order (interface, Where requests meet), a port-rate rule
       that Refresh throughput no longer has (Scheduling), a port that may
       request only at ``A+1``, and a port after scan that never asks again
     - Moderate
     - Done: each sentence rewritten
     - None
   * - S13.6
     - ``D_tok`` was given only for ``TOKEN_CAP`` of 96 or more, so caps of
       64 to 95, which the plan covered before, had no stall limit
     - Minor
     - Done: ``D_tok = ceil(32 / (TOKEN_CAP - 64)) x (REFRESH_TIME + 8) +
       16`` for 65 to 95, which is ``REFRESH_TIME`` + 24 from 96 on; a cap
       of 64 or less bounds no stall
     - None
   * - S13.7
     - No verification step covered the change, and one command every 8
       cycles holds only when the next command already waits
     - Minor
     - Done: the specification's Verification names the pay-back runs and
       the checks of the new order and spacing. Refresh throughput counts
       a visit's start in a pay-back visit's time
     - ``payback_a``, ``payback_b``, ``payback_c``

Review of the allocator's order for partitions that are behind (R19, release 1.5)
---------------------------------------------------------------------------------

The plan as changed, *Mandovi-RTM Interface*, sections Tokens, the partition's
pin table, Longest ``ref_ready`` low time, Drain time-out and Refresh
throughput, and *Mandovi-RTM Specification*, the token client and Token
allocator, at ``461fca3``, was reviewed against the requirements. The RTL
and the testbench were not read. The review extended the cycle model of the
previous review, which is not kept in the project, with ``tok_behind`` (seen
at the allocator one cycle after its request and about 7 cycles after its
grant), the new order and pointer, timer shifts between partitions and
starting credits. It has no visit pipeline latency, row pointers, round
clears, temperature or tracker, and feeds queue entries at a fixed rate. It
reproduces ``payback_e``: 15 to 18 expiries lost on each channel of
partition 0 with the old order (13 to 17 in the bench), none with the new.

Found sound in the model, with no expiry lost: 26 runs of several
partitions behind at once with unequal needs at ``TOKEN_CAP`` 255 and
``REFRESH_TIME`` 200, at four timer shifts and one staggered set (partition
0's four lanes with lane 0 of every other partition at ``REF_INTERVAL`` 1168
to 1200, need up to 1.178; two partitions with two paying lanes each at
``T_v`` 244 and 250; four, two and one paying lanes in partitions 0 to 2;
the same at the defaults); all 32 ports paying back at ``REF_INTERVAL``
1740, and at ``REFRESH_TIME`` 100 with ``T_v`` 240. A test of the allocator
alone gave at most 6 cycles refused with a free token for a partition with
``tok_behind`` high and 7 while none is high, 8 with the one cycle by which
``tok_behind`` trails ``tok_req``. The longest request to grant in the stall
runs was 166 cycles against ``D_tok`` of 224. The drain time-out rule is
unchanged, since no request follows ``cfg_stop``. Not looked at: stalls
with pay-backs at ``TOKEN_CAP`` 65 to 95, mixed scales, timer shifts within
a partition, and ``tok_behind`` through reset and isolation.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S14.1
     - The stall spacing counts one command a visit, but a visit that pays
       back needs two. Defaults (``TOKEN_CAP`` 192, ``REFRESH_TIME`` 200,
       ``T_v`` 512, ``CREDIT_LIMIT`` 8), all four lanes of partition 0 and
       lane 0 of partitions 1 to 7 paying back (need 0.672 against 0.893),
       and four stalls of 3,872 cycles on all 32 ports, 8,200 cycles apart.
       After each stall every partition is behind, a port of partition 0
       gets about ``R / 32``, seven eighths of which is 0.0122 pay-back
       visits a cycle against 0.0156 needed. The model lost 501 expiries
       (455 with four credits a bank, 8 with two); with the old order 537.
       With stalls 12,000 or more apart, or without stalls, none
     - Serious
     - Done as the review proposed: a visit of a port that is behind pays
       nothing back and keeps its credit (*Mandovi-RTM Specification*,
       section Scheduler), so a port that is behind needs one command a
       visit. Longest ``ref_ready`` low time gives the spacing ``N = (8 x
       (CREDIT_LIMIT + 1) + 1) / (7/8 x R / 32 - 8 / T_v)``, about 8,300
       cycles at the defaults: stalls at the limit spaced at least ``N``
       cycles apart lose no expiry, whether or not visits pay back. The
       figure needs ``R`` above ``8/7 x 256 / T_v``, which the section
       states as a condition on a configuration that stalls. The change
       was not reviewed again
     - ``payback_g`` (``make bench-payback`` at four shifts; at shift 0
       also the second part of ``bypass``)
   * - S14.2
     - The row on more partitions asking than tokens free limited every
       partition's wait to 8 cycles with a free token, and S13.3 rested on
       it. Under the new order a partition that is not behind can be
       refused while tokens are free: in the model with four, two and one
       paying lanes in partitions 0 to 2 at ``TOKEN_CAP`` 255, partitions 3
       to 7 were refused up to 44 cycles in a row with a token free at the
       start of each (19 in ``payback_e``'s case, 7 with the old order)
     - Moderate
     - Done in the text: the row states which wait is bounded, and that the
       requirement's 8 cycles from request to grant is met by the token
       loop for a request that finds a token free for its partition after
       the partitions that are behind. The review's alternative, ageing a
       refused partition into the first group, was not taken. The RTL
       asserts the order (``a_behind_first``)
     - ``a_behind_first``, ``a_token_latency``
   * - S14.3
     - While other partitions recover, a partition that keeps up gets only
       the tokens that they leave. Defaults, every port but those of
       partition 5 stalled for 3,872 cycles and lane 1 of partition 5
       hammered: 46 crossings refused against 8 with the old order, the
       longest wait from queue to command 3,519 cycles against 1,638, and
       no expiry lost
     - Minor
     - Done: Refresh throughput says so
     - Model only
   * - S14.4
     - The specification counted 896 clamps of the north and south
       partition pins, the outputs before ``tok_behind``
     - Minor
     - Done: 904
     - None
   * - S14.5
     - "Until one of its own ports falls behind" does not end a partition's
       wait: ``tok_behind`` needs a waiting request of a port that is
       behind, and a stalled port that is behind keeps a grant and has no
       request
     - Minor
     - Done: ``tok_behind`` now rises while any port of the partition is
       behind and any of its requests waits, so the row's "until one of its
       own ports is behind" holds. The first definition, a waiting request
       of a port that is behind, also failed the workload's check that a
       port released from a hold gets some grants sooner than the token
       loop: with every partition behind, a grant for another port's older
       request no longer reached the partition while the released port
       waited
     - ``workload`` (port 12: gaps of 9 to 12 cycles with the first
       definition)
   * - S14.6
     - Refresh throughput gave 8/7 of ``16 / T_v`` as one command in 10.5
       cycles at ``T_v`` 240; it is one in 13.1 (older text)
     - Minor
     - Done: 13.1
     - None
