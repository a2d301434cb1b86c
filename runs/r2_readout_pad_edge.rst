R2: the readout window through the clk_core pad
===============================================

The first flat timing of the chip around the core of run T1, and the
chip's sign-off slack check on the same layouts, both missed output hold
on ``rdo_data`` and ``rdo_valid`` at slow. Every other group passed.

::

    chip sign-off, --only slack:  fail output_hold/func/slow: -0.594 ns, 17 of 19 endpoints
    flat timing, func slow:       rdo_clk  setup 1.999  hold -0.699
                                  u_core/u_readout.u_output.rdo_valid$_DFF_PN0_/Q -> rdo_valid

Cause
-----

``rdo_clk`` is ``clk_core`` inverted in the core, so it follows the
falling edge of ``clk_core`` at the pad, while the readout registers
launch on the rising edge. The ``sg13g2_IOPadIn`` cell passes a falling
edge much more slowly than a rising one. From its Liberty tables, at the
input slew of the board driver:

.. list-table::
   :header-rows: 1

   * - corner
     - rise (ns)
     - fall (ns)
     - difference with 5% OCV (ns)
   * - slow
     - 0.13 to 0.16
     - 0.68 to 0.72
     - 0.60
   * - fast
     - 0.05 to 0.07
     - 0.30 to 0.35
     - 0.23

At the pins ``rdo_clk`` therefore comes 0.6 ns later at slow than the
core's budget assumed, and the data change 0.6 ns earlier against it.
The core's readout budget had been derived from the output pads alone,
so the core met it with about 0.1 ns to spare while the chip missed.

Fix
---

The core's budget now carries the pad's edge difference at the corner
where each bound binds: hold at slow and setup at fast. At the core pin
it moves from -1.61 to 5.42 ns to -2.21 to 5.19 ns. The derivation is in
the core's functional constraints.

To meet the new hold bound, ``rdo_clk`` must come earlier by at least
0.7 ns at slow, and by at most 0.43 ns at fast, which is the chip's setup
slack there less 0.1 ns. One ``sg13g2_dlygate4sd3_1`` less gives 0.53 and
0.23 ns. Two less would leave 0.07 ns of setup at fast. So the delay line
now has three ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd1_1``,
which moves ``rdo_clk`` by about 0.8 ns at slow and 0.35 ns at fast.

The same rebuild showed that the tree builder puts inverters into the
``clk_core`` tree. One readout register sat under an inverter leaf, and
the flow's search for the net that carries the readout root stopped. The
search now walks buffers and inverters and takes a net of the sinks' own
polarity.

Result
------

A trial build of the changed RTL (flow to routing, then the chip's flow
and flat timing) gave, in ns:

.. list-table::
   :header-rows: 1

   * - ``rdo_clk`` group, flat timing
     - before (T1 core)
     - after (trial)
   * - hold, slow
     - -0.699
     - +0.238
   * - setup, typical
     - +1.115
     - +0.714
   * - setup, fast
     - +0.682
     - +0.377
   * - hold, fast
     - +1.680
     - +2.094

The core's own timing of the trial build met the new budget (setup at
fast +0.115 ns, which is the readout window, and hold at slow
+0.172 ns). The testbench passed on the changed RTL (sign-off's bench
check, throughput 100%, latency 14 cycles). The sign-off figures of the
rebuilt layouts are those of run T2 in the run table.
