Release 2.0: the 110 MHz grade's call
=====================================

Release 2.0 is the 110 MHz grade, release 1.1's function with
``clk_core`` at 9.09 ns (plan, 110 MHz grade). Its sign-off call was one
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RELEASES=2.0`` on a fresh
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

The grade is not signed off.

What failed
-----------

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

What passed
-----------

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

Hand-off
--------

``make handoff HANDOFF_RELEASE=2.0`` then gathered 27 files from the same
build, on commit ``100f64e``, whose changes since the call let the
hand-off go on past a clock report that fails on the readout window
alone, and add the pending rows above. The manifest's head names the
grade and the call, with the verdict. ``doc/clock_report_110.rst`` comes
from run C16 and ``doc/pad_list_110.rst`` from the same build.

Release 1.1 and the grade
-------------------------

Slack in ns, from the sign-off command's timing of each level (the core
alone, the chip through the core's views) and from flat timing. The
grade's readout items miss as listed above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (T8, C7)
     - 110 MHz grade (T20, C16)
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
     - 27.18 mW, in a run that the power check refused
   * - core static drop, VDD / VSS
     - 0.039% / 0.059%
     - not measured; about 0.043% / 0.065% scaled by power
   * - core electromigration, worst of the LEF limit
     - 11.1% (Metal1)
     - not measured; about 12% scaled by power
   * - chip power on the workload, typical
     - 42.93 mW
     - 19.86 mW for the pads alone, the core's share missing
   * - chip static drop, VDD / VSS
     - 0.200% / 0.175%
     - not measured; about 0.22% / 0.19% scaled by power
   * - chip electromigration, worst of the LEF limit
     - 13.6% (a single-cut TopVia2 of a pad join)
     - not measured; about 15% scaled by power
   * - core routed wire length
     - 2,260.4 mm
     - 2,260.5 mm

The worst shift-mode figure is the recovery of ``rst_n``, which both
modes bound by the functional period, so it fell by the 0.91 ns that the
period lost. The skew grew because the ``irq`` register now takes
its clock two levels up the tree (plan, 110 MHz grade, Interrupt). The
drop and electromigration estimates assume that current scales with
power and that the grid is release 1.1's, which the grade does not
change.

What was not checked
--------------------

Static drop and electromigration of the grade were not measured, as
above. The typical corner and scan shift were not part of the clock
report. Releases 1.0 and 1.1 were not judged again in this call.
