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
# of the timer only as a warning, so every warning here stops the flow.
proc read_constraints {path} {
    if {![file exists $path]} {
        stop_flow "constraints $path not found"
    }
    set output [capture [list read_sdc $path]]
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $output]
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
