Stronger testbench runs against the surviving mutants
=====================================================

Sign-off draws 30 mutants over all modules and 20 in control logic at each level and wants 85% and 70% of them
caught. The testbench was strengthened in two rounds, each step derived from the specification and checked
against the reference model. Mutants that no test can reach were then answered with equivalence proofs
(``make mutant-proofs``). The design and the draws are unchanged.

Results
-------

Each run was ``signoff run signoff/NAME.toml --only lock,design,bench,mutants`` in a folder of its own, the
first round's and the last runs with ``coverage`` too. The second round's runs are ``part_mut``, ``top_mut``,
``part_mut2``, ``top_mut2``, ``part_mut3`` and ``top_mut3`` in ``build/work_tests/``, in that order.

===========  ==============  ===============  =================  ================  ==================  ==============
Level        Testbench       RTL              All modules        Control logic     Lines, branches     Bench time
===========  ==============  ===============  =================  ================  ==================  ==============
rtm_part     ``265391a``     at freeze        21 of 30           18 of 20          not recorded        not recorded
rtm_part     ``83b5a64``     at freeze        27 of 30           18 of 20          100%, 100%          30.6 s
rtm_part     ``d0db244``     at freeze        29 of 30           18 of 20          not run             25.0 s
rtm_part     ``85bae52``     at freeze        29 of 30           18 of 20          100%, 100%          32.6 s
rtm_part     ``47752d3``     at freeze        29 of 30           18 of 20          100%, 100%          33.4 s
rtm_top      ``265391a``     at freeze        24 of 30           14 of 20          not recorded        not recorded
rtm_top      ``83b5a64``     at freeze        27 of 30           14 of 20          99.3%, 96.6%        29.5 s
rtm_top      ``d0db244``     ``6e88e2b``      27 of 30           13 of 20          not run             26.6 s
rtm_top      ``85bae52``     ``6e88e2b``      27 of 30           13 of 20          99.5%, 96.9%        34.5 s
rtm_top      ``47752d3``     ``6e88e2b``      27 of 30           13 of 20          99.5%, 96.9%        35.4 s
===========  ==============  ===============  =================  ================  ==================  ==============

In every top run from ``83b5a64`` on, sign-off proved one more of the 30 and one more of the 20 equivalent.

The partition now passes both bars. The top's control draw fell from 14 to 13 of 20 with the regulator
time-out (``6e88e2b``): the draw changed, and one new survivor lies in the new logic. The top's ``mutants``
check therefore fails at 65%, and stays open. Every control survivor of the top is now proved unable to change
the outputs of the module that holds it under the rule that excludes it (below), but sign-off counts them all,
since it does not know those rules.

The bench times of the last runs, 33.4 s and 35.4 s against the limit of 40 s, were measured on a loaded
machine. The second round added about 4,000 cycles to ``thermal`` and 11,600 to ``power_timeout``. Every bench
run passes at both levels, and ``power_timeout`` and ``thermal`` also pass from three random start states.

Steps of the second round
-------------------------

=================  ==========================================================================  ======================
Run                Step                                                                        Catches
=================  ==========================================================================  ======================
``thermal``        Local channels 7 and 28 of partition 0 run at scale 1 with                  partition: the scale
                   ``REF_INTERVAL`` 1024 among channels at scale 4. Each target's port is      update of channels 28
                   held until its visit comes at least 256 cycles after the expiry, just       and 7 at the wrong
                   after the read of a hotter channel. No second refresh of the channel        cycle
                   may follow within 200 cycles, since the visit used its only expiry.
``power_timeout``  The step ``rail_timeout``, also run alone as ``+test=rail_timeout``, with   no mutant of the
                   ``RAIL_TIMEOUT`` at 1. A regulator that never raises ``reg_rm_good``        draws. It is the
                   holds the rail request high for exactly 1,025 cycles, then ``RAIL_FAULT``   directed test of the
                   with bit 8, the held power-up dropped, activations dropped and counted      regulator time-out,
                   and no token held. ``reg_rm_good`` first sampled at edge ``E + 1024``       and covers the
                   after the request rose at ``E`` times out the same way, and at edge         time-out in
                   ``E + 1023`` the power-up goes on. One that never lowers it times out in    ``BOOT_END``.
                   ``RAIL_DOWN`` and again after a power-down write, and a core reset in
                   ``RAIL_FAULT`` clears bit 8 before ``BOOT_END`` times out. With the
                   regulator mended, a write of 1 leaves the sequencer off and a write of 2
                   powers up.
