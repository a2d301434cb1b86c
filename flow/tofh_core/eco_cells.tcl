# Added cells of a functional ECO: nets by reference, registers on the
# nearest clock leaf, reset and scan enable nets, scan stitching and the
# sweep of logic that lost its last load

namespace eval eco {
    variable max_fanout 8
    variable leaf_reach 100.0
    variable tree_reach 500.0
    variable added {}
    variable registers {}
    variable detached {}
    variable swept_inputs {}
}

proc eco::signal_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc eco::distance {inst x y} {
    lassign [scan::center $inst] cx cy
    return [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
}

# A net named in a change: a net name, or INSTANCE/PIN for the net that
# the pin is on when the change is made
proc eco::find_net {block reference} {
    set net [$block findNet $reference]
    if {$net ne "NULL"} {
        return $net
    }
    set iterm [$block findITerm $reference]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# Root of a buffer tree: up through buffers and inverters to the first
# other driver, with the count of inverters on the way, so that two nets
# carry the same signal only where both agree
proc eco::tree_root {net} {
    set inversions 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set driver_inst [$driver getInst]
        set master_name [[$driver_inst getMaster] getName]
        if {[string match sg13g2_inv_* $master_name]} {
            incr inversions
        } elseif {![scan::is_buffer $master_name]} {
            break
        }
        set upstream [[$driver_inst findITerm A] getNet]
        if {$upstream eq "NULL"} {
            break
        }
        set net $upstream
    }
    return [list [$net getName] [expr {$inversions % 2}]]
}

# The nearest net of the anchor's tree on the given pin with room for one
# more load. A clock pin takes only a leaf, a net that clocks registers,
# while a reset or scan enable pin may take any net of its buffer tree.
# Returns {net distance}, or an empty list when none has room.
proc eco::tree_net {block anchor pin x y reach} {
    variable max_fanout
    variable added
    set root [eco::tree_root [[$anchor findITerm $pin] getNet]]
    set best {}
    set best_distance 1e9
    set seen {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $added} {
            continue
        }
        set distance [eco::distance $inst $x $y]
        if {$distance > $reach || $distance >= $best_distance} {
            continue
        }
        if {$pin eq "CLK"} {
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL" || ![scan::is_scan_master [[$inst getMaster] getName]]} {
                continue
            }
            set iterms [list $iterm]
        } else {
            set iterms [$inst getITerms]
        }
        foreach iterm $iterms {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            if {[eco::signal_loads $net] >= $max_fanout || [eco::tree_root $net] ne $root} {
                continue
            }
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return {}
    }
    return [list $best $best_distance]
}

# A new clock leaf beside the register: a copy of the nearest leaf's
# buffer on that leaf's parent net
proc eco::new_clock_leaf {block anchor x y name} {
    variable max_fanout
    variable added
    set root [eco::tree_root [[$anchor findITerm CLK] getNet]]
    set nearest {}
    set nearest_distance 1e9
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || ![scan::is_scan_master [[$inst getMaster] getName]]} {
            continue
        }
        set distance [eco::distance $inst $x $y]
        if {$distance < $nearest_distance && [eco::tree_root [$iterm getNet]] eq $root} {
            set nearest [$iterm getNet]
            set nearest_distance $distance
        }
    }
    set leaf_buffer [[$nearest getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    if {[eco::signal_loads $parent] >= $max_fanout} {
        stop_flow "ECO: no room for a new leaf under [$parent getName] for $name"
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $name
    puts "ECO: new clock leaf $name ([[$leaf_buffer getMaster] getName]) on [$parent getName]"
    return $net
}

# Clock, reset and scan enable of each added register, and its place in
# the chain of the nearest scan register on its own leaf
proc eco::hook_registers {block chains_in chains_out} {
    variable registers
    variable leaf_reach
    variable tree_reach
    variable added

    set chains {}
    set channel [open $chains_in r]
    while {[gets $channel line] >= 0} {
        # Names keep their backslashes, so the line is split, not read as a list
        set fields [lsearch -all -inline -not -exact [split [string trim $line] " "] ""]
        if {[llength $fields] > 0} {
            lappend chains [lindex $fields 0] [lrange $fields 1 end]
        }
    }
    close $channel

    set count 0
    foreach {name anchor_name} $registers {
        incr count
        set inst [$block findInst $name]
        set anchor [$block findInst $anchor_name]
        lassign [scan::center $anchor] x y

        set leaf [eco::tree_net $block $anchor CLK $x $y $leaf_reach]
        if {$leaf eq ""} {
            set clock_net [eco::new_clock_leaf $block $anchor $x $y eco_clock_leaf_$count]
        } else {
            set clock_net [lindex $leaf 0]
        }
        [$inst findITerm CLK] connect $clock_net

        foreach pin {RESET_B SCE} {
            set found [eco::tree_net $block $anchor $pin $x $y $tree_reach]
            if {$found eq ""} {
                stop_flow "ECO: no $pin net with room within $tree_reach um of $anchor_name"
            }
            [$inst findITerm $pin] connect [lindex $found 0]
        }

        # Chain: right after the nearest chained register on the same leaf
        set previous {}
        set previous_distance 1e9
        foreach iterm [$clock_net getITerms] {
            set other [$iterm getInst]
            if {[$other getName] in $added || ![scan::is_scan_master [[$other getMaster] getName]]} {
                continue
            }
            set distance [eco::distance $other $x $y]
            if {$distance < $previous_distance} {
                set previous $other
                set previous_distance $distance
            }
        }
        if {$previous eq ""} {
            stop_flow "ECO: no chained register on [$clock_net getName] for $name"
        }
        set previous_name [$previous getName]
        set placed 0
        dict for {chain members} $chains {
            set at [lsearch -exact $members $previous_name]
            if {$at < 0} {
                continue
            }
            if {$at == [llength $members] - 1} {
                stop_flow "ECO: $previous_name ends chain $chain, so $name can't follow it"
            }
            set next [$block findInst [lindex $members [expr {$at + 1}]]]
            set next_pin [expr {[scan::is_scan_master [[$next getMaster] getName]] ? "SCD" : "D"}]
            set next_iterm [$next findITerm $next_pin]
            [$inst findITerm SCD] connect [$next_iterm getNet]
            scan::reconnect $next_iterm [[$inst findITerm Q] getNet]
            dict set chains $chain [linsert $members [expr {$at + 1}] $name]
            set placed 1
            puts "ECO: $name on [$clock_net getName], reset [[[$inst findITerm RESET_B] getNet] getName],\
                scan enable [[[$inst findITerm SCE] getNet] getName], chain $chain after $previous_name"
            break
        }
        if {!$placed} {
            stop_flow "ECO: $previous_name is in no chain of $chains_in"
        }
    }

    set channel [open $chains_out w]
    dict for {chain members} $chains {
        puts $channel "$chain [join $members { }]"
    }
    close $channel
}

# Cells whose outputs lost their last load through a moved pin go, and so
# do the cells that fed only them.
proc eco::sweep {block} {
    variable detached
    variable added
    variable swept_inputs
    set removed {}
    set nets $detached
    while {[llength $nets] > 0} {
        set net_name [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [eco::signal_loads $net] > 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [scan::is_scan_master [$master getName]] || [$inst getName] in $added} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco::signal_loads [$iterm getNet]] > 0} {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
                lappend inputs [$pin_net getName]
            }
        }
        lappend removed "[$inst getName] ([$master getName])"
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach output $outputs {
            if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
        lappend nets {*}$inputs
        lappend swept_inputs {*}$inputs
    }
    return $removed
}
