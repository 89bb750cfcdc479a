=========================
Mandovi-RTM Design Review
=========================

The table lists every fault shown in the plan of the design, each with the
case that fails, its severity, the fix that followed or the reason for
leaving it, and the run or check that covers it. Findings R1 to R14 concern
the first plan, S1 to S5 the plan after their fixes, S6 to S8 faults
found in the design's own runs and derivations as it was built, S9 a
fault of the design at RTL freeze, fixed after it, and R15 the change of
release 1.1, which replaces the band's command FIFOs by one-entry command
registers. The reviews of the S9 fix and of the R15 change follow the table,
with their own findings S9.1 to S9.6 and S10.1 to S10.13. A bench run is named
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
