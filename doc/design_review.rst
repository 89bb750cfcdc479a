=========================
Mandovi-RTM Design Review
=========================

The table lists every fault shown in the plan of the design, each with the
case that fails, its severity, the fix that followed or the reason for
leaving it, and the run or check that covers it. Findings R1 to R14 concern
the first plan, S1 to S5 the plan after their fixes, S6 to S8 faults
found in the design's own runs and derivations as it was built, and S9 a
fault of the design at RTL freeze, fixed after it. A bench run is named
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
