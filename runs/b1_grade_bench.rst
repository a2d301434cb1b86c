B1: the grade's bench at the product's link clock
=================================================

Release 2.0's first call (runs T20, C16) could not measure the grade's
power, static drop or electromigration. The locked bench sets
``clk_link`` to 0.995 of the core period, 9.04 ns at the grade's
9.09 ns, while the design's link clock is 10 ns. The bench check wants
some run within 1% of every clock's period, and the power check refuses
a workload whose link clock is faster than the constraints' own. The
drop analysis needs that power, and both electromigration checks need
the drop analysis' currents.

The change
----------

The grade's bench is release 1.1's with ``eco/grade110_bench.patch`` on
top. Make applies ECO 1's patch and then this one to a copy of the
sources in ``build/grade110/src``, and both grade configurations read
their bench from there. ``tb/``, ``eco/eco1.patch`` and the benches and
configurations of releases 1.0 and 1.1 are unchanged.

The patch adds ``+link_period_ns``. A run given it keeps ``clk_link`` at
that period throughout, in place of every ratio that a test sets. Without
it the bench behaves as before. We ran all twelve runs of the grade with
the patched and with the locked bench at 9.09 ns and compared the logs:
each run prints the same lines, apart from the source line of
``$finish``.

The burst window is the only check that assumes a link at least as fast
as the core. It now has two branches.

* With ``clk_link`` at least as fast as ``clk_core`` it is unchanged: the
  FIFO is never empty and the core pops one word in every cycle.
* With a slower link the FIFO runs dry between words, so the window
  checks that the pops between the two snapshots are within 8 words of
  what the link sent (``cycles x core period / link period``). Then, with
  the link quiet, a new snapshot must show every word that the link sent
  as popped (``SNAP_POPS`` against the model's count), and ``DROP_LINK``
  must not have moved. Every caller checks all event counters after its
  windows, and the readout frames compare every histogram counter.

The slow branch reads only two registers after the window. A first
version called the full counter check there as well, and at 10 ns the
bank run's diagonal window then ended after its readout frame.

Which run measures what
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - ``clk_link``
     - what it gives
   * - ``+test=workload``
     - 0.995 of the core period, 9.04 ns
     - ``bench_burst_throughput_pct`` (100) and ``bench_latency_max_cycles``
       (14). The throughput figure needs a window of 4,096 cycles in which
       the FIFO never runs dry, and a 10 ns link can fill only 90.9% of
       the 9.09 ns core's cycles, so this run keeps the link a little
       faster than the core.
   * - ``+test=readout +link_period_ns=10``
     - 10 ns
     - the bench item's run at the design's link period. The readout run
       needs no link faster than the core.
   * - ``test=workload +link_period_ns=10`` (``power.workload`` in both
       grade configurations)
     - 10 ns
     - power, and through it the drop and electromigration, at the
       product's clocks: ``clk_core`` at 9.09 ns and ``clk_link`` at
       10 ns.

Run on the RTL with those plusargs, the workload's slow branch saw 3,882
pops in a window of 4,270 cycles, 90.91%, against about 3,881 words sent
by the link.

All twelve runs at 10 ns
------------------------

We also ran each of the twelve tests with ``+link_period_ns=10`` and
``+period_ns=9.09`` (seed 1), outside the sign-off command, in a bench
built with the bench check's own Verilator command. Nine pass. Three fail, and none of them is in
the configurations with the plusarg.

.. list-table::
   :header-rows: 1

   * - test
     - at 10 ns
     - why
   * - ``fifo``
     - fails, ``the FIFO never refused a word``
     - the test fills the FIFO with a link 1% faster than the core
   * - ``saturation``
     - fails, ``irq rose in cycle 191, expected 175``
     - the set and clear sweep steps one core cycle per shot, with the
       link at exactly the core period
   * - ``link_reset``
     - fails on 6 of its link resets, ``the 75 words handled around the reset
       are not the first ones in link order``
     - see below
   * - the other nine
     - pass
     -

The ``link_reset`` misses are a finding. The specification then said
that the receiver took words again 12 to 15 ``clk_link`` cycles after
``link_rst_n`` rose, and the bench expects the words on link edges 1 to
11 after the release to be ignored. That window comes from the core's
side of the handshake, which counts in ``clk_core`` cycles. With the
link 10% slower than the core, a trace of the receiver showed it ready
11.65 to 12.99 link cycles after the release, and the FIFO's write
pointer moved once more than the bench expected: the receiver took the
last hit that the bench had sent for the ignored window. That hit came after the reset and before any trigger, and it was
dropped and counted in ``DROP_NO_TRIGGER``, which is what the
specification asks of such a hit. The bench, which had expected it to be
ignored, found one word too many. A word received after the reset is
still never binned against an old trigger, so we list this as a gap in
the specification's ready time for the grade, not as a fault of the
function. The same test passes with the link 0.5% slower than the core
at 10 ns (10.05 ns) and at equal periods, and fails again with an 11 ns
link against a 10 ns core.

Later the interface specification was changed to give the window in
``clk_link`` edges counted from the release, which is what the bench
checks, instead of cycles of time: words on edges 1 to 11 are ignored (1
to 10 in the grade) and every word from edge 15 on is taken. The RTL gives
this bound directly. The core's side counts 11 ``clk_core`` edges (two
synchronizer stages of ``link_rst_n``, eight flush cycles and the
read-ready register), and the ready flag then passes two ``clk_link``
stages, so the first word taken lies more than 10 core cycles plus one
link cycle after the release. That is after edge 11 at equal 10 ns
clocks, and after edge 10 against the grade's 9.09 ns core. The grade's
receiver meets the changed specification. The bench's ``link_reset``
test still expects edges 1 to 11 to be ignored at any clocks, so at the
grade's clocks it fails for that reason alone, and no test checks the
grade's window.

The bad input
-------------

``make grade110-bench-bad`` runs the workload with the product's clocks
in the simulator, first on the grade's sources, where it passes, and then
on a copy whose FIFO loses a word
(``tests/cases/fifo_lost_word.patch``: the write pointer stays put for a
word written at pointer 300 whose bit 0 is 1). The slow branch fails
first::

    BENCH FAIL 140508.4 ns: burst window one bin: 6023 words popped since rst_n,
      but the link sent 6035 that the core had to take
    grade110-bench-bad: the slow-link burst window found the lost word

Without the plusarg the same copy fails too, but only in the counter
checks after the window (``HITS_ACCEPTED is 6629, expected 6638``, in
Verilator as the bench check builds it), because the fast branch counts
pops per cycle and a lost word leaves that count whole.

Coverage and mutants
--------------------

With the patched bench, on the grade's core, the sign-off command gave
100% of lines and 99.6% of branches, and caught 26 of 30 mutants and 18
of 20 in control logic (``signoff run signoff/tofh_core_110.toml --only
coverage,mutants``), the figures of release 1.1. The six survivors are
the ones argued in ``runs/t4_signoff.rst``. The call's figures for both
levels are in ``runs/release_2_0.rst``.

On the grade's layout from the first call's code, ``--only power,ir``
gave 26.66 mW and a drop of 0.064% for the core, and ``--only
lock,design,bench`` passed the link clock on both levels, so the pending
rows of the bench, power, drop and electromigration items were removed
before the second call.

What was not run: the twelve tests at 10 ns with seeds other than 1, and
the three failing tests above with a link slower than the core in any
other form than the plusarg.
