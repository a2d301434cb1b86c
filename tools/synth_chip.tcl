# Synthesis of tofh_chip with tofh_core as a black box
#   gatesyn tools/synth_chip.tcl OUT_DIR SDC SOURCES..

set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

# Libraries
# The cells come first and set the units. The pads are read for their pins
# and arcs only.
set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_lef $ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# The chip holds pads and wiring only. Every pad is instantiated in the RTL,
# and none may stand in for a buffer.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner}

set_thread_count 4

# Design
# The supply pads drive nothing that the netlist can see, so they are kept
# by name as well as by their attribute.
read_rtl -top tofh_chip -blackbox tofh_core $sources
link_design
set_dont_touch [get_cells {u_pad_* g_pad_*}]

read_sdc $sdc
synthesize

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/tofh_chip.v
