Lugoj-TOFH interface specification
==================================

Lugoj-TOFH receives the hit stream of an event-mode pixel detector on a
32-bit parallel link, measures each hit's flight time against the last
trigger, sorts it into one of 32 flight-time bins and one of 256
superpixels, and adds one to the counter of that (superpixel, bin) pair.
The host reads all 8,192 counters of a frame on a 16-bit output port, and
sets the chip up over SPI. This document gives what is seen at the pins
and in the registers. It is the reference for the testbench and the
reference model. The chip port names are also the ports of the core
partition ``tofh_core``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 100 MHz, or 110 MHz in the 110 MHz grade; scan shift clock
       (25 MHz) in test mode
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``clk_link``
     - in
     -
     - link clock, 100 MHz, forwarded by the detector with the data
   * - ``link_data[31:0]``
     - in
     - ``clk_link``
     - hit or trigger word; scan input of chain i on bit i in test mode
   * - ``link_valid``
     - in
     - ``clk_link``
     - ``link_data`` holds a word in this cycle
   * - ``link_rst_n``
     - in
     - async
     - link reset, active low
   * - ``rdo_clk``
     - out
     -
     - forwarded readout clock, ``clk_core`` inverted, gated and delayed
   * - ``rdo_valid``
     - out
     - ``rdo_clk``
     - ``rdo_data`` holds a counter half in this cycle
   * - ``rdo_data[15:0]``
     - out
     - ``rdo_clk``
     - counter halves, low half first; scan output of chain i on bit i
   * - ``spi_sck``
     - in
     -
     - SPI clock, mode 0, at most 25 MHz, runs only during a transfer
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data from the host
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data to the host
   * - ``irq``
     - out
     - ``clk_core``
     - interrupt, active high level
   * - ``test_mode``
     - in
     - static
     - 0 in operation; 1 selects scan test
   * - ``scan_en``
     - in
     - static
     - scan shift enable, used only with ``test_mode`` = 1

``test_mode`` and ``scan_en`` must be 0 in operation. Every output is
driven during reset: ``rdo_valid``, ``rdo_data``, ``spi_miso`` and ``irq``
are 0, and ``rdo_clk`` is held low.

Link words
----------

A word is taken on a rising edge of ``clk_link`` where ``link_valid`` is 1.
The receiver registers the word at the pads on that edge and writes it into
the event FIFO, or refuses it, on the next one. So ``clk_link`` may stop
between words, but only after at least one rising edge with
``link_valid`` = 0 has followed the last word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - ``trigger``
     - 1 for a trigger word, 0 for a hit
   * - 30:16
     - ``toa``
     - 15-bit time of arrival, in the detector's time units
   * - 15:8
     - ``y``
     - pixel row (ignored in a trigger word)
   * - 7:0
     - ``x``
     - pixel column (ignored in a trigger word)

Words keep their link order from the receiver to the binning, so a hit is
measured against the last trigger that reached the core before it.

The link receiver writes each word into the event FIFO (512 words). It
refuses a word, and counts it in ``DROP_LINK``, in these cases:

* the FIFO is full;
* the word is a hit, and a trigger word was refused since the last
  trigger word that was written. A refused trigger would give every hit
  up to the next stored trigger a wrong flight time, so those hits are
  refused too. The next trigger word that finds room is written and ends
  this state.

While the receiver is not ready (``STATUS.link_ready`` = 0) words are
ignored and not counted. The receiver is not ready during either reset,
for a few cycles after it, and until the counter memories have been
cleared after ``rst_n``.

Processing of a popped word
---------------------------

The core pops words from the event FIFO in order, one per ``clk_core``
cycle at most. Pops go on whether acquisition is enabled or not. They stop
only while a bank cannot take another event, while the counters are
being cleared after ``rst_n``, and during a link reset.

A popped word is handled as follows, in this order:

1. A trigger word sets the trigger time to its ``toa`` and marks the
   trigger time valid. It is counted in ``TRIGGERS`` and goes no further.
2. A hit with no valid trigger time (none seen since ``rst_n`` or the last
   link reset) is dropped and counted in ``DROP_NO_TRIGGER``.
3. A hit popped while ``CONTROL.acquire`` is 0 is discarded and counted
   in ``DISCARD_DISABLED``. Such hits are never binned, also not after a
   later enable.
4. The flight time is ``tof = (toa - trigger_time) mod 2**15``.
5. A hit with ``tof < edge[0]`` is dropped and counted in ``DROP_EARLY``.
6. A hit outside the superpixel grid is dropped and counted in
   ``DROP_REGION``.
