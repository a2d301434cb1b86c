Release 2.0: the 110 MHz grade's calls
======================================

Release 2.0 is the 110 MHz grade, release 1.1's function with
``clk_core`` at 9.09 ns (plan, 110 MHz grade). It has been called three
times. The third call, after a comment change in the core's functional
constraints, is the current one. The grade is not signed off, on the
readout window alone.

The third call
--------------

The comment above the readout clock's stand-in latency in
``constraints/tofh_core.func.sdc``, which the grade's constraints read,
was rewritten. No command changed, but the file is an input of the
grade's build, so the grade was called again: one ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_RELEASES=2.0`` on a fresh clone of
commit ``f828827`` with an empty build folder, from 22:33 to 00:04 UTC
(91 minutes), runs T28 (``tofh_core_110``) and C24 (``tofh_chip_110``).
It ended with exit status 2::

    SIGNOFF FAIL tofh_core_110 (not signed off): 30 passed; failed: slack;
                 not applicable: rebuilt, levels, faults
    SIGNOFF FAIL tofh_chip_110 (not signed off): 30 passed; failed: slack, levels;
                 not applicable: rebuilt, faults

The slack items are the readout window with the second call's figures
(-0.386 ns at fast and -0.126 ns at typical in the core, -0.246 ns at
fast in the chip), and the chip's ``levels`` item follows the core's
verdict. The ``record`` item passed at both levels (``PASS  record  18
of 18 items passed``), now that ``runs/signoff.csv`` holds the power
figures. Every other figure equals the second call's: power 26.66 and
46.32 mW, drop 0.064% and 0.215%, electromigration 12.2% (Metal1) in
the core and 14.6% (a single-cut TopVia2 of a pad join) in the chip, 2
cells added, 1 removed and 21 resized by the grade, bench
throughput 100%. Of the own checks, scan shift (8 of 8 chains), the
four-state reset simulation, electromigration of both levels,
utilization and the equivalence of the finished netlist passed, and
flat timing and both clock reports failed on the readout window alone,
with the second call's figures (-0.100 ns setup at fast, -0.047 ns hold
at slow, -0.421 ns against the core's budget). ``make handoff
HANDOFF_RELEASE=2.0`` on the call's build gathered 27 files. Its clock
report differs from ``doc/clock_report_110.rst`` only in the line that
names the run.

The second call
---------------

One ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RELEASES=2.0`` on a
fresh clone of commit ``99ca98b`` with an empty build folder, from 07:54
to 09:23 UTC (89 minutes). Make built release 1.0's two levels, ECO 1 and
the grade, and ran the sign-off command on ``tofh_core_110`` (run T23)
and ``tofh_chip_110`` (run C19), then the grade's own checks. It ended
with exit status 2::

    SIGNOFF FAIL tofh_core_110 (not signed off): 29 passed; failed: slack, record;
                 not applicable: rebuilt, levels, faults
    SIGNOFF FAIL tofh_chip_110 (not signed off): 29 passed; failed: slack, levels, record;
                 not applicable: rebuilt, faults

The slack items are the readout window, with the figures of the first
call, since the layout is the same::

    fail output_setup/func/typ_1p20V_25C: -0.12592 ns (at least 0), ... rdo_data[10]
    fail output_setup/func/fast_1p32V_m40C: -0.38585 ns (at least 0),
      u_readout.u_output.rdo_data[10]$_DFF_PN0_/Q to rdo_data[10]; 17 of 19 endpoints miss
    fail output_setup/func/fast_1p32V_m40C: -0.2459 ns (at least 0), u_core/rdo_data[0] to rdo_data[0]

The chip's ``levels`` item fails because the core's run says FAIL. All
three stay in ``signoff/pending``.

The ``record`` item failed on both levels with ``1 figures are not in
runs/signoff.csv (--record writes them): power_mw``. The first call had
no power figure to record. After the call, ``signoff run ... --only
power --record`` on the call's build wrote the two figures (26.66 and
46.32 mW, the same as in the call) into ``runs/signoff.csv``, and
``--only power,record`` on the same build then gave ``PASS  record  2 of
2 items passed`` at both levels. The whole call was not repeated for
this, so its own verdict lines above still show the item.

Power, drop and electromigration
--------------------------------

Power comes from ``test=workload +link_period_ns=10``, with ``clk_core``
at 9.09 ns and ``clk_link`` at 10 ns, the product's clocks::

    PASS  power: 26.66 mW on the run test=workload +link_period_ns=10, mode func, corner typ_1p20V_25C
    PASS  ir: drop/VDD 0.042583 % (at most 1.5), 0.511 mV at readout_clock_root_buffer
              drop/VSS 0.064417 % (at most 1.5), 0.773 mV at clkbuf_7_10_0_clk_core
    PASS  power (chip): 46.32 mW, each tofh_core counting with the 26.66 mW of its own run
    PASS  ir (chip): drop/VDD 0.21467 %, 2.58 mV; drop/VSS 0.18808 %, 2.26 mV

