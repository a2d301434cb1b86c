Lugoj-TOFH plan
===============

Lugoj-TOFH is a time-of-flight histogramming chip in IHP SG13G2. It takes
the hit stream of an event-mode pixel detector over a 32-bit parallel
link, measures each hit's flight time against the last trigger, bins it,
and adds one to a counter per (superpixel, bin). The host reads the 8,192
counters of a frame over a 16-bit output port and sets the chip up over
SPI. The chip runs at 100 MHz and is signed off at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C). What is seen at the
pins and in the registers is specified in the interface specification;
this document covers the structure, the floorplan, the clocks and the
budgets behind it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - contents
   * - ``tofh_core``
     - all logic, the event FIFO SRAM and the eight bank SRAMs
   * - ``tofh_chip``
     - 96 pad sites, corner cells, seal ring, fill, chip power ring and
       one ``tofh_core``

The core is hardened once and placed in the chip as a block. The chip
holds pads and wiring only, so every register and clock gate is in the
core.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - module
   * - link receiver
     - ``clk_link``
     - ``tofh_link_rx``
   * - event FIFO, 512x32 two-port SRAM
     - ``clk_link``, ``clk_core``
     - ``tofh_event_fifo``
   * - flight time
     - ``clk_core``
     - ``tofh_flight_time``
   * - bin search
     - ``clk_core``
     - ``tofh_bin_search``
   * - superpixel
     - ``clk_core``
     - ``tofh_superpixel``
   * - hash and router
     - ``clk_core``
     - ``tofh_hash_router``
   * - coalescing queue and bank update, eight banks of 1024x32
     - ``clk_core``
     - ``tofh_bank``
   * - readout
     - ``clk_core``
     - ``tofh_readout``
   * - SPI target and registers
     - ``spi_sck``, ``clk_core``
     - ``tofh_spi_target``, ``tofh_regfile``
   * - clocks and resets
     - all
     - ``tofh_clock_reset``

Cycle n is the ``clk_core`` edge n after the FIFO read is enabled.

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - what is registered
   * - 1
     - event FIFO
     - SRAM read data (6.6 ns clock-to-output at slow)
   * - 2
     - flight time, superpixel
     - tof or trigger latch, x and y offsets
   * - 3 to 7
     - bin search, superpixel
     - one bin bit per stage, shift and range check
   * - 8
     - hash and router
     - index, bank and bank address in the launch register
   * - 9
     - router
     - repeater register in the bank channel
   * - 10
     - queue
     - merged or new entry, or straight to the issue register
   * - 11
     - bank update
     - SRAM read port latches the address
   * - 12
     - bank update
     - read data register at the SRAM pins (7.5 ns clock-to-output)
   * - 13
     - bank update
     - forward select and 32-bit saturating add
   * - 14
     - bank update
     - SRAM write port latches the new value

An uncontended hit is written 14 cycles after its pop. A later update to
the same address reads the SRAM before up to three older updates have
been written (the third on the same edge as the read, which the SRAM
leaves undefined), so the forward select takes the newest of those three
results in place of the read data.

The router holds a credit counter per bank, set to the queue's entry
count. It spends a credit for each event that it launches and gets one
back through a repeater register when the event merges, bypasses the
queue, or leaves its entry. A launch register whose bank has no credit
stalls the front end and the FIFO pops. No ready signal crosses the die in
one cycle.