=================  ==========================================================================  ======================

Each step was run on a copy of the RTL with its mutant applied (``scripts/mutant_apply.py`` and
``scripts/mutant_bench.sh``), and fails there while the unchanged RTL passes:

=============================  ===========================================================================
Copy                           Result of its run
=============================  ===========================================================================
``part_scale_28``              ``thermal`` fails: "channel 140: another refresh 65 cycles after the late
                               visit, which used the only expiry"
``part_scale_7``               ``thermal`` fails: "channel 7: another refresh 65 cycles after the late
                               visit, which used the only expiry"
``top_no_rail_timeout``        ``rail_timeout`` fails in every part, 13 failures, the first "rail request
                               still high 1,600 cycles after the power-up command"
``top_rail_timeout_late``      ``rail_timeout`` fails: the compare fires one unit late, and the step reports
                               "status 000000c7 and rail request 1 with reg_rm_good one edge late"
=============================  ===========================================================================

The partition's run ``part_mut`` confirms the first two: ``thermal`` catches both.

Proofs of the survivors
-----------------------

``make mutant-proofs`` (``mk/mutant_proofs.mk``) applies each survivor to a copy of the RTL, builds a miter of
the original and the mutated module side by side (``tests/mutant_proof_NAME.sv``), and proves that no output
differs. Both copies start from a state of zeros, and clock gates and their latches are stepped with the clock.
Memories, and where the miter says so a scheduler's ports, are cut: what they return is one free input shared
by both copies, and every pin that drives them must agree. Yosys builds the miter and ABC's sequential
equivalence engine proves it. A counterexample, an undecided proof or a time-out fails the target. At
``55a6b8f``, ``make mutant-proofs`` (run into ``build/work_tests/mp_final``) proved all 12, the longest,
``rail_timeout_write``, in about 13 minutes.

Most survivors are excluded only by a rule that the module's surroundings keep. Each rule is written in its
miter as logic on the free inputs, and most proofs were also run once without their rule, where they fail
(last column):

===========================  ======================  ====================================================  ===============
Survivors                    Proof                   Rule that excludes the mutant                         Without it
===========================  ======================  ====================================================  ===============
part 27, pay-back row        ``payback_row``         ``test_mode`` at 0                                    fails, frame 7
part 91, ``cfg_valid_q``     ``cfg_threshold``       no activation before ``THRESHOLD`` is written after   fails, frame
(``THRESHOLD``)                                      a reset, address and data held between strobes        132
top 13, FIFO entry           ``fifo_stay_entry``     fields read only with ``ref_valid``                   fails, frame 1
top 90, 103, 108, FIFO       ``fifo_stay_write``,    a push finds the FIFO empty (one command per port     fails, frame 3
tail                         ``fifo_leave_write``,   in flight)
                             ``fifo_leave_read``
top 93, credit bit           ``port_credit``         grants only to a port that asked, requests only       fails, frame 9
                                                     from one that wants a token, accepts only for a
                                                     command in flight
top 91, lane ``ready``       ``lane_ready``          activations only after the lane's sweep               fails, frame 1
top 1, command gate clock    ``command_gate``        outputs taken at the rising edge, fields only with    fails, frame 9
                                                     ``ref_valid``, ``test_mode`` at 0, the first cycle
                                                     of a partition reset ignored
top 100, ``RAIL_TIMEOUT``    ``rail_timeout_write``  station 10 sends address 5 before it acknowledges     not run
load                                                 the reload, address and data held between strobes
top 109, ``cfg_valid_q``     ``cfg_demand_level``    ``cfg_stop`` high until ``DEMAND_LEVEL`` is written   fails, frame 3
(``DEMAND_LEVEL``)                                   after a reset, address and data held between strobes
===========================  ======================  ====================================================  ===============

The frame is the step of the first counterexample, two to a clock cycle in the miters with clock gates. For
``fifo_stay_write`` the FIFO's other two tail proofs share the rule and were not run without it. For
``command_gate`` the run without a rule dropped the first-cycle exception. Without its rule the proof of
``rail_timeout_write`` would need a counterexample of more than 1,024 cycles, and was not run.

Survivors
---------

