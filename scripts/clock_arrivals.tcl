# Clock arrivals at the sinks of tofh_core and the readout window, one corner a session

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/tofh_core/settings.tcl

foreach name {ARRIVALS_DATABASE ARRIVALS_CORNER ARRIVALS_CONSTRAINTS ARRIVALS_PARASITICS ARRIVALS_OUTPUT} {
    if {![info exists ::env($name)]} {
        puts "clock_arrivals: $name is not set"
        exit 2
    }
}
set database $::env(ARRIVALS_DATABASE)
set corner $::env(ARRIVALS_CORNER)
set parasitics $::env(ARRIVALS_PARASITICS)
source_flow_hooks

read_kit_corner $corner $sram_masters
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_kit_views $sram_masters
    read_def $database
}
set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_CONSTRAINTS)
set_propagated_clock [all_clocks]
set_kit_parasitics

switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    extraction {
        extract_for_timing $::env(ARRIVALS_RULES)
    }
    default {
        puts "clock_arrivals: parasitics $parasitics is neither placement nor extraction"
        exit 2
    }
}

# Late arrival of the rising edge, with the late derate of the constraints
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set channel [open $::env(ARRIVALS_OUTPUT) w]
puts $channel "# corner $corner, parasitics $parasitics, database $database"
foreach pin [all_registers -clock_pins] {
    set value [arrival $pin]
    if {$value eq ""} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set kind [expr {[string match RM_IHPSG13_* [get_property $cell ref_name]] ? "sram" : "register"}]
    set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
    puts $channel "sink\t[get_full_name $pin]\t$kind\t$clocks\t$value"
}

set head [get_pins $readout_clock_head/A]
puts $channel "sink\t[get_full_name $head]\tforward\tclk_core\t[arrival $head]"

# Readout window: setup and hold of the data ports against rdo_clk
set readout_ports [get_ports {rdo_data* rdo_valid}]
set setup_path [lindex [find_timing_paths -to $readout_ports -path_delay max] 0]
set hold_path [lindex [find_timing_paths -to $readout_ports -path_delay min] 0]
puts $channel "window\tsetup\t[get_property $setup_path slack]"
puts $channel "window\thold\t[get_property $hold_path slack]"
close $channel
