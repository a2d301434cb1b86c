# tofh_core clock trees and the timing repair behind them

source [file join [file dirname [info script]] setup.tcl]
begin_stage cts
set_thread_count $late_stage_thread_count
set shift_constraints $::env(FLOW_SHIFT_SDC)
source_flow_hooks

read_kit_timing $sram_masters
read_db $build_dir/place/placed.odb
read_constraints $constraints
set_dont_use $dont_use_cells
set_kit_parasitics
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set block [ord::get_db_block]

# Trees
# The SRAM clock pins are built ahead of the registers by the SRAMs' own
# internal latency. The skew that the specification counts is then near
# zero, and the SRAM inputs gain that time for hold.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "name == A_CLK || name == B_CLK"]
build_clock_trees $clock_leaf_fanout $clock_tree_max_skew $sram_clock_pins $sram_clock_latency

# Readout leaf
# The output registers and the inverter at the head of the rdo_clk path
# must see the same edge, because the data window at the readout pins is
# the difference of their two paths. One net of 18 loads would break the
# kit's fanout limit of 8, so a root buffer drives three leaf buffers of
# six loads each, all in the readout region and dont_touch from here on.
# Built ahead of the tree, such a branch made the builder delay the whole
# tree by 0.2 ns, so it replaces the tree's own leaves afterwards, hung on
# the ancestor net whose arrival matches the leaves it replaces.
estimate_parasitics -placement

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Net above the buffer or inverter that drives a net, with 1 for an
# inverter, or NULL at a port or a gate
proc tree_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return [list [[[$driver getInst] findITerm A] getNet] 0]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [list [[[$driver getInst] findITerm A] getNet] 1]
    }
    return NULL
}

proc add_clock_buffer {master_name name input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    return [list $buffer $net]
}

# Mean place of {pin x y} items
proc centroid {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc mean_arrival {sinks} {
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [pin_arrival [lindex $sink 0]]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

set readout_sinks {}
foreach inst [$block getInsts] {
    if {[string match $readout_leaf_registers [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend readout_sinks [list [$inst findITerm CLK] {*}[inst_center $inst]]
    }
}
set readout_register_count [llength $readout_sinks]
set head [$block findInst $readout_clock_head]
if {$head eq "NULL" || $readout_register_count == 0} {
    stop_flow "no readout registers ($readout_leaf_registers) or no $readout_clock_head"
}
lappend readout_sinks [list [$head findITerm A] {*}[inst_center $head]]
set readout_sinks [lsort -integer -index 2 $readout_sinks]
set tree_arrival [mean_arrival $readout_sinks]

# Ancestors at least two cells above the sinks and of the sinks' own
# polarity, by the number of sinks below each. The tree builder mixes
# inverters into the tree, so the readout root, a buffer, may hang only on
# a net that an even number of them separate from the sinks.
set old_leaf_nets {}
set ancestors {}
foreach sink $readout_sinks {
    set net [[lindex $sink 0] getNet]
    dict set old_leaf_nets [$net getName] $net
    set ancestor NULL
    set level 0
    set inverted 0
    set step [tree_parent $net]
    while {$step ne "NULL"} {
        lassign $step net inverting
        incr level
        set inverted [expr {$inverted ^ $inverting}]
        if {$level >= 2 && !$inverted} {
            set ancestor $net
            break
        }
        set step [tree_parent $net]
    }
    if {$ancestor eq "NULL"} {
        stop_flow "[[[lindex $sink 0] getInst] getName] has no tree net of its polarity two cells above it"
    }
    dict incr ancestors [$ancestor getName]
}
set ancestor_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $ancestors] 0]
set ancestor [$block findNet $ancestor_name]

lassign [add_clock_buffer $readout_root_buffer readout_clock_root $ancestor {*}[centroid $readout_sinks]] root trunk
set readout_cells [list $root]
set readout_nets [list $trunk]

set per_leaf [expr {int(ceil(double([llength $readout_sinks]) / $readout_leaf_count))}]
for {set leaf 0} {$leaf < $readout_leaf_count} {incr leaf} {
    set members [lrange $readout_sinks [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
    lassign [add_clock_buffer $readout_leaf_buffer readout_clock_leaf_$leaf $trunk {*}[centroid $members]] buffer net
    foreach sink $members {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend readout_cells $buffer
    lappend readout_nets $net
}

# The tree's buffers left without loads go, up to the ancestor
set pending [dict values $old_leaf_nets]
set removed 0
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    if {$parent ne "NULL" && $parent ne $ancestor} {
        lappend pending $parent
    }
}

set readout_group [$block findGroup readout_output]
foreach cell $readout_cells {
    if {$readout_group ne "NULL"} {
        $readout_group addInst $cell
    }
    set_dont_touch [get_cells [$cell getName]]
}
foreach net $readout_nets {
    set_dont_touch [get_nets [$net getName]]
}
estimate_parasitics -placement
set leaf_arrival [mean_arrival $readout_sinks]
set ancestor_fanout [expr {[llength [$ancestor getITerms]] - 1}]
puts [format "readout leaf: %d registers and %s/A on %d leaves under readout_clock_root, fed from %s (fanout %d)" \
    $readout_register_count $readout_clock_head $readout_leaf_count $ancestor_name $ancestor_fanout]
puts [format "readout leaf: %d tree buffers removed, mean arrival %.3f ns against %.3f ns before" \
    $removed $leaf_arrival $tree_arrival]
if {$ancestor_fanout > $clock_leaf_fanout} {
    stop_flow "$ancestor_name drives $ancestor_fanout pins with the readout root"
}

# Clocks without a tree
# The builder may leave a clock of a few registers on its port net alone,
# and the sign-off wants a tree on every clock.
foreach port {clk_core clk_link spi_sck} {
    set net [[$block findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_tree -net_name ${port}_tree
        puts "$port reached $sinks pins without a buffer, buffered"
    }
}

detailed_placement
check_legal_placement

# Timing after the tree
# The port budgets count from the clocks at the core's pins in both modes,
# and the SDC holds its stand-in latency of the forwarded clock only until
# the tree is built.
read_timing_modes $constraints $shift_constraints $sram_masters
estimate_parasitics -placement
set report_dir $build_dir/cts/reports
report_scene_timing $report_dir/before_repair "tree, before repair:"
report_clock_latency > $report_dir/clock_latency.rpt

# Repair
# repair_timing sees every scene of both modes at once.
keep_port_out_of_repair rdo_clk
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_area_limit
detailed_placement
check_legal_placement
estimate_parasitics -placement
report_scene_timing $report_dir "tree, repaired:"
report_clock_latency >> $report_dir/clock_latency.rpt
report_design_area
report_hold_buffers $report_dir/hold_buffers.txt $hold_area_limit
connect_supplies
check_supplies

end_stage $build_dir/cts cts