7. Otherwise the hit is accepted, counted in ``HITS_ACCEPTED``, and adds
   one to its counter.

Binning
~~~~~~~

The 32 bin edges ``edge[0]`` to ``edge[31]`` are 15-bit lower edges,
written in ascending order by the host. Bin ``k`` holds
``edge[k] <= tof < edge[k+1]``, and bin 31 holds ``tof >= edge[31]``.
The hardware finds the bin by a binary search, and the result for edges
that are not ascending is the result of that search::

    bin = 0
    for step in 4, 3, 2, 1, 0:
        if tof >= edge[bin + 2**step]:
            bin = bin + 2**step

The early-drop test ``tof < edge[0]`` is separate and applies to any
edges. Equal edges are allowed. For ascending edges the search gives the
bin defined above.

Superpixel
~~~~~~~~~~

With ``x_origin``, ``y_origin`` and ``shift`` from ``REGION``::

    dx = x - x_origin        (as a signed number)
    dy = y - y_origin
    inside = dx >= 0 and dy >= 0 and (dx >> shift) < 16 and (dy >> shift) < 16
    sx = dx >> shift         (4 bits)
    sy = dy >> shift         (4 bits)

Counter index and bank
~~~~~~~~~~~~~~~~~~~~~~

The counter index is ``{sy[3:0], sx[3:0], bin[4:0]}`` (13 bits, 0 to
8191). Counters live in eight banks of 1,024::

    bank    = bin[2:0] ^ sx[2:0] ^ {sy[1:0], sy[2]}
    address = {sy[3:0], sx[3:0], bin[4:3]}

Every index has one bank and address, and each (bank, address) pair has
one index. A single superpixel hit in many bins, a single bin hit in many
superpixels, any 4x4 block of superpixels at one bin and a diagonal line
of superpixels spread over the banks, so no single bank takes a whole
burst.

Counters
~~~~~~~~

Counters are 32 bits and saturate at ``0xFFFF_FFFF``. An update that would
take a counter past that value writes ``0xFFFF_FFFF`` and sets
``FLAGS.saturated`` (release 1.1), so the host can end the frame at once
instead of finding the clamped counter in the readout. After ``rst_n`` the
core writes zero into all 8,192 counters before it takes any link word or
starts a readout. This takes 1,024 ``clk_core`` cycles, after which
``STATUS.ready`` is 1. Until then the link receiver is not ready and a
readout start is refused.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The core accepts one word per ``clk_core`` cycle, sustained, for any mix
of bins and superpixels, while no readout runs. A burst in which every hit
goes to one counter also runs at one word per cycle during a readout,
because repeated hits to one counter merge in the bank's coalescing queue.
A burst at one bin over any 4x4 block of superpixels does the same,
because the hash gives each bank at most three of its counters.
Hits spread over many counters of one bank during a readout may fill that
bank's queue, and the pops then pause until it drains.

An accepted hit that meets no contention is written into its counter 14
``clk_core`` cycles after its pop. Contention means that the word waited
at the router for room in a bank's queue, or waited in a queue entry
behind other counters, or merged with a waiting entry.

The testbench reports two figures from its workload run:

* ``FIGURE burst_throughput_pct P``: 100 times the words popped per
  ``clk_core`` cycle, over a window of at least 4,096 cycles in which the
  FIFO is never empty and every hit goes to one bin. It is measured from
  two counter snapshots (``SNAP_CYCLES``, ``SNAP_POPS``, and
  ``SNAP_EMPTY`` unchanged). The limit is 100.
* ``FIGURE latency_max_cycles N``: the largest ``PROBE.latency`` over
  probed hits that met no contention. The limit is 15.

Readout
-------

The host starts a readout by writing ``COMMAND.start_readout``. The core
then walks the counter index from 0 to 8191. For each counter it reads the
value and writes zero in one bank operation (read-and-clear), and sends
the value as two 16-bit words, bits 15:0 first, then bits 31:16. The
16,384 words come on consecutive ``rdo_clk`` cycles with ``rdo_valid`` =
1, so a frame takes 16,384 cycles. ``rdo_valid`` is 0 outside a frame,
and ``rdo_data`` is then 0.

``rdo_clk`` is ``clk_core`` inverted, passed through a clock gate and a
few delay cells, and driven out by a pad. It runs from a few cycles after
``rst_n`` is released. Data change after its rising edge and are sampled
by the host on the next rising edge: at the pins, ``rdo_data`` and
``rdo_valid`` change at least 1.0 ns after a rising edge of ``rdo_clk``
and at least 5.0 ns before the next one. That is 1.0 to 5.0 ns after the
edge at 100 MHz, and 1.0 to 4.09 ns in the 110 MHz grade.