- ``therm_read`` at reset (partition 107): proved whole by ``therm_read_whole`` (Release 1.1, below), and
  earlier by two miters. ``therm_read`` proves that both schedulers, fed
  the original map's data, agree, and that the mutant's map gives the same data whenever a visit's decision uses
  it. ``therm_read_use`` proves that the mutated scheduler reads the map's data in no other cycle. The step from
  the two to the mutated scheduler fed by its own map is reasoning: the second proof holds for any data outside a
  decision, so also for the data of the mutant's map.
- The status pipe stage of partition 6 without its reset (top 19): the stage keeps its value through a core
  reset, and that value reaches the sequencer for one cycle in ``BOOT``. It carries the station's reload
  acknowledge, which a core reset does not change, so the sequencer sees the same bit. This is reasoning about
  the design, not a proof.
- Every proved survivor above still counts as a survivor in sign-off.

Release 1.1
-----------

Release 1.1 replaces the four-entry command FIFO on each ``ref_`` port of the top's band by a one-entry command
register (``rtm_cmd_reg``), and removes the four FIFO credits of each port controller. The proofs
``fifo_stay_entry``, ``fifo_stay_write``, ``fifo_leave_write``, ``fifo_leave_read`` (top survivors 13, 90, 103
and 108) and ``port_credit`` (top 93) went with that logic, since their mutants no longer exist. They are out of
``make mutant-proofs``, and release 1.0 at ``471a1b9`` keeps them with their miters. Their rules, one command per
port in flight and the fields read only with ``ref_valid``, move into the pin proofs below.

Pin proofs
~~~~~~~~~~

``make pin-proofs`` (``mk/pin_proofs.mk``) proves that the change leaves the pins of both modules as they were.
Each proof builds a miter of the release 1.0 module and the module in ``rtl/``, and proves it in the same way as
the mutant proofs: both copies start from zeros, and a counterexample, an undecided proof or a time-out fails
the target. The release 1.0 modules are kept under ``tests/release_1_0`` with the suffix ``_r10``, written from
``471a1b9`` by ``scripts/release_reference.sh``, so that you can run the proofs from a checkout without history.

=========  ================================  ==========================================  =================
Proof      Modules                           Rule kept as logic on the free inputs       Compared
=========  ================================  ==========================================  =================
``band``   ``rtm_band_r10`` with             a lane's ``part_ref_valid`` rises only      every output in
           ``rtm_cmd_fifo_r10`` against      while the release 1.0 band holds none of    every cycle, the
           ``rtm_band`` with                 its commands, from ``part_ref_valid`` to    command fields
           ``rtm_cmd_reg``, both with        ``part_ref_accept``. The flag also clears   only while their
           ``rtm_clamp``                     once the band has dropped the command (an   lane's
                                             isolated command, or one lost to a          ``ref_valid`` is
                                             reset). ``rst_n``, ``part_rst_n``,          high
                                             ``live``, ``iso`` and ``ref_ready`` are
                                             free.
``port``   ``rtm_port_ctrl_r10`` against     requests only from a port that wants a      every output in
           ``rtm_port_ctrl``                 token, grants only to a port that asked,    every step from
                                             ``ref_accept`` only for a command in        the first reset
                                             flight. ``test_mode`` is free.
=========  ================================  ==========================================  =================

Run on the RTL of ``39eef17`` into ``/var/cache/mandovi-rtm/pinproof/pin_proofs``, both passed:

.. code-block:: text

   pin_proof: band proved equivalent in 1 s
   pin_proof: port proved equivalent in 1 s

The same target, run on a copy of the work tree without its git folder, passed too. Each proof was also run once
on a bad input in a scratch copy, and failed as it should:

=================================================================  ===============
Bad input                                                          Result
=================================================================  ===============
``band`` without the one-command rule (``part_ref_valid`` free)    fails, frame 3
``band`` with its command registers not flushed by ``part_rst_n``  fails, frame 2
``band`` with bit 0 of the stored command inverted                 fails, frame 2
``port`` without its three rules                                   fails, frame 9
``port`` without the request rule alone                            fails, frame 11
``port`` without the grant rule alone                              fails, frame 9
``port`` without the accept rule alone                             passes
``band`` with the flag cleared by ``part_ref_accept`` alone        passes
=================================================================  ===============

The ``port`` proof does not need its accept rule, since the port ignores ``ref_accept`` with nothing
outstanding. The last row is a stricter rule, under which a dropped command keeps its lane busy for good.

