# tofh_core in functional mode

# Clocks
# clk_core runs at 100 MHz unless a speed grade's file sets its period
# first. The link keeps the detector's 100 MHz.
if {![info exists functional_period]} {
    set functional_period 10
}
set link_period 10
create_clock -name clk_core -period $functional_period [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]
create_clock -name spi_sck -period 40 [get_ports spi_sck]

# The readout clock is clk_core inverted, gated and delayed, and the host
# measures the data window from its pin. The readout registers launch on
# clk_core's rising edge, half a cycle before rdo_clk rises.
create_generated_clock -name rdo_clk -source [get_ports clk_core] -master_clock clk_core -divide_by 1 -invert [get_ports rdo_clk]
# Until the tree is built the clocks are ideal, but the path from the readout
# leaf to the rdo_clk pin sets the readout window. Its inverter, clock gate and
# four delay cells take about 2.4 ns at the slow corner and 1.0 ns at the fast
# one, before wires. We stand in a fixed 2.0 ns for that path in synthesis and
# placement, which leaves the slow setup check a little pessimistic. Once the
# tree exists, this file must be read with ::clock_tree_built set to 1, so
# that the real path is timed instead of the stand-in.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -source 2.0 [get_clocks rdo_clk]
}

# Mode
# The test clock muxes pass clk_link and spi_sck, and the reset synchronizers
# drive the resets.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# The timer's multiple-clock check still sees clk_core through the test clock
# muxes despite the case analysis, so we cut that arc as well.
set_disable_timing -from A1 -to X [get_cells {u_clock_reset.u_link_clock_mux.u_cell u_clock_reset.u_spi_clock_mux.u_cell}]

source [file join [file dirname [info script]] tofh_core.common.sdc]

# Port budgets
# Each is the chip's budget at its pin, moved to the core's pin across the
# pads, and counts from the clock at the core's own pin: the core's clock tree
# lies between that pin and the registers, in the chip as here. Pad delays
# come from the kit's pad Liberty with a buf_4 board driver, 0.05 pF on the
# input pads' core side and 10 pF on the output pads, and take the 5% derates
# in each sum below:
#   input pad, board pin to core pin   slow: rise 0.45 fall 1.06   fast: rise 0.18 fall 0.44
#   30 mA output pad into 10 pF        slow: rise 4.12 fall 3.91   fast: rise 1.81 fall 1.45

# Link receiver
# max 5.2 = 4.5 + 1.05 * 1.06 (data pad, fall, slow) - 0.95 * 0.45 (clk_link pad, rise, slow)
set_input_delay -clock clk_link -max 5.2 [get_ports {link_data* link_valid}]
# min 0.95 = 1.0 + 0.95 * 0.45 (data pad, rise, slow) - 1.05 * 0.45 (clk_link pad, rise, slow)
set_input_delay -clock clk_link -min 0.95 [get_ports {link_data* link_valid}]

# SPI
# max 16.7 = 16 + 1.05 * 1.06 (data pad, fall, slow) - 0.95 * 0.45 (spi_sck pad, rise, slow)
set_input_delay -clock spi_sck -max 16.7 [get_ports spi_mosi]
# min -0.05 = 0 + 0.95 * 0.45 (data pad, rise, slow) - 1.05 * 0.45 (spi_sck pad, rise, slow)
set_input_delay -clock spi_sck -min -0.05 [get_ports spi_mosi]

# spi_cs_n clears the SPI shift register and edge counter asynchronously, so
# its input delay times that clear as recovery and removal against spi_sck.
# It has spi_mosi's budget, written against the falling edge 20 ns later
# (16.7 becomes -3.3, -0.05 becomes -20.05). The timer adds an input delay,
# but not its edge, to the path under the bound into clk_core below, which
# 16.7 ns alone would break.
set_input_delay -clock spi_sck -clock_fall -max -3.3 [get_ports spi_cs_n]
set_input_delay -clock spi_sck -clock_fall -min -20.05 [get_ports spi_cs_n]

# max 20.8 = 16 + 1.05 * 4.12 (output pad, rise, slow) + 1.05 * 0.45 (spi_sck pad, rise, slow)
set_output_delay -clock spi_sck -max 20.8 [get_ports spi_miso]
# min 1.5 = 0 + 0.95 * 1.45 (output pad, fall, fast) + 0.95 * 0.18 (spi_sck pad, rise, fast)
set_output_delay -clock spi_sck -min 1.5 [get_ports spi_miso]

# Interrupt
# max 14.8 = 10 + 1.05 * 4.12 (output pad, rise, slow) + 1.05 * 0.45 (clk_core pad, rise, slow)
set_output_delay -clock clk_core -max 14.8 [get_ports irq]
# min 1.5 = 0 + 0.95 * 1.45 (output pad, fall, fast) + 0.95 * 0.18 (clk_core pad, rise, fast)
set_output_delay -clock clk_core -min 1.5 [get_ports irq]

# irq is a level that the host samples asynchronously, and after a change it
# holds for at least two clk_core cycles (the testbench checks this), so its
# path may take two cycles.
set_multicycle_path 2 -setup -to [get_ports irq]
# Hold stays on the launching edge.
set_multicycle_path 1 -hold -to [get_ports irq]

