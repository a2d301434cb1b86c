Design review
=============

The plan was reviewed twice before the RTL was written, by readers who
had only the requirements and the plan and who worked concrete cases
through it. Every case below held against the plan as it then stood, and
the specification (the interface specification and the plan) was changed
as the fix column says. The last column names the bench run or flow step
that exercises the case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - The SPI reset synchronizer releases on ``spi_sck``, which runs only
       in a frame, so the first frame after ``rst_n`` loses two bits. A
       frame cut short leaves the bit counter misaligned.
     - high
     - Shift register and bit counter are cleared asynchronously while
       ``spi_cs_n`` is high. Only the request toggle and holding register
       sit behind the SPI reset synchronizer.
     - bench run ``test=spi``: first frame after reset, cut frame
   * - DR-2
     - Five compares give 32 outcomes, but 33 are needed: with
       ``edge[0]`` = 100 and tof = 50 the hit lands in bin 0.
     - medium
     - A sixth compare against ``edge[0]`` beside the first search stage.
     - bench run ``test=binning``; model test
   * - DR-3
     - ``bin ^ sx ^ sy`` sends a 4x4 block to four banks and a diagonal
       to one bank, which then backs up during a readout.
     - high
     - Bank = ``bin[2:0] ^ sx[2:0] ^ {sy[1:0], sy[2]}``.
     - model spread check; bench runs ``test=banks`` (point source, mass peak, spot and diagonal during a readout) and ``test=region``
   * - DR-4
     - A drop toggle flipping every cycle loses drops when two flips fall
       between two ``clk_core`` samples.
     - medium
     - Drops counted in ``clk_link`` and passed Gray-coded.
     - bench run ``test=fifo`` with ``clk_link`` fast
   * - DR-5
     - MISO must carry the first data bit on the edge that captures the
       last address bit, before the ``clk_core`` handshake can return.
     - medium
     - Eight dummy cycles in a read; MISO loaded after the synchronized
       acknowledge.
     - bench run ``test=spi``: phase sweep, write then read
   * - DR-6
     - ``link_rst_n`` resets the write pointer while the read side is
       still running, which can see a partial pointer and pop stale
       words.
     - high
     - The write pointer is reset only by ``rst_n``. The read side sees a
       link reset through its own synchronizer, stops popping and
       discards the FIFO contents (see DR-17).
     - bench run ``test=link_reset``
   * - DR-7
     - The chip's shift mode times ``link_data`` against the shift clock
       through a core view written in ``func``, which has no such arc.
     - high
     - Core timing views written per mode and corner.
     - chip sign-off in ``shift`` (run C3, passes)
   * - DR-8
     - Bin edges rewritten while hits flow bin a hit by a mix of old and
       new edges.
     - medium
     - Guarded registers are taken only with acquisition disabled and
       the core idle; otherwise refused and flagged.
     - bench run ``test=region``: guarded writes while acquiring, then after a disable and idle
   * - DR-9
     - Hits before the first trigger after a reset are measured against a
       stale trigger time.
     - medium
     - Dropped and counted in ``DROP_NO_TRIGGER``.
     - bench run ``test=resets``; model test
   * - DR-10
     - With ``rdo_clk`` taken early in the tree, hold at the readout pins
       fails by about 0.12 ns at the fast corner.
     - high
     - The 17 output registers and the ``rdo_clk`` gate share one leaf
       beside the east pads; delay cells set the offset.
     - output hold at fast in core and chip timing (runs T4 and C3, pass)
   * - DR-11
     - Every output pad breaks its Liberty limits at 10 pF, and a 4 mA pad
       makes ``irq`` too slow.
     - medium
     - ``sg13g2_IOPadOut30mA`` on every output, pad pins listed as macro
       pins with the reason.
     - chip sign-off, electrical (run C3, passes)
   * - DR-12
     - The floorplan's column widths add up to more than the core, and
       52% utilization with little logic gives a core narrower than the
       macros.
     - medium
     - West column width derived from the outline; the FIFO moves above
       the bank array if the cell area is small.
     - floorplan check in CI; placement
   * - DR-13
     - The locked cell ceiling is twice the plan, and neither limits file
       holds the insertion, skew or hold-buffer targets.
     - medium
     - No change to the limits. The project's own clock report and
       hold-buffer figure measure them; each is pending until met.
     - cell count per synthesis in ``runs/``; clock report (run T4, passes)
   * - DR-14
     - A trigger refused at a full FIFO makes every following hit use the
       previous trigger, until the next stored trigger.
     - high
     - After a refused trigger the receiver refuses hits until it has
       stored a later trigger.
     - bench run ``test=fifo``; model test
   * - DR-15
     - The counter SRAMs power up with random contents and are never
       cleared, so the first frame returns junk.
     - high
     - After ``rst_n`` every bank writes zero to all 1,024 rows before any
       link word or readout is taken (``STATUS.ready``).
     - bench run ``test=resets``: counters loaded, reset, read zero
   * - DR-16
     - Hits that arrive while acquisition is disabled sit in the FIFO and
       are binned with the next settings.
     - medium
     - Pops go on while disabled; triggers are latched and hits
       discarded before binning. Idle means no accepted hit in flight.
     - bench run ``test=region``: hits sent while acquisition is disabled, then an enable
   * - DR-17
     - ``link_rst_n`` asynchronously clears read-side flops that feed
       running ``clk_core`` logic.
     - high
     - ``link_rst_n`` reaches each clock through a plain synchronizer and
       acts synchronously: the read side stops popping, drains and
       discards the FIFO.
     - bench run ``test=link_reset``; crossing check (run T4, passes)
   * - DR-18
     - The trigger time stays valid after a link reset, so a hit from the
       restarted detector is measured against an old trigger.
     - medium
     - The link reset's flush clears the trigger time's valid mark.
     - bench run ``test=link_reset``; model test
   * - DR-19
     - An SPI write that spans ``rst_n`` is carried out after the reset.
     - medium
     - After ``rst_n`` the core ignores SPI requests until it has seen
       ``spi_cs_n`` high; such a frame has no effect.
     - bench run ``test=spi``
   * - DR-20
     - Found by timing the first netlist: a delay cell is 2.3 times slower
       at slow than at fast, so no chain between the readout registers and
       their pads meets fast hold and slow setup together (six cells miss
       hold by 0.25 ns, seven miss setup by 0.23 ns).
     - high
     - ``rdo_clk`` is ``clk_core`` inverted, gated and delayed by five
       delay cells, so the data launch half a cycle before it rises; the
       registers drive their ports directly.
     - ``runs/r1_readout_window.rst``; output timing of ``rdo_*`` at both
       corners
   * - DR-21
     - Found by the chip's sign-off timing and flat timing: ``rdo_clk``
       follows the falling edge of ``clk_core``, which the input pad
       passes 0.60 ns later than a rising edge at slow. The core's budget
       left this out, and with five delay cells the chip missed output
       hold on ``rdo_*`` by 0.59 ns at slow.
     - high
     - The core's readout budget includes the pad's edge difference
       (-2.21 to 5.19 ns at the core pin), and the delay line has three
       long cells and one short one.
     - ``runs/r2_readout_pad_edge.rst``; chip sign-off slack, flat timing
   * - DR-22
     - Found in run C3: with VSS outside the VDD ring on TopMetal2, the
       north and south VDD pads had no way past the VSS rail and ring.
       Half of the core supply pads reached the ring only through the pad
       ring's rails and carried nothing that the chip's drop analysis
       sees.
     - medium
     - VDD outside and VSS inside, and a join of its own from every core
       supply pad to its ring, in strips of at most 20 um for the top
       metal slit rule. The chip's grid stage stops when a core
       supply pad has none, and the drop analysis has a source on each
       of the eight joins.
     - run C4; ``make chip-pdn-bad``; chip sign-off ir check;
       ``make electromigration-chip``