Hits keep flowing during a readout. An increment counts in the old frame
if it is issued into its bank before the read-and-clear of its counter,
and in the new frame otherwise. No increment is lost or counted twice:
over any sequence of frames, the sum of the values read for a counter
plus its current value equals the accepted hits for that counter, as
long as the counter was never loaded with ``COUNTER_LOAD`` and never
saturated.

``STATUS.readout_busy`` returns to 0 on the ``clk_core`` edge after the
one that launches the last word, and ``FLAGS.readout_done`` is set on the
edge after that. A start while a readout runs or before ``STATUS.ready``
is refused and sets ``FLAGS.start_refused``.

Counter access
--------------

For memory test and for tests of saturation, the host can load one
counter. It writes the index into ``COUNTER_INDEX`` and then the value into
``COUNTER_LOAD``. The load replaces the counter's value. It is taken only
while ``CONTROL.acquire`` = 0, ``STATUS.idle`` = 1, no readout runs and
``STATUS.ready`` = 1. Otherwise it is refused and sets
``FLAGS.write_refused``. The value is seen by the next readout.

SPI
---

The SPI target works in mode 0 (``spi_sck`` idle low, the host drives
``spi_mosi`` on the falling edge, the chip samples on the rising edge).
Bits go most significant first. A frame starts when ``spi_cs_n`` falls and
ends when it rises. Rising edges of ``spi_sck`` are numbered from 1 in
each frame.

The first byte is the command: bit 7 is 1 for a write and 0 for a read,
bits 6:0 are the register address.

* Write: edges 1 to 8 carry the command and edges 9 to 40 the 32-bit
  value. The write is carried out two to four ``clk_core`` cycles after
  edge 40.
* Read: edges 1 to 8 carry the command, edges 9 to 16 are dummy cycles,
  and the host samples the value's bit ``31 - j`` on edge ``17 + j``
  (j = 0 to 31). The chip drives each bit from the rising edge before the
  one on which the host samples it, so a bit is on ``spi_miso`` for a full
  ``spi_sck`` period. The value is taken from the register after edge 8.
  ``spi_miso`` is 0 at all other times.

A frame with fewer edges than its kind needs is discarded when
``spi_cs_n`` rises, and a frame with more ignores the extra bits. The first
frame after ``rst_n`` works, also with ``spi_sck`` idle since the reset. A
frame may start in the first ``clk_core`` cycle after ``rst_n`` rises. A
frame that began more than three ``clk_core`` cycles before ``rst_n`` rose
has no effect, and a read in such a frame returns 0; for a frame that began
within those three cycles either outcome is possible. The host must keep
``spi_cs_n`` high for at least 100 ns between frames.

Registers
---------

Registers are 32 bits. Unused bits read 0 and ignore writes. An address
with no register reads 0 and ignores writes, and a write to a register
whose access is R is ignored. Every register resets to 0 on ``rst_n``, so
the bin edges and the region must be written before the first
acquisition.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ``ID``
     - R
     - ``0x544F_4648``
   * - 0x01
     - ``CONTROL``
     - RW
     - bit 0 ``acquire``: 1 bins hits, 0 discards them
   * - 0x02
     - ``STATUS``
     - R
     - bit 0 ``idle``, bit 1 ``ready``, bit 2 ``readout_busy``, bit 3
       ``link_ready``
   * - 0x03
     - ``FLAGS``
     - R, write 1 to clear
     - bit 0 ``readout_done``, bit 1 ``write_refused``, bit 2
       ``link_drop``, bit 3 ``start_refused``, bit 4 ``saturated``
       (release 1.1)
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - bits 4:0 enable the ``FLAGS`` bits onto ``irq`` (bit 4 from
       release 1.1)
   * - 0x05
     - ``COMMAND``
     - W
     - bit 0 ``start_readout``, bit 1 ``arm_probe``, bit 2 ``snapshot``;
       reads 0
   * - 0x06
     - ``REGION``
     - RW, guarded
     - bits 7:0 ``x_origin``, bits 15:8 ``y_origin``, bits 18:16 ``shift``
   * - 0x07
     - ``PROBE``
     - R
     - bits 7:0 ``latency``, bit 8 ``done``, bit 9 ``contended``, bit 10
       ``dropped``
   * - 0x08
     - ``COUNTER_INDEX``
     - RW
     - bits 12:0, the counter that ``COUNTER_LOAD`` writes
   * - 0x09
     - ``COUNTER_LOAD``
     - W, guarded
     - the value loaded into that counter; reads 0
   * - 0x10
     - ``DROP_LINK``
     - R
     - words refused by the link receiver
   * - 0x11
     - ``DROP_NO_TRIGGER``
     - R
     - hits dropped for want of a trigger
   * - 0x12
     - ``DROP_EARLY``
     - R
     - hits with ``tof < edge[0]``
   * - 0x13
     - ``DROP_REGION``
     - R
     - hits outside the superpixel grid
   * - 0x14
     - ``DISCARD_DISABLED``
     - R
     - hits discarded while ``acquire`` = 0
   * - 0x15
     - ``HITS_ACCEPTED``
     - R
     - hits accepted into a counter
   * - 0x16
     - ``TRIGGERS``
     - R
     - trigger words popped
   * - 0x18
     - ``SNAP_CYCLES``
     - R
     - ``clk_core`` cycles since ``rst_n``, at the last snapshot
   * - 0x19
     - ``SNAP_POPS``
     - R
     - words popped since ``rst_n``, at the last snapshot
   * - 0x1A
     - ``SNAP_EMPTY``
     - R
     - cycles since ``rst_n`` in which the FIFO held no word, at the last
       snapshot
   * - 0x20 to 0x3F
     - ``EDGE[k]``
     - RW, guarded
     - bits 14:0, bin edge ``k`` = address - 0x20

