Release 1.4 sign-off run
========================

Release 1.4 took one run of ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6 FLAT_SESSIONS=3``, in a fresh
clone of ``23ce5dc`` with ``build/`` an empty folder, from 10:20 to 13:57 on 2026-12-28. It did not sign off.
Sign-off's design check failed at both levels with "56 places where the bench reaches inside the design", the
testbench's checks of the token handshake at each partition's pins (``dut.u_part_N``). The same references
stopped the top's mutant, gate-simulation, power and drop checks, whose bench builds on the netlists could not
resolve them, and the top's ``levels`` check failed because the partition's report said FAIL. Every other
check passed at both levels. ``b85b4f5`` takes the pin reads out of the bench; no release run has been made
since.

What changed from release 1.3
-----------------------------

- RTL of the partition (``176bc39``): a port asks for its next token while its last command waits for
  ``ref_accept`` and keeps a grant that arrives before the accept; the token client gives each grant to the
  oldest request of a port with a channel two or more expiries behind, else to the oldest request; a partition
  may ask for 64 tokens, with a hold list of 64 entries. The top's RTL is unchanged.
- Plan (``c12125a``, ``2d65705``, ``cfc9082``): *Mandovi-RTM Interface* and *Mandovi-RTM Specification* state
  the new handshake and grant order, and Refresh throughput drops the port's own rate. Its review is
  *Mandovi-RTM Design Review*, findings S13.1 to S13.7.
- Partition outline (``6d47a9e``): 403 rows, 139.32 by 108.81 um (die 141.48 by 110.97 um), 63.1% in the
  floorplan check. 404 rows left global routing 3 tracks short on M6 near the north edge.
- Top ends (``0c90bb9``): 4.8 um, so that the top's rows read 68.0% (66.8% with 5 um ends). Die 1,190.32 by
  120.15 um.
- Bench: the pay-back runs (``fe04896`` and after), the 5-cycle command spacing, ``power_cycle``'s one more
  command, and checks of the kept grant and grant order (merged at ``23ce5dc``).

The pay-back runs
-----------------

``make bench-payback`` runs five cases at four shifts of partition 0's timers. On release 1.3's RTL
(``86c6936``, with the bench of ``fe04896``) ``payback_a`` to ``payback_c`` failed at every shift: lane 0's
channels got 111 to 135 visits for 136 expiries (A 111 to 124, B 127 to 135, C 107 to 117). On ``23ce5dc``,
with the bench of that commit:

=============  ==================  ======================================================
Run            Shifts              Result
=============  ==================  ======================================================
payback_a      0, 128, 256, 384    pass, fewest visits 136 or 137 for 136 expiries
payback_b      0, 128, 256, 384    pass, fewest visits 136 or 137 for 136 expiries
payback_c      0, 128, 256, 384    pass, fewest visits 136 for 136 expiries
payback_d      0, 128, 256, 384    pass, fewest visits 120 for 120 expiries
payback_e      0, 128, 256, 384    FAIL, fewest visits 103 or 104 for 120, 32 channels short
=============  ==================  ======================================================

``payback_e`` has all four lanes of partition 0 paying back at ``TOKEN_CAP`` 255 and ``T_v`` 250. It stays in
as a listed miss (README, Open items).

Figures of the run at ``23ce5dc``
---------------------------------

==============================  ==========================  ==========================
Item                            Partition                   Top
==============================  ==========================  ==========================
Setup, worst (SS)               +29.7 ps                    +1.3 ps
Hold, worst                     +9.3 ps (FF)                +3.7 ps (FF)
Static drop                     0.34% (limit 0.4%)          not run (bench build)
Power                           70.7 mW                     not run (bench build)
Cells, synthesized              33,293                      23,872
Die                             15,700 um2                  143,020 um2
DRC, LVS                        0, pass                     0, pass
Coverage, lines / branches      100% / 99.5%                100% / 99.3%
Mutants                         96.7% and 85%               not run (bench build)
==============================  ==========================  ==========================

``signoff run --release`` failed at both levels on the same design check. ``make handoff`` and ``make
handoff-try`` exited 0. The project's checks that need the top's drop maps failed for want of them.

CI
--

``.ci/run`` passed on a clean clone of ``b85b4f5`` in 24 minutes. Its sign-off checks of the design, bench,
coverage and mutants passed at both levels: mutants 96.7% and 85% at the partition, 93.3% and 75% at the top.

Second run at ``08c5cfc``
--------------------------

A second run of the same command, with the release bars, started in a fresh clone of ``08c5cfc`` (the bench of
``b85b4f5``) at 17:35 on 2026-12-28, beside the work on release 1.5. It was stopped at 19:32, before it ended,
because the machine's free memory had fallen under the 30 GB that each whole sign-off waits for, and release
1.5's run needed it.

- Partition: ``SIGNOFF PASS rtm_part: 28 passed`` in ``make signoff``, and ``signoff run --release``
  ``SIGNOFF PASS rtm_part: 29 passed``. Setup +29.7 ps, hold +9.3 ps, drop 0.34%, power 70.7 mW, 33,293 cells
  synthesized and 38,636 placed, lines 100% and branches 99.5%, mutants 96.7% and 85%.
- Top: the whole sign-off had passed 21 checks (lock, placement, size, structure, design, grid, equiv,
  crossings, parasitics, electrical, slack, corners, rtl, macros, lvs, bench, coverage, routing, power, gatesim
  and ir) when it was stopped; the rest did not run, and no top report was written. The top's
  ``--release`` run had passed 18 checks and reported the rest as errors when its processes were stopped.
- The project's own checks after the sign-offs did not run.

Release 1.4 is therefore signed off at the partition and not at the top.

Not done
--------

- A complete release run with the bench of ``b85b4f5`` (the second run was stopped; see above).
- The top's setup path at +1.3 ps was not read.
- ``make pin-proof-port`` and ``pin-proof-port13`` now fail from frame 1, because the port asks for its token
  earlier in every state.