Note that the one-command rule of ``band`` is a rule of the partition, which the proof takes as given. Release
1.1 states it as the assertion ``a_push_empty`` of the command register, and no proof here shows that the
partition keeps it. The proofs compare the two modules alone, and the rest of the design is the same in both
releases.

Remaining mutant proofs
~~~~~~~~~~~~~~~~~~~~~~~

``make mutant-proofs`` was run on the RTL of ``39eef17`` into ``/var/cache/mandovi-rtm/pinproof/mutant_proofs``,
four proofs at a time, and proved all seven. No miter named the credits, so none was changed. ``command_gate``
exposes the port's ``requested`` and ``outstanding``, which release 1.1 keeps. At ``9c3d1e4``, on the same RTL,
``make -j4 mutant-proofs`` was run again into ``/var/cache/mandovi-rtm/therm_build/mutant_proofs`` with
``therm_read_use`` in the list, and proved all nine in 13.6 minutes:

======================  ============  ============
Proof                   ``39eef17``   ``9c3d1e4``
======================  ============  ============
``payback_row``         0.1 s         0.1 s
``lane_ready``          0.2 s         0.3 s
``cfg_demand_level``    10 s          13 s
``cfg_threshold``       152 s         172 s
``therm_read``          7 s           6 s
``therm_read_use``      not run       17 s
``command_gate``        503 s         574 s
``rail_timeout_write``  745 s         807 s
``cmd_reg_load``        0.1 s         0.0 s
======================  ============  ============

Every entry is a proof, and the times are the engine's. The first seven took 12.5 minutes at ``39eef17``, and
``cmd_reg_load`` was run alone there (below).

``therm_read_use`` had been left undecided. Run alone at the engine's defaults, it ended after 608 s with the
global conflict limit exceeded and 1,866 registers still apart after the induction, against 1,889 in the miter:

.. code-block:: text

   K-step (K= 1,I= 23):  Latches =  1866. Nodes =  27718. Time =    22.74 sec
   K-step (K= 2,I=811):  Latches =  1866. Nodes =  24521. Time =   578.20 sec
   Networks are UNDECIDED.   Time =   607.64 sec

The induction gives each candidate pair 1,000 conflicts by default. In a run of the induction alone, 528 of its
calls gave up at that limit, and each pair so left is dropped as unproved, together with the pairs that rest on
it. With 100,000 conflicts a node (``scripts/mutant_proof.sh``) no call gave up, and every register pair of the
two scheduler copies is proved in one induction step. The miter and its claim are unchanged:

.. code-block:: text

   K-step (K= 1,I= 22):  Latches =     0. Nodes =      0. Time =    13.46 sec
   Networks are equivalent.  Time =    17.31 sec

Each bad input below was run once in a scratch copy of ``scripts``, ``tests``, ``rtl`` and ``models`` under
``/var/cache/mandovi-rtm/therm_build/scratch``, and failed as it should:

======================================================================  ===================
Bad input                                                               Result
======================================================================  ===================
the second copy's map data free in every cycle                          fails, frame 5
the map data agreeing in the visit's read cycle, not its decision       fails, frame 5
the timers loading a channel's scale without ``scale_valid`` (RTL)      fails, frame 2
======================================================================  ===================

``therm_read_whole`` (``tests/mutant_proof_therm_read_whole.sv``, ``7fbd22f``) proves the same survivor with one
miter and no reasoning: each scheduler copy drives its own thermal map and takes that map's read data, as in the
partition, and the two maps share the addressed word, which stands for any contents while both take the same
writes. It runs at the conflict limit of ``therm_read_use``; at the engine's default its induction was left
undecided after 561 s. Run alone with ``make mutant-proof-therm_read_whole`` at ``4a92627`` (same RTL as
``39eef17``), it proved the mutant equivalent in 17.0 s:

.. code-block:: text

   miter                         : i/o =  441/   28  lat = 2107  and =  32597  lev = 93
   K-step (K= 1,I= 21):  Latches =     0. Nodes =      0. Time =    13.30 sec
   Networks are equivalent.  Time =    17.02 sec

