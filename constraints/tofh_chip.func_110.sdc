# tofh_chip in functional mode at the package pins, 110 MHz grade

set functional_period 9.09
source [file join [file dirname [info script]] tofh_chip.func.sdc]

# Scan chain inputs
# The core's functional model still has the scan path from a chain's input
# on link_data to clk_core's registers, which carries nothing with scan_en
# at 0. At this grade the link and core clocks no longer share a period,
# so the path gets one core period as its bound. Unlike the core's own
# crossings it keeps the clock latencies, as the core's model does: the
# path runs through the hold buffers of the chain input, which shift mode
# needs, and 4.5 ns of board delay leave less than one period for them
# when the capture clock's latency is left out.
set_max_delay $functional_period -from [get_clocks clk_link] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
