# tofh_core in functional mode, 110 MHz grade

set functional_period 9.09
source [file join [file dirname [info script]] tofh_core.func.sdc]

# Scan links between clock domains
# With scan_en at 0 no data moves along a chain, but a chain still passes
# between the registers of clk_core, clk_link and spi_sck: from its input
# on link_data into clk_core's registers, and through the lockup latch
# where it changes clock. At 100 MHz the link and core clocks shared a
# period and these links were timed as one cycle. At this grade their
# edges come within picoseconds of each other, so every path between two
# of these clocks gets the crossing bound and no hold check, as the named
# crossings above already have. No path loses its bound, and the crossings
# check still finds any path between the clocks without a synchronizer.
# From clk_link into clk_core the bound keeps the clock latencies, as the
# chip's file does for the chain inputs: with 4.5 ns of board delay and the
# chain input's hold buffers, which shift mode needs, the path from the
# chip's pin takes more than one period when the capture clock's latency
# is left out.
set_max_delay $crossing_bound -from [get_clocks clk_link] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
# The other way, into the link receiver's registers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# Into the SPI target's registers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]
# Out of the SPI target's registers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]
