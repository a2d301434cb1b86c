# tofh_core fill, final netlist and layout

source [file join [file dirname [info script]] setup.tcl]
begin_stage finish
set_thread_count $late_stage_thread_count
source_flow_hooks

read_kit_timing $sram_masters
read_db $build_dir/eco/eco.odb
set final_dir $build_dir/final
set report_dir $final_dir/reports
file mkdir $report_dir

# Fill
# Fill cells only, because the kit's decap cells break Metal1 rule M1.b.
filler_placement $fill_cells
connect_supplies
check_legal_placement
check_supplies

# Netlist
# Fill cells have no logic and stay out of it.
write_verilog -remove_cells $fill_cells $final_dir/tofh_core.v

# Checks of the finished layout
set drc_count [count_route_violations $report_dir/drc.rpt]
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
report_design_area
report_hold_buffers $report_dir/hold_buffers.txt $hold_area_limit

set channel [open $report_dir/checks.txt w]
puts $channel "router_violations $drc_count\nantenna_violations $antenna_count"
close $channel
puts "finished layout: $drc_count router violations, $antenna_count antenna violations"

end_stage $final_dir tofh_core
