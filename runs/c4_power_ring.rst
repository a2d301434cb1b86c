C4: every core supply pad joined to the chip's ring
===================================================

Run C4 is the chip (pads and the T4 core, die 3,117 um square) rebuilt
with a new power ring and a join of its own from each of the eight core
supply pads to it, followed by the sign-off's ir check alone and the
chip's electromigration check on that check's currents. It was built in a
build folder of its own (``make chip-final``) with the core's views and GDS
of run T4.

Cause
-----

In run C3 the ring had VSS outside and VDD inside, on TopMetal2 along the
north and south sides and on TopMetal1 along the west and east. pdngen
joined the pads to the ring from the supply rails that run through the
whole pad ring. On the north and south sides it drew no joins at all, and
a VDD join there would have had to cross the pad ring's VSS rail on
TopMetal1 and the VSS ring on TopMetal2. Those four pads reached the ring
only through the pad ring's rails. On the west and east sides the VDD
pads got no join either, because the pad's own TopMetal2 covers the place
where a stub from its VDD rail would start, and they fed the ring through
the stubs of their neighbours. The drop analysis therefore had sources
only at the west and east pads (four VDD points on the neighbours' stubs
and two VSS points), and half of the core supply pads carried nothing
that it sees.

Fix
---

The ring now has VDD outside and VSS inside, on the same layers as
before. pdngen counts ``-starts_with`` from the core outwards, so the
ring's grid starts with GROUND. The chip's grid stage then draws a join of
its own for every core supply pad (the pad cells under the bond pads of
VDD and VSS), from the pin on the pad's core side to the nearest side of
its ring, on the first top metal that no other net takes there:

.. list-table::
   :header-rows: 1

   * - pad
     - join
     - vias
   * - VDD north and south
     - TopMetal2, 65 um wide, from the pad's TopMetal2 pin into the ring
     - none
   * - VDD west and east
     - TopMetal2, 65 um wide, over the VSS rail
     - onto the TopMetal1 VDD ring
   * - VSS north and south
     - TopMetal1, 70 um wide, from the VSS rail under the VDD ring
     - up onto the TopMetal2 VSS ring
   * - VSS west and east
     - TopMetal2, 70 um wide, from a TopMetal1 patch on the VSS rail over
       the VDD ring
     - onto the patch and the TopMetal1 VSS ring

The vias are single cuts on a 1.96 um pitch, drawn by the stage itself,
because pdngen's pass over existing shapes also stacked via arrays on the
bond pads and on the pads' own pins. The other pads still join the ring
from the rails where the straps and these joins leave room. A new check in
the stage stops it when a core supply pad has no wire that meets its own
pin and its ring, and ``make chip-pdn-bad`` shows it failing with the
north VDD pad's join taken out. The sign-off configuration of the chip
now has one source a pad, on its join.

From the logs of C4:

::

    u_pad_vdd_north joins the VDD ring on TopMetal2
    u_pad_vss_north joins the VSS ring on TopMetal1
    u_pad_vss_west joins the VSS ring on TopMetal2
    8 core supply pads join the ring directly
    23 straps reach the ring on both sides
    supplies connected
    finished chip: 0 router markers, 0 antenna violations
    PASS  ir           2 of 2 items passed, 126 s

    FLOW STOP: 1 of 8 core supply pads have no join of their own to the ring: u_pad_vdd_north
    chip-pdn-bad: the pad without its join was refused

Static drop
-----------

Both runs use the workload's power (24.8 mW in the core at the typical
corner, 1.2 V), with ideal supplies at the sources and the pads' own
current left out.

.. list-table::
   :header-rows: 1

   * - rail
     - C3, worst (mean)
     - C4, worst (mean)
   * - VDD
     - 0.184% (2.21 mV, mean 1.09 mV)
     - 0.194% (2.32 mV, mean 0.94 mV)
   * - VSS
     - 0.197% (2.36 mV, mean 1.35 mV)
     - 0.165% (1.98 mV, mean 0.81 mV)

The worst point of both rails stays at the core's centre. VDD is
fed at four points in both runs, and in C4 two of them lie on the north
and south sides, far from the straps, so its worst drop rises by 0.11 mV
while its mean falls. VSS gains two sources, and both figures fall. The
worse rail goes from 0.197% (VSS) to 0.194% (VDD), against the chip's
limit of 1.5%.

