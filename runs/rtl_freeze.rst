RTL freeze
==========

The RTL is frozen at commit ``4044319``, the last change to ``rtl/`` and ``models/``. From here an RTL change
needs a reason from a report, a review or a failing test, and is recorded in ``runs/`` with it.

The runs that came after that commit called for no RTL change. The partition's whole sign-off runs, the top's
grid and routing runs, the flow gate, the scan shift and power-cycle simulations of the final netlists and the
stronger testbench steps (``runs/bench_mutants.rst``) found no fault in the design. The surviving mutants were
answered with tests, or traced to states that the pins cannot show, never with a design change.

Coverage at freeze, from each level's sign-off with the testbench at ``83b5a64``: partition 100% of lines and
100% of branches, top 99.3% and 96.6%, against 90%.

Changes after freeze
--------------------

The power sequencer waited for ``reg_rm_good`` without a limit, so a regulator that never answered held it for
ever with the stack in self-refresh (*Mandovi-RTM Design Review*, finding S9). The sequencer now limits each wait
by the new register ``RAIL_TIMEOUT`` and stops in the state ``RAIL_FAULT`` with a status bit set. The ring station
can place a register above its status word, which the sequencer's station uses, and the top gives that station
the new register. The partition's RTL is unchanged. *Mandovi-RTM Interface*, section Regulator time-out,
specifies the behaviour.

The top's testbench checks were run three times on the changed RTL, each with ``signoff run
signoff/rtm_top.toml`` in a folder of its own. The last two ran on an export of the committed tree, because the
working copy then held unfinished testbench edits, so their ``lock`` check had no lock file to compare and
reported N/A.

=========================  ==============  ===========  ===================  ==================  ==============
Testbench                  Checks          bench        Lines and branches   Mutants, all        Mutants,
                                                                                                 control
=========================  ==============  ===========  ===================  ==================  ==============
``6e88e2b``                lock, design,   16 of 16     not run              not run             not run
                           bench
``6e88e2b``                all five        16 of 16     97.9% and 95.2%      27 of 30 (90%)      13 of 20 (65%)
``1bb1a19``, with          all five        16 of 16     99.2% and 96.7%      27 of 30 (90%)      13 of 20 (65%)
``rail_timeout``
=========================  ==============  ===========  ===================  ==================  ==============

The control-logic mutants fail their bar of 70%. At freeze, with the testbench at ``83b5a64``, the top caught 14 of
20. The change altered the draw, and one of the new survivors lies in the new logic: ``write_valid`` stuck at 1 in
the load of ``RAIL_TIMEOUT`` in the sequencer. The register then reloads the core side's held address and data in
every cycle. Those hold the value of the last transfer, so the register differs only between a core reset and the
transfer of ``RAIL_TIMEOUT`` in ``BOOT``, before the register is first used in ``BOOT_END``. This is reasoning
about the design, not a proof, and it is the same case as the survivor ``cfg_valid_q`` stuck at 1. The other six
survivors in control logic are of the kinds traced in the record *Stronger testbench runs against the surviving
mutants*, section Survivors: three in the band FIFO's tail, a port's credit bit, a lane's ``ready`` and
``cfg_valid_q``. The failure is open. The only uncovered branch of the sequencer is the time-out in ``BOOT_END``.

Synthesis of the top against the same partition views gives:

==============================  ===========  ===========
Top, partitions as blocks       At freeze    Changed
==============================  ===========  ===========
Standard cells                  32,008       31,240
Registers                       9,995        10,029
Standard-cell area (um2)        4,925.8      4,923.8
Estimated setup slack (ps)      1            4
==============================  ===========  ===========

The 34 new registers are the time-out register and the bit in the sequencer and the register's ring copy with its
dirty bit. The cell count fell although logic was only added, which is a change in the synthesis mapping rather
than in the design, and the area is the same within 2 um2. The lint of the whole top shows the same four unused-bit
warnings as at freeze and no new one.

Outline
-------

The outline follows from the partition's utilization target and from the top's rows, which hold only the two
bands and the end columns. It is built from the partition's size by ``flow/rtm_top/floorplan.tcl``.

==========================  ==========================================================================
Item                        Value
==========================  ==========================================================================
Die                         1,192.86 x 122.04 um, core 1,191.78 x 120.96 um, margin 0.54 um
Partition                   141.48 x 111.24 um, eight in one row, R0, at a pitch of 147.744 um
Channels                    6.264 um, without rows
Bands                       14 rows (3.78 um) north and south, 1.08 um from the partitions
End columns                 6.100 um (west) and 5.992 um (east) of rows, 2.0 um from the partitions
Utilization                 partition 62.1% of its core (target 63%), top 71.4% of the band and end
                            rows (target 68%, within 4 points)
Bumps                       24 columns x 3 rows at 50 um, pads of 16 um; 9 VDD_AO, 31 VDD_RM, 32 VSS
==========================  ==========================================================================
