# tofh_chip and tofh_core as one design for the timer, with each level's own parasitics

proc pad_liberty_file {corner} {
    set conditions {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
    return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_[dict get $conditions $corner].lib
}

# The design named in a SPEF header, so that a file of the other level is
# refused before the timer reads it.
proc parasitics_design {path} {
    if {![file readable $path]} {
        error "parasitics $path not found"
    }
    set channel [open $path]
    set design ""
    for {set count 0} {$count < 50 && [gets $channel line] >= 0} {incr count} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
            break
        }
    }
    close $channel
    if {$design eq ""} {
        error "parasitics $path name no design in their header"
    }
    return $design
}

# The instance of the core, found by its cell rather than by name
proc core_instance {core_cell} {
    set names {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $core_cell} {
            lappend names [get_full_name $cell]
        }
    }
    if {[llength $names] != 1} {
        error "the chip holds [llength $names] instances of $core_cell, not one"
    }
    return [lindex $names 0]
}

# Drivers without parasitics, leaving out those whose net has no load,
# such as the read data pins of the SRAM ports that only write.
proc unannotated_drivers {} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set output [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $output -> total]
        || ![regexp {Found (\d+) partially unannotated drivers} $output -> partial]} {
        error "the timer's annotation report can't be read"
    }
    set missing {}
    foreach line [split $output \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            lappend missing $name
            continue
        }
        set loads 0
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_property $other direction] in {input inout} && $other ne $pin} {
                    incr loads
                }
            }
        }
        if {$loads > 0} {
            lappend missing $name
        }
    }
    return [list $partial $missing]
}

# Liberty of one corner for cells, SRAMs and pads, both netlists linked
# under the chip, the chip's parasitics at the top and the core's under
# its instance. Returns the core's instance name.
proc read_flat_design {corner chip_netlist core_netlist chip_parasitics core_parasitics sram_masters} {
    foreach {path design} [list $chip_parasitics tofh_chip $core_parasitics tofh_core] {
        set found [parasitics_design $path]
        if {$found ne $design} {
            error "parasitics $path describe $found, not $design"
        }
    }

    read_kit_corner $corner $sram_masters
    read_liberty [pad_liberty_file $corner]
    read_verilog $core_netlist
    read_verilog $chip_netlist
    link_design tofh_chip
    set instance [core_instance tofh_core]

    read_spef $chip_parasitics
    read_spef -path $instance $core_parasitics
    lassign [unannotated_drivers] partial missing
    if {$partial > 0 || [llength $missing] > 0} {
        error "parasitics leave $partial drivers in part and [llength $missing] drivers with loads unannotated,\
            such as [lrange $missing 0 4]"
    }
    return $instance
}

# The core's own exceptions in the chip
# The chip's constraints cover the board side only. The crossings and the
# test clock muxes' cut arcs of the core's file of the same mode are copied
# with each pin and cell moved under the core's instance, and read. Those
# that name ports are left out, because the chip's file bounds the same
# ports at its own pins. Plain variables of the file (the clock periods and
# the crossing bound) come along.
proc scoped_objects {kind instance args} {
    set patterns [lindex $args end]
    set scoped [lmap pattern $patterns {string cat $instance/ $pattern}]
    return [get_$kind {*}[lrange $args 0 end-1] $scoped]
}

# Exceptions of one file and of the files that it sources beside it
proc core_exception_commands {path instance} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set commands {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        regexp {^\s*(\S*)} $command -> first
        if {$first eq "source" && [regexp {(\S+\.sdc)\]?\s*$} $command -> name]} {
            lappend commands {*}[core_exception_commands [file join [file dirname $path] [file tail $name]] $instance]
        } elseif {$first in {set if} && ![regexp {get_(ports|pins|cells|clocks)} $command]} {
            # Periods and bounds that the exceptions below use
            lappend commands $command
        } elseif {$first in {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}
            && ![string match {*get_ports*} $command]} {
            lappend commands [string map [list {[get_pins } "\[scoped_objects pins $instance " \
                {[get_cells } "\[scoped_objects cells $instance "] $command]
        }
        set command ""
    }
    return $commands
}

proc read_core_exceptions {path instance scoped_path} {
    set commands [core_exception_commands $path $instance]
    set scoped [open $scoped_path w]
    puts -nonewline $scoped [join $commands ""]
    close $scoped
    read_constraints $scoped_path
    return [llength $commands]
}
