P1: the core placed on its floorplan
====================================

Run P1 places the S3 netlist (21,961 cells, ``COALESCE_ENTRIES`` = 16) on
the designed floorplan with ``make place``: floorplan, power grid, scan
flop swap, a first global placement, chain stitching by location, timing
driven global placement, design repair and detailed placement, all at
four threads in about 20 s.

The floorplan sizes the core from the netlist's cell area with allowances
for scan (+20%) and for the tree and repair (+17.5%), for 52% utilization
including the macros: 2,377.9 x 2,377.6 um. The FIFO sits in the northwest
(R0, pins south), the front end and register file in a west column of
874 um, and the eight banks in two columns of four with logic channels of
223 um between rows 1 and 2 and between rows 3 and 4. The gap between rows
2 and 3 holds the router's fan-out and the readout output stage at its
east end, next to the readout pins. The picture is
``tofh_core_placed.png``.

Placed design, slow corner, ideal clocks, 5% derating and 0.3 ns of setup
uncertainty:

::

    [INFO DPL-0007] Movable instances area: 624218.92 um^2
    [INFO DPL-0008] Fixed instances area within core: 2268680.40 um^2
    Design area 2888207 um^2 51% utilization.
    placed setup at slow: WNS 0.407 ns, TNS 0.000 ns

The worst clk_core paths are the bank SRAMs' read data into their read
data registers (+1.33 ns), and the worst path overall is the readout
output against the pre-tree estimate of the ``rdo_clk`` latency:

::

    Startpoint: u_readout.u_output.rdo_data[11]$_DFF_PN0_
    Endpoint: rdo_data[11] (output port clocked by rdo_clk)
      0.45    0.45 ^ u_readout.u_output.rdo_data[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.39    0.85 ^ output41/X (sg13g2_buf_2)
      5.00    5.00   clock rdo_clk (rise edge)
      2.00    7.00   clock network delay (ideal)
     -5.42    1.28   output external delay
                0.41   slack (MET)

The scan step made eight chains of 802 to 803 registers from
``link_data[i]`` to the ``rdo_data[i]`` register, with the synchronizers
kept whole; ``make check-floorplan`` passes every item (utilization,
halos, pin sides, macro orientation, pins facing rows, Metal5 limit,
chains). ``signoff run --early`` on the placed DEF passes lock, sdc,
constrained and exceptions.

Not judged here: hold, clock latencies and parasitics, which come with the
tree and routing (``t1_first_route.rst``).
