T8 and C7: ECO 1, the saturation flag on release 1.0
=====================================================

Run T8 is ECO 1 on release 1.0's finished core (run T7, commit
``8897598``), and run C7 the chip around it. The change adds
``FLAGS.saturated`` and bit 4 of ``IRQ_ENABLE`` as the interface
specification describes them. It was built in the working build folder
by ``make eco1``, which first rebuilt release 1.0 from its own scripts,
and judged by ``signoff run signoff/tofh_core_eco1.toml --record`` and
``signoff run signoff/tofh_chip_eco1.toml --record``.

Release 1.0 rebuilt
-------------------

The ECO stage's script gained the new change kinds, so make ran release
1.0's ECO stage again. Its database came out with the same SHA-256 as
before, and the finishing stage did not run. The final DEF of the core
and the chip's DEF equal those of runs T7 and C6 byte for byte.

The change list as made
-----------------------

``eco/eco1_changes.tcl`` holds 1,256 changes. They add, per bank, 23
gates and the register ``result_saturated``, and in the register file
21 gates and the registers ``flags[4]`` and ``irq_enable[4]``:

.. list-table::
   :header-rows: 1

   * - where
     - cells
     - nets it reads
   * - each bank, beside ``result_value[31]``
     - 5 ``and2``, 4 ``or2`` and 4 ``a21o`` for the carry out of bit 4;
       7 ``and4``, one ``and4`` and two ``and3`` for the upper 27 bits
       and the result; one ``sdfrbpq_1``
     - the D inputs of ``clear_data[31:0]`` (``base_value``), the Q of
       ``add_count[4:0]``, the D input of ``result_increment``
   * - register file, beside ``flags[3]``
     - 9 gates of request decode, 3 of the OR of the eight banks, 2 of
       the flag's next value, one ``sdfrbpq_1``
     - the synchronized request toggle, the acknowledge toggle,
       ``spi_armed``, ``request_write``, ``request_address``,
       ``request_data[4]``
   * - beside ``irq_enable[3]``
     - one ``and2``, one ``mux2``, one ``sdfrbpq_1``
     - the decode above
   * - beside ``irq``
     - one ``and2`` and one ``or2`` on release 1.0's ``irq_next``
       (``_31267_/Y``), whose load ``_31268_/B`` moves to the ``or2``
     - ``flags[4]``, ``irq_enable[4]``
   * - beside ``read_data[4]``
     - one ``a22oi``, one ``nor2b``, and one ``or2`` in front of the
       register's D input
     - the decode above, ``flags[4]``, ``irq_enable[4]``

The stage placed each new register on a leaf of the free ``clk_core``
tree within 100 um, with room under the fanout limit of 8, and took its
reset and scan enable from the nearest net of the same tree with room.
No new leaf buffer was needed. Each register joined its chain right after
a register of its own leaf::

    ECO: g_bank\[0\].u_bank.u_update.result_saturated$_DFF_PN0_ on clknet_leaf_109_clk_core,
         reset net9370, scan enable scan_enable_tree_0_760_net, chain 0 after
         g_bank\[0\].u_bank.u_update.result_value\[31\]$_DFF_PN0_
    ECO: u_regfile.flags\[4\]$_DFF_PN0_ on clknet_leaf_200_clk_core, reset net8283,
         scan enable net900, chain 3 after u_regfile.flags\[3\]$_DFF_PN0_
    ECO: 0 cells removed with the loads they lost
    ECO: the repair of the new cells' nets added 13 cells
    ECO: router's check after the changes: 0 markers

The repair of the new nets buffered the eight flag nets, 0.9 to 2.3 mm
long, with 13 buffers, and the hold repair on extracted wires added one
hold buffer. The router's first pass over the touched nets left 629
violations where new cells sat under old wires, and its second pass
none. The stage took 13 s.

.. image:: tofh_core_eco1.png
   :width: 400
   :alt: new cells of ECO 1 in red over the placement of the core

.. image:: tofh_core_eco1_regfile.png
   :width: 300
   :alt: the register file's new cells, 200 um square

The first picture is the whole core with the new cells in red, drawn at
least 14 um wide: the eight clusters in the bank channels, the register
file's cluster in the west column, and the buffers along the flag nets.
The second is the register file at true size, 200 um square. Both come
from ``make eco1-picture`` on run T8.

Sign-off of the change
----------------------

The frozen check compares the finished DEF with release 1.0's::

    PASS  frozen       5 of 5 items passed, 187 s
    cells_added 229, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 742

The goals set from the plan before the run were 215 to 255 cells added,
none removed or moved, and fewer than 800 nets routed again.

The equivalence checker proved the finished netlist equal to the patched RTL with
``scan_en`` at 0 in 5 s (``make eco1-equivalence``), and refused
release 1.0's netlist against the same reference
(``make eco1-equivalence-bad``), which differed at ``spi_miso``. The
checker's own lines are in ``tools/README.rst``.

The new bench run ``test=saturation`` passes on the patched RTL and both
netlists. On release 1.0's RTL and on its synthesized and final netlists
it fails at its first check of the flag::

    FAIL  bench  fail run/test=saturation: BENCH FAIL 281888.0 ns: hit that passes
          0xFFFF_FFFF, bit 4 of IRQ_ENABLE clear: register 0x03 reads 0x00000000,
          expected 0x00000010
    FAIL  gatesim  fail synth/test=saturation: fails from seed1, seed2, seed3, ones ...
                   fail final/test=saturation: fails from seed1, seed2, seed3, ones ...