Run once in a scratch copy under ``/var/cache/mandovi-rtm/twbad`` whose mutated scheduler took a free input in
place of its map's read data, it failed as it should (``Output 0 of miter "miter" was asserted in frame 6``, after
263 s). So the partition's ``therm_read`` survivor is now proved by one miter as well as by the two joined by
reasoning, and ``make mutant-proofs`` holds ten proofs.

``cmd_reg_load`` was added later for the top's control survivor 93 on the release 1.1 RTL, in which ``!valid_q`` is
stuck at 1 in the load of ``g_slice[3].u_slice.u_south.g_lane[0].u_cmd.entry_q``. The command register then loads
on every push, not only while it is empty. The one-command rule (``a_push_empty``) keeps a push away from a held
command, so no test at the pins can reach the mutant. Its miter, ``tests/mutant_proof_cmd_reg.sv``, masks the push
while the original register holds a command. The proof was run alone on the RTL of ``39eef17`` into
``/var/cache/mandovi-rtm/proof93/p`` and passed, with 1.3 s for the whole target. Run once in a scratch copy
without the rule (``push`` free), it fails in frame 2. The survivor still counts in sign-off.

First round
-----------

At ``265391a`` the partition caught 21 of 30 and 18 of 20, and the top 24 of 30 and 14 of 20. Four changes
(``10d09fc`` to ``83b5a64``) added these steps:

=================  =====================================================================  ==========================
Run                Step                                                                   Mutants then caught
=================  =====================================================================  ==========================
``reset_core``     Every port holds a command not yet accepted when the core reset         partition: a port's
                   comes, and ``ref_ready`` stays low until the reset has removed them.    ``outstanding`` flag
                   A row then crosses on every lane, so a port whose flag survived never   without its reset
                   sends again.
``thermal``        Every channel of partitions 0 to 6 is timed at scale 4, and the         top: one channel's timer
                   scales are turned twice more, so that every channel is timed at         limit
                   scales 1, 2 and 4.
``queue``          The row in the last queue slot is activated every cycle at              partition: the slot
                   ``THRESHOLD`` 1 while the port pops older entries.                      compare's pop mask
``queue``          One expiry is forced on every channel while eight queue entries         partition: the
                   wait. Once the last visit's periodic refresh is in its slot, the        alternation rule with no
                   remaining targeted refreshes must go first.                             expiry waiting
``queue``          All 128 banks of every lane finish a refresh round, with activations    partition: three
                   either side of the round ends of bank b and b +- 8. Every bank's row    round-clear decodes; top:
                   then crosses again while every queue is full, and ``REFUSE_COUNT`` of   two
                   each partition is compared with the model.
=================  =====================================================================  ==========================

Known weaknesses
----------------

- The late-visit step needs each target's visit to come late enough. It fails rather than passes if the hold
  does not delay the visit by 256 cycles, but a change of the port's timing could move a mutant's second
  refresh past the 200-cycle window.
- The time-out step runs ``RAIL_TIMEOUT`` at 1 only. The reset value and longer settings were not run.
- The proofs cover the module that holds each mutant. That equal outputs of that module leave the pins equal
  follows from the rest of the design being the same in both copies, which no proof covers. Unknown values in
  the memory models are taken as 0 in both copies.
- The scale-4 check leaves out partition 7, whose two high-demand channels shift the visit order.
- The all-banks step tests only bank bit 3 (b against b +- 8), and ``REFUSE_COUNT`` adds up over a
  partition, so two opposite errors in one partition would cancel.
- The last-slot step tests only the last slot's pop mask.
- The forced-expiry step relies on the timers being at least 1,024 cycles into their period when it runs.

Mutant draws before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws its mutants from the design, so the change gave the top a new draw. The figures are those of the
release runs: release 1.0 at ``d65e4d9`` (*Release 1.0 sign-off run*) and release 1.1 (*Release 1.1 sign-off
run*, at ``4a92627``). The earlier release 1.1 runs (the first at ``3c34b46``, the second with the partition at
``d68e800`` and the top at ``24484c7``) and an earlier ``signoff run --only mutants`` at ``39eef17``, with the
bench before the review's new steps, drew the same mutants and left the same survivors.

==========================  ==================================  ==================================
Draw                        Release 1.0                         Release 1.1
==========================  ==================================  ==================================
Top, all                    27 of 30 caught, 1 equivalent       28 of 30 caught, 1 equivalent
Top, control (bar 70%)      13 of 20 caught, 1 equivalent       16 of 20 caught, 2 equivalent
Partition, all              29 of 30                            29 of 30
Partition, control          18 of 20                            18 of 20
==========================  ==================================  ==================================

