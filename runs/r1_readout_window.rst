R1: the readout window
======================

The plan put delay cells between each readout output register and its
port, after a shared clock leaf with the ``rdo_clk`` driver, so that the
data trail the forwarded clock by 1.0 to 5.0 ns at the pins. A timing of
the synthesized core against the core-level output budget (-1.61 ns hold,
5.42 ns setup against ``rdo_clk`` at the core pin) showed that no chain
length meets both corners, because a ``sg13g2_dlygate4sd3_1`` takes
0.53 ns at slow and only 0.23 ns at fast:

.. list-table::
   :header-rows: 1

   * - delay cells
     - hold slack at fast (ns)
     - setup slack at slow (ns)
   * - 2
     - -1.17
     - +2.87
   * - 6
     - -0.25
     - +0.39
   * - 7
     - -0.02
     - -0.23

The readout registers now launch on the rising edge of ``clk_core``, and
``rdo_clk`` is ``clk_core`` inverted, gated and delayed by five delay
cells (``tofh_clock_forward``). The data then change half a cycle plus
clock-to-output minus the clock path's delay after the previous
``rdo_clk`` edge, and the window at fast is set by the clock path alone.
The constraints make ``rdo_clk`` a generated clock with ``-invert``. The
17 registers drive their ports directly, which also lets them end the
scan chains.

On the first routed trial of the core (flow through routing on the S2
netlist, the layout tool's own timer with extracted wires, not a sign-off
run) the readout ports had these slacks:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
   * - slow
     - +1.51
     - +0.46
   * - fast
     - +0.25
     - +2.07

A sixth delay cell would break hold at slow (about -0.19 ns) and a fourth
setup at fast (about -0.03 ns), so five stays. The chip-level check
through the pads has not been run.
