R3: the readout clock's stand-in latency in the hand-off constraints
====================================================================

The block's functional constraints set a fixed source latency of 2.0 ns
on ``rdo_clk`` unless the Tcl global ``::clock_tree_built`` is 1. The
flow, the views sessions, the flat timing and the sign-off command all
set the global once the tree exists. The hand-off copies the file as
written, so we timed the readout outputs of a finished block both ways to
see what an integrator gets without the global.

The block was release 1.0's core from run T26 (final netlist and the
view SPEF of each corner), timed in OpenSTA one corner a session with
propagated clocks and 5% early and late derates, like the sign-off. The
session read ``constraints/tofh_core.func.sdc`` as handed off, once with
the global unset and once with it set to 1, and reported the worst path
to ``rdo_data`` and ``rdo_valid``::

    read_kit_corner $corner $sram_masters
    read_verilog build/tofh_core/final/tofh_core.v
    link_design tofh_core
    read_spef build/tofh_core/views/tofh_core_$corner.spef
    set ::clock_tree_built 1     ;# second session only
    read_sdc constraints/tofh_core.func.sdc
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - slack, global set (ns)
     - slack, global unset (ns)
     - worst port
   * - slow
     - setup
     - +0.931
     - -1.393
     - ``rdo_data[13]``
   * - slow
     - hold
     - +0.833
     - +3.662
     - ``rdo_data[8]``
   * - fast
     - setup
     - +0.135
     - +0.260
     - ``rdo_data[13]``
   * - fast
     - hold
     - +1.909
     - +2.014
     - ``rdo_data[8]``

With propagated clocks the fixed latency replaces the whole clock path of
``rdo_clk``, tree and delay cells together. At the slow corner the real
edge reaches the ``rdo_clk`` pin 4.324 ns after the ``clk_core`` edge
that it follows, and the stand-in puts it at 2.0 ns::

    global set:    0.455    9.323 ^ u_readout.u_output.u_rdo_clock.u_delay.g_short[3].u_cell/X
                   0.001    9.324 ^ rdo_clk (out)
    global unset:  2.000    7.000   clock network delay (propagated)
                           -1.393   slack (VIOLATED)

So without the global the slow setup check reports a 1.4 ns miss that
the block does not have, and the hold check, which binds the window at
slow, reports 2.8 ns more slack than the block has. The constraints' comment and the integration notes
(views, constraints row) now say that the file must be read with the
global set to 1 once the tree exists. The sign-off figures are not
affected, because every session of the project and the sign-off command
sets the global. The chip and the 110 MHz grade were not timed this way.
