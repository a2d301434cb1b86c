# tofh_core named changes and repair on the routed layout

source [file join [file dirname [info script]] setup.tcl]
begin_stage eco
set_thread_count $late_stage_thread_count
source_flow_hooks

read_kit_timing $sram_masters
read_db $build_dir/route/route.odb
read_timing_modes $constraints $::env(FLOW_SHIFT_SDC) $sram_masters
keep_port_out_of_repair rdo_clk
set_dont_use $dont_use_cells
set_kit_parasitics
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir $build_dir/eco/reports
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]

# Change list
if {![info exists ::env(FLOW_ECO_CHANGES)] || ![file exists $::env(FLOW_ECO_CHANGES)]} {
    stop_flow "no change list: FLOW_ECO_CHANGES must name one, even an empty one"
}
source $::env(FLOW_ECO_CHANGES)
if {![info exists eco_changes]} {
    stop_flow "$::env(FLOW_ECO_CHANGES) sets no eco_changes"
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Every change is checked before the first is made, so that a list with a
# wrong name leaves the layout as the route stage left it.
foreach change $eco_changes {
    set arguments [lrange $change 1 end]
    switch -- [lindex $change 0] {
        swap {
            if {[llength $arguments] != 2} {
                stop_flow "ECO: swap takes an instance and a master: $change"
            }
            lassign $arguments name master
            if {[$block findInst $name] eq "NULL"} {
                stop_flow "ECO: no instance $name"
            }
            if {[$db findMaster $master] eq "NULL"} {
                stop_flow "ECO: no master $master"
            }
        }
        buffer {
            if {[llength $arguments] < 2} {
                stop_flow "ECO: buffer takes a net, a master and any load pins: $change"
            }
            set loads [lassign $arguments net_name master]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                stop_flow "ECO: no net $net_name"
            }
            if {[$db findMaster $master] eq "NULL"} {
                stop_flow "ECO: no master $master"
            }
            foreach pin $loads {
                set iterm [$block findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
                    stop_flow "ECO: $pin is not a pin on $net_name"
                }
            }
        }
        remove {
            if {[llength $arguments] != 1} {
                stop_flow "ECO: remove takes one instance: $change"
            }
            set name [lindex $arguments 0]
            if {[$block findInst $name] eq "NULL"} {
                stop_flow "ECO: no instance $name"
            }
            if {![get_property [get_cells $name] is_buffer]} {
                stop_flow "ECO: $name is no buffer"
            }
        }
        default {
            stop_flow "ECO: unknown change: $change"
        }
    }
}
puts "ECO: named changes in $::env(FLOW_ECO_CHANGES): [llength $eco_changes]"

# Changes
# Pins that move or change net lose their wires, so every signal net of a
# changed cell is routed again, and both nets of a removed buffer.
if {[llength $eco_changes] > 0} {
    global_route -start_incremental
    set changed_cells {}
    set touched_nets {}
    set count 0

    foreach change $eco_changes {
        incr count
        switch -- [lindex $change 0] {
            swap {
                lassign [lrange $change 1 end] name master
                set inst [$block findInst $name]
                set old_master [[$inst getMaster] getName]
                if {[catch {replace_cell $name $master} swapped] || !$swapped} {
                    stop_flow "ECO: $name can't become $master: $swapped"
                }
                lappend changed_cells $name
                puts "ECO: swapped $name from $old_master to $master"
            }
            buffer {
                set loads [lassign [lrange $change 1 end] net_name master]
                set options [list -buffer_cell $master -buffer_name eco_buffer_$count -net_name eco_net_$count]
                if {[llength $loads] > 0} {
                    lappend options -load_pins [get_pins $loads]
                } else {
                    lappend options -net [get_nets $net_name]
                }
                if {[catch {get_full_name [insert_buffer {*}$options]} buffer_name]} {
                    stop_flow "ECO: no buffer on $net_name: $buffer_name"
                }
                set inst [$block findInst $buffer_name]
                lappend changed_cells [$inst getName]
                puts "ECO: inserted [$inst getName] ($master) on $net_name, driving\
                    [[[$inst getFirstOutput] getNet] getName]"
            }
            remove {
                set name [lindex $change 1]
                set nets [signal_nets [$block findInst $name]]
                remove_buffers [get_cells $name]
                if {[$block findInst $name] ne "NULL"} {
                    stop_flow "ECO: $name was not removed"
                }
                foreach net $nets {
                    if {[$block findNet $net] ne "NULL"} {
                        lappend touched_nets $net
                    }
                }
                puts "ECO: removed $name"
            }
        }
    }
    connect_supplies

    # Legalize the changed cells alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_legal_placement
    foreach name $changed_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        lappend touched_nets {*}[signal_nets $inst]
        lassign [$inst getLocation] x y
        puts [format "ECO: %s at %.2f %.2f um %s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            [$inst getOrient]]
    }

    # Reroute the touched nets
    set touched_nets [lmap name [lsort -unique $touched_nets] {
        if {[$block findNet $name] eq "NULL"} continue
        set name
    }]
    foreach name $touched_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [llength $touched_nets] nets to route again: [join $touched_nets {, }]"
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    set marker_count [count_route_violations $report_dir/eco_check_drc.rpt]
    puts "ECO: router's check after the changes: $marker_count markers"
    if {$marker_count > 0} {
        stop_flow "the changed nets leave $marker_count markers, see $report_dir/eco_check_drc.rpt"
    }

    # The repair below may size or remove any cell that it doesn't see as
    # fixed, and would undo a named change.
    foreach name $changed_cells {
        if {[$block findInst $name] ne "NULL"} {
            set_dont_touch [get_cells $name]
        }
    }
} else {
    puts "ECO: no changes, repair only"
}

# Repair on extracted wires
# The hold margin melts from 0.1 to about 0.03 ns at the SRAM inputs once
# the wires are extracted, so hold is repaired again on them.
set repair_start [clock seconds]
repair_extracted_timing $hold_margin $::env(FLOW_RULES)
puts "repair on extracted wires took [expr {[clock seconds] - $repair_start}] s"

# The repair leaves its own working parasitics in the session, so the
# reports come from a fresh extraction.
extract_for_timing $::env(FLOW_RULES)
report_scene_timing $report_dir/extracted "ECO, extracted:"
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations after the ECO: $antenna_count"
report_hold_buffers $report_dir/hold_buffers.txt $hold_area_limit

end_stage $build_dir/eco eco