# Readout
# At the pins the data must change 1.0 to 5.0 ns after rdo_clk. Both go
# through the same pad, so the core's window moves by the pads' difference.
# rdo_clk also follows the falling edge of clk_core, which the clk_core
# input pad passes 0.60 ns later than a rising edge at slow and 0.23 ns
# later at fast. That delays rdo_clk against the data and moves the window
# again. Each bound takes the corner where it binds (setup at fast, hold
# at slow).
# max 5.19 = 5.0 + 1.05 * 4.12 (data pad, rise, slow) - 0.95 * 4.12 (rdo_clk pad, rise, slow)
#          - (0.95 * 0.30 (clk_core pad, fall, fast) - 1.05 * 0.05 (clk_core pad, rise, fast))
set_output_delay -clock rdo_clk -max 5.19 [get_ports {rdo_data* rdo_valid}]
# min -2.21 = -1.0 + 0.95 * 3.91 (data pad, fall, slow) - 1.05 * 4.12 (rdo_clk pad, rise, slow)
#           - (1.05 * 0.70 (clk_core pad, fall, slow) - 0.95 * 0.14 (clk_core pad, rise, slow))
set_output_delay -clock rdo_clk -min -2.21 [get_ports {rdo_data* rdo_valid}]

# The forwarded clock is an output as well. Its edges against the data are
# checked through the generated clock above, and this bound keeps the port
# itself from being left unconstrained. It counts from clk_core's falling
# edge, which the port follows through the inverter.
set_output_delay -clock clk_core -clock_fall 0 [get_ports rdo_clk]

# Crossings
# Every bound is the period of the faster of clk_core and clk_link, with
# -ignore_clock_latency, and no hold check is made, because each path lands on a synchronizer or on data that a
# synchronized handshake keeps still.
set crossing_bound [expr {min($functional_period, $link_period)}]

# Event FIFO write pointer into clk_core. It is Gray-coded, so a skew of up to
# one period between its bits still reads as the old or the new pointer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_event_fifo.write_gray*/CLK] -to [get_pins u_event_fifo.u_write_pointer_sync.g_bit*.u_sync.stage1*/D]
# Ends on the synchronizer's first stage
set_false_path -hold -from [get_pins u_event_fifo.write_gray*/CLK] -to [get_pins u_event_fifo.u_write_pointer_sync.g_bit*.u_sync.stage1*/D]

# Event FIFO read pointer into clk_link, Gray-coded like the write pointer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_event_fifo.read_gray*/CLK] -to [get_pins u_event_fifo.u_read_pointer_sync.g_bit*.u_sync.stage1*/D]
# Ends on the synchronizer's first stage
set_false_path -hold -from [get_pins u_event_fifo.read_gray*/CLK] -to [get_pins u_event_fifo.u_read_pointer_sync.g_bit*.u_sync.stage1*/D]

# Read side ready into clk_link, a single-bit reset-state handshake
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_event_fifo.read_ready*/CLK] -to [get_pins u_event_fifo.u_ready_sync.stage1*/D]
# Ends on the synchronizer's first stage
set_false_path -hold -from [get_pins u_event_fifo.read_ready*/CLK] -to [get_pins u_event_fifo.u_ready_sync.stage1*/D]

# Receiver ready into clk_core, a single-bit reset-state handshake
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_link_rx.receiver_ready*/CLK] -to [get_pins u_event_fifo.u_link_ready_sync.stage1*/D]
# Ends on the synchronizer's first stage
set_false_path -hold -from [get_pins u_link_rx.receiver_ready*/CLK] -to [get_pins u_event_fifo.u_link_ready_sync.stage1*/D]

# Dropped-word count into clk_core, Gray-coded like the FIFO pointers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_link_rx.drop_count_gray*/CLK] -to [get_pins u_event_fifo.u_drop_count_sync.g_bit*.u_sync.stage1*/D]
# Ends on the synchronizer's first stage
set_false_path -hold -from [get_pins u_link_rx.drop_count_gray*/CLK] -to [get_pins u_event_fifo.u_drop_count_sync.g_bit*.u_sync.stage1*/D]

# SPI request toggle into clk_core, one bit that changes once per request
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_spi_target.request_toggle*/CLK] -to [get_pins u_regfile.u_request_sync.stage1*/D]
# Ends on the synchronizer's first stage
set_false_path -hold -from [get_pins u_spi_target.request_toggle*/CLK] -to [get_pins u_regfile.u_request_sync.stage1*/D]

# SPI request command, address and data into clk_core. They change on the
# edge that toggles the request and then hold until the next frame, and the
# register file reads them only after the toggle has passed its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins {u_spi_target.request_write*/CLK u_spi_target.request_address*/CLK u_spi_target.request_data*/CLK}] -to [get_clocks clk_core]
# Still while they are read
set_false_path -hold -from [get_pins {u_spi_target.request_write*/CLK u_spi_target.request_address*/CLK u_spi_target.request_data*/CLK}] -to [get_clocks clk_core]

# SPI acknowledge toggle into spi_sck, one bit that changes once per request
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_regfile.acknowledge_toggle*/CLK] -to [get_pins u_spi_target.u_acknowledge_sync.stage1*/D]
# Ends on the synchronizer's first stage
set_false_path -hold -from [get_pins u_regfile.acknowledge_toggle*/CLK] -to [get_pins u_spi_target.u_acknowledge_sync.stage1*/D]

# SPI read value into spi_sck. The register file sets it on the edge that
# toggles the acknowledge, and the MISO shift register loads it only after
# that toggle has passed its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_regfile.read_data*/CLK] -to [get_clocks spi_sck]
# Still while it is loaded
set_false_path -hold -from [get_pins u_regfile.read_data*/CLK] -to [get_clocks spi_sck]

# spi_cs_n into the register file's frame guard in clk_core, to which it is
# asynchronous
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_pins u_regfile.u_select_sync.stage1*/D]
# Ends on the synchronizer's first stage
set_false_path -hold -from [get_ports spi_cs_n] -to [get_pins u_regfile.u_select_sync.stage1*/D]
