# tofh_chip in functional mode, at the package pins
#
# The core is read as a hardened block through its functional views, which
# hold its own clock muxes, case analysis and crossings, so only the board
# side is constrained here.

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

# The readout clock is clk_core inverted by the core's rdo_clk gate and
# delay line, then through an output pad, and the host measures the data
# window from this pin. The core's readout registers launch on clk_core's
# rising edge, half a cycle before rdo_clk rises.
create_generated_clock -name rdo_clk -source [get_ports clk_core] -master_clock clk_core -divide_by 1 -invert [get_ports rdo_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# The test clock muxes pass clk_link and spi_sck, and the reset synchronizers
# drive the resets.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10 [all_outputs]

# Link receiver, west and north
set_input_delay -clock clk_link -max 4.5 [get_ports {link_data* link_valid}]
set_input_delay -clock clk_link -min 1.0 [get_ports {link_data* link_valid}]

# SPI, south
set_input_delay -clock spi_sck -max 16 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 16 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0 [get_ports spi_miso]

# spi_cs_n also enters the register file's frame guard in clk_core through a
# synchronizer. Counted from the rising edge, its 16 ns of board delay alone
# would break the one-cycle bound on that crossing, so the same budget is
# given once more against the falling edge 20 ns later (-4 and -20 ns), and
# the crossing counts from that edge.
set_input_delay -clock spi_sck -clock_fall -add_delay -max -4 [get_ports spi_cs_n]
set_input_delay -clock spi_sck -clock_fall -add_delay -min -20 [get_ports spi_cs_n]
# The rising-edge copy of the same budget stays out of the crossing.
set_false_path -rise_from [get_clocks spi_sck] -through [get_ports spi_cs_n] -to [get_clocks clk_core]
# One core cycle at most into the synchronizer
set_max_delay $functional_period -ignore_clock_latency -fall_from [get_clocks spi_sck] -through [get_ports spi_cs_n] -to [get_clocks clk_core]
# It lands on the synchronizer's first stage, so no hold check applies.
set_false_path -hold -fall_from [get_clocks spi_sck] -through [get_ports spi_cs_n] -to [get_clocks clk_core]

# Interrupt, south
set_output_delay -clock clk_core -max 10 [get_ports irq]
set_output_delay -clock clk_core -min 0 [get_ports irq]

# irq is a level that the host samples asynchronously, and after a change it
# holds for at least two clk_core cycles (the testbench checks this), so its
# path may take two cycles.
set_multicycle_path 2 -setup -to [get_ports irq]
# Hold stays on the launching edge.
set_multicycle_path 1 -hold -to [get_ports irq]

# Readout, east
set_output_delay -clock rdo_clk -max 5.0 [get_ports {rdo_data* rdo_valid}]
set_output_delay -clock rdo_clk -min -1.0 [get_ports {rdo_data* rdo_valid}]

# Asynchronous resets
# rst_n and link_rst_n assert at any time and release through the core's
# reset synchronizers, so we only bound their spread to one core cycle.
set_max_delay $functional_period -ignore_clock_latency -from [get_ports {rst_n link_rst_n}]
# No clock launches them, so a hold check has nothing to compare against.
set_false_path -hold -from [get_ports {rst_n link_rst_n}]
