# tofh_core changes on the routed layout, made in this order by the ECO stage
#
#     {swap INSTANCE MASTER}
#     {buffer NET MASTER ?LOAD_PIN ...?}
#     {remove INSTANCE}
#
# A buffer with no load pins named drives every load of the net. For example
#
#     {swap rebuffer1545 sg13g2_buf_4}
#     {buffer net1582 sg13g2_buf_2 _21425_/A1 _21414_/A1}
#     {remove rebuffer1580}
set eco_changes {
}
