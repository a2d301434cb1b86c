# Scan insertion in the layout database

namespace eval scan {
    variable scan_masters {
        sg13g2_dfrbp_1   sg13g2_sdfrbp_1
        sg13g2_dfrbp_2   sg13g2_sdfrbp_2
        sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    }
    variable lockup_master sg13g2_dllrq_1
    variable tie_high_master sg13g2_tiehi
    variable lockup_prefix scan_lockup
    variable tree_prefix scan_enable_tree
}

# Shared procedures

proc scan::is_scan_master {name} {
    variable scan_masters
    return [expr {[lsearch -exact [dict values $scan_masters] $name] >= 0}]
}

proc scan::is_unscanned_register {name} {
    variable scan_masters
    if {[dict exists $scan_masters $name]} {
        return 1
    }
    return [expr {[string match sg13g2_df* $name] || [string match sg13g2_sdfbbp* $name]
        || [string match sg13g2_dl\[hl\]* $name]}]
}

proc scan::port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "scan: port $port has no net"
    }
    return $net
}

proc scan::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::is_buffer {master_name} {
    return [expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]}]
}

# Net of an output pin, made when the pin is open
proc scan::output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc scan::reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Clock branch of a register: the net above its clock pin, through buffers
proc scan::clock_branch {clock_net} {
    set net $clock_net
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set driver_inst [$driver getInst]
        if {![scan::is_buffer [[$driver_inst getMaster] getName]]} {
            return [$net getName]
        }
        set upstream [[$driver_inst findITerm A] getNet]
        if {$upstream eq "NULL"} {
            return [$net getName]
        }
        set net $upstream
    }
}

# Clock domain: as the branch, but also through clock gates, up to a port or a mux
proc scan::clock_domain {clock_net} {
    set net $clock_net
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set driver_inst [$driver getInst]
        set master_name [[$driver_inst getMaster] getName]
        if {[scan::is_buffer $master_name]} {
            set pin A
        } elseif {[string match sg13g2_*lgcp* $master_name]} {
            set pin CLK
        } else {
            return [$net getName]
        }
        set upstream [[$driver_inst findITerm $pin] getNet]
        if {$upstream eq "NULL"} {
            return [$net getName]
        }
        set net $upstream
    }
}

# Boustrophedon order of {payload x y} items. An odd row count makes the
# path start at the west edge and end at the east edge.
proc scan::snake_order {items} {
    set count [llength $items]
    if {$count < 3} {
        return [lsort -integer -index 1 $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 1)}]
    set spacing [expr {sqrt(double($width) * $height / $count)}]
    set rows [expr {2 * int($height / (4.0 * $spacing)) + 1}]
    set row_height [expr {double($height) / $rows}]

    set keyed {}
    foreach item $items {
        lassign $item payload x y
        set row [expr {min($rows - 1, int(($y - $y_low) / $row_height))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $item]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

# Flop swap

proc scan_swap_flops {{enable_port scan_en}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [scan::port_net $block $enable_port]

    set swapped 0
    set by_master {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $scan::scan_masters $master_name]} {
            continue
        }
        set scan_name [dict get $scan::scan_masters $master_name]
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            error "scan: library cell $scan_name is not loaded"
        }

        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status

        # SCD loops back to the flop's own Q until the chains are stitched.
        # A shared low tie would be one net on every flop, and it would pull
        # them together in the global placement that the stitching reads.
        [$scan_inst findITerm SCE] connect $enable_net
        [$scan_inst findITerm SCD] connect [scan::output_net $block $scan_inst Q]

        incr swapped
        dict incr by_master $scan_name
    }

    set left 0
    foreach inst [$block getInsts] {
        if {[dict exists $scan::scan_masters [[$inst getMaster] getName]]} {
            incr left
        }
    }
    puts "scan: swapped $swapped flops ([join [lmap {name count} $by_master {string cat "$name $count"}] {, }]), SCE on $enable_port"
    if {$left > 0} {
        error "scan: $left flops were not swapped"
    }
    return $swapped
}

# Chains