Current per pad
---------------

The current of each source is summed over the solver's segments that
leave its nodes. A source on a pad's own pin takes in that pin's nodes on
the other metals too, since the solver joins a pin's shapes into one node.
In both runs the sources add up to 20.64 mA a rail.

.. list-table::
   :header-rows: 1

   * - pad
     - C3, VDD (mA)
     - C4, VDD (mA)
     - C3, VSS (mA)
     - C4, VSS (mA)
   * - north
     - 0
     - 1.43
     - 0
     - 2.59
   * - west
     - 10.35
     - 8.04
     - 10.42
     - 8.56
   * - east
     - 10.29
     - 8.14
     - 10.22
     - 8.20
   * - south
     - 0
     - 3.03
     - 0
     - 1.30

In C3 the west and east VDD currents are the sums of the two stubs beside
each pad (6.84 and 3.52 mA in the west, 6.78 and 3.50 mA in the east).
The north and south pads take less than the others because the straps
run west to east, so their current first travels along the ring to the
west and east sides.

Electromigration
----------------

``make electromigration-chip`` on the currents of C4, against the
technology LEF's DCCURRENTDENSITY AVERAGE, passes with nothing over the
limit. The worst segment of each layer, of either rail:

.. list-table::
   :header-rows: 1

   * - layer
     - worst segment
     - current
     - limit
     - share
   * - Metal2
     - bond pad pins
     - 0
     - 2 mA/um
     - 0.0%
   * - Metal3 to Metal5
     - pad ring VDD rail beside the east VDD pad, 15.8 to 18 um wide
     - 1.16 mA (0.064 mA/um)
     - 2 mA/um
     - 3.2%
   * - TopMetal1
     - pad ring VSS rail beside the west VSS pad, read as 2 um wide
     - 2.07 mA (1.04 mA/um)
     - 15 mA/um
     - 6.9%
   * - TopVia2
     - a single cut of the east VSS pad's join onto its patch
     - 0.32 mA a cut
     - 10 mA a cut
     - 3.2%
   * - TopMetal2
     - VSS strap, 10 um wide
     - 3.35 mA (0.335 mA/um)
     - 16 mA/um
     - 2.1%

The check also reports each kind of shape (``--by-kind``). The core's
TopMetal1 pins reach 2.5% and the vias onto them 1.8%. Of the chip's own
shapes, the straps reach 2.1%, the ring 1.6% (TopMetal1) and 0.3%
(TopMetal2), and the joins 0.5% (TopMetal1), 0.1% (TopMetal2) and 3.2%
(their single-cut vias).

The TopMetal1 figure of 6.9% belongs to a slanted segment of the solver
that crosses a 2 um filler cell of the pad ring, which the check reads at
the filler's width. The rail is 18 um wide there, so its real share lies
under 1%. On the same check, C3's currents give at most 4.0%, on the same
filler segment.

``make electromigration-chip-bad`` fails on the currents of C4 times 1,000
(``FAIL 7780 segments or vias over the limit``).

Not checked
-----------

* Of the sign-off, the ir check ran alone on C4, and LVS and DRC ran
  together (``--only drc,lvs`` on 4 cores). DRC was stopped unfinished
  after an hour: its density deck and one of its extra decks had finished
  with no markers, and its main deck had not started. The joins were
  therefore not checked against the kit's rules. Timing and the other
  checks of the chip were not run on this layout.
* LVS passed 23 of its 24 items. The one failure (``gds/macros: 1 macros
  differ from their own GDS files: tofh_core``) comes from the core's
  layout in the main build folder, which was rebuilt while C4 ran, after
  C4's GDS had taken the T4 core's. C4 needs building again on the
  current core before its LVS can pass.
* The committed sign-off configuration places the sources on C4's joins,
  while the chip's main build folder still holds C3. Its ir check needs
  the chip rebuilt first.
* The pads' own current is left out of the drop analysis, as in C3.
* The current per pad is our sum over the exported segments, not a
  figure of the sign-off command.

Afterwards
----------

The release's first call (run C5, ``runs/release_1_0.rst``) ran the
kit's main deck on these joins and failed rule Slt.c on all eight: a
single top-metal shape 65 or 70 um wide needs slits past 30 um. The
joins are now drawn as three strips 5 um apart, and run C6 checks them.
