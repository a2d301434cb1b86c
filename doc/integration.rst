Lugoj-TOFH integration notes
============================

Lugoj-TOFH is one hardened block, ``tofh_core``, inside a ring of 96 pad
sites on a die of 3,117 um square with seal ring and fill (run C3). The
block is 2,396.52 um square and holds all the logic, about 22,000 cells
after synthesis, and the nine SRAMs. The chip level adds only pads, bond
pads, the core power ring and straps, and the wires from the pads to the
block's pins. The pad list (Lugoj-TOFH pad list) gives every site with
its signal, pad cell, board timing and bond pad centre.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - what it adds
     - what changes for integration
   * - 1.0
     - the chip as specified
     - the first hand-off
   * - 1.1
     - ``FLAGS.saturated`` and its ``IRQ_ENABLE`` bit (interface
       specification, Status and flags), made as an ECO on release 1.0's
       finished core
     - new core views, netlists, SPEF and GDS of both levels. The block's
       ports, pins, outline and the chip's own layout, netlist, pad list
       and constraints are those of release 1.0. The block's abstract
       differs only in its routing obstructions. Five scan chains are 1 to
       4 registers longer.
   * - 2.0
     - the 110 MHz grade: release 1.1's function with ``clk_core`` at
       9.09 ns, made as timing changes on release 1.1's finished core;
       not signed off (see below)
     - new core views, netlists, SPEF and GDS of both levels, and the
       grade's constraint files, which set the period and read the
       release files. ``clk_link``, SPI, scan shift and every board budget
       stay as they were; every crossing's bound is 9.09 ns. The readout
       window at the pins is 1.0 to 4.09 ns after the ``rdo_clk`` edge.
       The pinout, pads, block outline, pins and scan chains are release
       1.1's.

``make handoff`` gathers release 1.1. ``make handoff HANDOFF_RELEASE=1.0``
gathers release 1.0 and ``HANDOFF_RELEASE=2.0`` the 110 MHz grade, which
make builds from the same checkout, and the manifest names the release in
its first line and the grade in its head.