proc scan_stitch_chains {chain_file {chain_count 8} {input_bus link_data} {output_bus rdo_data}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set lockup_master [$db findMaster $scan::lockup_master]
    set tie_master [$db findMaster $scan::tie_high_master]
    if {$lockup_master eq "NULL" || $tie_master eq "NULL"} {
        error "scan: $scan::lockup_master or $scan::tie_high_master is not loaded"
    }
    foreach inst [$block getInsts] {
        if {[string match "$scan::lockup_prefix*" [$inst getName]]} {
            error "scan: the chains are stitched already ([$inst getName])"
        }
    }

    # Scan flops and their clocks
    set flops {}
    set unscanned {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[scan::is_scan_master $master_name]} {
            lappend flops $inst
        } elseif {[scan::is_unscanned_register $master_name]} {
            lappend unscanned [$inst getName]
        }
    }
    if {[llength $unscanned] > 0} {
        puts "scan: warning: [llength $unscanned] registers without scan, such as [lindex $unscanned 0]"
    }

    set branch {}
    set domain {}
    set location {}
    foreach inst $flops {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            error "scan: [$inst getName] has no clock"
        }
        dict set branch $inst [scan::clock_branch $clock_net]
        dict set domain $inst [scan::clock_domain $clock_net]
        dict set location $inst [scan::center $inst]
    }

    # Chain ends: the output register behind each port's delay line
    set tails {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [scan::port_net $block "$output_bus\[$chain\]"]
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "scan: nothing drives $output_bus\[$chain\]"
            }
            set driver_inst [$driver getInst]
            set master_name [[$driver_inst getMaster] getName]
            if {[scan::is_buffer $master_name]} {
                set net [[$driver_inst findITerm A] getNet]
                continue
            }
            if {![scan::is_scan_master $master_name] || [[$driver getMTerm] getName] ne "Q"} {
                error "scan: $output_bus\[$chain\] comes from [$driver_inst getName] ($master_name), not from a scan flop's Q"
            }
            break
        }
        lappend tails $driver_inst
    }
    if {[llength [lsort -unique $tails]] != $chain_count} {
        error "scan: two chains end on one register"
    }

    # Synchronizers stay whole and in order: stage1, stage2 (and any stage3)
    set unit_of {}
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        set at [string last stage1 $name]
        if {$at < 0} {
            continue
        }
        set members [list $inst]
        for {set stage 2} {1} {incr stage} {
            set next [$block findInst [string replace $name $at [expr {$at + 5}] "stage$stage"]]
            if {$next eq "NULL" || ![scan::is_scan_master [[$next getMaster] getName]]} {
                break
            }
            lappend members $next
        }
        if {[llength $members] < 2} {
            puts "scan: warning: $name has no stage2 beside it"
            continue
        }
        foreach member [lrange $members 1 end] previous [lrange $members 0 end-1] {
            if {[dict get $branch $member] ne [dict get $branch $previous]} {
                error "scan: synchronizer stages [$previous getName] and [$member getName] differ in clock"
            }
            set stage_net [[$previous findITerm Q] getNet]
            if {$stage_net eq "NULL" || $stage_net ne [[$member findITerm D] getNet]} {
                puts "scan: warning: [$previous getName] does not feed [$member getName] directly"
            }
        }
        foreach member $members {
            if {[lsearch -exact $tails $member] >= 0} {
                error "scan: synchronizer stage [$member getName] drives $output_bus"
            }
            dict set unit_of $member $inst
        }
        lappend units [list $inst $members]
    }
    set synchronizer_count [llength $units]

    # Registers that take data straight from another domain yet are no synchronizer
    set unnamed 0
    foreach inst $flops {
        if {[dict exists $unit_of $inst]} {
            continue
        }
        set data_net [[$inst findITerm D] getNet]
        if {$data_net eq "NULL"} {
            continue
        }
        set driver [$data_net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        if {[dict exists $domain $driver_inst] && [dict get $domain $driver_inst] ne [dict get $domain $inst]} {
            if {$unnamed == 0} {
                puts "scan: warning: [$inst getName] takes [$driver_inst getName] from another domain and is kept out of the synchronizer rule"
            }
            incr unnamed
        }
    }
    if {$unnamed > 0} {
        puts "scan: warning: $unnamed registers take data straight from another domain"
    }

    foreach inst $flops {
        if {![dict exists $unit_of $inst] && [lsearch -exact $tails $inst] < 0} {
            lappend units [list $inst [list $inst]]
        }
    }

    # Bands of equal register count from south to north
    set total 0
    set placed_units {}
    foreach unit $units {
        lassign [dict get $location [lindex $unit 0]] x y
        lappend placed_units [list $unit $x $y]
        incr total [llength [lindex $unit 1]]
    }
    set placed_units [lsort -integer -index 1 $placed_units]
    set placed_units [lsort -integer -index 2 $placed_units]

    set bands {}
    set band {}
    set filled 0
    set band_index 0
    foreach entry $placed_units {
        lappend band $entry
        incr filled [llength [lindex $entry 0 1]]
        if {$band_index < $chain_count - 1 && $filled >= round(double($total) * ($band_index + 1) / $chain_count)} {
            lappend bands $band
            set band {}
            incr band_index
        }
    }
    lappend bands $band
    while {[llength $bands] < $chain_count} {
        lappend bands {}
    }

    # Lower bands go to the chains whose output register lies lower
    set tail_order {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend tail_order [list $chain [lindex [dict get $location [lindex $tails $chain]] 1]]
    }
    set tail_order [lsort -integer -index 1 $tail_order]

    # Order inside a band: clock branches from west to east, each as a snake
    set order {}
    foreach band $bands slot $tail_order {
        set chain [lindex $slot 0]
        set groups {}
        foreach entry $band {
            set head [lindex $entry 0 0]
            dict lappend groups [dict get $branch $head] $entry
        }
        set group_list {}
        dict for {key members} $groups {
            set sum 0
            foreach entry $members {
                incr sum [lindex $entry 1]
            }
            lappend group_list [list [expr {$sum / [llength $members]}] $members]
        }
        set sequence {}
        foreach group [lsort -integer -index 0 $group_list] {
            foreach entry [scan::snake_order [lindex $group 1]] {
                lappend sequence [lindex $entry 0]
            }
        }

        # A synchronizer must not take the scan input port
        if {[llength $sequence] > 0 && [llength [lindex $sequence 0 1]] > 1} {
            set swap [lsearch -exact -index 1 [lmap unit $sequence {list [lindex $unit 0] [llength [lindex $unit 1]]}] 1]
            if {$swap > 0} {
                set single [lindex $sequence $swap]
                set sequence [linsert [lreplace $sequence $swap $swap] 0 $single]
            }
        }

        set elements {}
        foreach unit $sequence {
            lappend elements {*}[lindex $unit 1]
        }
        lappend elements [lindex $tails $chain]
        dict set order $chain $elements
    }

    # Wiring, with a lockup latch where the clock branch changes
    set lines {}
    set report {}
    set lockup_total 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set source_net [scan::port_net $block "$input_bus\[$chain\]"]
        set previous ""
        set names {}
        set lockups 0
        set wire 0
        set last_point {}
        foreach inst [dict get $order $chain] {
            set point [dict get $location $inst]
            if {$previous ne "" && [dict get $branch $previous] ne [dict get $branch $inst]} {
                set latch_name "${scan::lockup_prefix}_${chain}_$lockups"
                set latch [odb::dbInst_create $block $lockup_master $latch_name]
                set tie [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
                set tie_net [odb::dbNet_create $block "${latch_name}_high"]
                set latch_net [odb::dbNet_create $block "${latch_name}_q"]
                [$tie findITerm L_HI] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                [$latch findITerm D] connect $source_net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm Q] connect $latch_net

                lassign $last_point x0 y0
                lassign $point x1 y1
                foreach cell [list $latch $tie] {
                    $cell setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
                    $cell setPlacementStatus PLACED
                }
                lappend names $latch_name
                set source_net $latch_net
                incr lockups
            }
            scan::reconnect [$inst findITerm SCD] $source_net
            set source_net [scan::output_net $block $inst Q]
            lappend names [$inst getName]
            if {$last_point ne ""} {
                set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
            }
            set last_point $point
            set previous $inst
        }
        lappend lines "$chain [join $names { }]"
        lappend report [list $chain [llength [dict get $order $chain]] $lockups $wire]
        incr lockup_total $lockups
    }

    file mkdir [file dirname $chain_file]
    set channel [open $chain_file w]
    puts $channel [join $lines \n]
    close $channel

    set unit [$block getDbUnitsPerMicron]
    puts "scan: chain  registers  lockups  wire (um)"
    foreach row $report {
        lassign $row chain registers lockups wire
        puts [format "scan: %5d  %9d  %7d  %9.0f" $chain $registers $lockups [expr {double($wire) / $unit}]]
    }
    puts "scan: [llength $flops] registers, $synchronizer_count synchronizers kept whole, $lockup_total lockup latches, chains in $chain_file"
    return $lockup_total
}

