T3: whole sign-off of both levels at RTL freeze
===============================================

Run T3 is the frozen RTL (commit ``0cfd17d``) on the frozen outline,
built by ``make final views chip-final`` and signed off with
``signoff run`` in full, the core first and then the chip.

Core
----

The first whole run of the core (on run T1's netlist, before the
readout fix of run R2) could not read its own netlist of the layout::

    ERROR rtl   ... final.v:125840: ERROR: Cannot add cell `\readout_clock_leaf_0'
                because a signal with the same name was already created

The clock stage had given the readout leaf's buffers and nets the same
names. With the buffers renamed, the second whole run read the layout and
failed three checks, each on configuration that the project had not yet
written:

::

    FAIL  structure  fail latch: 291 latches not listed under [[allow]] what = "latch"
    FAIL  crossings  fail unlisted/func: 1760 crossings with no [[crossing]] entry
    FAIL  equiv      fail registers: 6330 of 6673 registers' next states differ
                     from the synthesised netlist

The latches are the scan lockups, and the register mismatch is the scan
stitched after synthesis. The core's configuration now allows the
lockups, compares scan with ``scan_en`` held low, and lists every
crossing with its scheme: the reset synchronizers, the Gray-coded FIFO
pointers and dropped-word count, the ready flags and SPI toggles, the SPI
request and read data as qualified by those toggles, and the SPI shift
register's clear, taken on its reason. The third whole run (54 minutes)
ends::

    OPEN  mutants   fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF OPEN tofh_core (not signed off): 28 passed; open: mutants;
                 not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (core, run T3)
     - value
   * - setup slack, worst of func and shift at slow, typical and fast
     - +0.151 ns (func, fast; the readout window)
   * - hold slack, worst
     - +0.101 ns (fast)
   * - static IR drop
     - 0.06% (supplies ideal at the TopMetal1 pins)
   * - DRC, LVS
     - 0 violations, match
   * - utilization
     - 52.04%
   * - power of the workload run
     - 24.7 mW
   * - coverage
     - 100% lines, 99.6% branches
   * - mutants, general and control draws
     - 25 of 30, 18 of 20

The five survivors of the general draw and the reasons why the pins
cannot show them stand in ``signoff/pending``. The control draw's queue
survivors 96 and 109 were caught by the new bench run ``test=queues``.
Of the other two, 97 needs an entry count of 16, which the router's
credit loop never lets a queue reach (13 or 14 at most), and 111 only
costs a few cycles of queue wait for contended hits, which the
specification does not bound exactly.

The project's own checks on the same layout all pass: flat timing of
both levels, the clock report from the pad (2.54 ns insertion and
0.270 ns skew at slow), scan shift through all eight chains, the
four-state reset simulation, electromigration and utilization.

Chip
----

The chip was rebuilt on the T3 core (die 3,117 um square) and its whole
run (C2) started after the core's. It ended SIGNOFF FAIL with 25 checks
passed, DRC among them, and four failed::

    PASS  slack        30 of 30 items passed
    PASS  lvs          24 of 24 items passed
    PASS  ir           2 of 2 items passed
    FAIL  antenna      fail nets: 7 nets break an antenna rule: _022_ on Metal4 at
                       u_core/link_data[0] (ratio 979.52, at most 200.00), ...
    FAIL  crossings    fail unlisted/func: 2 crossings with no [[crossing]] entry:
                       link_rst_n ... to u_core.link_rst_n, rst_n ... to u_core.rst_n
    FAIL  gatesim      0 of 20 items passed
                       fail synth/test=workload: fails from seed3: BENCH FAIL 116.0 ns:
                       power-on reset: outputs during reset are ... spi_miso 1 ...
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL tofh_chip (not signed off): 25 passed; failed: mutants,
                 gatesim, crossings, antenna

The chip's worst setup slack through the core's views is +0.074 ns
(output setup on ``rdo_*`` at fast), and its worst hold +0.226 ns. Flat
timing of both levels gives +0.218 ns and +0.100 ns.

The crossings were the two resets entering the core block, whose own
crossings check covers their synchronizers. They are now listed, and the
check alone passes (5 of 5).

The antenna faults are seven pad-to-core nets that reach the core's
input pins on long Metal4 wires. The core's abstract LEF carries no gate
area, so the router's own check in the chip flow passed them. The fix
(a diode beside each of the core's inputs, or a jumper at each pin)
needs a new core or chip layout and was not made in this run.

Gate simulation fails on every run from the third random start state.
At the chip the core is simulated as its RTL, and the SPI shift
register's asynchronous clear (``rst_n`` and not ``spi_cs_n``) is low
from time zero, so the RTL never sees a falling edge and ``spi_miso``
keeps its random start value. The core's own gate-level runs from the
same states pass, because the cells' resets act on the level. A pulse of
``rst_n`` alone at power-on was tried and did not help, because the
clear stays low while ``spi_cs_n`` is high.

The GDS that the run read was rebuilt during the run, after the LVS
check had passed on the one before, so the recorded GDS hash is that of
the later build. The DRC reported markers on the bond pads (rule Pad.fR)
that it does not count as violations; they were not looked into in this
run. The antenna, gate simulation and mutant failures are taken up in
run T4 (``t4_signoff.rst``).
