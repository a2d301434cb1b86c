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
    foreach clock {clk_core clk_link spi_sck} {
        set reference($clock) [get_ports $clock]
    }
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

    # Insertion counts from each clock pad's input pin, the pin that the
    # package pin's net reaches.
    foreach clock {clk_core clk_link spi_sck} {
        set reference($clock) {}
        foreach pin [get_pins -quiet -of_objects [get_nets $clock]] {
            if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend reference($clock) $pin
            }
        }
        if {[llength $reference($clock)] != 1} {
            stop_flow "the $clock port reaches [llength $reference($clock)] pad pins, not one"
        }
    }
}

# Arrival at a pin, late and rising unless another property is named, with
# the derates of the constraints
proc arrival {pin {property arrival_max_rise}} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set channel [open $::env(ARRIVALS_OUTPUT) w]
puts $channel "# level $level, corner $corner, parasitics $parasitics, $source"
puts $channel "scope\t$scope"
foreach clock {clk_core clk_link spi_sck} {
    set reference_arrival [arrival $reference($clock)]
    if {$reference_arrival eq ""} {
        stop_flow "$clock reaches no arrival at [get_full_name $reference($clock)]"
    }
    puts $channel "reference\t$clock\t[get_full_name $reference($clock)]\t$reference_arrival"
}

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

# Clock gates, at their clock pin
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*lgcp_*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set value [arrival $pin]
    if {$value eq ""} {
        continue
    }
    set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
    puts $channel "sink\t[get_full_name $pin]\tgate\t[get_property $cell ref_name]\t$clocks\t$value"
}

# Readout window: setup and hold of the data ports against rdo_clk
set readout_ports [get_ports {rdo_data* rdo_valid}]
set setup_path [lindex [find_timing_paths -to $readout_ports -path_delay max] 0]
set hold_path [lindex [find_timing_paths -to $readout_ports -path_delay min] 0]
puts $channel "window\tsetup\t[get_property $setup_path slack]"
puts $channel "window\thold\t[get_property $hold_path slack]"

# Edge times at the pins, counted from clk_core's rising edge at its port.
# rdo_clk rises after clk_core's falling edge.
set clock_port [get_ports rdo_clk]
puts $channel "window\tclock_early\t[arrival $clock_port arrival_min_rise]"
puts $channel "window\tclock_late\t[arrival $clock_port arrival_max_rise]"
set earliest {}
set latest {}
foreach port $readout_ports {
    foreach property {arrival_min_rise arrival_min_fall} {
        lappend earliest {*}[arrival $port $property]
    }
    foreach property {arrival_max_rise arrival_max_fall} {
        lappend latest {*}[arrival $port $property]
    }
}
if {$earliest eq {} || $latest eq {}} {
    stop_flow "the readout data ports have no arrivals"
}
puts $channel "window\tdata_earliest\t[tcl::mathfunc::min {*}$earliest]"
puts $channel "window\tdata_latest\t[tcl::mathfunc::max {*}$latest]"
close $channel