The top's survivors at release 1.0 were 1, 13, 19 (all) and 90, 91, 93, 100, 103, 108, 109 (control). Five went
with the removed logic: 13 (the FIFO's ``stay_entry``), 90 (``stay_write``), 103 (``leave_write``), 108
(``leave_read``) and 93 (a port's credit bit). The other kinds survive in the new draw under new numbers:

======  ========  ======================================================  ==================================
Number  Draw      Mutant                                                  Proof
======  ========  ======================================================  ==================================
1       all       a gated clock inverted at a command port's clock gate   ``command_gate`` (release 1.0's 1)
18      all       a status pipe's reset value inverted                    none; reasoning only (1.0's 19)
90      control   a lane's ``ready`` stuck at 1 before ``in_valid``        ``lane_ready`` (release 1.0's 91)
93      control   the command register loading on every push, not only    ``cmd_reg_load`` (new)
                  while empty
98      control   ``RAIL_TIMEOUT`` loaded without ``write_valid``         ``rail_timeout_write`` (1.0's 100)
103     control   ``cfg_valid_q`` stuck at 1 in ``demand_level``          ``cfg_demand_level`` (1.0's 109)
======  ========  ======================================================  ==================================

Survivor 93 is the only new one. It loads the register's fields on a push that meets a held command, which the
one-command rule excludes, so no test at the pins can reach it; ``make mutant-proof-cmd_reg_load`` proves it
unable to change the register's outputs under that rule, and the design was not changed for it. The control
bar is met at the top (80% against 70%), so ``signoff/pending`` no longer lists it.

Release 1.3's port change
-------------------------

The release 1.3 partition's first sign-off (``e4fcd16``) left three mutants of the new logic uncaught: the value
written into a port's visit pointer with bit 1 stuck at 1 (``rtl/rtm_sched.sv``), the address of that write with
one bit inverted, and in port 1 of partition 0 the term that turns alternation on when no channel is behind,
inverted (``rtl/rtm_port_ctrl.sv``). ``scripts/mutant_apply.py`` holds each as ``part_port_pick_1``,
``part_port_last_address`` and ``part_alternation_port1``; the script's copy of the last mutates every port.

Checks of each port's round robin and of the alternation went into ``reset_ring`` (``f1c5b6e``), and then lane 1
was given a steady stream of targeted refreshes during its ``hammer_lane`` part, with its alternation checked
(``d404ddd``). That needed a fix in the model first (``e474318``): its loop that skips a lane's older unmatched
entries stood under a bare ``if`` with a metacomment in front of it, which the simulator took as the ``if``'s
whole body, so the loop also ran on a saturated lane and dropped entries still queued. Runs on mutated copies,
``scripts/mutant_bench.sh`` with the bench at ``d404ddd``:

===================================  ==========  ==================================================================
Mutant                               Run         First failing line
===================================  ==========  ==================================================================
Alternation, port 1 of partition 0   reset_ring  ``lane 1 cycle 13386: two targeted refreshes in a row while the
                                                 periodic slot was full and an expiry waited`` (a scratch copy that
                                                 mutates port 1 of partition 0 alone, as sign-off does)
``part_alternation_port1``           reset_ring  ``lane 0 cycle 10142: two targeted refreshes in a row ...``
``part_port_last_address``           workload,   ``round clears in partition 2 not reached``; ``lane 1 cycle 7995:
                                     reset_ring  periodic visit of channel 4 after channel 2, but channel 3 had
                                                 an expiry waiting``
``part_port_pick_1``                 reset_ring  ``lane 0 cycle 7992: periodic visit of channel 7 after channel 4,
                                                 but channel 5 had an expiry waiting``
Periodic first while one waits       reset_ring  ``hammer_lane: no targeted refresh of lane 0 after a periodic one
                                                 with expiries waiting``, and the same for lane 1, besides the
                                                 model's ``two periodic refreshes in a row`` on lane 1 (a scratch
                                                 copy, the bad input for the check that alternation happens)
===================================  ==========  ==================================================================

The unmutated RTL passes all twelve runs with this bench, and ``+test=hammer_lane`` now passes alone as well.
With two saturated lanes (``+hammer_lanes=3``, not a sign-off run) the matching holds, but the run still fails
in the drain after the window (``0 targeted refreshes still owed after 6000 cycles, 4 targeted commands not
replayed``); that was not traced. The bench does not check that lane 1's port stays below the rate that puts it
behind, which its stream is meant to.

Sign-off of the partition at ``d070e53`` left two more mutants of the port pointers in ``rtl/rtm_sched.sv``.
Survivor 24 inverts bit 1 of the address in one of the reset writes ``port_last[p] <= 3'd7``, so one port keeps
its visit pointer through a reset. Survivor 108 holds ``select`` at 1 as the condition of the pointer writes, so
every cycle without a qualifying port sets the port pointer to port 0 and port 0's channel pointer to channel 0.
The round-robin check reached neither, because it binds only in ``hammer_lane``, where no reset comes, and a port
0 that restarts after channel 0 before every visit still goes round 1 to 7 and 0 while all its channels expire
together. The model now checks each port's first round after every reset of its partition (channels 0 to 7 in
order, while no demand of the lane can postpone a visit), which binds in every run (``d46e784``). Only a reset
that finds a port's pointer away from channel 7 can show survivor 24, and the run summary counts the rounds
checked after a last visit away from channel 7. ``scripts/mutant_apply.py`` holds the mutants as
``part_port_last_reset_0`` to ``part_port_last_reset_3`` and ``part_select_stuck``. Each is confined to
``u_part_0`` through a scheduler parameter, as sign-off mutates it. Runs of ``scripts/mutant_bench.sh`` with the
bench at ``d46e784``, every run of ``designs/rtm_top.json``:

