C3: the Pad.fR markers at the bond pads
=======================================

Each of the chip's 78 bonded sites holds an ``sg13g2_IOPad*`` cell and
the platform's ``bondpad_70x70``. ``place_bondpad`` puts the bond pad at
(5, -70) um in the pad cell's frame, so its inner edge lies on the cell's
outer edge, right over the cell's ``pad`` pin (5 to 75 um along the edge,
3 um deep, Metal2 to TopMetal2). The chip's whole sign-off in run C3
listed 944 markers of the kit's rule ``Pad.fR`` at these joins and left
them uncounted::

    not counted: 944 markers inside black boxes, where a bond pad meets its
    I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

They all come from the kit's pad cells as delivered, and the chip's
scripts are unchanged.

The rule
--------

*SG13G2 Layout Rules* (Rev. 0.4), section 6.9 Pad Dimensions, gives
``Pad.fR`` as the minimum recommended exit length of Metal(n), TopMetal1
and TopMetal2, 7.00 um. A pad there is the passivation opening on the
``dfpad`` recognition layer. A metal that is joined to a pad and leaves
the ``dfpad`` area should carry on at its full width for at least 7 um
past the ``dfpad`` edge. The kit's KLayout deck checks it once a layer
(``Pad.fR_M1`` to ``Pad.fR_TM2``), and only with recommended rules on,
as the sign-off runs it. For every metal touching a pad, the deck takes
the metal's edges that lie on the ``dfpad`` boundary, sweeps each 7 um
into the metal, and reports the part of that band which the metal does
not cover.

The markers
-----------

Every bonded pad carries markers, and the number depends only on the pad
cell. The 18 unbonded of the 96 sites hold fillers, and corners and
fillers carry none. No marker lies outside a pad cell. In each pad
cell's own frame, every marker lies between 3 and 7 um from the outer
edge and between x = 5 and 75 um, inside the cell.

.. list-table::
   :header-rows: 1

   * - pad cell
     - placed
     - Metal2
     - Metal3 to TopMetal1, each
     - TopMetal2
     - per pad
     - chip
   * - ``sg13g2_IOPadIn``
     - 42
     - 3
     - 1
     - 1
     - 8
     - 336
   * - ``sg13g2_IOPadOut30mA``
     - 20
     - 9
     - 1
     - 1
     - 14
     - 280
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadIOVdd``
     - 4 + 4
     - 24
     - 1
     - 4
     - 32
     - 256
   * - ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVss``
     - 4 + 4
     - 4
     - 1
     - 1
     - 9
     - 72
   * - all
     - 78
     - 530
     - 78
     - 102
     -
     - 944

One example is ``Pad.fR_M3`` at (337, 143; 407, 147) in the chip, on
``u_pad_spi_sck``, an ``sg13g2_IOPadIn`` placed N at (332, 140), whose
bond pad ``IO_BOND_u_pad_spi_sck`` sits at (337, 70). In the pad cell's
frame the marker is (5, 3; 75, 7), a 70 x 4 um band across the whole
width of the ``pad`` pin. In the bond pad's frame it is (0, 73; 70, 77),
from 3 to 7 um beyond the bond pad's inner edge.

Cause
-----

In every ``sg13g2_IOPad*`` cell the ``pad`` pin is a 70 x 3 um stack of
Metal2 to TopMetal2, stitched by vias. Metal3 to TopMetal1 end there,
4 um short of the cell's ``iovss`` rail, which starts 7 um from the edge
on those layers (8.5 um on TopMetal2) and runs through every pad, filler
and corner of the ring. Past the pin the pad's net goes on only in Metal2
fingers (two of 1.26 um and one of 0.84 um in ``sg13g2_IOPadIn``), and
in the supply pads ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadIOVdd`` also in
three TopMetal2 straps with 5 um slots between them. Each exit is thus
3 um long, and the rule's 7 um band leaves a 4 um strip bare. That gives
one marker on each of Metal3 to TopMetal1, one on Metal2 for every gap
between fingers, and on TopMetal2 one for the full width or, in the two
VDD-type pads, one for each slot and end.

