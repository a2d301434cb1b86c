# Flat timing of tofh_chip with tofh_core inside, one mode and corner a session

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/tofh_core/settings.tcl
source $root/scripts/flat_design.tcl

foreach name {FLAT_CORNER FLAT_CHIP_NETLIST FLAT_CORE_NETLIST FLAT_CHIP_PARASITICS FLAT_CORE_PARASITICS
              FLAT_CONSTRAINTS FLAT_OUTPUT} {
    if {![info exists ::env($name)]} {
        puts "flat_timing: $name is not set"
        exit 2
    }
}
set corner $::env(FLAT_CORNER)
set output_dir $::env(FLAT_OUTPUT)
file mkdir $output_dir
set_thread_count $thread_count
set start [clock milliseconds]

if {[catch {read_flat_design $corner $::env(FLAT_CHIP_NETLIST) $::env(FLAT_CORE_NETLIST) \
        $::env(FLAT_CHIP_PARASITICS) $::env(FLAT_CORE_PARASITICS) $sram_masters} instance]} {
    stop_flow "flat design not read: $instance"
}
set loaded [clock milliseconds]

# Constraints of the chip, and the core's exceptions under its instance
set ::clock_tree_built 1
read_constraints $::env(FLAT_CONSTRAINTS)

set core_exceptions 0
if {[info exists ::env(FLAT_CORE_CONSTRAINTS)] && $::env(FLAT_CORE_CONSTRAINTS) ne ""} {
    set core_exceptions [read_core_exceptions $::env(FLAT_CORE_CONSTRAINTS) $instance $output_dir/core_exceptions.sdc]
}
puts "core exceptions read under $instance: $core_exceptions"
set_propagated_clock [all_clocks]

# Worst path of each path group, late and early
set channel [open $output_dir/summary.tsv w]
puts $channel "corner\t$corner"
puts $channel "constraints\t$::env(FLAT_CONSTRAINTS)"
puts $channel "core_exceptions\t$core_exceptions"
proc clock_name {clock} {
    return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}
foreach {check delay} {setup max hold min} {
    foreach group [sta::path_group_names] {
        set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
        if {![llength $paths]} {
            continue
        }
        set path [lindex $paths 0]
        set missing [llength [find_timing_paths -path_delay $delay -path_group [list $group] \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
        puts $channel [join [list path $check $group [format %.4f [get_property $path slack]] \
            [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $missing] \t]
    }
    report_checks -path_delay $delay -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
        > $output_dir/$check.rpt
}

# Worst paths from the chip's data inputs and to its outputs, which the
# chip's sign-off times through the core's views
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
foreach {check delay} {setup max hold min} {
    foreach {side option objects} [list inputs -from $data_inputs outputs -to [all_outputs]] {
        set paths [find_timing_paths -path_delay $delay $option $objects -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            continue
        }
        set path [lindex $paths 0]
        puts $channel [join [list port $check $side [format %.4f [get_property $path slack]] \
            [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
}

# Endpoints that nothing times
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set output [utl::teeStringEnd]
set unconstrained {}
set listing 0
foreach line [split $output \n] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line]} {
        set listing 1
        continue
    }
    if {$listing && [regexp {^\s+(\S.*)$} $line -> name]} {
        lappend unconstrained [string trim $name]
    } else {
        set listing 0
    }
}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $output -> count] && $count != [llength $unconstrained]} {
    stop_flow "check_setup counts $count unconstrained endpoints but lists [llength $unconstrained]"
}
# A set_max_delay alone may still bound such an endpoint, which the report
# tells apart. An output port that is the source of a clock is the
# forwarded clock, which the data outputs are timed against.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
foreach name $unconstrained {
    if {$name in $clock_ports} {
        puts $channel "clock_output\t$name"
        continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    set bound -
    if {$object ne ""} {
        set paths [find_timing_paths -path_delay max -to $object]
        if {[llength $paths]} {
            set slack [get_property [lindex $paths 0] slack]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                set bound [format %.4f $slack]
            }
        }
    }
    puts $channel "unconstrained\t$name\t$bound"
}

puts $channel [format "seconds\t%.1f\t%.1f" [expr {($loaded - $start) / 1000.0}] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
puts $channel "end"
close $channel
puts "flat timing $corner done"