=============================  ===================  ============================================================
Mutant                         Runs that fail       First failing line
=============================  ===================  ============================================================
``part_select_stuck``          every run but        ``lane 0 cycle 1092: periodic visit 1 after the reset is of
                               ``bypass``           channel 1, channel 0 expected`` (``reset_core``)
``part_port_last_reset_0``     ``reset_core``,      ``lane 0 cycle 3694: periodic visit 1 after the reset is of
                               ``reset_ring``,      channel 6, channel 0 expected (the lane visited channel 4 last
                               ``power_timeout``,   before the reset)`` (``reset_core``)
                               ``stalls``
``part_port_last_reset_1``     ``reset_core``,      ``lane 1 cycle 3697: periodic visit 1 after the reset is of
                               ``reset_ring``,      channel 4, channel 0 expected (the lane visited channel 2 last
                               ``power_timeout``,   before the reset)`` (``reset_core``)
                               ``stalls``
``part_port_last_reset_2``     not run              none
``part_port_last_reset_3``     not run              none
=============================  ===================  ============================================================

The copies for ports 2 and 3 were made but not built, for lack of time, so whether the bench catches them is not
shown. Their lanes (16 and 17) had first rounds checked after a last visit away from channel 7 in the same four
runs on the unmutated RTL, but a visit in flight at the reset can leave the pointer at 7 regardless. Nor were
``part_port_pick_1``, ``part_alternation_port1`` and ``part_port_last_address`` run again with this bench. The
change only adds a failure path, and the checks that caught them are unchanged, but that is reasoning, not a run.
The other half of survivor 108, ``last_port`` set to port 0 so that the port order restarts after it, is not checked by itself.
``bypass`` passes with ``part_select_stuck`` because its demand postpones most visits, so no first round is checked
there. The unmutated RTL passes all twelve runs with this bench, in 2.7 s (``bypass``) to 24.3 s
(``power_timeout``).

Sign-off of the top at ``d070e53`` draws its mutants over every partition and left two control survivors in
port controllers outside partition 0, where no order check bound. Survivor 92 inverts bit 1 of ``periodic_run``
at its adder in port 2 of partition 5, so the port sends a targeted refresh after five periodic ones in a row
while a channel is behind. Survivor 94 holds ``last_target`` and ``periodic_run`` of port 3 of partition 1 at
their reset values, so the port never alternates and, while behind, never sends a targeted refresh. Sign-off
names these ports lanes 22 and 7 (four lanes per partition), and they are lanes 26 and 19 at the pins.
``scripts/mutant_apply.py`` holds them as ``top_periodic_run_count`` and ``top_port_kind_reset``, each confined to
its one port through a port controller parameter that the scheduler and the partition pass down.