The mutants are drawn over the patched RTL. The draw and its survivors
(core 6, 12, 15, 24, 97 and 111) are those of release 1.0, argued in the
T4 record. None of the 50 mutants fell in the new lines.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - T7 and C6 (release 1.0)
     - T8 and C7 (ECO 1)
   * - core setup slack, func slow / typ / fast (ns)
     - 0.928 / 0.433 / 0.151
     - 0.928 / 0.433 / 0.151
   * - core setup slack, shift slow / typ / fast (ns)
     - 3.352 / 5.855 / 7.244
     - 3.347 / 5.852 / 7.242
   * - core hold slack, func slow / typ / fast (ns)
     - 0.235 / 0.165 / 0.100
     - 0.236 / 0.165 / 0.100
   * - core hold slack, shift slow / typ / fast (ns)
     - 0.235 / 0.165 / 0.100
     - 0.236 / 0.165 / 0.100
   * - flat timing, both levels, worst setup / hold (ns)
     - +0.217 / +0.101
     - +0.217 / +0.101
   * - clk_core insertion, pad to every sink, slow / fast (ns)
     - 2.551 / 1.118
     - 2.553 / 1.118
   * - clk_core skew with SRAM latency, slow / fast (ns)
     - 0.272 / 0.126
     - 0.271 / 0.126
   * - utilization
     - 52.04%
     - 52.10%
   * - hold buffers
     - 0.950% (541 cells)
     - 0.947% (542 cells)
   * - scan chain lengths
     - 810 to 811
     - 811 to 815
   * - core power on the workload
     - 24.77 mW
     - 24.84 mW
   * - core static drop, VDD / VSS
     - 0.039% / 0.059%
     - 0.039% / 0.059%
   * - core electromigration, worst of the LEF limit
     - 10.9% (Metal1)
     - 11.1% (Metal1)
   * - core routed wire length
     - 2,196.8 mm
     - 2,260.4 mm
   * - chip static drop, VDD / VSS
     - 0.199% / 0.175%
     - 0.200% / 0.175%
   * - chip electromigration, worst of the LEF limit
     - 13.5% (a single-cut TopVia2 of a pad join)
     - 13.6% (the same via)
   * - chip power on the workload
     - 42.86 mW
     - 42.93 mW

The core's routed wire grew by 2.9%, more than the new nets need. The
742 nets that the router took up again include the 256 ``base_value``
nets and the clock leaves, reset and scan enable nets that gained a
load, and an incremental route of a net from scratch is longer than the
route it replaced. No limit depends on it, and timing did not move.

The chip (run C7)
-----------------

The chip's database is release 1.0's, and ``make eco1`` drew its seal
ring and fill again around the new core GDS (20 minutes, as in release
1.0), because the fill over the core keeps clear of the core's own
wires. C7 ran every check of ``signoff/tofh_chip_eco1.toml`` but DRC and
LVS, to record its figures, and all passed but frozen::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

The command refuses a start equal to the final layout. It refused the
same DEF at another path too, and it can't read the router's ``.odb``.
ECO 1 leaves the chip's own layout exactly as it was, so no start that
the command takes can differ. The item stands in ``signoff/pending`` with
a reason that starts with ``tool:``, and ``make eco1-chip-frozen``
compares the two DEF files in its place (equal), with
``make eco1-chip-frozen-bad`` failing on a copy with one pad moved.

Later the start became release 1.0's chip netlist, as the finishing
stage writes it from the routed database, kept for ports, netlist and
clock tree, which the command judges from a netlist. Its first run
failed on 16 changes, all supply bond pads::

    fail netlist: 16 changes: IO_BOND_u_pad_iovdd_east (was bondpad_70x70
      pad=IO_BOND_u_pad_iovdd_east.pad+...+IO_BOND_u_pad_vdd_west.pad,
      is bondpad_70x70 pad=IO_BOND_u_pad_iovdd_east.pad+...+IO_BOND_u_pad_iovdd_west.pad) ...

The netlist ties each supply bond pad's pin to ``1'b1`` or ``1'b0``, so
the VDD and IOVDD pads read as one net and the VSS and IOVSS pads as
another, while the DEF keeps the four supplies apart. A netlist written
with its supply pins did worse (305 changes), because it adds the pad
cells' supply pins, which the command does not take from the DEF. The
16 pads are excepted by name with that reason, and the frozen check then
passed with 0 changes in the netlist and the clock tree and every
excepted name matched. The pending row was removed. The layout kinds
stay with ``make eco1-chip-frozen``.

What was not checked here
-------------------------

* DRC and LVS of the chip with the new core ran only in the release
  call, not in C7.
* The bench cannot see the size of an increment, so that the burst that
  passes the ceiling was merged in a queue rests on the bench's set-up
  (16 hits to other counters of the bank ahead of it during a readout),
  not on an observation.
* The bench's check that ``irq`` follows a clamp within two cycles is
  measured against the cycle of a clear's ``irq`` fall, because the
  clamp's write edge is not visible at the pins.
* Both resets at once, and a reset at more than one phase against a
  clamp, were not tried in the new run.
