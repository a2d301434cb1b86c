# 110 MHz grade: timing changes on release 1.1's finished core
#
#     {swap INSTANCE MASTER}      the cell takes another master
#     {move INSTANCE NEAR}        the cell is placed again beside NEAR
#     {connect INSTANCE PIN NET}  the pin moves onto NET
#
# Names are those of release 1.1's layout.

set eco_changes {}

proc change {args} {
    lappend ::eco_changes $args
}

proc cell_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Readout outputs
# Each output register drives its port through one buffer, which the flow
# left some 140 um west of the register and the port, so the buffer's
# wire runs out and back. The buffers differ in size, and the slowest bit
# sets setup at fast while the fastest sets hold at slow. Each buffer
# moves beside its register and all 17 become the same size.
set output_buffers {
    output39 rdo_data[0]    output46 rdo_data[1]    output47 rdo_data[2]    output48 rdo_data[3]
    output49 rdo_data[4]    output50 rdo_data[5]    output51 rdo_data[6]    output52 rdo_data[7]
    output53 rdo_data[8]    output54 rdo_data[9]    output40 rdo_data[10]   output41 rdo_data[11]
    output42 rdo_data[12]   output43 rdo_data[13]   output44 rdo_data[14]   output45 rdo_data[15]
    output55 rdo_valid
}
foreach {buffer register} $output_buffers {
    change move $buffer [cell_name "u_readout.u_output.${register}\$_DFF_PN0_"]
    change swap $buffer sg13g2_buf_8
}

# Interrupt
# The irq register sits in the register file, about 1 mm from its pin. Its
# output drove 95 fF of wire to the first buffer, and its clock came from
# a leaf 0.43 ns after the branch net two levels up. The register now
# takes its clock from that branch net, which stays within the skew target
# (plan, 110 MHz grade, Interrupt), and a large buffer beside it drives
# the wire to the buffer at the pin.
change connect {u_regfile.irq$_DFFE_PN0P_} CLK clknet_11_1_0_clk_core
change move rebuffer2966 {u_regfile.irq$_DFFE_PN0P_}
change swap rebuffer2966 sg13g2_buf_16
# The buffer at the pin added 0.18 ns at slow. The large buffer drives the
# pin's wire and the pad alone.
change remove output38

# Readout delay line
# Equal drive left setup at fast 0.14 ns better than hold at slow on the
# worst bits (run T14). The last long delay cell becomes a medium one,
# which moves rdo_clk 0.13 ns earlier at fast and 0.29 ns at slow.
change swap {u_readout.u_output.u_rdo_clock.u_delay.g_long[2].u_cell} sg13g2_dlygate4sd2_1

# Bank 3 saturating add
# The add's select fans out through a buf_1 to eight gates, and a nand2_1
# in the carry chain drives 71 fF, 0.99 ns of the path between them at
# slow. The repair left the path at -0.067 ns on the router's extracted
# wires (run T18), because the readout outputs, which it can't meet, hid
# it, so both drivers are sized up here.
change swap rebuffer1780 sg13g2_buf_4
change swap _20357_ sg13g2_nand2_2
