Release 1.1: the call on a fresh clone
======================================

Release 1.1 is ECO 1 (the saturation flag, run T8 and C7) on release
1.0. Its call was one ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit ``fe32861`` beside the lock's folder, with an
empty build folder, which builds release 1.0 and then ECO 1 and runs the
sign-off command on all four configurations with the own checks after
each release. The runs of this call are T9 (``tofh_core``), C8
(``tofh_chip``), T10 (``tofh_core_eco1``) and C9 (``tofh_chip_eco1``).

The call took 160 minutes (17:34 to 20:14 UTC), the two chip GDS files
drawn side by side, and ended with exit status 2 from make because one
verdict was FAIL::

    SIGNOFF PASS tofh_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tofh_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tofh_core_eco1: 31 passed; not applicable: rebuilt, levels, faults
    ERROR frozen       0 of 1 items passed, 1 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF FAIL tofh_chip_eco1 (not signed off): 31 passed; failed: frozen;
                 not applicable: rebuilt, faults

Every other check of the four configurations passed, DRC and LVS of the
chip around the new core among them (``PASS  drc  3 of 3 items passed,
2973 s``, ``PASS  lvs  24 of 24``). The one failure is the pending
``tool:`` row of ``signoff/pending``: the command refuses a frozen start
that equals the final layout, and ECO 1 leaves the chip's own layout as
it was. Under ``--release`` nothing may stay open, so the row turns the
verdict into FAIL. Its stand-in passed in the same call::

    eco1-chip-frozen: the chip's DEF equals release 1.0's

Every own check of both releases passed: scan shift through every chain
(811 to 815 registers in release 1.1), both clock reports, flat timing,
the four-state reset simulation, electromigration of core and chip,
utilization, and the equivalence of the finished netlist with the
patched RTL (proved equal).

The figures of T10 and C9 equal those of T8 and C7 in the record of the
ECO: setup +0.151 ns and hold +0.100 ns in the core, +0.073 ns and
+0.223 ns at the chip, 229 cells added, none removed or moved, 742 nets
routed again, core power 24.84 mW, chip power 42.93 mW, chip drop
0.200%. The release 1.0 part (T9, C8) passed as in the release 1.0
call.

``make handoff CLOCK_REPORT_RUN="C9 (release 1.1)"`` then took three
seconds on the same build folder and gathered 23 files of release 1.1
with a manifest whose first line is ``# release 1.1``.

So release 1.1 is not signed off by the command's verdict: three
configurations give SIGNOFF PASS, and ``tofh_chip_eco1`` fails only on
the frozen item that the command cannot judge for an unchanged layout.

The second call
---------------

The frozen table of ``tofh_chip_eco1`` then took release 1.0's chip
netlist as its start (ports, netlist and clock tree), with the 16 supply
bond pads excepted because the netlist ties them to constants, and the
layout kinds stayed with the DEF comparison (``runs/t8_eco1.rst``). The
pending row was removed. The second call was again one ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone, of commit ``1a80772``, with
an empty build folder. Its runs are T11 (``tofh_core``), C10
(``tofh_chip``), T12 (``tofh_core_eco1``) and C11 (``tofh_chip_eco1``).
It took 154 minutes (21:11 to 23:45 UTC) and make ended with exit
status 0::

    SIGNOFF PASS tofh_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tofh_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tofh_core_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tofh_chip_eco1: 32 passed; not applicable: rebuilt, faults

The chip's frozen check passed 4 of 4 items, and DRC and LVS of the chip
around the new core passed again (``PASS  drc  3 of 3 items passed,
2998 s``, ``PASS  lvs  24 of 24``). Every own check of both releases
passed, the equivalence of the finished netlist with the patched RTL and
``eco1-chip-frozen`` among them. The figures equal those of the first
call: core setup +0.151 ns and hold +0.100 ns, chip +0.073 ns and
+0.223 ns, 229 cells added and 742 nets routed again by the ECO, core
power 24.84 mW, chip power 42.93 mW, chip drop 0.200%.

The hand-off came from the same build folder, after the clone moved to
commit ``5a93b8e``, which changes only the Makefile's hand-off target (a
note for the manifest), so nothing was built again::

    make handoff HANDOFF_RELEASE=1.1 CLOCK_REPORT_RUN='C11 (release 1.1 call on commit 1a80772)' \
        HANDOFF_NOTE='release 1.1 call on commit 1a80772 (runs T11, C10, T12, C11): ...'
    handoff: 23 files in build/handoff, commit 5a93b8e589c43f34bb5dec638b1e4e0b610a53bb

