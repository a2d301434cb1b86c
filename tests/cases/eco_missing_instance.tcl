# A change list that names an instance the core lacks
set eco_changes {
    {swap u_readout.no_such_buffer sg13g2_buf_4}
}
