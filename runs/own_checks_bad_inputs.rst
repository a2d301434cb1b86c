Own checks on bad inputs
========================

Each check that the project writes was run once on an input that it must
reject. The first row was run by hand on a changed copy of the test; the
others are make targets, and CI runs the first three of them and the
last.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - model tests (``model/test_tofh_model.py``)
     - a copy with the bank address of index 3173 typed as 397 instead of
       396
     - ``1 failed, 42 passed``; pytest exits 1
   * - bank spread check (``model/check_bank_spread.py``)
     - ``--hash plain``, the XOR without the row rotation
     - ``claims failed: block 4x4, diagonal``; exits 1 (``make ci-model``)
   * - floorplan check (``scripts/check_floorplan.py``)
     - ``tests/cases/macro_r90.def``, a bank turned by 90 degrees
     - ``FAIL ... orientation R90``; exits 1 (``make check-floorplan-bad``)
   * - clock report (``scripts/clock_report.py``)
     - a skew limit of 0.1 ns
     - ``FAIL slow: skew ... over 0.10 ns``; exits 1
       (``make clock-report-bad``)
   * - scan shift simulation (``scripts/scan_shift_sim.py``)
     - chain 3 cut in a copy of the netlist
     - chain 3 fails and the other seven pass (``make scan-shift-broken``)
   * - flat timing (``scripts/flat_timing.py``)
     - the chip's parasitics given as the core's, and the chip's
       constraints with ``link_data*`` misspelled
     - ``parasitics ... describe tofh_chip, not tofh_core`` and
       ``constraints that match nothing``; exits 1 (``make flat-timing-bad``)
   * - clock report from the pad (``scripts/clock_report.py --level chip``)
     - a skew limit of 0.1 ns
     - ``FAIL slow: skew 0.270 ns over 0.10 ns``; exits 1
       (``make chip-clock-report-bad``)
   * - four-state reset simulation (``scripts/reset_xcheck.py``)
     - the reset of ``u_readout.walk_active`` tied off in a copy of the
       netlist
     - ``50 controls unknown or wrong after reset``, among them
       ``rdo_valid``; exits 1 (``make reset-xcheck-bad``)
   * - electromigration (``scripts/electromigration.py``)
     - sign-off's currents scaled by 1,000
     - ``FAIL ... segments or vias over the limit`` (115,060 on run T3); exits 1
       (``make electromigration-bad``)
   * - utilization and hold share (``scripts/utilization.py``)
     - a hold-buffer limit of 0.1%
     - ``FAIL hold buffers take ... over 0.1%``; exits 1
       (``make utilization-bad``)
   * - chip electromigration (``scripts/electromigration.py`` on the
       chip's ir run)
     - sign-off's currents scaled by 1,000
     - ``FAIL ... segments or vias over the limit`` (7,780 on run C4);
       exits 1 (``make electromigration-chip-bad``)
   * - pad joins of the chip's grid stage (``flow/tofh_chip/setup.tcl``)
     - the stage's grid with the north VDD pad's join taken out
     - ``FLOW STOP: 1 of 8 core supply pads have no join of their own to
       the ring``; exits 1 (``make chip-pdn-bad``)
   * - clock report page (``scripts/clock_report.py --document``)
     - a skew limit of 0.1 ns, an arrival line whose time reads
       ``none``, and a missing fast-corner arrival file
     - ``FAIL slow: skew 0.272 ns over 0.10 ns``, ``FAIL clock report:
       ... can't read ...`` and ``... arrivals_fast.tsv is missing``; each
       exits 1 (``make clock-report-doc-bad``)
   * - hand-off (``scripts/handoff.py``)
     - an empty core abstract
     - ``FAIL build/handoff_bad/tofh_core.lef: empty``; exits 1 and copies
       nothing (``make handoff-bad``)
   * - ECO stage's change list (``flow/tofh_core/eco.tcl``)
     - ``tests/cases/eco_missing_instance.tcl``, a swap of an instance
       that does not exist
     - ``FLOW STOP: ECO: no instance u_readout.no_such_buffer``; exits 1
       before a database is written (``make eco-bad``)
   * - ECO stage's added cells (``flow/tofh_core/eco.tcl``)
     - ``tests/cases/eco_unknown_net.tcl``, an added gate whose input is
       to go on a net that nothing makes
     - ``FLOW STOP: ECO: no net eco_missing_net``; exits 1 before a
       database is written (``make eco-add-bad``, run T8)
   * - equivalence of the finished netlist with the patched RTL
       (``equivalence-final`` in ``tools/``)
     - release 1.0's finished netlist, which lacks the change
     - the checker answers not equivalent, differing at ``spi_miso``
       (``make eco1-equivalence-bad``, run T8)
   * - chip DEF comparison for ECO 1 (``make eco1-chip-frozen``)
     - a copy of the chip's DEF with ``u_pad_irq`` moved
     - ``eco1-chip-frozen-bad: the moved pad was found``
       (``make eco1-chip-frozen-bad``, run C7)
   * - the grade's burst window with ``clk_link`` slower than
       ``clk_core`` (``eco/grade110_bench.patch``)
     - ``tests/cases/fifo_lost_word.patch``, a FIFO whose write pointer
       stays put for one word in 1,024 with bit 0 set
     - ``burst window one bin: 6023 words popped since rst_n, but the
       link sent 6035``; the grade's own sources pass
       (``make grade110-bench-bad``, run B1; CI runs it)
