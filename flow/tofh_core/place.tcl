# tofh_core placement

source [file join [file dirname [info script]] setup.tcl]
begin_stage place

read_kit_timing $sram_masters
read_db $build_dir/pdn/pdn.odb
read_constraints $constraints
set_dont_use $dont_use_cells
set_kit_parasitics
set_routing_layers -signal $signal_layer_min-$signal_layer_max

check_constrained
check_macros $macro_halo

# Port buffers
# buffer_ports leaves out the mode ports, which the constraints hold
# constant, so they get theirs by hand. The scan_en tree then grows below
# its buffer.
buffer_ports
foreach port $mode_ports {
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port -net_name ${port}_buffered
}

# Scan chains
# The chains are stitched by location, so a quick placement comes first.
source $design_dir/../common/scan.tcl
global_placement -density $place_density
scan_stitch_chains $build_dir/place/scan_chains.txt $scan_chain_count link_data rdo_data
scan_build_enable_tree scan_en

# Placement
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement

# Repair
repair_design
connect_supplies
detailed_placement
check_legal_placement
check_supplies
check_constrained

# Timing at the slow corner
estimate_parasitics -placement
set report_dir $build_dir/place/reports
file mkdir $report_dir
report_checks -path_delay max -corner slow -group_path_count 20 -format summary > $report_dir/setup_worst.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} \
    > $report_dir/setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format summary
report_design_area
scan_report_enable_tree scan_en

set wns [sta::worst_slack -corner slow -max]
set tns [sta::total_negative_slack -corner slow -max]
puts [format "placed setup at slow: WNS %.3f ns, TNS %.3f ns" $wns $tns]
if {$wns < $setup_wns_target} {
    puts [format "placed setup WNS misses the placement target of %.1f ns" $setup_wns_target]
}

end_stage $build_dir/place placed