The project's electromigration checks read the drop analysis' segment
currents and passed at both levels. The core's worst is 12.2% of the
LEF limit on a Metal1 rail of VSS, the chip's 14.6% on a single-cut
TopVia2 of a VSS pad join, the same via that was worst in release 1.1.

What passed
-----------

Every other check of both levels passed: DRC (``PASS  drc  3 of 3 items
passed, 2447 s`` at the chip, with seal ring and fill) and LVS, routing,
antennas, the grid, frozen, crossings, equivalence, gate-level simulation,
the bench with the readout run at 10 ns (``clock/clk_link`` passes),
coverage (100% of lines, 99.6% of branches), mutants (core 26 of 30 and
18 of 20, chip 27 of 30 and 20 of 20, the survivors of release 1.1),
electrical limits, clocks, constraints and exceptions.

Of the own checks, these passed: the scan shift through all eight chains
(811 to 815 registers, 879 cycles without a mismatch), the four-state
reset simulation (no unknown control among 996 pins), utilization
(52.10%, hold buffers 0.950%), the equivalence of the finished netlist
with release 1.1's RTL and electromigration of both levels. Flat timing
and both clock reports failed on the readout window alone, as before:
-0.100 ns of setup at fast and -0.047 ns of hold at slow in flat timing,
-0.421 ns of setup at fast against the core's own budget.

Hand-off
--------

``make handoff HANDOFF_RELEASE=2.0`` gathered 27 files from the call's
build, with the call in the manifest's head. ``doc/clock_report_110.rst``
comes from run C19 and differs from run C16's page only in its first
line. The pad list is unchanged.

Release 1.1 and the grade
-------------------------

Slack in ns, from the sign-off command's timing of each level (the core
alone, the chip through the core's views) and from flat timing. The
grade's readout items miss as listed above. The timing figures are those
of both calls, and power, drop and electromigration are the second
call's, at the product's clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (T8, C7)
     - 110 MHz grade (T23, C19)
   * - ``clk_core`` period
     - 10 ns
     - 9.09 ns
   * - core setup slack, func slow / typ / fast
     - 0.928 / 0.433 / 0.151
     - 0.316 / -0.126 / -0.386 (readout outputs at typ and fast)
   * - core setup slack, shift slow / typ / fast
     - 3.347 / 5.852 / 7.242
     - 2.437 / 4.942 / 6.332
   * - core hold slack, func slow / typ / fast
     - 0.236 / 0.165 / 0.100
     - 0.236 / 0.165 / 0.100
   * - core hold slack, shift slow / typ / fast
     - 0.236 / 0.165 / 0.100
     - 0.236 / 0.165 / 0.100
   * - chip setup / hold slack, worst
     - +0.073 / +0.223
     - -0.246 (readout at fast) / +0.046
   * - flat timing, worst setup / hold
     - +0.217 / +0.101
     - -0.100 / -0.047 (readout); other paths +0.084 / +0.101
   * - clk_core insertion, pad to every sink, slow / fast
     - 2.553 / 1.118
     - 2.554 / 1.118
   * - clk_core skew with SRAM latency, slow / fast
     - 0.271 / 0.126
     - 0.576 / 0.241 (the ``irq`` register clocked early)
   * - utilization
     - 52.10%
     - 52.10%
   * - hold buffers
     - 0.947% (542 cells)
     - 0.950% (544 cells)
   * - scan chain lengths
     - 811 to 815
     - 811 to 815
   * - core power on the workload, typical
     - 24.84 mW
     - 26.66 mW, ``clk_link`` at 10 ns
   * - core static drop, VDD / VSS
     - 0.039% / 0.059%
     - 0.043% / 0.064%
   * - core electromigration, worst of the LEF limit
     - 11.1% (Metal1)
     - 12.2% (a Metal1 rail of VSS)
   * - chip power on the workload, typical
     - 42.93 mW
     - 46.32 mW, the core's 26.66 mW included
   * - chip static drop, VDD / VSS
     - 0.200% / 0.175%
     - 0.215% / 0.188%
   * - chip electromigration, worst of the LEF limit
     - 13.6% (a single-cut TopVia2 of a pad join)
     - 14.6% (the same kind of via, a VSS pad join)
   * - core routed wire length
     - 2,260.4 mm
     - 2,260.5 mm

The worst shift-mode figure is the recovery of ``rst_n``, which both
modes bound by the functional period, so it fell by the 0.91 ns that the
period lost. The skew grew because the ``irq`` register now takes
its clock two levels up the tree (plan, 110 MHz grade, Interrupt). The
core's power grew by 7%, less than the 10% of the core clock, while the
link domain runs at 100 MHz in both.

