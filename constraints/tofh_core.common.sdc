# tofh_core: what both modes share, sourced after the mode's clocks

# Clock margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Pad side of the ports
# An input pad drives each input. Its core-side slew at slow lies between
# those of buf_2 and buf_4, so buf_2 stands in for it.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
# 0.04 pF of output pad pin and about 100 um of wire to it
set_load 0.06 [all_outputs]

# Asynchronous resets
# rst_n and link_rst_n assert at any time and release through the reset
# synchronizers (in shift, rst_n reaches every reset pin directly), so we
# only bound their spread to one core cycle. The input delay of 0 gives the
# bound a start point.
set_input_delay -clock clk_core 0 [get_ports {rst_n link_rst_n}]
# One functional core cycle at most
if {![info exists functional_period]} {
    set functional_period 10
}
set_max_delay $functional_period -ignore_clock_latency -from [get_ports {rst_n link_rst_n}]
# They are asynchronous to every clock, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n link_rst_n}]
