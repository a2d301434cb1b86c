T13 to T19: the 110 MHz grade on release 1.1's core
====================================================

The grade runs ``clk_core`` at 9.09 ns (plan, 110 MHz grade). These runs
timed release 1.1's layout at that period, chose how to make the grade,
and tried three ways to close the readout window. They were made in the
working build folder, on release 1.1's finished core of that folder,
with the ECO and finishing stages started by hand (T13 to T16) or by
make (T17 to T19) and the constraints of the grade. The grade's sign-off call came after them
(``runs/release_2_0.rst``).

T13 and C12: release 1.1 at 9.09 ns
-----------------------------------

Release 1.1's routed core was timed with only the period changed, with
the router's timer on the release database (extracted wires) and with
the sign-off command's timing check (T13), and flat in the chip (C12).
The first sign-off run failed on the scan links between clock domains::

    fail setup/func/slow_1p08V_125C: -8.0012 ns (at least 0), link_data[7] to
      g_bank[5].u_bank.u_update.load_value[0]$_DFF_PN0_/SCD; 14 of 13975 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.40344 ns (at least 0), scan_lockup_0_0/Q to
      g_bank[0].u_bank.u_queue.g_entry[6].count[4]$_DFF_PN0_/SCD; 3 of 13430 endpoints miss

At 100 MHz the link and core clocks shared a period, so these links were
one-cycle paths. At 9.09 ns their edges come within picoseconds of each
other. The grade's functional constraints bound every path between the
clocks as a crossing, and with that the only misses left were ``irq``
and the readout outputs. Inside the core the worst register path was
bank 3's saturating add at +0.14 ns at slow. The table in the plan's
section gives the groups. We therefore made the grade as timing changes
on release 1.1's finished core.

T14: equal output stage
-----------------------

``eco/grade110_changes.tcl``, first form: the 17 buffers between the
readout registers and their ports became ``sg13g2_buf_8`` (16 were
``sg13g2_buf_2`` and one ``sg13g2_buf_4``) and were to move beside their
registers, and the ``irq`` register took its clock from
``clknet_11_1_0_clk_core`` with its first buffer enlarged and moved
beside it. The legalizer left the readout buffers where they were::

    [WARNING DPL-9537] On the routed layout 17 cell(s) moved over 12 rows, output55 by
      146.8 um, since no place was free nearer.

Flat timing of the chip (worst bit of each check, ns):

.. list-table::
   :header-rows: 1

   * - run
     - ``rdo`` setup, fast
     - ``rdo`` hold, slow
     - ``irq`` setup, slow
   * - C12 (release 1.1 at 9.09 ns)
     - -0.238 (``rdo_data[2]``)
     - -0.324 (``rdo_data[8]``)
     - -0.619
   * - T14
     - -0.003 (``rdo_data[2]``)
     - -0.354 (``rdo_valid``)
     - -0.016
   * - T15
     - -0.122 (``rdo_data[2]``)
     - -0.056 (``rdo_valid``)
     - +0.084

Equal drive took most of the spread between the bits out of setup, but
the weighted sum of the plan (setup at fast plus hold at slow over 2.6)
stayed below zero for every bit, from -0.001 ns (``rdo_valid``) to
-0.104 ns (``rdo_data[2]``). The bits on the middle leaf, which also
clocks the ``rdo_clk`` inverter, came nearest; those on the upper and
lower leaves, and the upper bits most, lost up to 0.1 ns.

T15: the delay line trimmed
---------------------------

The second form adds two changes: the buffer at the ``irq`` pin is
removed, so that the large buffer drives the pin, and the last long
delay cell of ``rdo_clk`` becomes ``sg13g2_dlygate4sd2_1``. The trim
moved 0.12 ns from hold at slow to setup at fast, as the plan's ratio
predicted, and left both negative. ``irq`` met by 0.084 ns.

The chip's clock report of T15 (flat, both corners) gives an insertion
of at most 2.554 ns at slow and 1.118 ns at fast and a skew of 0.575 ns
at slow and 0.241 ns at fast, with the ``irq`` register as the earliest
sink (1.978 ns at slow). It fails only on the readout window::

    FAIL slow: readout window hold slack -0.056 ns
    FAIL fast: readout window setup slack -0.122 ns

