# tofh_core in scan shift

# Clocks
# In shift the clk_link and spi_sck domains run on clk_core through the test
# clock muxes, so clk_core is the only clock.
create_clock -name clk_core -period 40 [get_ports clk_core]

# Mode
# The test clock muxes select clk_core, and rst_n bypasses the reset
# synchronizers and the spi_cs_n frame clear.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tofh_core.common.sdc]

# Port budgets
# The chip's 0 to 10 ns against clk_core at its pins, moved to the core's pins
# with the pad delays and derates of the functional file

# Scan inputs and the other data inputs
# clk_link and spi_sck are plain inputs here, which the test clock muxes ignore.
set shift_inputs [get_ports {link_data* link_valid spi_cs_n spi_mosi clk_link spi_sck}]
# max 10.7 = 10 + 1.05 * 1.06 (data pad, fall, slow) - 0.95 * 0.45 (clk_core pad, rise, slow)
set_input_delay -clock clk_core -max 10.7 $shift_inputs
# min -0.05 = 0 + 0.95 * 0.45 (data pad, rise, slow) - 1.05 * 0.45 (clk_core pad, rise, slow)
set_input_delay -clock clk_core -min -0.05 $shift_inputs

# Scan outputs and the other outputs
# rdo_clk's gate stays shut in test mode, so that port holds low here.
# max 14.8 = 10 + 1.05 * 4.12 (output pad, rise, slow) + 1.05 * 0.45 (clk_core pad, rise, slow)
set_output_delay -clock clk_core -max 14.8 [all_outputs]
# min 1.5 = 0 + 0.95 * 1.45 (output pad, fall, fast) + 0.95 * 0.18 (clk_core pad, rise, fast)
set_output_delay -clock clk_core -min 1.5 [all_outputs]
