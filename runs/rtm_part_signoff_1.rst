First sign-off of rtm_part
==========================

The routed partition was signed off whole for the first time at commit ``823f6e5`` with::

    make signoff-rtm_part

which runs ``signoff run signoff/rtm_part.toml --out build/rtm_part/signoff_full -j 4`` on
``rtm_part_final.def``, ``rtm_part_final.gds`` and the synthesized netlist. The run took 39 minutes and
ended ``SIGNOFF FAIL``: 24 checks passed, and ``ir``, ``gatesim``, ``mutants`` and ``record`` failed.
The timing figures rest on the memories' typical-only Liberty, so every path through a memory is an
estimate.

Figures
-------

=================================  ===================================
Figure                             First run
=================================  ===================================
Setup slack, worst corner (SS)     +34.0 ps
Hold slack, worst corner (TT)      +8.6 ps
Clock skew                         16.8 ps
Clock slew at typical              40.3 ps (limit 60)
Port skew                          9.7 ps
Clock latency                      293 ps
Router violations, DRC markers     0, 0
Utilization                        62.1%
Placed cells                       38,822
Power under the workload           87.4 mW, of which memories 75.8
Static drop, VDD_RM and VSS        0.75%, 0.91% (limit 0.4%)
=================================  ===================================

Failing checks
--------------

``ir``::

    FAIL  ir           0 of 2 items passed, 1506 s
            fail drop/VDD_RM: 0.74683 % (at most 0.4), 4.7 mV at clkbuf_macro_12 (117.45, 2.97)
            fail drop/VSS: 0.91492 % (at most 0.4), 5.76 mV at clkbuf_macro_10 (23.976, 2.7)

Only 95 pins on VDD_RM and 70 on VSS were over 2.52 mV, nearly all at the row ends beside the inner
tracker memories, where the memories' own clock buffers stood. The M2 rails are thin (about 46 ohm a
micron in the platform's values), the nearest M5 strap was up to 5.4 um away, and the strap beside each
memory falls in its halo, where the rows have no rails, so those row ends were fed from one side. The
grid now has M5 straps every 2.16 um and M6 straps every 2.7 um, and each memory clock buffer stands 4 um
into the rows, past any macro. The flow's own analysis, with default activity, went from 0.90% and 1.22%
to 0.29% and 0.30%.

``gatesim``::

    FAIL  gatesim      0 of 2 items passed, 1154 s
            fail synth/test=workload: fails from seed3, ones: %Error: rtm_tokens.sv:187: Assertion failed
            in rtm_tb.dut.u_tokens.a_total_cap: 'assert' failed.
            fail final/test=workload: fails from seed3, ones: ...

The assertion belongs to the top's token allocator, and it fails at time 0 of the runs that start from
seed 3 and from all ones, before the first reset, with the synthesized and the final partition netlist
alike. The runs from seeds 1 and 2 pass with 32,000 activations a kilocycle. The layout does not take
part in it, so it is listed as pending for the RTL.

``mutants``::

    FAIL  mutants      0 of 2 items passed, 2332 s
            fail all: 46.667 % (at least 85), 14 of 30 caught (0 others proved equivalent)
            fail control: 35 % (at least 70), 7 of 20 caught (0 others proved equivalent)
            note: survivor 0 (all): rtl/rtm_lane.sv:149: bit 3 of a constant inverted in
            'clear_address == 7'(b)', in the logic of g_lane[0].u_lane.clear_pending

The survivors lie in the lane's round clear, the token client's hold times, the queue's pop, the channel
timers' scale, the thermal sweep and the configuration decode. They ask for stronger tests in the
testbench, not for a change of layout, and are listed as pending.

``record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rtm_part: run once with --record, and commit it

The next whole run is made with ``make signoff-rtm_part SIGNOFF_FLAGS=--record``.

Second run
----------

The second whole run, at commit ``a843b74`` with the denser grid and the moved clock buffers, took 36
minutes. Every pin but one came under the limit, and the drop moved to the thermal map's memory::

    FAIL  ir           0 of 2 items passed, 1584 s
            fail drop/VDD_RM: 0.55698 % (at most 0.4), 3.51 mV at u_thermal.u_map.u_macro (83.938, 55.536)
            fail drop/VSS: 0.51746 % (at most 0.4), 3.26 mV at u_thermal.u_map.u_macro (83.938, 55.536)

=================================  ===============  ===============
Drop                               First run        Second run
=================================  ===============  ===============
VDD_RM, worst                      4.70 mV          3.51 mV
VSS, worst                         5.76 mV          3.26 mV
Worst tracker memory               not the worst    1.88 mV
Worst standard cell                5.76 mV          under 1.9 mV
=================================  ===============  ===============

Sign-off draws 6.8 mW for that memory under the workload (its Liberty's figure and the specification's
0.8 mW), about as much as a tracker memory's 8.0 mW, but its M4 supply stripes stand 1.536 um apart
against 0.768 um in the trackers. The grid over it now has M5 straps every 1.08 um, which in the flow's
own analysis with sign-off's memory powers took its drop from 1.76 to 0.84 mV. The flow's analysis reads
the memory drop at half of sign-off's figure, so the gain is an estimate until sign-off runs again.

Third run
---------

The third whole run, at commit ``5cbb981``, was made with ``make signoff-rtm_part SIGNOFF_FLAGS=--record``
and took 36 minutes. The drop now passes, and ``runs/signoff.csv`` holds its figures::

    PASS  ir           2 of 2 items passed, 1817 s
    SIGNOFF FAIL rtm_part (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim

=================================  ===============  ===============  ===============
Figure                             First run        Second run       Third run
=================================  ===============  ===============  ===============
Setup slack, worst corner          +34.0 ps         +26.6 ps         +23.7 ps
Hold slack, worst corner           +8.6 ps          +9.2 ps          +9.4 ps
Clock skew                         16.8 ps          20.6 ps          24.4 ps
Clock slew at typical              40.3 ps          42.2 ps          38.7 ps
Port skew                          9.7 ps           10.9 ps          12.3 ps
Utilization                        62.1%            61.6%            62.1%
Placed cells                       38,822           38,018           39,188
Static drop, worst rail            0.91%            0.56%            0.36%
=================================  ===============  ===============  ===============

The RTL and the testbench changed between the second and the third run, and the synthesized netlist of
the third run has 8,386 registers where the first two had 8,382. The testbench's workload run now fails
on the RTL itself, before any netlist takes part, and with it ``coverage`` and the gate-level runs::

    FAIL  bench        0 of 1 items passed, 750 s
            fail run/test=workload: BENCH FAIL cycle 8714: 0 targeted refreshes still owed after 4000 cycles,
            after: [1173] partitions live
    FAIL  gatesim      0 of 2 items passed, 1530 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 8714: ...
    FAIL  mutants      0 of 2 items passed, 2169 s
            fail all: 43.333 % (at least 85), 13 of 30 caught (0 others proved equivalent)
            fail control: 40 % (at least 70), 8 of 20 caught (0 others proved equivalent)

Those four checks judge the RTL and its testbench, not the layout, and stand in ``signoff/pending``. Every
check of the layout, its timing and its grid passed.

Not checked
-----------

Each run's report was read whole. Flat timing with the top, the clock tree's balance against the
top's, and the drop of the two levels together are the top's checks and were not run here.