The core's sign-off run of T15 (``--only timing,crossings,frozen,bench``)
passed crossings, frozen (2 cells added by the hold repair, 1 removed,
30 resized, 9 moved, 63 nets routed again), parasitics, electrical,
clocks, constraints and exceptions. It failed on two items::

    fail output_setup/func/fast_1p32V_m40C: -0.38325 ns (at least 0),
      u_readout.u_output.rdo_data[12]$_DFF_PN0_/Q to rdo_data[12]; 17 of 19 endpoints miss
    fail clock/clk_link: period_ns is 10; the runs applied 9.021, 9.044, 9.048 ns

The core's readout budget is moved to its pins with the plan's pad
figures (0.23 ns of fall-rise difference at fast), so at the core the
window's setup reads 0.26 ns worse than at the chip. The bench ran at
9.09 ns and passed every run, with ``FIGURE burst_throughput_pct 100``
and ``FIGURE latency_max_cycles 14``. It drives ``clk_link`` at 0.995 of
the core period, 9.04 ns, faster than the product's 100 MHz link and a
harder load on the FIFO, and the command holds the bench's link clock
to the design's 10 ns. The bench is locked for the grade, so that item is
listed as a miss.

The chip's sign-off timing on T15's views (C13) first failed on the
chain inputs too, because the core's functional model keeps the scan
path from ``link_data`` into clk_core's registers. The grade's chip file
now bounds it as the core's does, and C13 then failed on one item::

    fail output_setup/func/fast_1p32V_m40C: -0.27519 ns (at least 0),
      u_core/rdo_data[0] to rdo_data[0]; 17 of 19 endpoints miss

with hold at slow +0.036 ns. The three views of the window (the core
against its budget, the chip through the core's model, flat timing) do
not agree to better than 0.25 ns, and each of them misses.

T16: wire in the ``rdo_clk`` path
---------------------------------

A wire's delay varies less between corners than a cell's, so wire in the
``rdo_clk`` path would raise the weighted sum. The third form moved the
second delay cell about 550 um west, into the logic channel, for some
1.1 mm of wire. The ECO stage stopped before routing::

    [WARNING DPL-0008] Region placement check failed (1).
     u_readout.u_output.u_rdo_clock.u_delay.g_long\[1\].u_cell
    FLOW STOP: placement is not legal: DPL-0033

The readout output stage lies in a placement region beside the east
pins, and a cell of it can't leave the region without a new floorplan.
Inside the region there is not room for that much wire.

Releases 1.0 and 1.1 after the grade's changes
----------------------------------------------

The grade changed the release constraint files (the period became a
variable with 10 ns as its default), the ECO stage (a ``move`` change),
the view stage and the synthesis rule. ``make final views chip-final``
and ``make eco1-core`` then ran again in the working build folder, on
commit ``9450e02`` with the records still uncommitted. The synthesized
netlists, the routed and finished DEF files of both cores, release 1.1's
ECO DEF, the core views and the chip's DEF came out byte for byte equal
to those of the release 1.1 call's build on commit ``1a80772``.

The grade's chip
----------------

The first run of the grade's own checks rebuilt the chip's stages on the
grade's core abstract in release 1.0's chip folder, because make's
variables for the grade pointed the chip at the grade's abstract. The
routes at the core's east edge came out different (332 lines of the DEF,
near the readout pins), so the grade's chip can't be a copy of release
1.0's layout as planned. The grade's chip stages now run in a folder of
their own on the grade's abstract, release 1.0's chip was built again
in its folder and equals the release call's byte for byte. Release
1.1's make variables keep the chip on release 1.0's abstract, so its own
checks use release 1.0's chip database as it stands.

The same own checks, on the core of T15 and the chip built on its
abstract, gave: scan shift through all eight chains (811 to 815
registers), the four-state reset simulation with no unknown control,
utilization 52.10%, the equivalence of the finished netlist with
release 1.1's RTL (proved equal), and the core's clock report within
insertion and skew but failing on the readout window. Flat timing failed
on the readout window (-0.094 ns of setup at fast, -0.048 ns of hold at
slow on that chip) and on the chain inputs, which the chip's constraints
bounded without the clock latencies that the core's model counts; the
chip's file now counts them. Electromigration of both levels could not
run without the grade's drop analysis.

T17 and T18: the grade's chip and a setup margin
------------------------------------------------

With the chip built on the grade's abstract (C14) and the link-to-core
bound counting clock latencies at both levels, the grade's own checks
gave in flat timing, slow corner for setup and hold at slow, fast for
setup at fast:

