T4: input diodes, bench power-up and test-mode run; both levels signed off
==========================================================================

Run T4 is the frozen RTL (commit ``0cfd17d``) on the frozen outline, as
in run T3, with three changes taken from the failures of the chip's
whole run C2. The RTL is unchanged. Both levels were built from a clean
build folder by ``make final views chip-final`` and signed off with
``signoff run --record``, the core first and then the chip.

Causes and fixes
----------------

Antennas at the chip. Run C2 failed the antenna check on seven
pad-to-core nets::

    FAIL  antenna      fail nets: 7 nets break an antenna rule: _022_ on Metal4 at
                       u_core/link_data[0] (ratio 979.52, at most 200.00), ...

The core's abstract gives each input pin the gate area of its port
buffer and no diode, so the chip's Metal4 wires of up to 1 mm from the
pads count against 0.1 to 0.3 um2 of gate. The core's route stage now
places a diode (``sg13g2_antennanp``) beside each of its 42 inputs
before global routing and keeps the port nets out of later repair. A
first attempt placed them in the placement stage, where the clock tree
builder and the timing repair moved six of them off their port nets
(one ended on a clock leaf net). Placed before global routing, every
input pin carries ``ANTENNADIFFAREA 2.015400`` in the abstract, and the
chip's antenna check passes with the chip's wiring unchanged.

Gate simulation of the chip. Run C2 failed every run from the third
random start, because the SPI frame clear (``rst_n`` high and
``spi_cs_n`` low) was low from time zero and the core, simulated as
RTL there, never saw it fall. The bench now gives every asynchronous
reset a falling edge at power-up: ``rst_n`` and ``link_rst_n`` rise and
``spi_cs_n`` falls for 1 ns with the clocks stopped, and then all three
return before the power-on reset. The chip's gate simulation check alone
then passed all 20 runs.

General mutant draw. The draw stood at 25 of 30 (26 needed). One
survivor, the frame reset mux's test input stuck low, acts only in test
mode. The interface specification now says what the SPI port does in
scan capture (``rst_n`` clears the frame and ``clk_core`` clocks it, so
one frame follows each reset), and the new bench run ``test=test_mode``
reads ``ID`` that way and checks ``spi_miso`` after every edge. On a
copy of the RTL with that mutation it fails with ``ID reads 0x00000000``,
and the draw is now 26 of 30.

Core
----

The whole run took 32 minutes and ended::

    PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught;
                       control: 90 % (at least 70), 18 of 20 caught
    PASS  drc          3 of 3 items passed, 1942 s
    SIGNOFF PASS tofh_core: 29 passed; not applicable: frozen, rebuilt,
                 levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (core)
     - T3
     - T4
   * - setup slack, worst of func and shift at slow, typical and fast
     - +0.151 ns
     - +0.151 ns
   * - hold slack, worst
     - +0.101 ns
     - +0.100 ns
   * - static IR drop (VSS, the worse rail)
     - 0.06%
     - 0.06%
   * - power, workload run, typical corner
     - 24.7 mW
     - 24.8 mW
   * - cell area
     - 668,790 um2
     - 669,165 um2
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - mutants, general and control draws
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - DC electromigration, worst share of the LEF limit
     - 13%
     - 10.9% (Metal1)

While the run was reading its inputs, the core's stages were rebuilt once
from the same sources by a forced make call. The rebuilt database and
DEF have the same SHA-256 as the ones that the GDS and the views were
made from, so the run read one layout throughout.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

Four of the general draw and two of the control draw survive. None was
shown at the pins by a test, and each is listed here as a weakness of
the bench, with the reason why we did not find a legal test that shows
it.

* 6 and 12 drop the asynchronous reset of the readout's half select and
  of an event counter's increment register. Both load their reset value
  on the first ``clk_core`` edge of a reset, which must last eight, and
  their outputs reach the pins only through registers that the reset
  holds.
* 15 takes the front end out of ``STATUS.idle``. It shows only in a
  cycle where a hit is in the front end and every bank is empty. Once
  ``acquire`` is 0 no new hit enters the front end, and the hits in it
  move on one stage a cycle unless the router stalls. A stall needs at
  least 11 waiting entries in the launch bank's queue, so that bank stays
  busy until the front end is empty. We simulated the RTL with a monitor
  beside the idle register (the simulator, seed 1, not kept in the bench), over a
  sweep of hit timings against the ``acquire`` write and 60 rounds of
  traffic with readouts and router stalls. The mutant's value differed
  only within seven ``clk_core`` cycles of ``acquire`` falling. A status
  read takes the register value after edge 8 of a frame that starts at
  least 100 ns after edge 40 of the write, which is 37 or more cycles
  later at 100 MHz (43 in the bench), and a guarded write comes later
  still. The Lugoj-TOFH interface specification sets ``clk_core`` at
  100 MHz and ``spi_sck`` at 25 MHz or less (sections Ports and SPI), so
  no legal access reads ``idle`` in that window.
