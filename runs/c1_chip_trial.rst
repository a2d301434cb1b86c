C1: first chip trial
====================

Run C1 is the first pass of the chip flow (``make chip-final``) around an
earlier routed core of 2,396.52 um square (before the fixes of run T1), to
try the pad ring, the chip grid, the pad-to-core routing and the GDS
steps. It is not a result of the current core.

From its logs:

::

    die 3117.00 um square, core block 2396.52 um square at (360.00, 359.10)
    north: 17 signal pads, 0 pairs cross their core pins
    west: 19 signal pads, 0 pairs cross their core pins
    east: 18 signal pads, 0 pairs cross their core pins
    south: 8 signal pads, 0 pairs cross their core pins
    finished chip: 0 router markers
    [06:23:28] seal ring for a die of 3117 um
    [06:33:28] TopMetal2: 304 fill arrays
    [06:33:29] wrote build/tofh_chip/final/tofh_chip.gds

The die of 3,117 um lies inside the plan's estimate of 3,090 to 3,170 um.
Not run on C1: any sign-off check of the chip's layout (timing with the
core's views, grid, drop, DRC, LVS). The chip's early sign-off on its
synthesized netlist, with the views of run T1's core, passes lock, sdc,
constrained and exceptions in both modes.
