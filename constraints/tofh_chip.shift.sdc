# tofh_chip in scan shift, at the package pins
#
# The core is read through its shift views. Scan chain i enters on
# link_data[i] and leaves on rdo_data[i].

# Clocks
# In shift the clk_link and spi_sck domains run on clk_core inside the core.
create_clock -name clk_core -period 40 [get_ports clk_core]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# The test clock muxes select clk_core, and rst_n bypasses the reset
# synchronizers and the spi_cs_n frame clear.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10 [all_outputs]

# Every pin against clk_core
# clk_link and spi_sck are plain inputs here, which the test clock muxes ignore.
set shift_inputs [get_ports {link_data* link_valid spi_cs_n spi_mosi clk_link spi_sck}]
set_input_delay -clock clk_core -max 10 $shift_inputs
set_input_delay -clock clk_core -min 0 $shift_inputs
# The core keeps the rdo_clk gate shut in test mode, so rdo_clk holds low.
# Its shift view has no arc to that pin, so the constant is given here,
# and the port keeps the budget of the other outputs.
set_case_analysis 0 [get_pins u_core/rdo_clk]
set shift_outputs [get_ports {rdo_data* rdo_valid rdo_clk spi_miso irq}]
set_output_delay -clock clk_core -max 10 $shift_outputs
set_output_delay -clock clk_core -min 0 $shift_outputs

# Asynchronous resets
# rst_n reaches every reset pin directly in shift and link_rst_n reaches the
# link reset synchronizers, so we only bound their spread to one functional
# core cycle.
if {![info exists functional_period]} {
    set functional_period 10
}
set_max_delay $functional_period -ignore_clock_latency -from [get_ports {rst_n link_rst_n}]
# No clock launches them, so a hold check has nothing to compare against.
set_false_path -hold -from [get_ports {rst_n link_rst_n}]