Release 1.1
-----------

The plan of the saturation flag (the plan's section on release 1.1) was
given to one reviewer with the requirements and the interface
specification and nothing else, before the patch was written. The rows
below are its findings, with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ECO-1
     - The ECO stage knew only ``swap``, ``buffer`` and ``remove``, and
       checked every change against the database before the first was
       made, so a list that adds gates, registers and nets, and connects
       to nets that earlier items make, could not be written or would
       stop the stage.
     - high
     - The stage takes ``add``, ``register``, ``net`` and ``connect``,
       and its check before the changes counts cells and nets from the
       item that makes them. A net may be named by a pin
       (``INSTANCE/PIN``).
     - ``make eco-add-bad``; run T8
   * - ECO-2
     - The nearest leaf with room may be a gated leaf. A clamp register
       on ``result_value``'s leaf, gated by ``add_valid``, would hold 1
       while its bank idles and keep the flag set against every clear;
       on a ``clear_data`` leaf it would never take a clamp.
     - high
     - No fault in the stage as built: it takes only a leaf of the same
       tree as the named neighbour's clock pin, traced up through
       buffers and inverters, and a clock gate ends a tree, so a gated
       leaf is never taken for a register whose neighbour is on the free
       ``clk_core`` tree. All ten neighbours are on that tree. The plan
       now says so.
     - equivalence of the finished netlist with the patched RTL
       (``make eco1-equivalence``); bench run ``test=saturation`` on the
       netlist in sign-off
   * - ECO-3
     - The plan named release 1.0's finished database as the start, but
       the ECO stage read the route stage's database, and finishing reads
       the ECO stage's, which would rerun release 1.0's repair or make a
       cycle.
     - high
     - The ECO runs in its own build folder. Its ECO stage reads release
       1.0's ``final/tofh_core.odb`` and chain file, and its own
       finishing and view stages follow. ``signoff/tofh_core_eco1.toml``
       and ``signoff/tofh_chip_eco1.toml`` carry the ``[frozen]``
       tables.
     - ``make signoff``; release 1.0's rebuilt ECO and final DEF equal
       run T7's byte for byte (run T8)
   * - ECO-4
     - The new-leaf fallback could give a parent with 8 children a
       ninth, or copy a clock gate without its enable, and a register on
       a new leaf has no chained neighbour on it.
     - medium
     - The stage copies only a buffer and stops when the parent has no
       room, or when the leaf has no chained register, instead of
       breaking a limit. None of the ten registers needed the fallback.
     - run T8 log; sign-off electrical check
   * - ECO-5
     - A clear decoded from the held request registers alone stays
       active until the next frame, so a later clamp would be cleared a
       cycle after it is set.
     - medium
     - No fault in the design as built: the decode includes the
       difference of the synchronized request toggle and the acknowledge
       toggle, which lasts exactly one ``clk_core`` cycle a request, as
       in release 1.0's register file. The plan now names the terms.
     - bench run ``test=saturation`` (clamp after a clear with no SPI
       traffic); sign-off crossings check
   * - ECO-6
     - New cells legalized into free sites of a routed layout can sit
       under Metal1 and Metal2 wires of nets that are not routed again.
     - medium
     - No change: the router's repair passes move such wires (629
       violations in the first pass of run T8, none after the second),
       and the stage stops on any marker of the router's check.
     - run T8; sign-off routing and DRC checks
   * - ECO-7
     - The path into the clamp register was called an AND tree of three
       levels, but it has a 5-bit carry chain, and every ``base_value``
       net gains a load.
     - low
     - The plan gives the path as it is. The record gives the slack of
       the new registers and of the add before and after.
     - run T8 timing
   * - ECO-8
     - The flag nets run 0.9 to 2.3 mm, not 1.9 to 2.2 mm.
     - low
     - Corrected in the plan. The clock trunk is not changed by the ECO.
     - run T8
   * - ECO-9
     - A read whose request is taken in the cycles around a set is not
       pinned down, and a clamped or loaded counter breaks the rule that
       the values read add up to the accepted hits.
     - low
     - The specification gives the cycle at which a read takes the
       flags, leaves a set in that window free, and limits the sum rule
       to counters never loaded or saturated.
     - bench run ``test=saturation``
   * - ECO-10
     - A proof against the resynthesized netlist alone does not prove
       the layout equal to the RTL.
     - low
     - The equivalence reference is the patched RTL itself, written by
       synthesis' reference writer, and the sign-off's rtl check compares
       the finished netlist with the patched sources too.
     - ``make eco1-equivalence``; sign-off rtl and equiv checks