The manifest's head names release 1.1, the commit, the call and its
runs, and ``doc/clock_report.rst`` now names run C11; its figures are
those of C9. Release 1.1 is signed off by this call.

The third call, on the grade's code
-----------------------------------

The grade changed the release constraint files (the period became a
variable), the ECO stage, the view stage, the synthesis rule and the
Makefile. Make rebuilt releases 1.0 and 1.1 byte for byte from that code
(``runs/t13_grade110.rst``), and one more call judged them there: ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_RELEASES="1.0 1.1"`` on a fresh
clone of commit ``a5ba012`` with an empty build folder, runs T21
(``tofh_core``), C17 (``tofh_chip``), T22 (``tofh_core_eco1``) and C18
(``tofh_chip_eco1``). It took 151 minutes (02:51 to 05:22 UTC) and make ended with exit
status 0::

    SIGNOFF PASS tofh_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tofh_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tofh_core_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tofh_chip_eco1: 32 passed; not applicable: rebuilt, faults

The figures equal those of the two calls before: core setup +0.151 ns
and hold +0.100 ns, chip +0.073 ns and +0.223 ns, core power 24.77 mW
(release 1.0) and 24.84 mW (release 1.1), chip power 42.86 mW, core drop
0.059%, chip drop 0.199%. Every own
check of both releases passed, ``eco1-chip-frozen`` among them. So
releases 1.0 and 1.1 stay signed off on the code that also builds the
grade, whose own call is recorded in ``runs/release_2_0.rst``.

The fourth call, on the grade's bench
-------------------------------------

The second call of the grade changed the Makefile (the grade's source
copy with its bench patch, and a bad-input target that CI runs) and the
make include of the tools (the simulator command for that target). Both
are read when releases 1.0 and 1.1 are built, so they were called again:
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RELEASES="1.0 1.1"`` on a
fresh clone of commit ``58c2537`` with an empty build folder, runs T24
(``tofh_core``), C20 (``tofh_chip``), T25 (``tofh_core_eco1``) and C21
(``tofh_chip_eco1``). It took 156 minutes (09:24 to 12:00 UTC) and make
ended with exit status 0::

    SIGNOFF PASS tofh_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tofh_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tofh_core_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tofh_chip_eco1: 32 passed; not applicable: rebuilt, faults

The figures equal those of the third call: core setup +0.151 ns and
hold +0.100 ns, chip +0.073 ns and +0.223 ns, core power 24.77 mW
(release 1.0) and 24.84 mW (release 1.1), chip power 42.86 and 42.93 mW,
core drop 0.059%, chip drop 0.199% and 0.200%. Every own check of both
releases passed, ``eco1-chip-frozen`` and the equivalence of ECO 1's
finished netlist among them.

The fifth call, on a comment in the constraints
-----------------------------------------------

The comment above the readout clock's stand-in latency in the core's
functional constraints was rewritten (what the 2.0 ns stands for, and
that the file must be read with ``::clock_tree_built`` set to 1 once the
tree exists). No command changed, but the file is an input of both
releases and of the hand-off, so they were called again: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_RELEASES="1.0 1.1"`` on a fresh clone of
commit ``bacca81`` with an empty build folder, runs T26 (``tofh_core``),
C22 (``tofh_chip``), T27 (``tofh_core_eco1``) and C23
(``tofh_chip_eco1``). It took 141 minutes (20:04 to 22:25 UTC) and make
ended with exit status 0::

    SIGNOFF PASS tofh_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tofh_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tofh_core_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tofh_chip_eco1: 32 passed; not applicable: rebuilt, faults

The figures equal those of the fourth call: core setup +0.151 ns and
hold +0.100 ns, chip +0.073 ns and +0.223 ns, core power 24.77 mW
(release 1.0) and 24.84 mW (release 1.1), chip power 42.86 and 42.93 mW,
core drop 0.059%, chip drop 0.199% and 0.200%. Every own check of both
releases passed, ``eco1-chip-frozen`` and the equivalence of ECO 1's
finished netlist among them. ``make handoff`` on the call's build
gathered 23 files of release 1.1 with the new constraints; its clock
report differs from ``doc/clock_report.rst`` only in the line that names
the run.