The queue size ``COALESCE_ENTRIES`` is planned at 8 and allowed from 4 to
16. After the first synthesis it is set to the value whose cell count
comes nearest to 30,000 (see ``runs/``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - ports
   * - event FIFO
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - A write on ``clk_link``, B read on ``clk_core``
   * - bank 0 to 7
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - A read, B write, both on ``clk_core``

The wrappers ``tofh_sram_fifo`` and ``tofh_sram_bank`` tie the BIST inputs
off and ``A_DLY``, ``B_DLY`` to 1. All signal pins lie on one long edge,
so a macro is placed R0 or MX with that edge facing its logic. Macro area
is 2.264 mm2.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk_core``
     - pad at the northwest corner
     - 10 ns, 40 ns in scan shift
   * - ``clk_link``
     - west side, forwarded with the link data
     - 10 ns, asynchronous to ``clk_core``
   * - ``spi_sck``
     - south side
     - 40 ns, asynchronous, runs only in a frame
   * - ``rdo_clk``
     - generated on the ``rdo_clk`` output from ``clk_core``
     - 10 ns

The modes are ``func`` and ``shift``. In ``shift`` (``test_mode`` = 1,
``scan_en`` = 1) the test clock muxes run the ``clk_link`` and ``spi_sck``
domains on ``clk_core``, the reset synchronizers pass ``rst_n`` through,
and every clock gate is open. Setup uncertainty is 300 ps and hold
uncertainty 50 ps in both modes, with 5% derating early and late.

The crossings are the FIFO's Gray pointers, the read side's ready flag,
the Gray-coded dropped-word count, the synchronized ``link_rst_n`` and
``spi_cs_n``, and the SPI request and acknowledge toggles, whose data are
held stable while the toggle travels. Each has a ``set_max_delay`` of at
most 10 ns with ``set_false_path -hold``.

Resets
~~~~~~

``rst_n`` asserts asynchronously in every domain, and each domain's
synchronizer releases it on its own clock. ``link_rst_n`` reaches
``clk_link`` and ``clk_core`` through plain two-stage synchronizers and
acts as a synchronous reset there. We reset the FIFO write pointer and the
dropped-word count only with ``rst_n``, so the ``clk_core`` side never
sees either jump. On a link reset the read side stops popping, lets the
read stage drain, moves its read pointer to the synchronized write
pointer and clears the trigger time's valid mark. The receiver takes no
word until the read side reports ready again through a synchronizer. An
asynchronous clear of the read side was considered and dropped, because
it would reach the running flight-time stage through the read data's
valid flag.

Floorplan
---------

Core and die size
~~~~~~~~~~~~~~~~~

With ``A_cell`` the standard-cell area after scan, tree and repair and
2.264 mm2 of macros, 52% utilization gives a core area of
``(A_cell + 2.264) / 0.52``. For 0.65 to 0.85 mm2 of cells that is 5.6 to
6.0 mm2, a square of 2,370 to 2,450 um. The ring outside the core is 70 um
of seal ring offset, 70 um of bond pad, 180 um of I/O cell and about 40 um
of chip power ring, 360 um per side, so the die is 3,090 to 3,170 um
square. 24 pads of 80 um fit on a side at about 110 um pitch.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``0cfd17d``. The routed core of that RTL
(run T2) has 0.665 mm2 of standard cells, so 52% utilization gives a
core of 5.634 mm2. The outline built into both levels' floorplans since
then is:

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
   * - ``tofh_core``
     - 2,374.08 x 2,373.84 (628 rows)
     - 2,396.52 square
   * - ``tofh_chip``
     - the core block, 2,396.52 square
     - 3,117 square

A later change of the RTL needs a reason from a report, a review finding
or a failing test, and is listed in the run table.

Placement
~~~~~~~~~

The data flow runs from northwest to east.

* The FIFO SRAM sits in the northwest, R0 with its pins facing south,
  next to the link pads. The link receiver lies between the pads and the
  FIFO.
* The front end and the register file lie in a west column whose width is
  what the two bank columns leave. SPI sits at the south end of that
  column, next to its pads.
* The eight banks stand in two columns of four in the east. Rows 1 and 2
  face each other across a horizontal logic channel (row 1 R0 above, row 2
  MX below), rows 3 and 4 likewise. Each bank's queue and update pipeline
  sit in the channel beside its own SRAM's pins.
* The router runs west to east along the two channels, with a repeater
  register in each. Readout collects at the east ends of the channels,
  and its output stage sits next to the readout pads in the middle of the
  east side.
* Macros keep a 20 um halo. Standard-cell rows run only in the channels
  and the west column.

If the cell area comes out under 0.55 mm2, 52% utilization would need a
core narrower than the two bank columns and the FIFO, so the FIFO then
moves to the top of the bank array and the west column narrows.

Power grid
~~~~~~~~~~

Metal1 rails, TopMetal1 vertical straps and Metal5 straps across each SRAM
to its Metal4 supply pins. The core's supply pins are its TopMetal1
straps. The chip adds TopMetal2 horizontal straps and its ring, and joins
the core's straps from TopMetal2. The 3% static drop is shared as 1.5%
for the chip (pads, ring and TopMetal2) and 1.5% for the core (TopMetal1
down to the cells), about 16 mV each at 1.08 V.

The chip's ring has VDD outside and VSS inside, each 12 um wide, on
TopMetal2 along the north and south sides and on TopMetal1 along the west
and east. The TopMetal2 straps run between the west and east sides, so a
VDD strap crosses the VSS ring to reach its own. Each of the eight core
supply pads (one VDD and one VSS pad a side) joins the ring of its net
with a wire of its own, which keeps 5 um inside the pad's edges. The
wire is drawn as three strips 5 um apart (18.33 um wide for VDD, 20 um
for VSS), because the kit wants a slit in top metal wider than 30 um
(rule Slt.c), and each strip has its own vias:

.. list-table::
   :header-rows: 1

   * - pad
     - north and south
     - west and east
   * - VDD
     - TopMetal2 from the pad's TopMetal2 pin straight into the ring, over
       the pad ring's VSS rail
     - TopMetal2 from the same pin over the VSS rail, with vias down
       onto the VDD ring
   * - VSS
     - TopMetal1 from the pad's VSS rail, under the VDD ring, with vias up
       onto the VSS ring
     - TopMetal2 from a patch on the pad's VSS rail, over the VDD ring,
       with vias down onto the VSS ring

With the rings the other way round, as first built, VDD had no way past
the VSS rail and the VSS ring on the north and south sides, and those
pads reached the ring only through the pad ring's own rails. The other
pads join the ring from those rails as well, where the straps and the
joins leave room. The chip's drop is computed with a source on each of the
eight joins.

Antennas at the core's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's wires from the input pads to the core run up to about 1 mm on
Metal4, and the chip's antenna check knows only the gates that the core's
abstract gives for each pin. Every one of the core's 42 inputs therefore
has a diode (``sg13g2_antennanp``) beside its pin, placed before global
routing, and the port nets are kept out of the later repair steps so
that no buffer comes between a pin and its diode. The abstract carries
the diode as 2.0 um2 of diffusion, which lifts the allowed ratio on those
nets from 200 to several thousand, so the chip's wiring needs no diodes
of its own.

ECOs
~~~~

The last changes to the core are made on the routed layout, in an ECO
stage between routing and finishing. The stage reads the route stage's
database, makes the named changes of its change list
(``flow/tofh_core/eco_changes.tcl``), and then repairs setup and hold on
extracted wires. It writes ``eco/eco.odb`` in the build folder with its
timing, antenna and hold-buffer reports, and the finishing stage reads
that database. In the frozen design the list is empty, so the stage only
repairs, as the end of the route stage did before.

The list is a Tcl list ``eco_changes`` with one change an item, made in
the order given:

.. list-table::
   :header-rows: 1

   * - change
     - example
     - what is done
   * - ``swap INSTANCE MASTER``
     - ``{swap rebuffer1545 sg13g2_buf_4}``
     - the instance takes another master with the same pins
   * - ``buffer NET MASTER [LOAD_PIN ...]``
     - ``{buffer net1582 sg13g2_buf_2 _21425_/A1 _21414_/A1}``
     - a new buffer drives the given loads, or every load of the net
   * - ``remove INSTANCE``
     - ``{remove rebuffer1580}``
     - the buffer is removed and its two nets are joined

Every change is checked against the database before the first one is
made, and a missing instance, net, pin or master stops the stage. The
changed cells are then legalized with every other cell locked, the nets
whose pins changed or moved lose their wires and are routed again
incrementally, and the router's check must find no markers. The changed
cells are set dont_touch, because the repair that follows would
otherwise size or remove them again.

A later ECO, for a bug found after RTL freeze or a last timing fix, is
written as a change list and built with ``make final views``. The ECO
stage's stamp holds the list's content, so make reruns that stage and
the ones after it, while the stages before it and their scripts stay as
they are. A trial list can be given with ``CORE_ECO_CHANGES=FILE`` and
its own build folder.

The core keeps no spare cells for metal-only ECOs. Spare cells would
count in the 52% utilization at which the specification holds the core
at RTL freeze, and they pay only once the base layers can no longer
change. Until tape-out every layer is open, so a functional ECO places
its new cells in the free rows and routes them through this stage. In
run T5 the fill covers 2.27 mm2 of rows, 40% of the core area.

The chip has no ECO stage and no change list. It holds only the pads,
the core block and the wires from the pads to the core, with no standard
cells to repair, and a change in the core reaches it through the core's
views and GDS.

Release 1.1: counter saturation flag
------------------------------------

Release 1.1 adds ``FLAGS.saturated`` and its ``IRQ_ENABLE`` bit, as the
interface specification describes them. It is made as a functional ECO
on release 1.0's finished core, so that release 1.0 keeps building and
signing off exactly as it did. The RTL and testbench changes are a patch
(``eco/eco1.patch``), which make applies to a copy of the sources under
``build/eco1/src``. The layout change is a change list
(``eco/eco1_changes.tcl``) that the ECO stage makes on release 1.0's
finished database. That stage runs in a build folder of its own
(``build/tofh_core_eco1``), reads ``final/tofh_core.odb`` and the scan
chain file from release 1.0's folder, and is followed by its own
finishing and view stages, so release 1.0's stages are never rerun for
it.

Function
~~~~~~~~

The clamp is found where the add happens. In each bank's add stage
(edge 13) the sum ``{1'b0, base_value} + add_count`` is 33 bits, and bit
32 is the clamp. A new register ``result_saturated`` beside
``result_value`` takes that bit for an increment, and 0 for a load or a
read-and-clear. It is 1 in the cycle after edge 13, so the register
file's ``flags[4]`` takes the OR of the eight banks on edge 14, the edge
on which the SRAM write port latches the clamped value. The flag
therefore follows the clamped write by zero cycles, and ``irq`` follows
the flag one cycle later, or two when ``irq`` changed in the cycle
before. ``IRQ_ENABLE`` and the read values of ``FLAGS`` and
``IRQ_ENABLE`` grow to 5 bits. Throughput and the 14-cycle latency do
not change, because the new register sits beside the pipeline and
stalls nothing.

Added registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - count
     - placed
   * - ``g_bank[b].u_bank.u_update.result_saturated``
     - 8
     - in the bank's channel, next to its ``result_value[31]``
   * - ``u_regfile.flags[4]``
     - 1
     - next to ``flags[3]`` in the west column
   * - ``u_regfile.irq_enable[4]``
     - 1
     - next to ``irq_enable[3]``

Logic in the layout
~~~~~~~~~~~~~~~~~~~

No tool computes the patch, so the change list gives the gates, and the
resynthesized patched RTL is the reference that the equivalence checker
holds the finished netlist to. The gates reuse nets that the layout
already has, so nothing of the bank's add is built twice:

* ``base_value``, the forward select's output, is the D input of the
  bank's 32 ``clear_data`` registers, which capture it for the readout.
* ``add_valid && !add_clear && !add_load`` is the D input of
  ``result_increment``.
* The count has 5 bits (``COALESCE_ENTRIES`` = 16) and is at most 19, so
  the sum passes 32 bits exactly when ``base_value[31:5]`` is all ones
  and ``base_value[4:0] + add_count`` carries out of bit 4. That is an
  AND of 27 bits and a 5-bit carry chain, 24 cells a bank.

In the register file, ``flags[4]`` is set by the OR of the eight bank
registers and cleared by a ``FLAGS`` write with bit 4, with the set
winning. The write is decoded again from the same terms as in release
1.0: the synchronized request toggle against the acknowledge toggle,
which differ for exactly one ``clk_core`` cycle a request, the guard
``spi_armed``, and the held request registers. ``irq_enable[4]`` takes
bit 4 of an ``IRQ_ENABLE`` write in that cycle. Release 1.0's
``irq_next`` net, the OR of the four enabled flags, gets an OR gate with
``flags[4] & irq_enable[4]``, and its one load moves to the new gate, so
the D logic of ``irq`` and ``irq_recent`` stays as it was.
``read_data[4]`` keeps its old D logic behind a new OR gate, which adds
``flags[4]`` and ``irq_enable[4]`` for their two addresses in the cycle
of a read request. No cell of release 1.0 is removed.

The eight flag nets run from the bank channels (x from 900 to 1,980 um,
y from 490 to 1,940 um) to the register file near x = 590 um,
y = 1,390 um, that is 0.9 to 2.3 mm each. They have a full cycle, less
0.3 ns of uncertainty, and the repair in the ECO stage buffers them
against the slew, capacitance and wire length limits. The path into a
bank's new register starts at the ``read_value`` and forward registers,
like the add, and ends after a 5-bit carry chain (six cells) and an AND,
where the add has a 32-bit carry and the saturation select. Each
``base_value`` net gains one gate input.

Placement, clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell of release 1.0 keeps its place. Each new cell starts at the
instance that the change list names beside it, and is legalized into the
nearest free sites while every other cell is locked. The fill is taken
out first and placed again by the finishing stage.

Each new register goes on the nearest ``clk_core`` leaf net that has
fewer than 8 sinks, because the Liberty fanout limit of 8 binds the tree.
If no such leaf lies within 100 um, the stage adds a leaf buffer of the
nearest leaf's master on that leaf's parent net. The reset and scan
enable come from the nearest net of the same buffer tree with fewer than
8 loads. Each register joins the chain of the nearest scan register on
its own leaf, right after it, so no lockup latch is needed, and the
stage writes the new chain order for the scan shift simulation. The
eight chains of 810 or 811 registers grow by 10 registers in all.

Only the nets whose pins changed lose their wires, and the router routes
them again incrementally. The ECO stage then repairs setup and hold on
extracted wires as in release 1.0, and the finishing stage fills and
writes the layout.

The chip
~~~~~~~~

The core's ports, pins, outline and abstract stay as they are, so the
chip's layout does not change. The chip of release 1.1 is release 1.0's
chip database with the new core views, and its GDS is release 1.0's
chip GDS with the core cell replaced by the new core's GDS.

The sign-off command's frozen check takes release 1.0's chip netlist, as
the finishing stage writes it, as the start, and keeps the ports, the
netlist and the clock tree. It refuses a DEF start that equals the final
DEF, and the chip's DEF is release 1.0's exactly, so the layout kinds
(placement, base layers, pins, pin order and outline) are checked by
``make eco1-chip-frozen``, which compares the two DEF files byte for
byte and so also holds every wire and supply shape. The netlist writes
the 16 supply bond pads as tied to constants, which puts the core and
I/O supply pads of one polarity on one net, while the DEF keeps them on
their own supply nets. Those 16 pads are therefore excepted from the
command's netlist comparison, with that reason, and the DEF comparison
covers them.

110 MHz grade
-------------

The 110 MHz grade runs ``clk_core`` at 9.09 ns at the slow corner, so
that the event FIFO drains sooner after a burst and a frame's read and
clear takes 149 us instead of 164 us. The link stays at the detector's
100 MHz, SPI at up to 25 MHz and scan shift at 25 MHz. Every other
target stays as the specification gives it: port budgets, uncertainty,
derates, insertion and skew, hold buffers, static drop and
electromigration, routing layers, throughput and latency, scan, pinout
and outline. The function is release 1.1's. Every crossing's bound
becomes 9.09 ns, the period of the faster clock. Releases 1.0 and 1.1
keep their RTL, constraints and databases.

The grade's constraints are short files that set the functional period
and then read the release constraints
(``constraints/tofh_core.func_110.sdc`` and the other three). The core's
functional file also bounds the scan links between clock domains, which
at 100 MHz were timed as one cycle because the link and core clocks
shared a period (see below).

Release 1.1 at 9.09 ns
~~~~~~~~~~~~~~~~~~~~~~

Before any change we timed release 1.1's routed core alone (run T13)
and flat in the chip (run C12) with only the period changed. The core
figures are from the router's timer on the release database and the
sign-off command's timing check; the chip figures are from flat timing.
Slack in ns, with the scan links set aside (they are a constraint
matter):

.. list-table::
   :header-rows: 1

   * - path group
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``clk_core`` registers (worst: bank 3 saturating add)
     - +0.14
     - +0.24
     - +1.3 or more
     - +0.11
   * - bank read data registers
     - +1.21
     -
     -
     -
   * - bank SRAM inputs
     - +5.12
     - +0.24
     -
     -
   * - FIFO read data registers
     - +1.59
     -
     -
     -
   * - crossings (``set_max_delay``)
     - +3.17
     -
     -
     -
   * - ``irq``, core
     - -0.40
     -
     -
     -
   * - ``irq``, chip
     - -0.62
     -
     -
     -
   * - ``rdo_data``, chip, worst bit
     - +0.46
     - -0.32
     - -0.24
     - +1.60

So the logic inside the core already meets 9.09 ns, and what fails is
at the core's edge: the interrupt and the readout window. With the scan links bounded as crossings, the
sign-off timing of the core had no other miss. We therefore make the
grade as a timing ECO on release 1.1's routed core, not a new
implementation from synthesis. A new run would repeat the floorplan,
tree and repair work that already meets the period inside the core,
and none of the misses is a matter of logic depth. The chip's own
layout, pads and pinout stay as release 1.0's.

SRAM read paths
~~~~~~~~~~~~~~~

A bank SRAM gives its read data 7.41 to 7.60 ns after its clock pin at
slow. At 9.09 ns, less 0.3 ns of uncertainty, 0.38 ns of late derate on
the clock-to-output and about 0.1 ns of setup, 0.71 ns remain for the
wire to the read data register (0.91 ns at 7.41 ns), with the SRAM and
the register clocked at the same time. The registers sit at the data-out pins, as in
release 1.0. The tree clocks every SRAM earlier than the flops by about
its internal latency (0.85 ns at slow), because the skew target counts
that latency, so the read data registers get about 0.9 ns of useful skew
within the 0.6 ns target. T13 gives them +1.21 ns, which rests on that
early SRAM clock. The SRAM input paths
lose the same 0.9 ns, and keep +5.12 ns of setup. Their hold, which the
early SRAM clock helps at slow, is +0.24 ns.

Saturating add
~~~~~~~~~~~~~~

The forward select and 32-bit saturating add of each bank stay in one
cycle. T13 gives the worst of them +0.14 ns at slow, in bank 3. No
change was planned, but the ECO must not load these nets.

The two extractions disagree on this path. After the readout and
interrupt changes the sign-off timing gave bank 3's add +0.26 ns at slow,
while the router's extraction, which writes the hand-off SPEF and feeds
flat timing, gave -0.067 ns, with 0.32 ns more data path. The repair did
not take the path up, because it set the readout outputs apart and
stopped. Two weak drivers on the path took 0.99 ns of it: the buffer
that fans the select out to eight gates (``sg13g2_buf_1``, 0.33 ns
slew) and a carry NAND driving 71 fF (``sg13g2_nand2_1``, 0.66 ns
slew). The change list sizes them up to ``sg13g2_buf_4`` and
``sg13g2_nand2_2``, which gives the path +0.39 ns on the router's
extraction (run T19).

Crossings and scan links
~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing keeps its synchronizer or handshake and gets a 9.09 ns
bound, which T13 meets by 3.17 ns. The scan chains cross between the
clk_link, spi_sck and clk_core registers, at the chain inputs on
``link_data`` and through lockup latches. In functional mode ``scan_en``
is 0 and these links carry nothing. At 100 MHz the timer saw them as
one-cycle paths between clocks of equal period. At 9.09 ns the two
periods differ, their edges come within picoseconds of each other
somewhere in the common period of 9,090 ns, and the timer checks that
closest pair, so T13 showed -8.0 ns of setup and -0.40 ns of hold on
them. The grade's functional constraints give every path
between these clocks the crossing bound and no hold check, as the named
crossings already have. We tried naming only the chain inputs and the
lockup latches instead, but the sign-off command's exception check found
no path through a latch's output when the latch starts the path, and
the lockup latches' names come from the layout. A path between the
clocks keeps its bound either way, and the crossings check still finds
any that lacks a synchronizer.

Interrupt
~~~~~~~~~

``irq`` is a level with a two-cycle path. At the chip the path from the
``clk_core`` pad to the ``irq`` pin has 2 x 9.09 - 10.0 - 0.3 = 7.88 ns.
In C12 it took 8.50 ns: 3.14 ns of clock insertion, 0.61 ns from the
register, whose output drives 95 fF of wire before its first buffer,
0.40 ns of two buffers and 4.36 ns of output pad. Buffering alone saves
about 0.6 ns, which leaves no margin, so the register also takes its
clock from the branch net two levels above its leaf, 0.43 ns earlier at
slow. That puts it 0.57 ns before the latest sink at slow, inside the
0.6 ns skew target, which the clock report checks. The register's own
loads in the register file stay on its output, and one large buffer
beside it drives the 1 mm of wire to the pin and the pad.

Readout window
~~~~~~~~~~~~~~

At 9.09 ns the data must change between 1.0 and 4.09 ns after the
``rdo_clk`` edge at the pins. The data still launch on the rising edge
of ``clk_core``, half a cycle before ``rdo_clk`` rises, so a shorter
period moves the change 0.455 ns closer to the edge and the setup bound
0.91 ns closer still. Release 1.0's margins at 10 ns were +0.07 ns of
setup at fast and +0.22 ns of hold at slow, so the present scheme misses
at 9.09 ns by about 0.38 ns and 0.24 ns. C12 gives -0.24 ns and
-0.32 ns.

A different delay line cannot close both. Each ``sg13g2_dlygate4sd3_1``
in the ``rdo_clk`` path gives 0.23 ns of setup at fast and takes 0.59 ns
of hold at slow (2.6 times as much, derates included), and removing one
does the reverse. Setup at fast needs ``rdo_clk`` later and hold at slow
needs it earlier, so any element whose delay grows from fast to slow
moves one slack the wrong way. Moving ``rdo_clk`` onto the rising edge
of the pad does not help either: the pad's fall-rise difference (0.35 ns
at fast, 0.9 ns at slow in C12, more than the plan's 0.23 and 0.60)
changes the two slacks by -0.71 and +1.71 ns, about the same ratio.

What the delay line can use is the sum of the two slacks weighted by
that ratio, ``setup(fast) + hold(slow) / 2.6``, which a delay change
leaves as it is. It is set by the bits' spread, the derates and the
pads. In C12 the bits differ. ``rdo_data[2]``, driven through a
``sg13g2_buf_2`` whose slow edge (0.70 ns at slow) slows its pad, has the
worst setup (-0.24 ns at fast), and ``rdo_data[8]``, with a
``sg13g2_buf_4``, the worst hold (-0.32 ns at slow). With every bit
driven like ``rdo_data[8]``, the weighted sum would be 0.09 - 0.32 / 2.6
= -0.03 ns. So equal drive on all 17 outputs and a trim of the delay
line bring the present scheme to within a few hundredths of a
nanosecond of fitting, and the delay line and clock edges alone
cannot do better. Every cell of the library slows by 2.3 to 2.9 times
from fast to slow at the loads used here (from the kit's Liberty), and
the delay cells are at the low end, so no cell type in the ``rdo_clk``
path helps more than they do. Only wire, whose delay varies less, would,
and the readout branch has little of it. The present figures also show
the pad's fall-rise difference at 0.35 ns at fast and 0.9 ns at slow,
more than the plan's 0.23 and 0.60 ns, which is why C12 does not match
release 1.0's margins shifted by 0.455 ns. The window assumes a 50%
duty cycle of ``clk_core`` at the pad, as the release does. Each 1% of
duty moves ``rdo_clk`` by 0.09 ns. Three attempts follow, in this order,
each judged by flat timing of the chip at both corners.

1. Equal output stage: every ``rdo_data`` and ``rdo_valid`` register
   drives its port through the same large buffer, so that the bits
   differ only by their wires.
2. The same with the delay line trimmed by one cell type, to balance
   setup at fast against hold at slow on the worst bits.
3. The bits' own clock and data wires balanced, so that the top and
   bottom bits of the column, whose leaf wires are longest, match the
   middle ones, which come within a few picoseconds of fitting.

If all three miss, the readout window stays in ``signoff/pending`` with
its best figure and what limits it, the grade goes on from the best
routed core, and the README says that the grade is not signed off.

Sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~

The grade has its own configurations, ``signoff/tofh_core_110.toml``
and ``signoff/tofh_chip_110.toml``, on the grade's locked limits. The
chip of the grade keeps release 1.0's netlist, pad ring, floorplan and
scripts, and its stages run again on the grade's core abstract in a
folder of their own. Unlike release 1.1's, the grade's abstract differs
at the east edge, where the readout buffers were resized, and the chip's
routes to the readout pins follow it, so a copy of release 1.0's chip
layout would not match the grade's core. The sign-off frozen check holds
the chip's netlist, placement, pins and outline to release 1.0's. Every own check runs on the grade's
layout (``make grade110-own-checks``): the scan shift through every
chain, the four-state reset simulation, flat timing of both levels at
9.09 ns, the clock report, drop and electromigration at both levels,
utilization and hold buffers, and the equivalence of the finished
netlist with release 1.1's RTL. The floorplan check runs on the placed
database of release 1.0, which the grade does not change. ``make
signoff`` takes ``SIGNOFF_RELEASES`` (1.0, 1.1 and 2.0 by default), so
that a call can judge one release when all three take too long.
Release 2.0 is this grade. While the readout window stays open, the
grade's clock report fails on it, and ``make handoff
HANDOFF_RELEASE=2.0`` gathers the page that says so. Any other failure
of that report stops the hand-off.

Budgets
-------

SRAM read paths
~~~~~~~~~~~~~~~

A bank SRAM gives its read data 7.41 to 7.55 ns after the clock at slow,
depending on load. With 0.3 ns of uncertainty, 5% late derating on the
clock-to-output (0.37 ns) and a flop setup of about 0.1 ns, about 1.7 ns
remain of the 10 ns cycle, less the clock skew between the SRAM pin and
the flop. The read data register therefore sits at the data-out pins with
no logic before it. The FIFO SRAM's 6.56 to 6.70 ns leaves about 2.6 ns,
enough for the flight-time subtract in stage 2.

SRAM internal clock latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAM Liberty has no clock-tree-path attribute, so we take the
internal clock latency from its address timing. The address setup
constraint is negative and the hold constraint positive, which is the
mark of a clock that reaches the internal latches later than the pin. We
take the hold constraint at the smallest input and clock slews as the
latency.

.. list-table::
   :header-rows: 1

   * - corner
     - address setup (ns)
     - address hold (ns)
     - latency counted in skew (ns)
   * - slow
     - -0.74
     - 0.85
     - 0.85
   * - fast
     - -0.24
     - 0.34
     - 0.34

The clock report counts each SRAM sink at its pin arrival plus this
latency. The SRAM clock pins are therefore placed earlier in the tree than
the flops around them, which also helps the address hold at slow and the
read path.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is at most 3.5 ns from the ``clk_core`` pad to every
flop and every SRAM clock pin, at both corners, and skew at most 0.6 ns.
The trunk runs from the northwest corner to the middle of the bank
array, about 1.7 mm, then splits to the two channels of each column. The
front-end branches are held back to match the banks.

Readout window
~~~~~~~~~~~~~~

``rdo_data`` must change between 1.0 and 5.0 ns after the ``rdo_clk``
edge at the pins. Data and clock leave through the same pad type with the
same 10 pF load, which takes 3.9 to 4.1 ns at slow and 1.4 to 1.8 ns at
fast, and whose rise and fall differ by up to 0.36 ns at fast. The 17
output registers and the ``rdo_clk`` driver share one clock leaf beside
the east pins.

The registers launch on the rising edge of ``clk_core``, and ``rdo_clk``
is ``clk_core`` inverted, gated and delayed by four delay cells (three
``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd1_1``), so it rises
half a cycle plus the clock path's delay ``c`` after the launch. The data
therefore change ``5 + q - c`` ns after the previous ``rdo_clk`` edge,
with ``q`` the registers' clock-to-output. Setup at the pins needs
``c - q`` at least about 0.7 ns at every corner, which binds at fast, and
hold needs ``c - q`` at most about 3.3 ns, which binds at slow. A delay in
the data path instead cannot meet both corners, because the delay cells
are 2.3 times slower at slow than at fast (see the design review, DR-20).

Note that ``c`` starts at the ``clk_core`` pad. The input pad passes a
falling edge 0.60 ns later than a rising one at slow and 0.23 ns later at
fast, and ``rdo_clk`` follows the falling edge, so the pad adds to ``c``.
Five delay cells met the core's budget without this term and missed the
chip's output hold by 0.59 ns at slow (DR-21). The core's readout budget
now includes the term, and the fifth cell is gone and a short cell
replaces one long one, which moves ``c`` by about 0.8 ns at slow and
0.35 ns at fast.

Test
----

Full scan with ``sg13g2_sdfrbp_1``, eight chains of about equal length,
stitched by location after a first global placement, with a lockup latch
where a chain changes clock branch. Chain i takes its input from
``link_data[i]`` and ends on the ``rdo_data[i]`` output register. Shift
runs at 25 MHz. The SRAMs are not in the chains.

Sign-off
--------

Each level has its configuration in ``signoff/``, which includes the
locked limits of the specification. The chip is timed in both modes, so
the core's timing views are written for each mode and each corner, one
session each. The project's own scripts measure what the sign-off command
does not: utilization, insertion delay and skew per sink group, hold
buffer area, electromigration, flat timing across both levels, the scan
shift simulation, and a four-state simulation in which no control output
is unknown after reset.