110 MHz grade
-------------

The plan's section on the 110 MHz grade was given to one reviewer with
the requirements, the interface specification and the plan, after the
period-only timing of release 1.1 (runs T13 and C12) and before the
grade's changes. The rows below are its findings, with what was done
about each. Two questions it raised that no document answered are at
the end.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - GR-1
     - The ``irq`` path had 7.88 ns at the chip and took 8.50 ns. The
       planned buffering saves about 0.6 ns, which leaves -0.02 ns.
     - high
     - The register also takes its clock from the branch net two levels
       above its leaf, 0.43 ns earlier at slow and inside the skew
       target, and one large buffer beside it drives the wire to the
       pad. Its own loads in the register file sit within 10 um of it
       and stay on its output.
     - flat timing of the grade (``irq`` +0.08 ns at slow, run T15);
       clock report of the grade
   * - GR-2
     - By the plan's own weighted sum, equal drive still misses the
       readout window by 0.03 ns, and the claim that nothing does
       better was not shown. Release 1.0's margins moved by 0.455 ns do
       not give C12's slacks.
     - high
     - The plan now gives the corner ratios from the kit's Liberty: every
       cell slows 2.3 to 2.9 times from fast to slow, and the delay
       cells least. C12 differs from release 1.0's margins because the
       ``clk_core`` pad's fall-rise difference is 0.35 and 0.9 ns, not
       the plan's 0.23 and 0.60 ns. Three attempts were made, and the
       window stays open (``signoff/pending``).
     - flat timing, runs T14 and T15; ``runs/t13_grade110.rst``
   * - GR-3
     - The scan-link constraint bounds every path between the clocks
       and drops their hold checks, and the stated cause named a 4,545 ns
       common period.
     - medium
     - Naming only the chain inputs and lockup latches was tried, and the
       sign-off command's exception check found no path through a
       latch's output where the latch starts the path. The clock pairs
       stay: every path keeps its 9.09 ns bound, and the crossings check
       still reports any path between the clocks without a
       synchronizer. The cause is now given right (edges within
       picoseconds in a 9,090 ns common period).
     - sign-off exceptions and crossings checks of ``tofh_core_110``
   * - GR-4
     - The ECO stage had no way to move a cell or to move a clock pin.
     - medium
     - A ``move`` change kind was added; ``connect`` came with release
       1.1. The ``irq`` register keeps its place, so the scan chains do
       not change.
     - ECO stage log of T15; scan shift simulation of the grade
   * - GR-5
     - With the link at 100 MHz and the core at 110 MHz the FIFO must
       be filled on purpose for a throughput window, and the reset
       recovery was derived at equal clocks.
     - medium
     - The bench runs unchanged at the grade's period and drives
       ``clk_link`` at 0.995 of the core period, so in simulation the
       link is faster than the core and fills the FIFO. Reset lengths are
       given in cycles of each clock and hold at any ratio.
     - bench runs of ``tofh_core_110`` (workload and resets)
   * - GR-6
     - The interface specification gave 100 MHz, a window of 1.0 to
       5.0 ns and an ``rdo_clk`` of one gate.
     - medium
     - The specification now gives the window as 1.0 ns after an edge
       to 5.0 ns before the next (1.0 to 4.09 ns in the grade), the
       grade's clock, and ``rdo_clk`` as inverted, gated and delayed.
     - interface specification
   * - GR-7
     - The ``rdo_clk`` port bound misses at 10 ns too, so its miss is not
       the period's.
     - low
     - True. Only the router's timer counts that port. The sign-off
       timing treats it as the source of the generated clock and passed
       it in every run, so the grade's extra bound was dropped.
     - sign-off timing of ``tofh_core`` and ``tofh_core_110``
   * - GR-8
     - The SRAM read path leaves 0.71 ns, not 1.3 ns.
     - low
     - Corrected; the plan says that the +1.21 ns rests on the early
       SRAM clock.
     - sign-off timing of ``tofh_core_110``
   * - GR-9
     - The requirements name no release 2.0, the Budgets section's pad
       figures are older than C12, and the window assumes a 50% duty
       cycle.
     - low
     - Release numbers are the project's. The grade's section gives the
       measured pad figures next to the release's budget, and states
       the duty cycle and its effect (0.09 ns per 1%).
     - none needed

The reviewer also asked for the SRAMs' minimum period and pulse width
at 9.09 ns, which the sign-off timing checks as pulse width, and for the
spacing between a FIFO write and the read of the same word. A word is
read only after its write pointer has passed two synchronizer stages in
``clk_core``, at least 18.2 ns after the write at the grade.
