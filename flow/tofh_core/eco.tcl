# tofh_core named changes and repair on the routed layout

source [file join [file dirname [info script]] setup.tcl]
begin_stage eco
set_thread_count $late_stage_thread_count
source_flow_hooks

read_kit_timing $sram_masters

# A functional ECO starts from a finished layout, whose fill makes way for
# the new cells and is placed again by the finishing stage.
if {[info exists ::env(FLOW_ECO_START)]} {
    read_db $::env(FLOW_ECO_START)
    remove_fillers
} else {
    read_db $build_dir/route/route.odb
}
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
source [file join [file dirname [info script]] ../common/scan.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]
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
# wrong name leaves the layout as the route stage left it. Cells and nets
# that the list adds count from the change that adds them.
set new_cells {}
set new_nets {}
proc master_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
        return [$inst getMaster]
    }
    if {[dict exists $::new_cells $name]} {
        return [[ord::get_db] findMaster [dict get $::new_cells $name]]
    }
    return NULL
}
foreach change $eco_changes {
    set arguments [lrange $change 1 end]
    switch -- [lindex $change 0] {
        add -
        register {
            if {[llength $arguments] != 3} {
                stop_flow "ECO: [lindex $change 0] takes an instance, a master and the instance beside it: $change"
            }
            lassign $arguments name master near
            if {[$block findInst $name] ne "NULL" || [dict exists $new_cells $name]} {
                stop_flow "ECO: instance $name exists already"
            }
            # A netlist reader refuses a cell and a net of one name
            if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
                stop_flow "ECO: $name is the name of a net"
            }
            if {[$db findMaster $master] eq "NULL"} {
                stop_flow "ECO: no master $master"
            }
            if {[$block findInst $near] eq "NULL"} {
                stop_flow "ECO: no instance $near"
            }
            if {[lindex $change 0] eq "register" && ![scan::is_scan_master $master]} {
                stop_flow "ECO: $master is no scan register"
            }
            dict set new_cells $name $master
        }
        net {
            if {[llength $arguments] != 1} {
                stop_flow "ECO: net takes one name: $change"
            }
            set name [lindex $arguments 0]
            if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
                stop_flow "ECO: net $name exists already"
            }
            if {[$block findInst $name] ne "NULL" || [dict exists $new_cells $name]} {
                stop_flow "ECO: $name is the name of a cell"
            }
            lappend new_nets $name
        }
        connect {
            if {[llength $arguments] != 3} {
                stop_flow "ECO: connect takes an instance, a pin and a net: $change"
            }
            lassign $arguments name pin reference
            set master [master_of $name]
            if {$master eq "NULL"} {
                stop_flow "ECO: no instance $name"
            }
            if {[$master findMTerm $pin] eq "NULL"} {
                stop_flow "ECO: [$master getName] has no pin $pin"
            }
            if {$reference ni $new_nets && [eco::find_net $block $reference] eq "NULL"} {
                set at [string last / $reference]
                if {$at < 0 || ![dict exists $new_cells [string range $reference 0 [expr {$at - 1}]]]} {
                    stop_flow "ECO: no net $reference"
                }
            }
        }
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
        move {
            if {[llength $arguments] != 2} {
                stop_flow "ECO: move takes an instance and the instance to place it beside: $change"
            }
            foreach name $arguments {
                if {[$block findInst $name] eq "NULL" && ![dict exists $new_cells $name]} {
                    stop_flow "ECO: no instance $name"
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
if {[dict size $new_cells] > 0} {
    foreach name {FLOW_SCAN_CHAINS FLOW_SCAN_CHAINS_OUT} {
        if {![info exists ::env($name)]} {
            stop_flow "ECO: the list adds cells, so $name must name the chain file"
        }
    }
}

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
            add -
            register {
                lassign [lrange $change 1 end] name master near
                set inst [odb::dbInst_create $block [$db findMaster $master] $name]
                lassign [[$block findInst $near] getLocation] x y
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend changed_cells $name
                lappend eco::added $name
                if {[lindex $change 0] eq "register"} {
                    lappend eco::registers $name $near
                }
            }
            net {
                set net [odb::dbNet_create $block [lindex $change 1]]
                lappend touched_nets [$net getName]
            }
            connect {
                lassign [lrange $change 1 end] name pin reference
                set iterm [[$block findInst $name] findITerm $pin]
                set net [eco::find_net $block $reference]
                set old_net [$iterm getNet]
                if {$old_net ne "NULL"} {
                    $iterm disconnect
                    lappend eco::detached [$old_net getName]
                    lappend touched_nets [$old_net getName]
                }
                $iterm connect $net
                lappend touched_nets [$net getName]
            }
            move {
                lassign [lrange $change 1 end] name near
                set inst [$block findInst $name]
                lassign [[$block findInst $near] getLocation] x y
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend changed_cells $name
                puts "ECO: moved $name beside $near"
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

    # Added registers and the logic that lost its loads
    if {[llength $eco::registers] > 0} {
        eco::hook_registers $block $::env(FLOW_SCAN_CHAINS) $::env(FLOW_SCAN_CHAINS_OUT)
        set changed_cells [lsort -unique [concat $changed_cells $eco::added]]
    }
    set swept [eco::sweep $block]
    puts "ECO: [llength $swept] cells removed with the loads they lost: [join $swept {, }]"
    foreach name [lsort -unique $eco::swept_inputs] {
        if {[$block findNet $name] ne "NULL"} {
            lappend touched_nets $name
        }
    }
    foreach name $eco::detached {
        if {[$block findNet $name] ne "NULL"} {
            lappend touched_nets $name
        }
    }

    # Nets of the new cells against slew, capacitance, fanout and wire
    # length. Every other net and every start cell is held, so the repair
    # only buffers the wires that the change list touched.
    if {[llength $eco::added] > 0} {
        set repaired_nets {}
        foreach name $eco::added {
            lappend repaired_nets {*}[signal_nets [$block findInst $name]]
        }
        set repaired_nets [lsort -unique $repaired_nets]
        set held {}
        foreach net [$block getNets] {
            set clock 0
            foreach iterm [$net getITerms] {
                if {[$iterm isClocked]} {
                    set clock 1
                }
            }
            if {[$net getName] ni $repaired_nets || $clock} {
                $net setDoNotTouch 1
                lappend held $net
            }
        }
        set cells_before {}
        foreach inst [$block getInsts] {
            dict set cells_before [$inst getName] 1
            if {[$inst getName] ni $changed_cells} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
        estimate_parasitics -placement
        repair_design
        foreach object $held {
            $object setDoNotTouch 0
        }
        set repair_cells {}
        foreach inst [$block getInsts] {
            if {![dict exists $cells_before [$inst getName]]} {
                lappend repair_cells [$inst getName]
            }
        }
        puts "ECO: the repair of the new cells' nets added [llength $repair_cells] cells"
        lappend changed_cells {*}$repair_cells
        lappend touched_nets {*}$repaired_nets
    }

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
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 1
        }
    }
} else {
    puts "ECO: no changes, repair only"
}

# Repair on extracted wires
# The hold margin melts from 0.1 to about 0.03 ns at the SRAM inputs once
# the wires are extracted, so hold is repaired again on them.
# After a functional change every start cell stays where and what it
# was, so only the new cells and the buffers of the repair can change.
set held {}
if {[llength $eco::added] > 0} {
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $changed_cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setDoNotTouch 1
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}
set repair_start [clock seconds]
repair_extracted_timing $hold_margin $::env(FLOW_RULES)
puts "repair on extracted wires took [expr {[clock seconds] - $repair_start}] s"
foreach inst $held {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}

# The repair leaves its own working parasitics in the session, so the
# reports come from a fresh extraction.
extract_for_timing $::env(FLOW_RULES)
report_scene_timing $report_dir/extracted "ECO, extracted:"
set antenna_count [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna violations after the ECO: $antenna_count"
report_hold_buffers $report_dir/hold_buffers.txt $hold_area_limit

end_stage $build_dir/eco eco
