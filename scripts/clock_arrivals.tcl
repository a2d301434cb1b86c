# Clock arrivals at the sinks of tofh_core and the readout window, one corner a session,
# for the core alone or for the flat chip from its clk_core pad

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/tofh_core/settings.tcl
source $root/scripts/flat_design.tcl

set level [expr {[info exists ::env(ARRIVALS_LEVEL)] ? $::env(ARRIVALS_LEVEL) : "core"}]
set required(core) {ARRIVALS_DATABASE ARRIVALS_PARASITICS}
set required(chip) {ARRIVALS_CHIP_NETLIST ARRIVALS_CORE_NETLIST ARRIVALS_CHIP_PARASITICS ARRIVALS_CORE_PARASITICS
    ARRIVALS_CORE_CONSTRAINTS}
if {![info exists required($level)]} {
    puts "clock_arrivals: level $level is neither core nor chip"
    exit 2
}
foreach name [concat {ARRIVALS_CORNER ARRIVALS_CONSTRAINTS ARRIVALS_OUTPUT} $required($level)] {
    if {![info exists ::env($name)]} {
        puts "clock_arrivals: $name is not set"
        exit 2
    }
}
set corner $::env(ARRIVALS_CORNER)
set_thread_count $thread_count

if {$level eq "core"} {
    set database $::env(ARRIVALS_DATABASE)
    set parasitics $::env(ARRIVALS_PARASITICS)
    set source "database $database"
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
    set scope ""
    set reference [get_ports clk_core]
} else {
    set parasitics "SPEF of both levels"
    set source "netlists $::env(ARRIVALS_CHIP_NETLIST) and $::env(ARRIVALS_CORE_NETLIST)"
    if {[catch {read_flat_design $corner $::env(ARRIVALS_CHIP_NETLIST) $::env(ARRIVALS_CORE_NETLIST) \
            $::env(ARRIVALS_CHIP_PARASITICS) $::env(ARRIVALS_CORE_PARASITICS) $sram_masters} instance]} {
        stop_flow "flat design not read: $instance"
    }
    set ::clock_tree_built 1
    read_constraints $::env(ARRIVALS_CONSTRAINTS)
    read_core_exceptions $::env(ARRIVALS_CORE_CONSTRAINTS) $instance \
        [file rootname $::env(ARRIVALS_OUTPUT)]_core_exceptions.sdc
    set_propagated_clock [all_clocks]
    set scope $instance/

    # Insertion counts from the clk_core pad's input pin, the pin that the
    # package pin's net reaches.
    set reference {}
    foreach pin [get_pins -quiet -of_objects [get_nets clk_core]] {
        if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend reference $pin
        }
    }
    if {[llength $reference] != 1} {
        stop_flow "the clk_core port reaches [llength $reference] pad pins, not one"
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
puts $channel "# level $level, corner $corner, parasitics $parasitics, $source"
puts $channel "scope\t$scope"
set reference_arrival [arrival $reference]
if {$reference_arrival eq ""} {
    stop_flow "clk_core reaches no arrival at [get_full_name $reference]"
}
puts $channel "reference\t[get_full_name $reference]\t$reference_arrival"

# The SRAMs' own Liberty, from which the report takes their internal latency
foreach master $sram_masters library [lrange [kit_liberty_files $corner $sram_masters] 1 end] {
    puts $channel "library\t$master\t$library"
}

foreach pin [all_registers -clock_pins] {
    set value [arrival $pin]
    if {$value eq ""} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set kind [expr {$master in $sram_masters ? "sram" : "register"}]
    set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
    puts $channel "sink\t[get_full_name $pin]\t$kind\t$master\t$clocks\t$value"
}

set head [get_pins $scope$readout_clock_head/A]
puts $channel "sink\t[get_full_name $head]\tforward\t[get_property [get_cells -of_objects $head] ref_name]\tclk_core\t[arrival $head]"

# Readout window: setup and hold of the data ports against rdo_clk
set readout_ports [get_ports {rdo_data* rdo_valid}]
set setup_path [lindex [find_timing_paths -to $readout_ports -path_delay max] 0]
set hold_path [lindex [find_timing_paths -to $readout_ports -path_delay min] 0]
puts $channel "window\tsetup\t[get_property $setup_path slack]"
puts $channel "window\thold\t[get_property $hold_path slack]"
close $channel
