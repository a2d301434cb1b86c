# tofh_chip final database, DEF and netlist

source [file join [file dirname [info script]] setup.tcl]
begin_stage finish
source_flow_hooks

read_chip_views
read_db $build_dir/route/route.odb

check_chip_supplies
set markers [count_route_violations $build_dir/final/drc.rpt]
# The pads' output pins carry no gate area in their LEF, so only the core's
# inputs are judged here.
set antenna_violations [check_antennas -report_file $build_dir/final/antenna.rpt]
puts "finished chip: $markers router markers, $antenna_violations antenna violations"
if {$markers || $antenna_violations} {
    stop_flow "the finished chip has $markers router markers and $antenna_violations antenna violations"
}

file mkdir $build_dir/final
write_verilog $build_dir/final/$design.v
end_stage $build_dir/final $design