What was not checked
--------------------

The typical corner and scan shift were not part of the clock report.
Power, drop and electromigration rest on one workload at the product's
clocks, without cell delays. Releases 1.0 and 1.1 were not judged in
either call of the grade. The second call's job changed the Makefile
and the make include of the tools, which their builds also read, so
releases 1.0 and 1.1 were called again on commit ``58c2537`` after it,
with SIGNOFF PASS on all four configurations (runs T24, C20, T25, C21,
``runs/release_1_1.rst``).

The first call
--------------

The first call, on the locked bench, was one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RELEASES=2.0`` on a fresh
clone of commit ``41f15a8`` with an empty build folder. Make built
release 1.0's two levels, ECO 1 and the grade from the checkout, and ran
the sign-off command on ``tofh_core_110`` (run T20) and ``tofh_chip_110``
(run C16), then the grade's own checks. Releases 1.0 and 1.1 were built
but not judged in this call. Their own call came after it, on commit
``a5ba012``, and passed on all four configurations
(``runs/release_1_1.rst``). The call took 111 minutes (00:58 to 02:49
UTC) and make ended with exit status 2::

    SIGNOFF FAIL tofh_core_110 (not signed off): 27 passed; failed: bench, power, ir, slack;
                 not applicable: rebuilt, levels, faults
    SIGNOFF FAIL tofh_chip_110 (not signed off): 27 passed; failed: bench, power, ir, slack, levels;
                 not applicable: rebuilt, faults

What failed in the first call
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every failing item comes from one of two causes.

The readout window. The core misses its readout budget at fast and at
typical, and the chip through the core's views at fast::

    fail output_setup/func/fast_1p32V_m40C: -0.38585 ns (at least 0),
      u_readout.u_output.rdo_data[10]$_DFF_PN0_/Q to rdo_data[10]; 17 of 19 endpoints miss
    fail output_setup/func/typ_1p20V_25C: -0.12592 ns (at least 0), ... rdo_data[10]
    fail output_setup/func/fast_1p32V_m40C: -0.2459 ns (at least 0), u_core/rdo_data[0] to rdo_data[0]

Three attempts missed it (``runs/t13_grade110.rst``), so it stays in
``signoff/pending`` with these figures and the release goes on from this
build.

The locked bench's link clock. The bench drives ``clk_link`` at 0.995 of
the core period, 9.02 to 9.05 ns at the grade, against the design's
10 ns. The bench check reports it on every run, and the power check
refuses a workload whose link clock is faster than the constraints'::

    fail period/clk_link: the workload test=workload runs clk_link at 9.044 ns,
      and the mode func signs it off at 10 ns; pass the bench that period in power.workload
    error run: the workload's power is not known (period/clk_link: ...)

The drop analysis (``ir``) needs that power, so the command measured no
static drop at either level, and the project's electromigration checks
found no segment currents to read. The chip's ``levels`` item fails
because the core's run says FAIL. The bench is locked for the grade, so
these items are listed with an estimate scaled from release 1.1 by the
power that the refused run gave (27.18 mW for the core, 19.86 mW for the
chip's pads). The estimates are not measurements.

The pending list at ``41f15a8`` held the readout, bench and power items.
The drop, electromigration and ``levels`` items were added after the
call, at ``100f64e``.

What passed in the first call
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every other check of both levels passed: DRC (``PASS  drc  3 of 3 items
passed, 2789 s`` at the chip, with seal ring and fill) and LVS, routing,
antennas, the grid, frozen (the core keeps release 1.1's logic, ports,
pins and outline; the chip keeps release 1.0's netlist, placement, pins
and outline), crossings, equivalence of the final netlist with the
synthesized one and with the RTL, gate-level simulation from three random
starts and all ones, coverage (100% of lines, 99.6% of branches), mutants
(core 26 of 30 and 18 of 20, chip 27 of 30 and 20 of 20), the bench's
figures (``burst_throughput_pct`` 100, ``latency_max_cycles`` 14),
electrical limits, clocks, constraints, exceptions and the record.

Of the own checks, these passed: the scan shift through all eight chains
(811 to 815 registers, 879 cycles without a mismatch), the four-state
reset simulation (no unknown control among 996 pins), utilization
(52.10%, hold buffers 0.950% of cell area) and the equivalence of the
finished netlist with release 1.1's RTL (proved equal). These failed:
flat timing and both clock reports, on the readout window alone, and
electromigration of both levels, unrun for want of segment currents.

Hand-off of the first call
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RELEASE=2.0`` then gathered 27 files from the same
build, on commit ``100f64e``, whose changes since the call let the
hand-off go on past a clock report that fails on the readout window
alone, and add the pending rows above. The manifest's head names the
grade and the call, with the verdict. ``doc/clock_report_110.rst`` comes
from run C16 and ``doc/pad_list_110.rst`` from the same build.

