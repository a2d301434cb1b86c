Release 1.0: runs T6/C5 and T7/C6
=================================

Release 1.0 is commit ``8897598``. Both of its release runs were made by
one ``make signoff SIGNOFF_FLAGS=--release`` call on a fresh clone of
the commit, with ``build/`` a link to a new, empty folder under
``/var/cache``, so that every stage and every own check ran and none
was skipped as unchanged. The sign-off command ran with ``--release`` on
the core and then on the chip, which also makes it the release run that
the requirements ask for: an open item fails it, and ``signoff/pending``
is empty.

T6 and C5: the first call
-------------------------

The first call ran on commit ``59f07dc``, the closing commit of the
closure work (ECO stage, the pad joins of run C4, the chip's shift
constraints and electromigration check). It took 84 minutes. The core
passed, with the figures of run T4, and the chip failed its DRC on the
eight new pad joins::

    FAIL  drc          3 of 5 items passed, 2884 s
            fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a
                 slit = 30.00' at (1920.00, 326.00) in tofh_chip, (1920.00, 2791.00)
            fail rule/Slt.c.TM2: 6 of 'Max. TopMetal2 width without requiring a
                 slit = 30.00' at (1300.00, 308.25) in tofh_chip, (1300.00, 2808.75)
                 in tofh_chip, (2808.75, 1817.00) in tofh_chip and 3 more
    SIGNOFF FAIL tofh_chip (not signed off): 29 passed; failed: drc

Run C4 had built the joins as single shapes 65 um (VDD) and 70 um (VSS)
wide, and its DRC was stopped before the kit's main deck ran, so the
slit rule was first seen here. The kit wants a slit in top metal wider
than 30 um. Each join is now three strips 5 um apart (18.33 um for the
VDD pads, 20 um for the VSS pads), each with its own patch and vias, and
the drop analysis' source points lie on the middle strips. Every other
check of the chip and every own check passed in this call, among them
LVS, the drop (0.194%) and electromigration.

T7 and C6: the release
----------------------

The second call ran on commit ``8897598``, which differs from
``59f07dc`` only in the chip's grid stage and settings.

The call took 75 minutes (06:36 to 07:52 UTC) and ended with exit 0.
The clone lay beside the lock's folder this time, so the lock check ran
(in the first call, from ``/var/cache``, it had nothing to compare and
stood as not applicable)::

    PASS  drc          3 of 3 items passed, 2378 s
            note: not counted: 944 markers inside black boxes, where a bond pad
                  meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tofh_core: 30 passed; not applicable: frozen, rebuilt, levels,
                 faults
    SIGNOFF PASS tofh_chip: 31 passed; not applicable: frozen, rebuilt, faults

Every own check of ``make signoff`` ran and passed in the same call.
``make handoff CLOCK_REPORT_RUN="T7 and C6 (release 1.0)"`` then took
two seconds on the same build folder, since everything was built, and
gathered 23 files with their manifest (chip GDS
``ca93928b...``, core GDS ``075e7874...``, commit ``8897598``, with
``doc/clock_report.rst`` noted as rewritten by the build). The clock
report and the three pictures in ``runs/`` come from this build.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - T7 (core)
     - C6 (chip)
   * - setup slack, every mode and corner
     - 0 ns
     - +0.151 ns
     - +0.073 ns (through the core's views)
   * - hold slack, every mode and corner
     - 0 ns
     - +0.100 ns
     - +0.223 ns
   * - flat timing of both levels (``make flat-timing``)
     - 0 ns
     - -
     - setup +0.217 ns, hold +0.101 ns
   * - static drop, VDD and VSS
     - 1.5% a level
     - 0.039%, 0.059%
     - 0.199%, 0.175% (all eight pads as sources)
   * - DC electromigration, worst share of the LEF limit
     - 100%
     - 10.9% (Metal1)
     - 13.5% (a single-cut TopVia2 of the east VSS join), TopMetal1
       6.8%, Metal3 to Metal5 2.7%, TopMetal2 2.1%
   * - clk_core insertion and skew from the pad
     - 3.5 ns, 0.6 ns
     - -
     - 2.551 ns and 0.272 ns slow, 1.118 ns and 0.126 ns fast
   * - DRC, LVS, antennas
     - clean
     - 0, match, 0
     - 0, match, 0
   * - power of the workload
     - -
     - 24.77 mW
     - 42.86 mW (18.09 mW in the pads)
   * - mutants caught
     - 85%, 70%
     - 26 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 90%
     - 100%, 99.6%
     - -
   * - utilization, hold buffers
     - 52%, 8%
     - 52.04%, 0.95%
     - -
   * - scan shift, four-state reset
     - pass
     - 8 of 8 chains, 0 unknown controls
     - -

The drop on VDD is 0.199% against C4's 0.194%, and VSS 0.175% against
0.165%, because the strips have less metal than the solid joins. The
worst electromigration figure of the chip moved from the strap and ring
to the joins' single-cut vias, whose current now flows through three
narrower strips.

.. image:: tofh_chip_routed.png
   :width: 500
   :alt: routed tofh_chip

The chip of run C6: the pad ring of 96 sites with its corner cells, the
power ring in the band around the core block (drawn as its abstract),
the TopMetal2 straps between the west and east pads, and the joins of the
eight core supply pads, which show as the short stubs in the middle of
each side.

Not checked or left open
------------------------

* The kit's extra DRC rules were not run on the core, because a release
  of over 10,000 cells leaves them out. The chip's DRC counts no marker
  inside the kit's cells, and its 944 ``Pad.fR`` markers are explained
  in ``runs/c3_pad_markers.rst``.
* Survivors 6, 12, 15 and 24 of the core's draw and 97 and 111 of its
  control draw stay, each with the reason given in
  ``runs/t4_signoff.rst``. The chip's draw leaves 7, 8 and 9, argued
  there too.
* The drop is static, without the pads' own current, and IOVDD and IOVSS
  were not analysed. Electromigration covers VDD and VSS only.
* The figures rest on the kit's SRAM Liberty and on a workload run
  without cell delays.
