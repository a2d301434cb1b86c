# Flow checks and stage bookkeeping

proc stop_flow {message} {
    puts "FLOW STOP: $message"
    exit 1
}

proc begin_stage {name} {
    set ::stage_name $name
    set ::stage_start [clock milliseconds]
    puts "stage $name"
}

proc end_stage {directory stem} {
    file mkdir $directory
    write_db $directory/$stem.odb
    write_def $directory/$stem.def
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    puts [format "stage %s done in %.0f s" $::stage_name $seconds]
}

# Runs a command, shows its output and returns that output as well.
proc capture {script} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        stop_flow "$script: $message"
    }
    return $output
}

# An object that a constraint names but that the netlist lacks comes out
# of the timer only as a warning, so every warning here stops the flow,
# except the notices that the router's hooks list in flow_timer_notices.
proc read_constraints {path {mode ""}} {
    if {![file exists $path]} {
        stop_flow "constraints $path not found"
    }
    if {$mode eq ""} {
        set output [capture [list read_sdc $path]]
    } else {
        set output [capture [list read_sdc -mode $mode $path]]
    }
    set notices [expr {[info exists ::flow_timer_notices] ? $::flow_timer_notices : {}}]
    set warnings {}
    foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $output] {
        if {![regexp {(STA-\d+)\]} $line -> message] || $message ni $notices} {
            lappend warnings $line
        }
    }
    if {[llength $warnings]} {
        stop_flow "constraints that match nothing or fail:\n[join $warnings \n]"
    }
}

proc check_constrained {} {
    set output [capture {check_setup -verbose}]
    if {[string trim $output] ne ""} {
        stop_flow "timing setup is incomplete (unconstrained endpoints, unclocked registers or loops)"
    }
}

proc check_legal_placement {} {
    if {[catch {check_placement -verbose} message]} {
        stop_flow "placement is not legal: $message"
    }
    puts "placement legal"
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# Every macro must be fixed, upright or mirrored about x, inside the core,
# and clear of the others including both halos.
proc check_macros {halo} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set gap [ord::microns_to_dbu [expr {2 * $halo}]]
    set macros [macro_instances]
    set faults {}

    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
    }

    foreach first $macros {
        set a [$first getBBox]
        foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] + $gap && [$b xMin] < [$a xMax] + $gap
                && [$a yMin] < [$b yMax] + $gap && [$b yMin] < [$a yMax] + $gap} {
                lappend faults "[$first getName] and [$second getName] overlap or break the halo"
            }
        }
    }

    if {[llength $faults]} {
        stop_flow "illegal macros:\n[join $faults \n]"
    }
    puts "macros legal: [llength $macros]"
}

# Every supply pin of every instance must sit on VDD or VSS, and each net
# must form one connected grid.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        stop_flow "[llength $open] supply pins not on their supply, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            stop_flow "supply $net is not one connected grid: $message"
        }
    }
    puts "supplies connected"
}

# Both modes in one session: func with the slow and fast corners that
# read_kit_timing made, shift with two scenes of its own. The second read of
# the functional constraints after the tree replaces the first.
proc read_timing_modes {func_constraints shift_constraints sram_masters} {
    set ::clock_tree_built 1
    read_constraints $func_constraints func
    set_propagated_clock [all_clocks]
    read_constraints $shift_constraints shift
    if {[lsearch -exact [lmap scene [get_scenes] {get_name $scene}] shift_slow] < 0} {
        define_scene shift_slow -mode shift -liberty [kit_liberty_files slow $sram_masters]
        define_scene shift_fast -mode shift -liberty [kit_liberty_files fast $sram_masters]
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}

# Steps that need the router's own commands come from the tools folder,
# which make names in FLOW_HOOKS.
proc source_flow_hooks {} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        stop_flow "FLOW_HOOKS is not set; run the stages through make"
    }
    uplevel #0 [list source $::env(FLOW_HOOKS)]
}

# Worst and total slack of every scene into the log, and its worst paths
# into a folder
proc report_scene_timing {report_dir label} {
    file mkdir $report_dir
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        set setup_wns [sta::worst_slack -scene $scene -max]
        set setup_tns [sta::total_negative_slack -scene $scene -max]
        set hold_wns [sta::worst_slack -scene $scene -min]
        set hold_tns [sta::total_negative_slack -scene $scene -min]
        puts [format "%s %-10s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f ns" \
            $label $scene $setup_wns $setup_tns $hold_wns $hold_tns]
        report_checks -path_delay max -scenes $scene -group_path_count 10 -format summary \
            > $report_dir/${scene}_setup.rpt
        report_checks -path_delay max -scenes $scene -group_path_count 2 -fields {slew capacitance fanout} \
            >> $report_dir/${scene}_setup.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 10 -format summary \
            > $report_dir/${scene}_hold.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 2 -fields {slew capacitance fanout} \
            >> $report_dir/${scene}_hold.rpt
    }
}

# The forwarded clock's port leaves half a cycle after the clk_core edge,
# through the inverter, the gate and the delay cells, and its bound against
# clk_core's next rising edge can't be met in either mode. A repair would
# only spoil the readout window by speeding up the inverter and the gate,
# so the port is cut from this session's timing, and the window is checked
# in the clock report, one corner at a time.
proc keep_port_out_of_repair {port} {
    foreach mode {shift func} {
        set_mode $mode
        set_false_path -to [get_ports $port]
    }
}

# Area of the hold buffers (named hold* by the repair) against all standard
# cells without fill, into the log and a file
proc report_hold_buffers {path limit_pct} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    set share [expr {100.0 * $hold_area / $cell_area}]
    puts [format "hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of cells (limit %s%%)" \
        $hold_count $hold_area $share $cell_area $limit_pct]
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel [format "hold_buffers %d\nhold_buffer_area_um2 %.1f\ncell_area_um2 %.1f\nhold_buffer_share_pct %.3f" \
        $hold_count $hold_area $cell_area $share]
    close $channel
    if {$share > $limit_pct} {
        puts [format "hold buffers take %.2f%% of the cell area, over the specification's %s%%" $share $limit_pct]
    }
}
