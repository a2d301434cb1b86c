T5: the core's ECO stage
========================

Run T5 is the frozen RTL (commit ``0cfd17d``) on the frozen outline, with
the core's repair on extracted wires moved out of the route stage into an
ECO stage of its own. The RTL, the constraints and the settings are
unchanged. The core was built in a build folder of its own by::

    make final views CORE_BUILD=build/h_eco/tofh_core

with every process of the build held to four cores (``taskset``), which
the router then takes as its thread count.

What moved
----------

The route stage now ends after the detailed route with its own reports,
among them the timing on extracted wires before any repair. The new ECO
stage (``flow/tofh_core/eco.tcl``) reads ``route/route.odb``, makes the
named changes of its change list, runs the repair on extracted wires
with the timing, antenna and hold-buffer reports that used to close the
route stage, and writes ``eco/eco.odb``. The finishing stage reads that
database. The stage has its own content stamp (route database, script,
change list, constraints, setup and the router's hooks), a make target
``eco``, and ``eco-bad``, which shows the stage refusing a change list
that names a missing instance::

    FLOW STOP: ECO: no instance u_readout.no_such_buffer
    eco-bad: the change list with a missing instance was refused

The committed change list is empty. A second ``make final views`` after
a change to the list's comments reran the ECO stage only, and its
database came out with the same SHA-256 as before, so the finishing
stage was not rerun. A third call ran nothing.

Results
-------

The route stage's extracted timing gives the figure before the repair,
and the ECO stage's the figure after it (ns, worst of both modes):

.. list-table::
   :header-rows: 1

   * - figure
     - route stage, extracted
     - ECO stage, extracted
   * - setup slack, slow
     - +0.894
     - +0.894
   * - setup slack, fast
     - +0.110
     - +0.110
   * - hold slack, slow
     - +0.035
     - +0.161
   * - hold slack, fast
     - +0.050
     - +0.101

The sign-off checks ``slack`` and ``electrical`` were run on the T5
layout, with a scratch copy of the core's sign-off configuration whose
``[files]`` point at the T5 build (``build/h_eco/tofh_core.toml``, still
including the locked limits), by
``signoff run build/h_eco/tofh_core.toml --only slack,electrical --out
build/h_eco/so_timing``::

    PASS  electrical   19 of 19 items passed, 66 s
    PASS  slack        39 of 39 items passed, 66 s
    figures: period_ns=10 setup_slack_ns=0.15066 hold_slack_ns=0.099985

.. list-table::
   :header-rows: 1

   * - figure (core)
     - T4
     - T5
   * - setup slack, worst (func, fast)
     - +0.151 ns
     - +0.151 ns
   * - hold slack, worst (func, fast)
     - +0.100 ns
     - +0.100 ns
   * - router violations, finishing stage
     - 0
     - 0
   * - antenna violations after the repair (flow's check)
     - 0
     - 0
   * - hold buffers (``make utilization``)
     - 541, 0.950%
     - 541, 0.950%
   * - utilization (``make utilization``)
     - 52.04%
     - 52.04%

All 58 items of the two checks read the same text in both runs. The
placement is the same as in T4 (every cell of the same master at the
same place), but the repair in its new session inserted the hold
buffers in another order (38 and then 5, against 42 and 1), so 24 of
them carry each other's names, and about 140 of some 553,000 route
segments in the DEF differ. The ECO stage extracts again before its reports, since
the repair leaves its working parasitics in the session. That moves the
reported shift setup at slow from +3.440 to +3.443 ns and changes
nothing in the layout. ``make check-floorplan`` passes on the placement,
which this change does not touch.

Sample change
-------------

The change list was run once with one change, a buffer with 7.2 ns of
setup slack and 0.52 ns of hold slack widened to a larger drive, given as
``CORE_ECO_CHANGES=build/h_eco/eco_sample.tcl``::

    {swap rebuffer1545 sg13g2_buf_4}

The stage's log (kept in ``build/h_eco/eco_sample/``) shows the swap,
the legalization with all other cells locked, the incremental route of
the two nets and the router's check::

    ECO: named changes in build/h_eco/eco_sample.tcl: 1
    ECO: swapped rebuffer1545 from sg13g2_buf_1 to sg13g2_buf_4
    placement legal
    ECO: rebuffer1545 at 919.68 1950.48 um MX
    ECO: 2 nets to route again: g_bank\[0\].u_bank.u_update.result_valid, net1545
    ECO: router's check after the changes: 0 markers
    ECO, extracted: fast       setup WNS   0.110 TNS     0.000   hold WNS   0.101 TNS     0.000 ns
    antenna violations after the ECO: 0
    hold buffers: 541 cells, 6358 um2, 0.95% of 669172 um2 of cells (limit 8%)

The wider cell fitted at its old place, so nothing moved. Its two nets
have wires in the written database, and the router's wiring check finds
no fault. The repair then ran as on the empty list. The empty list was
run again afterwards, and its database has the same SHA-256 as before the
sample.

A trial outside make on a copy of the route database exercised the other
two kinds: a buffer on two named loads of ``net1582``, a buffer on the
whole of ``net1579``, and the removal of ``rebuffer1580``. Both buffers
were legalized (4.1 um at most), four nets were routed again, and the
router's check found 0 markers.

Not checked
-----------

The sample change went no further than the ECO stage: no finishing
stage, views or sign-off check ran on it, and neither did the trial of
the other two kinds. Of the sign-off, only ``slack`` and ``electrical``
ran on T5. DRC, LVS, antenna, IR, power and the bench were not run, and
neither were the chip, flat timing, the clock reports, the scan shift
and the reset check, so they still stand on T4's layout.