The 110 MHz grade misses the readout window, and only that (runs T28
and C24, the grade's third sign-off call). With the specified board
budget of 5.0 ns setup and -1.0 ns hold at the ``rdo_clk`` pin, the
chip's sign-off timing through the core's views misses setup at the fast
corner by 0.246 ns, and flat timing of both levels misses hold at the
slow corner by 0.047 ns (and setup at fast by 0.100 ns). At the pins,
``rdo_data`` and ``rdo_valid`` therefore change between 0.953 and
4.336 ns after the ``rdo_clk`` edge, against the specified 1.0 to
4.09 ns. A receiver passes these worst figures when its budget is at
most 4.75 ns of setup and 0.95 ns of hold at the pins (``set_output_delay
-max 4.75`` and ``-min -0.95`` on ``rdo_clk``), board skew between clock
and data included. A board designed for the 100 MHz budget keeps 0.25 ns
less setup margin and 0.05 ns less hold margin at 110 MHz.

The grade's power was measured with ``clk_link`` at the product's 10 ns:
26.66 mW for the core and 46.32 mW for the chip, with static drops of
0.064% and 0.215% and electromigration at most 14.6% of the LEF limit
(``runs/release_2_0.rst``). The chip's routes near the readout pins
follow the grade's core abstract, so the grade's chip GDS differs from
release 1.1's there, while its netlist, pad ring and core placement are
release 1.0's.

After a link reset the grade's receiver can take a word one ``clk_link``
edge earlier than at 100 MHz, because the core's side of the reset
handshake counts in ``clk_core`` cycles. The interface specification
(Resets) gives the window for both clock rates.

The chip
--------

Pinout
~~~~~~

Sites are numbered anticlockwise from the top of the west side, in the
order of the package pins, so site 1 is ``clk_link`` and site 96 is
``clk_core``. Each side has 24 sites at a pitch of 103.21 um. Of the 96
sites 78 are bonded, and the other 18 are I/O fillers.

.. list-table::
   :header-rows: 1

   * - side
     - sites
     - signals, in site order
     - supply pads
     - unbonded
   * - west
     - 1 to 24, top to bottom
     - ``clk_link``, ``link_valid``, ``link_data[15:0]``, ``link_rst_n``
     - 4
     - 1
   * - south
     - 25 to 48, west to east
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       ``rst_n``, ``test_mode``, ``scan_en``
     - 4
     - 12
   * - east
     - 49 to 72, bottom to top
     - ``rdo_data[15:8]``, ``rdo_valid``, ``rdo_clk``, ``rdo_data[7:0]``
     - 4
     - 2
   * - north
     - 73 to 96, east to west
     - ``link_data[31:16]``, ``clk_core``
     - 4
     - 3

Every input has an ``sg13g2_IOPadIn`` and every output an
``sg13g2_IOPadOut30mA``. The signals keep the order of the block's pins
along each side, so no two pad-to-core wires cross.

Supplies
~~~~~~~~

The core runs from VDD at 1.2 V and the pads from IOVDD at 3.3 V. Timing
is signed off from 1.08 V at 125 C to 1.32 V at -40 C on VDD, with the
pads' Liberty at 3.0 V to 3.6 V on IOVDD.

.. list-table::
   :header-rows: 1

   * - net
     - pad cell
     - sites
   * - VDD
     - sg13g2_IOPadVdd
     - 10, 34, 63, 87
   * - VSS
     - sg13g2_IOPadVss
     - 16, 40, 57, 81
   * - IOVDD
     - sg13g2_IOPadIOVdd
     - 4, 28, 69, 93
   * - IOVSS
     - sg13g2_IOPadIOVss
     - 22, 46, 51, 75

All eight core supply pads join the core power ring directly. The ring
runs in the 40 um band between the pads and the block, VDD outside and
VSS inside, on TopMetal2 along the north and south sides and on
TopMetal1 along the west and east. TopMetal2 straps cross the block
between the west and east rings, where they meet the block's TopMetal1
supply pins. The I/O supply pads feed only the pad ring's own
rails.

The workload run draws 42.9 mW at the typical corner, 24.8 mW in the
core and 18.1 mW in the pads (run C3). The static drop from the pads to
the block's pins is 0.199% on VDD and 0.175% on VSS, with a source on the
join of each of the eight core supply pads (run C6, release 1.0). In run
C4 the north and south pads carried 1.3 to 3.0 mA each and the west and
east ones about 8 mA.

Power-up and reset
~~~~~~~~~~~~~~~~~~

At power-up the board holds ``rst_n`` and ``link_rst_n`` low, ``test_mode``
and ``scan_en`` at 0 and ``spi_cs_n`` high, and starts ``clk_core`` and
``clk_link``. Both clocks must run while either reset is low, and
``spi_sck`` need not. Every output is driven during reset:
``rdo_valid``, ``rdo_data``, ``spi_miso`` and ``irq`` are 0 and
``rdo_clk`` is held low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - after release
   * - ``rst_n``
     - 8 cycles of ``clk_core`` and 8 of ``clk_link``
     - the core clears all 8,192 counters in 1,024 ``clk_core`` cycles and
       then sets ``STATUS.ready``. Link words are ignored and a readout
       start is refused until then. ``rdo_clk`` runs from a few cycles
       after release. An SPI frame may start in the first ``clk_core``
       cycle after release.
   * - ``link_rst_n``
     - 8 cycles of ``clk_core`` and 8 of ``clk_link``
     - the receiver ignores the words on the first ``clk_link`` edges
       after release and then takes words again, in the window that the
       interface specification (Resets) gives in ``clk_link`` edges.
       Registers and counters are kept.

Every register resets to 0, so the host writes the bin edges and the
region before it sets ``CONTROL.acquire``. An SPI frame that began more
than three ``clk_core`` cycles before ``rst_n`` rose has no effect. The
interface specification (Resets) gives the full behaviour.

Board timing
~~~~~~~~~~~~

The figures below are at the package pins, in functional mode, with every
input driven as by an ``sg13g2_buf_4`` and every output loaded with
10 pF.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - reference
     - timing at the pins
   * - link
     - ``link_data[31:0]``, ``link_valid``
     - ``clk_link`` rising, 10 ns
     - input delay 1.0 ns min, 4.5 ns max
   * - readout
     - ``rdo_data[15:0]``, ``rdo_valid``
     - ``rdo_clk`` rising, 10 ns
     - output delay -1.0 ns min, 5.0 ns max
   * - SPI
     - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sck`` rising, 40 ns
     - input delay 0 ns min, 16 ns max
   * - SPI
     - ``spi_miso``
     - ``spi_sck`` rising, 40 ns
     - output delay 0 ns min, 16 ns max
   * - interrupt
     - ``irq``
     - ``clk_core`` rising, 10 ns
     - output delay 0 ns min, 10 ns max, setup over two cycles
   * - resets
     - ``rst_n``, ``link_rst_n``
     - none
     - asynchronous, spread inside the chip bounded to 10 ns

The detector forwards ``clk_link`` with its data, so a link word may
change from 1.0 ns to 4.5 ns after the rising edge of ``clk_link`` at the
pins and is taken on the next rising edge.

``rdo_clk`` is ``clk_core`` inverted, gated and delayed inside the core,
and leaves through the same 30 mA pad type as the data. The data change
on its rising edge, between 1.0 ns and 5.0 ns after it at the pins, and
the host samples them on the next rising edge. At 10 ns that leaves the
host 5.0 ns of setup and 1.0 ns of hold, which its own setup and hold and
the board's skew between ``rdo_clk`` and the data must fit in. The window
rests on the same 10 pF on ``rdo_clk`` as on every data pin, because the
clock and the data go through the same pad delay. The margins are small:

.. list-table::
   :header-rows: 1

   * - readout window at the pins
     - setup slack
     - hold slack
     - run
   * - sign-off, through the core's Liberty views
     - +0.073 ns (fast)
     - +0.223 ns (slow)
     - C3
   * - flat timing of both levels
     - +0.217 ns (fast)
     - +0.130 ns (slow)
     - C3, ``make flat-timing``

``spi_cs_n`` carries the same 16 ns budget a second time against the
falling edge of ``spi_sck``, for its path into ``clk_core``. The board
sees one budget.

``irq`` is a level. The host may sample it at any time, and after a
change it holds its new value for at least two ``clk_core`` cycles (the
testbench checks this), so its setup is timed over two cycles and its
hold on the launching edge.

Test mode and scan
~~~~~~~~~~~~~~~~~~

With ``test_mode`` = 1 and ``scan_en`` = 1 the eight scan chains shift on
the ``clk_core`` pad at 25 MHz (40 ns). Every pin is then timed against
``clk_core`` with 0 ns min and 10 ns max of input and output delay, and
``rdo_clk`` is timed as a plain output.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - registers (run T4, ``make scan-shift``)
   * - i = 0 to 7
     - ``link_data[i]``
     - ``rdo_data[i]``
     - 810 to 811 in release 1.0, 811 to 815 in release 1.1

In test mode the test clock muxes run the ``clk_link`` and ``spi_sck``
domains on ``clk_core``, so the ``clk_link`` and ``spi_sck`` pins are
ignored. ``rst_n`` reaches every asynchronous reset directly, past the
synchronizers. The ``rdo_clk`` gate is shut, so ``rdo_clk`` holds low.
While ``scan_en`` = 1 every clock gate is held open. A lockup latch sits
where a chain changes clock branch. The SRAMs are not in the chains.

With ``scan_en`` = 0 (capture) the logic works as in operation, except
that ``rst_n`` clears the SPI frame in place of ``spi_cs_n`` and
``clk_core`` clocks it in place of ``spi_sck``, so the first 48
rising edges of ``clk_core`` after ``rst_n`` rises form one SPI frame.
The order of the registers in each chain is in the core's placement
folder (``place/scan_chains.txt``), and for release 1.1 in the ECO's
folder (``build/tofh_core_eco1/eco/scan_chains.txt``), where each of the
ten new registers follows a register on its own clock leaf.

Die and bond pads
~~~~~~~~~~~~~~~~~

The die is 3,117 um square, built from the die edge inwards as 70 um of
seal ring offset, 70 um bond pads, 180 um I/O cells and the 40 um power
ring band around the block. The block sits R0 with its lower left corner
at (360.00, 359.10) um. The bond pads are 70 um square on the outer edge
of their pad cells, with their centres 105.0 um from the die edge (at
x = 105.0 um on the west side and 3,012.0 um on the east side, and the
same in y on the south and north sides). The pad list gives every
centre.

The core block
--------------

Views
~~~~~

The block's stages run floorplan, power grid, placement, clock tree,
routing, ECO and finish. The ECO stage makes the named changes of its
change list and then repairs setup and hold on extracted wires, and the
finish stage adds fill cells and writes the final database, DEF and
netlist. Every view comes from that final database. The views of run T4
were made before the ECO stage existed, when the route stage made the
repair on extracted wires.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
   * - layout
     - ``tofh_core.gds``
     - the final DEF merged with the kit's cell and SRAM layouts
   * - abstract
     - ``tofh_core.lef``
     - a session of its own on the final database
   * - timing model
     - ``tofh_core_func_slow.lib``, ``_func_typ``, ``_func_fast``,
       ``_shift_slow``, ``_shift_fast``
     - one session per mode and corner, on extracted wires
   * - netlist
     - ``tofh_core.v``
     - the finish stage, without fill cells
   * - parasitics
     - ``tofh_core_slow.spef``, ``_typ``, ``_fast``
     - one extraction per corner with the kit's rules
   * - constraints
     - ``tofh_core.func.sdc``, ``tofh_core.shift.sdc``,
       ``tofh_core.common.sdc``
     - as written, each mode's file sources the common file beside it.
       Once the clock tree exists, the functional file must be read with
       the Tcl global ``::clock_tree_built`` set to 1. Without it a fixed
       2.0 ns latency replaces ``rdo_clk``'s whole propagated path, tree
       and delay cells, and the readout window is timed wrongly. On
       release 1.0's block (run T26) the readout outputs' slow setup slack
       then reads -1.393 ns instead of +0.931 ns, and their slow hold
       slack 3.662 ns instead of 0.833 ns
       (``runs/r3_readout_clock_standin.rst``)

Each timing model is written in a session with only its own corner's
Liberty loaded. With several corners in one session every model took the
slow corner's clock-to-output. The session reads a copy of the mode's
constraints without the ``set_driving_cell`` lines, because the model
would otherwise count the driving cell of the clock ports into every arc,
and the chip puts its own pads there. The constraints in the hand-off are
the originals, with their ``sg13g2_buf_2`` driver.

The kit's extraction rules hold one process model, so the three SPEF
files of the block come from the same extraction and are identical (as
are the chip's). The timer's Liberty makes the corner. The block's SPEF
holds coupling capacitance.

``make handoff`` builds both levels from a clean checkout and copies the
views, both levels' GDS, netlists, SPEF and SDC, the pad list and the
clock report into ``build/handoff``, with a manifest of their SHA-256,
sizes and the commit.

Pins
~~~~

Signal pins are 0.2 um wide and 0.72 um deep at the block's edge, on the
0.48 um by 0.42 um track grid, and the chip puts the block's corner on
the same grid. The spans below are of the pin centres.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pins, in order
     - span along the side (um)
   * - north
     - Metal2
     - ``clk_core``, ``link_data[16]`` to ``[31]``, west to east
     - x = 29.8 to 932.6
   * - west
     - Metal3
     - ``clk_link``, ``link_valid``, ``link_data[15]`` to ``[0]``,
       ``link_rst_n``, top to bottom
     - y = 2,366.3 to 1,198.3
   * - east
     - Metal3
     - ``rdo_data[0]`` to ``[7]``, ``rdo_clk``, ``rdo_valid``,
       ``rdo_data[8]`` to ``[15]``, top to bottom
     - y = 1,348.2 to 1,047.9
   * - south
     - Metal2
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       ``rst_n``, ``test_mode``, ``scan_en``, west to east
     - x = 29.8 to 932.6
   * - over the block
     - TopMetal1
     - VDD (23 straps), VSS (24 straps), 4 um wide at a 100.8 um pitch,
       vertical from y = 11.1 to 2,385.4
     -

The block's timing at its pins is the chip's budget moved across the
kit's pads, counted from the clock at the block's own pin. A new top
level with other pads or other board budgets must derive these again
(the derivation is in the block's functional constraints).

.. list-table::
   :header-rows: 1

   * - pins
     - reference at the block's pin
     - min (ns)
     - max (ns)
   * - ``link_data``, ``link_valid`` (input)
     - ``clk_link``
     - 0.95
     - 5.2
   * - ``spi_mosi`` (input)
     - ``spi_sck``
     - -0.05
     - 16.7
   * - ``spi_cs_n`` (input)
     - ``spi_sck`` falling
     - -20.05
     - -3.3
   * - ``spi_miso`` (output)
     - ``spi_sck``
     - 1.5
     - 20.8
   * - ``irq`` (output, two-cycle setup)
     - ``clk_core``
     - 1.5
     - 14.8
   * - ``rdo_data``, ``rdo_valid`` (output)
     - ``rdo_clk``
     - -2.21
     - 5.19
   * - every input in shift
     - ``clk_core``
     - -0.05
     - 10.7
   * - every output in shift
     - ``clk_core``
     - 1.5
     - 14.8

The ``rdo_*`` budget includes the ``clk_core`` input pad's difference
between its rising and falling edge (0.60 ns at slow), because
``rdo_clk`` follows the falling edge (design review, DR-21). Inputs are
driven as by ``sg13g2_buf_2`` and outputs loaded with 0.06 pF.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The static drop of 3% is split into 1.5% for the top level (pads, ring
and straps, down to the block's TopMetal1 pins) and 1.5% for the block
(TopMetal1 down to the cells), about 16 mV each at 1.08 V. The block's
drop was computed with its supplies ideal along all its TopMetal1 pins,
so the top level must join every strap and keep its own drop to those
pins within 1.5%. The two drops add.

.. list-table::
   :header-rows: 1

   * - drop
     - VDD
     - VSS
     - run
   * - block, ideal supplies at its TopMetal1 pins
     - 0.039%
     - 0.059%
     - T4, ``make signoff``
   * - chip, pads to the block's pins
     - 0.199%
     - 0.175%
     - C6, sign-off ir check
   * - sum
     - 0.238%
     - 0.234%
     -

The block draws nothing on TopMetal2, and the chip's straps cross it
there. Its worst DC current density is 10.9% of the LEF limit, on Metal1
(run T4, ``make electromigration``). On the chip the worst is 13.5%, on
a single-cut via of a pad join, and 2.5% on the block's TopMetal1 pins
with 1.8% on the vias onto them (run C6, ``make electromigration-chip``).

Antenna diodes
~~~~~~~~~~~~~~

Each of the block's 42 inputs has a diode (``sg13g2_antennanp``) beside
its pin, placed in the route stage before global routing, and the port
nets are kept out of every later repair, so no buffer comes between a
pin and its diode. The abstract gives each input ``ANTENNADIFFAREA
2.0154`` um2 beside the gate area of its port buffer. That lifts the
allowed ratio of the top level's wire on that net far enough that the
chip's wires from the pads, up to about 1 mm on Metal4, need no diodes
of their own (run C3, 0 antenna nets, against 7 in run C2 before the
diodes). The outputs carry the diffusion of their drivers, 0.63 to
2.83 um2.

Outline, halo and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's rows and cells stay at least 10 um inside its outline, and
its SRAMs keep a 20 um halo inside it. The chip places no standard cells,
so nothing of the top level stands beside the block but the power ring
and the pad-to-core wires in the 40 um band around it. The abstract's obstructions are the block's
own shapes on Metal1 to Metal5 and TopMetal1, not a blanket, so a router
may pass over the block where they leave room. The block was signed off
with nothing above it, and its views know nothing of a top level's wires
over it.

The block's GDS has no metal fill. The chip's GDS step fills Metal1 to
TopMetal2 over the block, clear of its metal, and keeps Metal1 to Metal4
fill off the SRAMs and active and poly fill off every cell. Density is
checked only on the chip, so a new top level must fill over the block
in the same way.

Clock
~~~~~

``clk_core`` enters at the block's north edge, 29.8 um from its
northwest corner, and the tree inside reaches every flop, latch, SRAM
clock pin and clock gate. The insertion from the block's pin to its
sinks, with an SRAM counted at its pin plus its internal latency (0.85 ns
at slow, 0.34 ns at fast), is:

.. list-table::
   :header-rows: 1

   * - clock, from the block's pin
     - slow (ns)
     - fast (ns)
   * - ``clk_core``, every sink
     - 2.193 to 2.465
     - 0.957 to 1.083
   * - ``clk_core`` skew
     - 0.272
     - 0.126
   * - ``clk_link``
     - 1.758 to 1.882
     - 0.748 to 0.783
   * - ``spi_sck``
     - 1.265 to 1.327
     - 0.551 to 0.581

These come from run T4 (``make clock-report``). The specification's
limit of 3.5 ns counts from the ``clk_core`` pad, so the block leaves
1.035 ns at slow for the top level's pad and wire. On the chip the
insertion from the pad's input pin is 2.279 to 2.551 ns at slow and 0.992
to 1.118 ns at fast (run C3, ``make chip-clock-report``). The Lugoj-TOFH
clock report gives the chip's figures per block and sink group for every
clock, with the readout window.

The 17 readout output registers and the ``rdo_clk`` driver sit on one
clock leaf beside the east pins, and ``rdo_clk`` leaves through an
inverter, a clock gate and four delay cells. The readout window at the
pins therefore rests on the block's own clock path, on the output pads
and on the ``clk_core`` input pad's difference between its rising and
falling edge. The wire from that pad to the block adds to the clock and
the data alike.

The timing models carry the insertion as clock tree path arcs and a
minimum period for each clock:

.. list-table::
   :header-rows: 1

   * - view (run T4)
     - ``clk_core`` (ns)
     - ``clk_link`` (ns)
     - ``spi_sck`` (ns)
   * - func, slow
     - 8.43
     - 5.50
     - 4.38
   * - func, typical
     - 5.44
     - 3.60
     - 2.85
   * - func, fast
     - 3.71
     - 2.51
     - 1.99
   * - shift, slow
     - 8.43
     -
     -
   * - shift, fast
     - 3.71
     -
     -

What the timing models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models are extracted boundary models in NLDM tables. They hold the
setup and hold checks at the inputs, clock-to-output arcs, the clock
tree path arcs, minimum period and pulse width, pin capacitance and
transition limits, and nothing else. In particular:

* There is no power. The models declare the VDD and VSS pins but carry
  no leakage or internal power, so the chip's power check counts the
  block with the 24.8 mW of its own workload run (run T4).
* There is no noise or crosstalk data (no CCS or noise tables), and no
  ``related_power_pin`` on the signal pins. Coupling is in the block's
  SPEF only.
* The paths between the block's own registers are not in the models.
  Only the minimum period stands for them, and a change inside the
  block needs new views.
* Each model holds its mode's case analysis and the block's own crossing
  exceptions. A functional view has no arcs on ``test_mode`` and
  ``scan_en``. A shift view has no arcs from ``clk_link`` or ``spi_sck``
  and none to ``rdo_clk``, which holds low. Use a view only in its own
  mode.
* ``rdo_clk`` is a combinational arc from ``clk_core`` in the functional
  views. Liberty can't carry a generated clock, so the top level's
  constraints define ``rdo_clk`` at its own port.
* The early clock-to-output times stand in second timing groups marked
  with an ``sdf_cond``. A reader that drops such groups loses the hold
  side of every output.
* There is no scan description. The chains are known only from the
  netlist and the chain list.

Not checked
-----------

* The chip's DRC does not count 944 markers of ``Pad.fR``, a recommended
  rule of the kit's deck on the exit length of a bond pad's metal. They
  lie in the kit's pad cells as delivered, whose pad pin is a 3 um stub,
  and a test layout of the kit's cells with their bond pads gives the
  same shapes (run C3, pad markers record). They were not fixed.
* The drop is static only. The pads' own current is left out, and IOVDD
  and IOVSS were not analysed.
* The block's DRC leaves out metal density, which is checked only on the
  chip with its fill. The SRAMs and the kit's pad cells are checked as
  black boxes.
* Electromigration was checked as DC current density on VDD and VSS
  only, in the block and on the chip. The I/O supplies and the pads'
  signal currents were not checked.
* Power comes from a workload run without cell delays, so glitch power is
  left out.
* The antenna check does not see the inputs of the bond pads and of the
  30 mA output pads, whose LEF gives no gate area.
* Every output pad drives 10 pF, above its Liberty limits of 2.6 pF and
  2.5 ns though within its tables, and no pad of the kit has a higher
  limit. The outputs' slew at the board is not judged.
* The chip's sign-off times the block through its Liberty views. Flat
  timing of both levels (``make flat-timing``) is the project's own
  check, not part of the sign-off.
* The scan shift and four-state reset simulations run the final netlist
  without cell delays. No test patterns were generated, and no fault
  coverage was measured.
* No order of VDD and IOVDD at power-up was set or checked. ESD and
  latch-up rest on the kit's pad cells and were not checked.
