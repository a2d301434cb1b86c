T1: first routed core
=====================

Run T1 takes P1 through the clock trees, repair at both corners in both
modes, global and detailed routing, antenna repair, fill and the GDS
(``make final views clock-report``, eight threads, about 2 minutes). It
is a trial of the back-end scripts on the current RTL, not a sign-off:
only the sign-off command's slack and electrical checks were run on it.

::

    signoff run ... --only slack,electrical
    PASS  electrical   19 of 19 items passed, 74 s
    PASS  slack        39 of 39 items passed, 75 s
    figures: period_ns=10 setup_slack_ns=0.30908 hold_slack_ns=0.11203

The first attempt of this run failed one item,
``output_setup/shift/slow_1p08V_125C: -1.4948 ns, clk_core to rdo_clk``.
In shift the forwarded clock rose after clk_core's falling edge, half a
cycle late against the 10 ns strobe of every scan output. The rdo_clk gate
now stays shut in test mode, and the repeated run above passed.

Layout figures from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow (final)
     - 0
   * - router violations after detailed routing
     - 0
   * - antenna violations
     - 0
   * - cell area without fill
     - 670,258 um2
   * - hold buffers
     - 1,008 cells, 9,919 um2, 1.48% of cell area
   * - utilization
     - 52%

The project's clock report measures clk_core from the core's pin, with
each SRAM sink at its pin arrival plus the internal latency of the plan:

::

    slow  group          sinks    min    mean    max   skew
          flops           6476   2.294  2.464  2.599  0.305
          SRAMs             17   2.363  2.446  2.500  0.137
          readout leaf      18   2.375  2.378  2.383  0.009
          all             6511   2.294  2.464  2.599  0.305
    fast  all             6511   1.039  1.105  1.161  0.122

The scan shift simulation (``make scan-shift``) on T1's final netlist
shifts 875 cycles through all eight chains (810 to 811 registers, 271
lockup latches) without a mismatch; with chain 3 cut
(``make scan-shift-broken``) only that chain fails.

The insertion of 2.60 ns at slow leaves 0.90 ns of the 3.5 ns target for
the clk_core pad and the chip's wire to the core; the chip has not been
timed flat yet, so the pad-to-sink figure is still open. Not run on T1:
the rest of the sign-off command (DRC, LVS, grid, drop, power, crossings,
equivalence of the final netlist, gate-level simulation).
