Stronger testbench runs against the surviving mutants
=====================================================

Sign-off draws 30 mutants over all modules and 20 in control logic at each level and wants 85% and 70% of them
caught. At commit ``265391a`` the partition caught 21 of 30 and 18 of 20, and the top 24 of 30 and 14 of 20.
Four changes to ``tb/rtm_tb.sv`` (commits ``10d09fc`` to ``83b5a64``) added checks to three runs, each derived
from the specification and checked against the reference model. The design and the draws are unchanged.

Results
-------

Each level was run with ``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage`` in a folder
of its own, at ``83b5a64``.

===========  ===================  ==================  ===========================  ======================
Level        All modules          Control logic       Lines and branches covered   Bench time in sign-off
===========  ===================  ==================  ===========================  ======================
rtm_part     21 to 27 of 30       18 of 20            100% and 100%                30.6 s
rtm_top      24 to 27 of 30 [#]_  14 of 20            99.3% and 96.6%              29.5 s
===========  ===================  ==================  ===========================  ======================

.. [#] One of the 30 was proved equivalent.

All twelve runs pass. The changed runs (``queue``, ``thermal``, ``reset_core``) also pass from random and
all-ones start states. Run one after another with ``mk/bench.mk`` on a loaded machine, the whole bench took
50.5 s. The ``queue`` run grew from about 7,700 to 20,000 cycles.

What the new steps check
------------------------

=================  =====================================================================  ==========================
Run                Step                                                                   Mutants now caught
=================  =====================================================================  ==========================
``reset_core``     Every port holds a command not yet accepted when the core reset         partition: a port's
                   comes, and ``ref_ready`` stays low until the reset has removed them.   ``outstanding`` flag
                   A row then crosses on every lane, so a port whose flag survived never   without its reset
                   sends again.
``thermal``        Every channel of partitions 0 to 6 is timed at scale 4, and the         top: one channel's timer
                   scales are turned twice more, so that every channel is timed at         limit (the scale-2 limit,
                   scales 1, 2 and 4.                                                      as the mutated netlist
                                                                                           shows)
``queue``          The row in the last queue slot is activated every cycle at              partition: the slot
                   ``THRESHOLD`` 1 while the port pops older entries. A copy inserted      compare's pop mask
                   during a pop shows as an unexpected targeted refresh.
``queue``          One expiry is forced on every channel while eight queue entries         partition: the
                   wait. Once the last visit's periodic refresh is in its slot, the        alternation rule with no
                   remaining targeted refreshes must go first.                             expiry waiting
``queue``          All 128 banks of every lane finish a refresh round, with activations    partition: three
                   either side of the round ends of bank b and b +- 8. Every bank's row    round-clear decodes; top:
                   then crosses again while every queue is full, and ``REFUSE_COUNT`` of   two
                   each partition is compared with the model.
=================  =====================================================================  ==========================

Survivors
---------

Three of the 30 survive at each level, and six of the top's 20 and two of the partition's 20 in control logic.
Those below were traced through the design and found to change nothing at the top's pins under the interface's
rules. This is reasoning about the design, not a proof.

- The band FIFO's tail and a credit bit (top): a port asks for its next token only after the accept, so at
  most one command waits in a lane's band FIFO and the tail is never used. The only other effect of the tail
  mutant is on the ``ref_`` fields while ``ref_valid`` is low, which the interface leaves undefined.
- The command gate's clock inverted (top): the field registers load half a cycle early with the same values,
  and the band stores them only with ``ref_valid`` a cycle later.
- One status pipe stage without its reset (top): the stale bit reaches the sequencer for one cycle while it
  waits in its boot state, in which those bits are not read.
- A lane's ``ready`` stuck at 1 (top): the band drops every activation until the partitions are live, which
  is after every sweep has ended.
- ``cfg_valid_q`` stuck at 1 (both levels): a station's held address and data equal the partition register
  except between a partition reset and the configuration replay, when activations are dropped and
  ``cfg_stop`` is high. The testbench drives only the top's pins, so it cannot hold ``cfg_data`` elsewhere.
- The pay-back row of port 1 (partition): the corrupted value is loaded after its last use and overwritten by
  the next fill. It would show only with ``test_mode`` high.
- ``therm_read`` at reset (partition): a thermal read during reset that no output uses.

Two partition mutants, a scale update at the wrong cycle in channels 28 and 7, can be caught: a late visit that
follows a read of a hotter channel gives a spurious early expiry. No test was written for them, since it needs
the timer's phase and a held port.

Known weaknesses of the new steps
---------------------------------

- The scale-4 check leaves out partition 7, whose two high-demand channels shift the visit order.
- The all-banks step tests only bank bit 3 (b against b +- 8). A decode fault that confuses two channels'
  same bank would be missed.
- The last-slot step tests only the last slot's pop mask.
- ``REFUSE_COUNT`` adds up over a partition, so two opposite errors in one partition would cancel.
- The forced-expiry step relies on the timers being at least 1,024 cycles into their period when it runs
  (about 5,500 cycles now).