The event counters (0x10 to 0x16) and the snapshot sources count modulo
2**32 from ``rst_n``. The snapshot sources start on the third ``clk_core``
edge after ``rst_n`` rises, or on the fourth when ``rst_n`` rises too close
before the first edge to be seen on it. ``DROP_LINK`` is counted in
``clk_link`` and reaches the register Gray-coded, so it can lag the link
by a few cycles.
``snapshot`` copies the three sources in one cycle.

Status and flags
~~~~~~~~~~~~~~~~

* ``idle`` is 1 when ``acquire`` is 0 and no accepted hit remains
  anywhere between the flight-time stage and its counter write.
* ``ready`` is 1 once the counters have been cleared after ``rst_n``.
* ``readout_busy`` is 1 from an accepted start until the last word of the
  frame has left.
* ``link_ready`` is 1 while the link receiver takes words.
* ``link_drop`` is set when ``DROP_LINK`` changes.
* ``saturated`` is set when an increment of a counter in any bank would
  pass ``0xFFFF_FFFF`` and is clamped. An increment of more than one, from
  hits that merged in a coalescing queue, counts the same way. A
  ``COUNTER_LOAD`` of ``0xFFFF_FFFF`` and the read-and-clear of a readout
  never set it, and a readout does not clear it.

A ``FLAGS`` bit is set on the ``clk_core`` edge on which its event is
taken. For ``saturated`` that is the edge that writes the clamped value
into the counter, the edge that ``PROBE.latency`` counts as the write, so
the flag follows the clamped write by zero cycles. A read shows the
flags as they stand when the core takes the request, two to four
``clk_core`` cycles after edge 8 of the frame. A flag set within that
window may or may not show in that read, and shows in the next. When a set and a write of 1 to clear
meet on the same edge, the set wins and the bit stays 1. Write 1 to clear
works for every bit, and a write of 0 leaves a bit as it is.

``irq`` is 1 while any ``FLAGS`` bit and its ``IRQ_ENABLE`` bit are both
1. It is a level, so the host may sample it at any time; after a change
it holds its new value for at least two ``clk_core`` cycles. It follows a
change of ``FLAGS`` or ``IRQ_ENABLE`` one ``clk_core`` cycle later, or two
when ``irq`` itself changed in the cycle before. So ``irq`` rises at most
two cycles after the edge that writes a clamped counter, with
``IRQ_ENABLE`` bit 4 set.

Guarded registers
~~~~~~~~~~~~~~~~~

``EDGE[k]``, ``REGION`` and ``COUNTER_LOAD`` change the meaning of hits
already in the pipeline, so a write to them is taken only while
``acquire`` = 0 and ``idle`` = 1. A write at any other time is refused,
leaves the register as it was and sets ``FLAGS.write_refused``. A
``REGION`` write with ``shift`` above 4 is refused the same way.

The host changes the settings between frames like this: write
``acquire`` = 0, wait for ``idle``, start and finish the readout, write the
settings, and write ``acquire`` = 1. Hits that arrive while ``acquire`` is
0 are discarded, so none of them, and no hit binned by the old settings,
reaches the new frame.