The order checks now reach every partition. The workload holds one port in each partition (lane 26 among them)
and also requires a targeted refresh among the second to ninth commands after the hold. The queue run's check of
24 commands on every port also requires the kinds to alternate while six or fewer periodic refreshes have gone.
In ``hammer_lane`` nine more lanes, at least one in every partition (lanes 19 and 26 among them), take a light
stream of crossings in every 16th cycle, and each must have targeted refreshes checked for alternation. The model
also checks that a port sends a targeted refresh only after seven periodic ones while a channel of it has three
expiries not yet sent. A first try activated the light lanes in every eighth cycle. There that check bound on
five light lanes and caught survivor 92 in ``reset_ring``, but the partitions refused 315 to 1,091 rows that the
model had not predicted, and 58 targeted refreshes were still owed in the drain. That miss of the model was not
traced. At the slower rate no refusal comes, and the check binds in none of the twelve runs (every lane's count
is 0 in ``reset_ring``). Runs of ``scripts/mutant_bench.sh``:

=============================  ===================  ============================================================
Mutant                         Runs that fail       First failing line
=============================  ===================  ============================================================
``top_periodic_run_count``     ``workload``         ``port 26: targeted refresh 6 after the hold while channels of
                                                    the port are behind (TPPPPPTPPPPP)``
``top_port_kind_reset``        ``queue``,           ``port 19: commands 0 and 1 of one kind while 0 periodic had
                               ``reset_ring``,      gone and expiries waited`` (``queue``); ``lane 19 cycle 30511:
                               ``tokens``           two targeted refreshes in a row ...`` (``reset_ring``)
``part_port_last_reset_2``     ``reset_core``,      ``lane 16 cycle 3700: periodic visit 1 after the reset is of
                               ``reset_ring``,      channel 6, channel 0 expected (the lane visited channel 4 last
                               ``power_cycle``,     before the reset)`` (``reset_core``)
                               ``power_timeout``,
                               ``stalls``
``part_port_last_reset_3``     the same five        ``lane 17 cycle 3703: periodic visit 1 after the reset is of
                                                    channel 6, channel 0 expected ...`` (``reset_core``)
``part_alternation_port1``     ``reset_ring``,      ``lane 0 cycle 10142: two targeted refreshes in a row ...``;
                               ``queue``            ``port 0: commands 0 and 1 of one kind ...`` (``queue``)
``part_port_pick_1``           ``reset_ring``       ``lane 0 cycle 1065: periodic visit 2 after the reset is of
                                                    channel 3, channel 1 expected ...``
``part_port_last_address``     ``workload``,        ``lane 16 cycle 1089: periodic visit 1 after the reset is of
                               ``reset_ring``       channel 1, channel 0 expected ...`` (``workload``)
=============================  ===================  ============================================================

``top_periodic_run_count`` and ``part_alternation_port1`` ran with the final bench, and the two port pointer
mutants with it before the coverage guard for the behind check was dropped, which changes only ``reset_ring``'s
verdict on a run without that check bound. ``top_port_kind_reset``, ``part_port_pick_1`` and
``part_port_last_address`` ran with the final bench (``9f9da67``) on ``queue``, ``reset_ring`` and ``tokens``,
``reset_ring``, and ``workload`` and ``reset_ring`` only, each failing every run given. With survivor 92, ``reset_ring`` passes with the
final bench, so only the workload's hold catches it. The unmutated RTL passes all twelve runs with the final bench,
in 2.7 s (``bypass``) to 25.8 s (``power_timeout``). The lane 1 stream gave 216 targeted refreshes in that
``reset_ring`` run.

Sign-off's own mutant check ran with the final bench in a CI trial at ``7580c11`` (``make ci``, ``signoff run
--only lock,design,bench,mutants,coverage`` at each level). The partition caught 30 of 30, and 16 of 20 in control
logic; the top 28 of 30, and 16 of 20, with 92 and 94 caught. Survivor 24 was caught. Survivor 108 was not:
sign-off's mutant changes only ``last_port``, the port pointer, while ``part_select_stuck`` also changes port 0's
channel pointer, which is what the bench catches, so the script's copy is not sign-off's form. No check judges the
port order after an idle cycle. Control mutant 109 (``rtl/rtm_part.sv``, ``&lane_ready && sched_ready`` inverted in
``stat_ready``), which ``reset_ring`` caught in the release run at ``d070e53``, survived with the final bench; why
was not traced.
