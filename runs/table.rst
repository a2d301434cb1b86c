Run table
=========

Every run of ``tofh_core`` that decided something. Slack is at the slow
corner for setup and the fast corner for hold, in ns; area is standard-cell
area in um2 without fill. A dash means that the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC markers
     - cells
     - area
     - record
   * - S1
     - first RTL, ``COALESCE_ENTRIES`` = 8
     - synthesis
     - -1.91 (no wires, no repair)
     - -70.6
     - -
     - -
     - -
     - 18,360
     - 381,873
     - ``s1_sizing.rst``
   * - S2
     - ``COALESCE_ENTRIES`` = 16, readout clock inverted
     - synthesis
     - +1.72 (no wires)
     - 0
     - -
     - -
     - -
     - 21,847
     - 470,613
     - ``s1_sizing.rst``, ``r1_readout_window.rst``
   * - S3
     - S2 with the front-end, SPI guard and test-mode readout fixes
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 21,961
     - 474,470
     - ``p1_placement.rst``
   * - P1
     - S3 (current RTL, 21,961 cells)
     - detailed placement, ideal clocks
     - +0.41
     - 0
     - -
     - -
     - -
     - 21,961 before scan and repair
     - 619,331 placed
     - ``p1_placement.rst``
   * - T1
     - S3
     - routed, fill, GDS, views; sign-off slack and electrical
     - +0.31 (sign-off, every mode and corner)
     - 0
     - +0.11 (sign-off)
     - 0
     - 0
     - 207,159 components with fill
     - 670,258 without fill
     - ``t1_first_route.rst``
   * - T2
     - DR-21 RTL (frozen, ``0cfd17d``), outline still from the netlist
     - routed, fill, GDS, views; own checks
     - +0.115 (flow, fast)
     - 0
     - +0.100 (flow, fast)
     - 0
     - 0
     - 31,678 logic cells
     - 665,442 (51.81%)
     - ``r2_readout_pad_edge.rst``
   * - T3
     - T2 with the frozen outline (core 2,374 um)
     - routed, fill, GDS, views; whole sign-off OPEN (general mutant draw)
     - +0.151 (sign-off, every mode and corner)
     - 0
     - +0.101 (sign-off)
     - 0
     - 0
     - 31,731 logic cells
     - 668,762 (52.04%)
     - ``t3_signoff.rst``
   * - C1 (chip)
     - pads and an earlier core
     - pad ring, grid, routing, seal ring and fill
     - -
     - -
     - -
     - -
     - 0
     - 78 pads
     - -
     - ``c1_chip_trial.rst``
   * - C2 (chip)
     - pads and the T3 core
     - pad ring, grid, routing, seal ring and fill; whole sign-off FAIL
       (antenna, gate simulation, mutants, crossings; DRC passed)
     - +0.074 (sign-off through the core's views), +0.218 (flat)
     - 0
     - +0.226 (sign-off), +0.100 (flat)
     - 0
     - 0 router markers, 7 antenna nets
     - 78 pads
     - -
     - ``t3_signoff.rst``
   * - T4
     - T3 with a diode at each core input; bench power-up and
       ``test=test_mode``
     - routed, fill, GDS, views; whole sign-off PASS
     - +0.151 (sign-off, every mode and corner)
     - 0
     - +0.100 (sign-off)
     - 0
     - 0
     - 31,743 logic cells
     - 668,931 (52.04%)
     - ``t4_signoff.rst``
   * - C3 (chip)
     - pads and the T4 core
     - pad ring, grid, routing, seal ring and fill; whole sign-off PASS
     - +0.073 (sign-off through the core's views), +0.217 (flat)
     - 0
     - +0.223 (sign-off), +0.101 (flat)
     - 0
     - 0 router markers, 0 antenna nets
     - 78 pads
     - -
     - ``t4_signoff.rst``
   * - C4 (chip)
     - pads and the T4 core; VDD ring outside, a join from every core
       supply pad
     - pad ring, grid, routing, seal ring and fill; sign-off ir check
       alone (VDD 0.194%, VSS 0.165%); LVS 23 of 24 items; DRC not
       finished
     - -
     - -
     - -
     - 0
     - 0 router markers, 0 antenna nets
     - 78 pads
     - -
     - ``c4_power_ring.rst``
   * - T5
     - T4 with the repair on extracted wires moved into the ECO stage
     - routed, ECO, fill, GDS, views; sign-off slack and electrical alone
     - +0.151 (sign-off, every mode and corner)
     - 0
     - +0.100 (sign-off)
     - 0
     - 0 router markers, 0 antenna nets
     - 31,743 logic cells
     - 668,931 (52.04%)
     - ``t5_eco_stage.rst``
   * - T6 (release, first call)
     - T5 at commit ``59f07dc``; ``make signoff SIGNOFF_FLAGS=--release``
       from an empty build folder
     - routed, ECO, fill, GDS, views; whole sign-off PASS
     - +0.151 (sign-off)
     - 0
     - +0.100 (sign-off)
     - 0
     - 0
     - 31,743 logic cells
     - 668,931 (52.04%)
     - ``release_1_0.rst``
   * - C5 (chip, release, first call)
     - pads and the T6 core, C4's joins
     - pad ring, grid, routing, seal ring and fill; whole sign-off FAIL
       (DRC, Slt.c on the eight pad joins)
     - +0.073 (sign-off through the core's views)
     - 0
     - +0.223 (sign-off)
     - 0
     - 8 DRC markers (Slt.c.TM1 2, Slt.c.TM2 6)
     - 78 pads
     - -
     - ``release_1_0.rst``
   * - T7 (release 1.0)
     - T6 at commit ``8897598``; ``make signoff SIGNOFF_FLAGS=--release``
       from an empty build folder
     - routed, ECO, fill, GDS, views; whole sign-off PASS
     - +0.151 (sign-off)
     - 0
     - +0.100 (sign-off)
     - 0
     - 0
     - 31,743 logic cells
     - 668,931 (52.04%)
     - ``release_1_0.rst``
   * - C6 (chip, release 1.0)
     - pads and the T7 core, pad joins in strips
     - pad ring, grid, routing, seal ring and fill; whole sign-off PASS
     - +0.073 (sign-off through the core's views), +0.217 (flat)
     - 0
     - +0.223 (sign-off), +0.101 (flat)
     - 0
     - 0 router markers, 0 antenna nets, 0 DRC
     - 78 pads
     - -
     - ``release_1_0.rst``
   * - T8 (ECO 1)
     - patched RTL as reference; release 1.0's finished core (T7) as
       start, with the change list ``eco/eco1_changes.tcl``
     - ECO stage, fill, GDS, views; whole sign-off PASS of
       ``tofh_core_eco1``
     - +0.151 (sign-off)
     - 0
     - +0.100 (sign-off)
     - 0
     - 0
     - 31,972 logic cells (229 added)
     - 672,328 (52.10%)
     - ``t8_eco1.rst``
   * - C7 (chip, ECO 1)
     - release 1.0's chip database (C6) around the T8 core
     - seal ring and fill drawn again; sign-off without DRC and LVS
     - +0.073 (sign-off through the core's views), +0.217 (flat)
     - 0
     - +0.223 (sign-off), +0.101 (flat)
     - 0
     - 0 router markers, 0 antenna nets
     - 78 pads
     - -
     - ``t8_eco1.rst``
   * - T9, C8, T10, C9 (release 1.1 call)
     - commit ``fe32861``; ``make signoff SIGNOFF_FLAGS=--release`` from
       an empty build folder
     - release 1.0 and ECO 1 to GDS; PASS on three configurations, FAIL
       on ``tofh_chip_eco1`` for the frozen item only
     - core +0.151, chip +0.073 (sign-off)
     - 0
     - core +0.100, chip +0.223 (sign-off)
     - 0
     - 0
     - 31,972 logic cells
     - 672,328 (52.10%)
     - ``release_1_1.rst``
   * - T11, C10, T12, C11 (release 1.1, second call)
     - commit ``1a80772``; ``make signoff SIGNOFF_FLAGS=--release`` from
       an empty build folder
     - release 1.0 and ECO 1 to GDS; PASS on all four configurations
     - core +0.151, chip +0.073 (sign-off)
     - 0
     - core +0.100, chip +0.223 (sign-off)
     - 0
     - 0
     - 31,972 logic cells
     - 672,328 (52.10%)
     - ``release_1_1.rst``
   * - T13, C12 (110 MHz grade)
     - release 1.1's finished core and chip, timed at 9.09 ns with only
       the period changed
     - timing only (router's timer, sign-off timing, flat timing)
     - inside the core +0.14; ``irq`` -0.40 core, -0.62 chip; readout
       -0.24 setup at fast, -0.32 hold at slow (flat)
     - -
     - +0.11 (scan links aside)
     - 0
     - 0
     - 31,972 logic cells
     - 672,328
     - ``t13_grade110.rst``
   * - T14 (110 MHz grade)
     - T13 with the equal readout output stage and the ``irq`` clock and
       buffer
     - ECO, finish, parasitics; flat timing
     - ``irq`` -0.016, readout -0.003 setup at fast, -0.354 hold at slow
       (flat)
     - -
     - +0.101 (router's timer)
     - 0
     - 0
     - -
     - -
     - ``t13_grade110.rst``
   * - T15, C13 (110 MHz grade)
     - T14 with the delay line trimmed and the ``irq`` pin buffer removed
     - ECO, finish, views; sign-off timing, crossings, frozen and bench
       of the core, timing of the chip, flat timing, clock report
     - readout: core -0.383 at fast, chip -0.275, flat -0.122 setup,
       -0.056 hold; ``irq`` +0.084; +0.061 elsewhere at slow
     - -6.24 (core, readout outputs)
     - +0.082 (core), +0.036 (chip)
     - 0
     - 0
     - release 1.1's, 2 added, 1 removed
     - 672,498 (ECO stage)
     - ``t13_grade110.rst``
   * - T16 (110 MHz grade)
     - T15 with a delay cell moved 550 um west for wire delay
     - ECO stage stopped: placement not legal (readout region)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``t13_grade110.rst``
   * - T17 (110 MHz grade)
     - T15 with a repair setup margin of 0.2 ns, taken out again
     - ECO, finish; flat timing
     - repair stopped short; bank 3's add -0.067 at slow on the router's
       extraction
     - -
     - -
     - 0
     - 0
     - -
     - -
     - ``t13_grade110.rst``
   * - T18, C14 (110 MHz grade)
     - T15's change list built by make, chip on the grade's abstract
     - ECO, finish, views, chip routed; flat timing; whole sign-off cut
       off by a machine stop
     - flat: readout -0.100 setup at fast, -0.047 hold at slow; bank 3's
       add -0.067 at slow
     - -
     - -
     - 0
     - 0
     - -
     - -
     - ``t13_grade110.rst``
   * - T19, C15 (110 MHz grade)
     - T18 with two drivers of bank 3's add sized up
     - ECO, finish, views, chip routed; sign-off figures of both levels
       (``--only``, recorded), flat timing, clock reports
     - readout: core -0.386 at fast, chip -0.246, flat -0.100 setup,
       -0.047 hold; add +0.391; ``irq`` +0.084
     - -6.28 (core, readout outputs)
     - +0.100 (core), +0.046 (chip)
     - 0
     - 0
     - as T15, two more resized
     - 672,598
     - ``t13_grade110.rst``
   * - T20, C16 (110 MHz grade, release 2.0 call)
     - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RELEASES=2.0`` on a
       fresh clone of ``41f15a8``
     - both levels to GDS, whole sign-off runs: SIGNOFF FAIL (readout
       window, the locked bench's link clock with the power and drop
       that follow); own checks
     - core -0.386 at fast (readout), +0.316 at slow; chip -0.246; flat
       -0.100 setup, -0.047 hold
     - -6.28 (core, readout outputs)
     - +0.100 (core), +0.046 (chip)
     - 0
     - 0 (DRC clean at both levels)
     - 31,973 logic cells
     - 672,598
     - ``release_2_0.rst``
   * - T21, C17, T22, C18 (releases 1.0 and 1.1, third call)
     - commit ``a5ba012`` (the grade's code); ``make signoff
       SIGNOFF_FLAGS=--release SIGNOFF_RELEASES="1.0 1.1"`` from an empty
       build folder
     - release 1.0 and ECO 1 to GDS; PASS on all four configurations
     - core +0.151, chip +0.073 (sign-off)
     - 0
     - core +0.100, chip +0.223 (sign-off)
     - 0
     - 0
     - 31,972 logic cells
     - 672,328 (52.10%)
     - ``release_1_1.rst``
   * - B1 (110 MHz grade's bench)
     - the grade's layout of run T20; bench with ``eco/grade110_bench.patch``
     - bench runs at ``clk_link`` 10 ns, ``--only`` bench, power, drop,
       coverage and mutants; bad input of the slow-link window
     - as T20
     - as T20
     - as T20
     - 0
     - 0
     - 31,973 logic cells
     - 672,598
     - ``b1_grade_bench.rst``
   * - T23, C19 (110 MHz grade, release 2.0 second call)
     - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RELEASES=2.0`` on a
       fresh clone of ``99ca98b``
     - both levels to GDS, whole sign-off runs: SIGNOFF FAIL on the
       readout window and on the record of the new power figure; power
       26.66 / 46.32 mW, drop 0.064% / 0.215%, electromigration 12.2% /
       14.6%; own checks
     - core -0.386 at fast (readout), chip -0.246; flat -0.100 setup,
       -0.047 hold
     - -6.28 (core, readout outputs)
     - +0.100 (core), +0.046 (chip)
     - 0
     - 0 (DRC clean at both levels)
     - 31,973 logic cells
     - 672,598
     - ``release_2_0.rst``
   * - T24, C20, T25, C21 (releases 1.0 and 1.1, fourth call)
     - commit ``58c2537`` (the grade's bench patch and make rules);
       ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RELEASES="1.0 1.1"``
       from an empty build folder
     - release 1.0 and ECO 1 to GDS; PASS on all four configurations
     - core +0.151, chip +0.073 (sign-off)
     - 0
     - core +0.100, chip +0.223 (sign-off)
     - 0
     - 0
     - 31,972 logic cells
     - 672,328 (52.10%)
     - ``release_1_1.rst``
   * - T26, C22, T27, C23 (releases 1.0 and 1.1, fifth call)
     - commit ``bacca81`` (a rewritten comment in the core's functional
       constraints); ``make signoff SIGNOFF_FLAGS=--release
       SIGNOFF_RELEASES="1.0 1.1"`` from an empty build folder
     - release 1.0 and ECO 1 to GDS; PASS on all four configurations
     - core +0.151, chip +0.073 (sign-off)
     - 0
     - core +0.100, chip +0.223 (sign-off)
     - 0
     - 0
     - 31,972 logic cells
     - 672,328 (52.10%)
     - ``release_1_1.rst``
   * - R3 (readout clock stand-in)
     - T26's core, final netlist and view SPEF
     - timing of the readout outputs with the functional constraints read
       without and with ``::clock_tree_built``
     - readout outputs at slow: -1.393 without, +0.931 with
     - -
     - readout outputs at slow: +3.662 without, +0.833 with
     - -
     - -
     - as T26
     - as T26
     - ``r3_readout_clock_standin.rst``
   * - T28, C24 (110 MHz grade, release 2.0 third call)
     - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RELEASES=2.0`` on a
       fresh clone of ``f828827`` (the comment change in the core's
       functional constraints)
     - both levels to GDS, whole sign-off runs: SIGNOFF FAIL on the
       readout window alone, record passing; power 26.66 / 46.32 mW, drop
       0.064% / 0.215%, electromigration 12.2% / 14.6%; own checks
     - core -0.386 at fast (readout), chip -0.246; flat -0.100 setup,
       -0.047 hold
     - -6.28 (core, readout outputs)
     - +0.100 (core), +0.046 (chip)
     - 0
     - 0 (DRC clean at both levels)
     - 31,973 logic cells
     - 672,598
     - ``release_2_0.rst``
