S1, S2: first synthesis and the queue size
==========================================

The plan sets the coalescing queue size ``COALESCE_ENTRIES`` after the
first synthesis, within 4 to 16, to the value whose cell count comes
nearest to 30,000. We synthesized the whole core at the slow corner with
the project's synthesis script (``make synth``) and, for the sizing runs,
an override of the parameter on the synthesis command line only.

.. list-table::
   :header-rows: 1

   * - ``COALESCE_ENTRIES``
     - cells
     - cells without buffers and ties
     - cell area (um2)
     - registers
   * - 8
     - 18,360
     - 17,532
     - 381,873
     - 5,183
   * - 12
     - 20,781
     - 19,861
     - 427,692
     - 5,711
   * - 15
     - 22,888
     - 21,889
     - 470,076
     - 6,239
   * - 16
     - 23,351
     - 22,402
     - 480,305
     - 6,383

Each count includes the nine SRAMs. The largest legal value, 16, comes
nearest to 30,000, so it became the RTL's default. The same run S1 showed
three long paths in a timing of the netlist without wires or repair:

* -1.91 ns from the dropped-word count's synchronizer through a 32-bit
  Gray decode into the register file's read mux and flag logic;
* -1.80 to -1.25 ns from the router's launch register, as a late
  increment enable, into the 32-bit event counters;
* the readout window, which no delay chain could meet at both corners
  (``r1_readout_window.rst``).

The Gray decode now takes two registered steps, and the register file
registers the decoded value once more. Each event counter registers its
increment first and counts on a clock gated by that register, which also
gives the counters, the bin edges and the snapshot registers their clock
gates. Run S2 is the synthesis after these changes, with
``COALESCE_ENTRIES`` = 16: 21,847 cells (21,156 without buffers and ties),
470,613 um2 of cells and 6,423 registers. Its timing without wires has the
bank SRAM read path as the worst clk_core path at +1.72 ns, and the
synthesis tool's own layout estimate misses 10 ns by 0.12 ns. The queue's
extra entries and the counters' gates account for the difference to the
16-entry row above.

The cell count stays 8,000 under the plan's 30,000 at the largest queue
size; the plan's figure was an estimate, and no logic is added to reach it.