* 24 holds the link reset's clk_core copy low, which leaves out the
  FIFO's read-side flush. The read side is still reset through its own
  synchronizer, and the one more word that can then be popped after a
  link reset lies within the three cycles that the specification
  allows.
* 97 needs a queue entry count of 16, which the router's credit loop
  never lets a queue reach.
* 111 stops entry 10 of bank 7's queue from taking merges, so a repeated
  hit to the counter waiting there takes a new entry. No count is lost,
  and the hit is reported as contended either way. The queue has 16
  entries (``COALESCE_ENTRIES`` = 16), and the bench reaches such a
  merge 11 times in the queues run and 4 times in the banks run. Without
  a readout no queue slot is taken, so the queues never grow and the
  router never stalls. In a run not kept in the bench, a burst to one
  counter of bank 7 during a readout kept at most two entries on the
  mutant (one on the RTL), far below the 16 credits, and both popped a
  word in each of the 4,254 cycles of the window. At the pins the extra
  entry can only make the hit issue later, which may move it into the
  next frame, and make the pops pause longer when hits spread over one
  bank fill its queue during a readout. On a copy of the RTL with the
  mutation the queues run had 229 stall cycles against 226 (the simulator, seed
  1) and passed. The Lugoj-TOFH interface specification places the frame
  boundary by the order of issue into the bank, and bounds neither that
  pause nor the wait of a contended hit (sections Throughput and
  latency, Readout and Ordering rules).

Chip
----

The chip (die 3,117 um square, run C3) was rebuilt on the T4 core with
its own stages unchanged. The whole run took 44 minutes, DRC most of it, and
ended::

    PASS  antenna      1 of 1 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught;
                       control: 100 % (at least 70), 20 of 20 caught
    PASS  drc          3 of 3 items passed, 2616 s
    PASS  levels       tofh_core: build/signoff/tofh_core/report.json says PASS
    SIGNOFF PASS tofh_chip: 30 passed; not applicable: frozen, rebuilt,
                 faults, record

.. list-table::
   :header-rows: 1

   * - figure (chip)
     - C2
     - C3
   * - setup slack, worst (func, fast, ``rdo_*`` output setup)
     - +0.074 ns
     - +0.073 ns
   * - hold slack, worst (func, slow, ``rdo_*`` output hold)
     - +0.226 ns
     - +0.223 ns
   * - static IR drop, pads to the core's pins (VSS)
     - 0.20%
     - 0.20%
   * - power, workload run, typical corner (core 24.8 mW, pads 18.1 mW)
     - 42.8 mW
     - 42.9 mW
   * - antenna nets
     - 7
     - 0
   * - gate simulation items passed
     - 0 of 20
     - 22 of 22

The chip's mutant draw is its own, and every control mutant is caught.
Of the four survivors of its general draw, 7 (the router repeater's
address) and 9 (the second stage of a bit of the dropped-word
synchronizer) lose a reset that the next clock edge of the reset makes
good, as 6 and 12 of the core's draw do. 8 inverts bit 3 of bank 1's
clearing sweep address. Stepping that counter with the mutation (a few
lines of Python, not kept in the project) shows that it still writes
each of the 1,024 rows once and stops after the same number of cycles,
so only the order of the clears changes. 28
turns off the load capture of bank 2, which no load of the bench
reached: the readout run loaded counters in banks 0, 1, 4, 5, 6 and 7
only. Two more loads now reach banks 2 and 3, and on a copy of the RTL
with that mutation the run fails (counter 2 reads 0 where 0x5A5A0002
was loaded). This bench change came after the whole runs above. The chip's slack is
timed through the core's Liberty views. Flat timing of both levels
(``make flat-timing``) passes with setup +0.217 ns (``rdo_*`` output
setup at fast) and hold +0.101 ns, and the clock report from the
``clk_core`` pad gives 2.55 ns insertion and 0.272 ns skew at slow, and
1.12 ns and 0.126 ns at fast.

One call of make signoff
------------------------

The whole runs above were started one at a time with ``--record``, on
the bench before the load change. On the commit with that change
(``9647f11``), one ``make signoff`` call then ran everything in 74
minutes, with the build folder kept from the runs above, so no stage was
built again::

    SIGNOFF PASS tofh_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tofh_chip: 31 passed; not applicable: frozen, rebuilt, faults

The core's figures equal those recorded above (its record check passes),
and the chip's general mutant draw is now 27 of 30, with 28 caught. Of
the own checks, scan shift, electromigration and utilization ran again
and passed. Clock report, chip clock report, flat timing and the
four-state reset check were not run again, because make found their
inputs unchanged since their passing runs on this layout.

Not checked
-----------

* The DRC check does not count 944 markers inside the kit's cells, where
  the platform's bond pad meets its I/O cell. They come from ``Pad.fR``
  on Metal2 to TopMetal2, a recommended rule of the kit's deck (a metal
  leaving the pad opening should run on for at least 7 um). We read the
  rule but did not look at the markers' shapes.
* The north and south supply pads reach the core's ring only through the
  pad ring's own rails, which the drop analysis does not model, so the
  chip's drop is computed with the west and east pads as the only
  sources. This overstates the drop.