The chip's join follows the kit. The offset (5, -70) is the one that the
platform's own pad script for ``ihp-sg13g2`` uses, the bond pad's metal
(Metal2 to TopMetal2, exactly 70 um square) matches the pin's layers and
width, and there is neither overlap nor gap. Every marker on all four
sides falls on the same place in its cell's frame, so the pads'
orientations are right too.

The evidence comes from three runs of the kit's deck, with only its pad
table on (``tables=pad``, ``no_feol``, ``no_beol`` and the other switch
groups off, ``no_recommended=false``, flat mode, 4 threads):

.. list-table::
   :header-rows: 1

   * - layout
     - markers
   * - chip GDS of run C3 (SHA-256 ``cb9ee74f``), a copy
     - 944, the same 104 shapes by pad type as the sign-off's
   * - six kit pad cells, each with the bond pad at (5, -70)
     - 104 (8, 14, 32, 9, 32, 9), the same shapes in the cell's frame
   * - the same six cells alone, ``sg13g2_Corner``, six fillers
     - 0
   * - six kit pad cells with the bond pad at (5, -67)
     - 3

The chip's six pad cells and its ``bondpad_70x70`` are equal, layer by
layer, to the kit's ``sg13g2_io.gds`` and the platform's
``bondpad_70x70.gds`` (an XOR of every layer is empty). A lone pad cell
gives no marker because without a bond pad there is no ``dfpad`` and so
no pad for the rule to start from.

Fix
---

None. The bond pad placement in ``flow/tofh_chip/floorplan.tcl`` and
``bond_pad_offset`` (5, -70) stay as they are. A longer exit needs metal
inside the kit's cell, and on Metal3 to TopMetal1 it would meet the
``iovss`` rail 4 um away, which is another net in every pad but
``sg13g2_IOPadIOVss``. Moving the bond pad 3 um into the cell (the last
row above) clears nearly all markers, but only because ``dfpad`` then
covers the 3 um stub. The metal that leaves the pad is the same Metal2
fingers as before, and the bond pad would overlap the kit's I/O cell,
which neither the kit's abstract nor the platform's placement provides
for. The power ring and its joins play no part, so nothing is needed in
the chip's grid script either.

The count follows from the pad mix: 8 for each ``sg13g2_IOPadIn``, 14
for each ``sg13g2_IOPadOut30mA``, 32 for each ``sg13g2_IOPadVdd`` or
``sg13g2_IOPadIOVdd`` and 9 for each ``sg13g2_IOPadVss`` or
``sg13g2_IOPadIOVss``. After a change to the pad ring, a sign-off total
other than that sum needs a look. The sum holds as long as none of the
chip's own wires comes within 7 um of a bond pad's inner edge.

What was run
------------

The chip was not rebuilt and no whole DRC deck was run. On a copy of
``build/tofh_chip/final/tofh_chip.gds`` under ``build/h_padfr``, the
pad table of the kit's deck took 12.5 minutes::

    klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc \
        -rd input=tofh_chip.gds -rd topcell=tofh_chip -rd report=pad.lyrdb \
        -rd tables=pad -rd no_feol=true -rd no_beol=true -rd no_offgrid=true \
        -rd no_angle=true -rd no_pin=true -rd no_forbidden=true \
        -rd no_recommended=false -rd run_mode=flat -rd threads=4

The test layouts were run the same way in a few seconds each. They were
built from the kit's and the platform's GDS with KLayout's Python, and
the markers were read from the ``.lyrdb`` files and mapped into each pad
cell's frame by a few lines of Python. Those scripts stay in the build
folder and are not kept in the project, because the sign-off already
lists these markers. The sign-off's own database
(``build/signoff/tofh_chip/drc/back.lyrdb``) was read for the 944 and
gives the same shapes as the run above.
