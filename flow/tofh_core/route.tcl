# tofh_core global and detailed routing with antenna repair

source [file join [file dirname [info script]] setup.tcl]
begin_stage route
set_thread_count $late_stage_thread_count
source_flow_hooks

read_kit_timing $sram_masters
read_db $build_dir/cts/cts.odb
read_timing_modes $constraints $::env(FLOW_SHIFT_SDC) $sram_masters
keep_port_out_of_repair rdo_clk
set_dont_use $dont_use_cells
set_kit_parasitics
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set report_dir $build_dir/route/reports
file mkdir $report_dir

# Capacity
# Metal2 carries most pin access, so it gives up the most.
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Input diodes
# The chip's wires from the pads end on these pins, and the chip's antenna
# check sees only the core's abstract. A diode on every input net, beside its
# pin, goes into the abstract as diffusion area and protects the gates behind
# it whatever length of wire the chip adds. The port nets are kept out of
# repair from here on, so that no buffer separates a diode from its pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set diode [odb::dbInst_create $block $diode_master ${name}_diode]
    [$diode findITerm A] connect [$bterm getNet]
    set pin_box [$bterm getBBox]
    $diode setLocation [$pin_box xMin] [$pin_box yMin]
    $diode setPlacementStatus PLACED
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    incr diode_count
}
connect_supplies
detailed_placement
check_legal_placement
puts "input diodes: $diode_count"

# The three readout leaves are routed to one length.
match_net_lengths [get_nets readout_clock_leaf_*] 10

# Global route
# An overflow stops the stage here, ahead of the detailed route.
set route_start [clock seconds]
if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt -verbose} message]} {
    stop_flow "global route overflows ($message), see $report_dir/congestion.rpt"
}
puts "global route took [expr {[clock seconds] - $route_start}] s"
estimate_parasitics -global_routing
report_scene_timing $report_dir/global_route "global route:"

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_area_limit
detailed_placement
check_legal_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scene_timing $report_dir/global_route_repaired "global route, repaired:"

# Antennas
# Diodes where a jumper can't serve, before the detailed route
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
connect_supplies
check_legal_placement
puts "antenna violations on the global routes: [check_antennas]"

# Detailed route
set route_start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
puts "detailed route took [expr {[clock seconds] - $route_start}] s"

# Timing on extracted wires, ahead of the ECO stage's repair
extract_for_timing $::env(FLOW_RULES)
report_scene_timing $report_dir/extracted "detailed route, extracted:"
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations after the detailed route: $antenna_count"
report_hold_buffers $report_dir/hold_buffers.txt $hold_area_limit

end_stage $build_dir/route route