Probe and snapshots
~~~~~~~~~~~~~~~~~~~

``arm_probe`` marks the next word popped from the FIFO. ``PROBE`` then
reads ``done`` = 0 until the marked word has either been written into its
counter or been dropped. On completion, ``latency`` is the number of
``clk_core`` cycles from the marked word's pop to the write of its
counter (14 for a hit that met no contention), ``contended`` tells whether
it met contention, and ``dropped`` whether it was a trigger or was
dropped or discarded, in which case ``latency`` and ``contended`` are 0.
``latency`` saturates at 255. A new ``arm_probe`` clears ``PROBE``.

Ordering rules
--------------

Where two requests meet on one counter or resource, the outcome is:

* Hits to one counter in consecutive cycles: each adds one. The bank
  forwards the newest of its three older results in flight to the same
  address, so none is lost.
* A hit that matches a queue entry that leaves the queue in the same
  cycle takes a new entry. Both are counted.
* Read-and-clear against increments to the same counter: an increment
  issued into the bank before the read-and-clear counts in the frame
  being read, and one issued after it in the next frame. Which of the two
  a hit in flight at the readout start falls into is free.
* ``acquire`` written while hits flow: a hit that reaches the flight-time
  stage after the write follows the new setting. Which hits are near
  enough the write to fall either way is free.
* ``start_readout`` while hits flow: the frame boundary per counter is as
  for read-and-clear above.
* A write to a guarded register while ``acquire`` = 1 or before
  ``idle``: refused and flagged.
* A flag set and a write of 1 to clear that flag on the same edge: the
  flag stays set.
* Two SPI frames cannot overlap, so register accesses are in frame order.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does
   * - ``rst_n``
     - 8 cycles of ``clk_core`` and 8 of ``clk_link``
     - resets every domain at once (asynchronous assert, release
       synchronized in each clock); counters and registers return to their
       reset values, the FIFO is emptied, and the counters are then
       cleared (1,024 cycles)
   * - ``link_rst_n``
     - 8 cycles of ``clk_core`` and 8 of ``clk_link``
     - resets the link receiver, empties the event FIFO and marks the
       trigger time invalid; registers, counters, bin edges and the rest
       of the core keep working, and increments already popped still
       reach their counters and may set ``FLAGS.saturated``

``clk_core`` and ``clk_link`` must run during both resets. ``spi_sck`` need
not run.

A link reset is seen in each clock through its own synchronizer. In
``clk_link`` the receiver stops taking words within three cycles. In
``clk_core`` the pops stop within three cycles, and once the read stage
is empty the core discards the words left in the FIFO and clears the
trigger time's valid mark. The receiver takes words again only after both
sides have left the reset. Counting the rising edges of ``clk_link`` from
the first one after ``link_rst_n`` rises, the words on edges 1 to 11 are
ignored (1 to 10 in the 110 MHz grade), and every word from edge 15 on is
taken, or from a later edge while a bank holds the pops back.
Words received in the three ``clk_link`` cycles after ``link_rst_n``
falls, and words that were in the FIFO, are either binned against the old
trigger or discarded; the order is free. No word received after the reset
is binned against a trigger from before it.

No port accepts a transfer while the logic behind it is in reset: the link
receiver waits for ``link_ready``, a readout start waits for ``ready``,
and SPI frames follow the rules in the SPI section.

Test mode
---------

With ``test_mode`` = 1 the ``clk_link`` and ``spi_sck`` domains run on
``clk_core``, the reset synchronizers pass ``rst_n`` straight to every
asynchronous reset, and every clock gate is held open while ``scan_en`` =
1. There are eight scan chains of about equal length. Chain i takes its
input from ``link_data[i]`` and ends on ``rdo_data[i]``, for i = 0 to 7.
Shift runs at 25 MHz. The SRAMs are not in the chains.

With ``scan_en`` = 0 (capture) the logic works as in operation, with one
difference at the SPI port: ``rst_n`` clears the SPI frame in place of
``spi_cs_n``, and ``clk_core`` clocks it in place of ``spi_sck``. The first
48 rising edges of ``clk_core`` after ``rst_n`` rises are therefore the
edges of one SPI frame, as in the SPI section. A read of ``ID`` sent on
``spi_mosi`` in this way returns ``ID`` on ``spi_miso``, bit 31 after edge
16 and bit 0 after edge 47, and ``spi_miso`` is 0 after edges 1 to 15
and 48.
