=========================
Mandovi-RTM Design Review
=========================

The table lists every fault shown in the plan of the design, each with the
case that fails, its severity, the fix that followed or the reason for
leaving it, and the run or check that covers it. Findings R1 to R14 concern
the first plan, S1 to S5 the plan after their fixes, S6 to S8 faults
found in the design's own runs and derivations as it was built, and S9 a
fault of the design at RTL freeze, fixed after it. The review of that fix
follows the table, with its own findings S9.1 to S9.6. A bench run is named
as ``+test=NAME`` or by its name alone, and its result is in the bench's
sign-off report, not here. The project's own checks are named by their make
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