.. list-table::
   :header-rows: 1

   * - path
     - flat timing (ns)
     - sign-off timing of the core (ns)
   * - readout, setup at fast
     - -0.100 (``rdo_data[0]``)
     - -0.383 against the core's budget
   * - readout, hold at slow
     - -0.047 (``rdo_valid``)
     - passes against the core's budget
   * - bank 3's saturating add, setup at slow
     - -0.067 (``result_value[27]``)
     - +0.255 on the same path (T17)
   * - chain inputs from ``link_data``
     - met
     - met

On the add path flat timing reads 8.32 ns of data path where the
sign-off timing reads 8.00 ns, and the launch clock 0.41 ns after the
capture clock (0.11 ns once the pessimism on the common part of the
tree is taken off).

T17 gave the ECO's repair a setup margin of 0.2 ns. It found 22
endpoints under the margin (the 17 readout outputs and bank 3's add),
stopped short of the target, and left the router's timer at -0.067 ns
at slow. The margin was taken out again, so T18 is T15's change list
built by make on the current constraints. T18's whole sign-off run was
cut off when the machine stopped, and no figure of it was kept.

T19: bank 3's add on the router's extraction
--------------------------------------------

We timed T18's core alone with the router's timer, its final netlist and
the SPEF that the view stage writes, which is the file that flat timing
and the hand-off read. It gives bank 3's add exactly the flat figure,
-0.067 ns, so the chip's clock path plays no part. The difference to the
sign-off timing's +0.255 ns is the two extractions, and on this path the
router's is 0.32 ns more pessimistic. The ECO stage's own report shows
why the repair left it::

    [INFO RSZ-0094] Found 18 endpoints with setup violations.
    [INFO RSZ-9934] A few ends lie far behind all others; they were set apart, so that the others could meet.
    ECO, extracted: slow       setup WNS  -0.067 TNS    -0.067   hold WNS   0.165 TNS     0.000 ns

Two drivers took 0.99 ns of the path::

     8    0.051    0.330    0.389    3.235 ^ rebuffer1780/X (sg13g2_buf_1)
     5    0.071    0.663    0.600    4.794 v _20357_/Y (sg13g2_nand2_1)

The change list now sizes them up (``sg13g2_buf_4``, ``sg13g2_nand2_2``).
With that, the ECO stage reports::

    ECO, extracted: slow       setup WNS   0.280 TNS     0.000   hold WNS   0.165 TNS     0.000 ns

The add path reads +0.391 ns on the router's extraction, and flat timing
fails only on the readout window. Hold and the hold buffers did not
change (0.95% of cell area).

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - T18
     - T19
   * - bank 3's add, setup at slow, router's extraction
     - -0.067
     - +0.391
   * - flat timing, worst ``clk_core`` setup at slow
     - -0.067 (add)
     - +0.084 (``irq``)
   * - flat timing, readout setup at fast
     - -0.100
     - -0.100
   * - flat timing, readout hold at slow
     - -0.047
     - -0.047
   * - core sign-off timing, readout setup at fast
     - -0.383 (T15)
     - -0.386
   * - chip sign-off timing, readout setup at fast
     - -0.275 (C13)
     - -0.246 (C15)

We then ran the sign-off command on both levels for the checks that give
the recorded figures (``--only`` with ``--record``), because the grade
had no row in ``runs/signoff.csv`` yet. Both failed one more item, the
power check's own::

    fail period/clk_link: the workload test=workload runs clk_link at 9.044 ns,
      and the mode func signs it off at 10 ns; pass the bench that period in power.workload

This is the locked bench's link clock again. The workload run gave
27.18 mW for the core at the typical corner (release 1.1: 24.84 mW) and
19.86 mW for the chip, which holds only the pads here, because the core's
report then carried no power figure. The item is listed for both levels.

What stays open
---------------

The grade's sign-off call (runs T20 and C16, ``runs/release_2_0.rst``)
gave the same readout figures as T19 and C15.

* The readout window: -0.100 ns of setup at fast and -0.047 ns of hold
  at slow in flat timing, -0.246 ns of setup at fast through the core's
  views, and -0.386 ns at fast and -0.126 ns at typical against the
  core's budget. Three attempts missed. What limits it is that every
  cell of the kit slows 2.3 to 2.9 times from fast to slow, the pads'
  own derates take 0.4 ns of the window at slow, and the ``clk_core``
  pad passes a falling edge 0.9 ns later than a rising one at slow and
  0.35 ns at fast.
* The bench's ``clk_link`` item, and with it the power check's refusal
  of the workload run, the drop analysis that needs its power, and the
  electromigration checks that read the drop analysis' currents.

The rows are in ``signoff/pending``.