# scan_en tree

proc scan::enable_root {block enable_port} {
    set net [scan::port_net $block $enable_port]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm X] getNet]
    }
}

proc scan_build_enable_tree {{enable_port scan_en} {max_fanout 8} {buffer_master sg13g2_buf_4}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        error "scan: $buffer_master is not loaded"
    }
    set root [scan::enable_root $block $enable_port]

    set items {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [scan::center [$iterm getInst]] x y
            lappend items [list $iterm $x $y]
        }
    }
    set load_count [llength $items]

    set level 0
    set buffers 0
    while {[llength $items] > $max_fanout} {
        set next_items {}
        set ordered [scan::snake_order $items]
        for {set first 0} {$first < [llength $ordered]} {incr first $max_fanout} {
            set group [lrange $ordered $first [expr {$first + $max_fanout - 1}]]
            set name "${scan::tree_prefix}_${level}_[expr {$first / $max_fanout}]"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item iterm x y
                scan::reconnect $iterm $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next_items [list [$buffer findITerm A] $x $y]
            incr buffers
        }
        set items $next_items
        incr level
    }
    foreach item $items {
        scan::reconnect [lindex $item 0] $root
    }
    puts "scan: $enable_port tree: $load_count loads, $buffers buffers ($buffer_master) in $level levels, fanout at most $max_fanout"
    return $buffers
}

# Largest fanout on the scan_en net and every net below it through buffers
proc scan_report_enable_tree {{enable_port scan_en}} {
    set block [ord::get_db_block]
    set pending [list [scan::port_net $block $enable_port]]
    set largest 0
    set nets 0
    set sinks 0
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        incr nets
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr fanout
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                incr sinks
            }
        }
        set largest [expr {max($largest, $fanout)}]
    }
    puts "scan: $enable_port reaches $sinks pins over $nets nets, largest fanout $largest"
    return $largest
}
