# tofh_chip session setup, sourced by every stage

set design_dir [file dirname [file normalize [info script]]]
source $design_dir/../common/kit.tcl
source $design_dir/../common/stage.tcl
source $design_dir/settings.tcl

foreach name {FLOW_BUILD FLOW_NETLIST CORE_LEF} {
    if {![info exists ::env($name)]} {
        stop_flow "$name is not set; run the stages through make"
    }
}
set build_dir $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set core_lef $::env(CORE_LEF)

set_thread_count $thread_count

# Views: the kit's cells and pads, the bond pad and the core's abstract
proc read_chip_views {} {
    global core_lef
    read_kit_views {}
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
    read_lef $core_lef
}

# Every supply pin must sit on the net of its own name (vdd on VDD, iovss on
# IOVSS), and the core supplies must each form one connected grid.
proc check_chip_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set expected [string toupper [[$iterm getMTerm] getName]]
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

# Pad joins
# Shapes below are lists of corners in database units.
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc touch {first second} {
    lassign $first x0 y0 x1 y1
    lassign $second u0 v0 u1 v1
    return [expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}]
}

# Special wires of a net as {layer type corners}, where a via's layer is via
proc special_boxes {net} {
    set found {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                lappend found [list via VIA [corners $box]]
            } else {
                lappend found [list [[$box getTechLayer] getName] [$box getWireShapeType] [corners $box]]
            }
        }
    }
    return $found
}

# Pin shapes of an instance on a net as {layer corners}
proc pin_boxes {inst net} {
    set found {}
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            continue
        }
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set rect [$box getBox]
                $transform apply $rect
                lappend found [list [[$box getTechLayer] getName] [corners $rect]]
            }
        }
    }
    return $found
}

# Core supply pads
# They are the pad cells under the bond pads of VDD and VSS, listed as
# {pad net} pairs.
proc core_supply_pads {} {
    global bond_pad_master
    set block [ord::get_db_block]
    set pads {}
    foreach net {VDD VSS} {
        foreach iterm [[$block findNet $net] getITerms] {
            set bond [$iterm getInst]
            if {[[$bond getMaster] getName] ne $bond_pad_master} {
                continue
            }
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getType] eq "PAD_POWER" && [touch [corners [$inst getBBox]] [corners [$bond getBBox]]]} {
                    lappend pads [list $inst $net]
                }
            }
        }
    }
    return $pads
}

proc common {first second} {
    lassign $first x0 y0 x1 y1
    lassign $second u0 v0 u1 v1
    return [list [expr {max($x0, $u0)}] [expr {max($y0, $v0)}] [expr {min($x1, $u1)}] [expr {min($y1, $v1)}]]
}

# Two shapes meet on one layer, or on two through a via in their overlap.
proc meet {first second vias} {
    lassign $first layer edges
    lassign $second other_layer other_edges
    if {![touch $edges $other_edges]} {
        return 0
    }
    if {$layer eq $other_layer} {
        return 1
    }
    set overlap [common $edges $other_edges]
    foreach via $vias {
        if {[touch $via $overlap]} {
            return 1
        }
    }
    return 0
}

# A pad joins its ring directly when a wire of its net meets its own pin
# and the ring, alone or through one more wire.
proc joined {pad net} {
    set shapes [special_boxes $net]
    set vias {}
    foreach box $shapes {
        if {[lindex $box 0] eq "via"} {
            lappend vias [lindex $box 2]
        }
    }
    set rings {}
    set wires {}
    foreach box $shapes {
        lassign $box layer type edges
        if {$type eq "RING"} {
            lappend rings [list $layer $edges]
        } elseif {$layer ne "via"} {
            lappend wires [list $layer $edges]
        }
    }
    foreach pin [pin_boxes $pad $net] {
        foreach first $wires {
            if {![meet $pin $first $vias]} {
                continue
            }
            foreach ring $rings {
                if {[meet $first $ring $vias]} {
                    return 1
                }
            }
            foreach second $wires {
                if {$second ne $first && [meet $first $second $vias]} {
                    foreach ring $rings {
                        if {[meet $second $ring $vias]} {
                            return 1
                        }
                    }
                }
            }
        }
    }
    return 0
}

# Every core supply pad must join the ring of its net directly.
proc check_pad_joins {} {
    set pads [core_supply_pads]
    set unjoined {}
    foreach entry $pads {
        if {![joined {*}$entry]} {
            lappend unjoined [[lindex $entry 0] getName]
        }
    }
    if {![llength $pads] || [llength $unjoined]} {
        stop_flow "[llength $unjoined] of [llength $pads] core supply pads have no join of their own to the ring: $unjoined"
    }
    puts "[llength $pads] core supply pads join the ring directly"
}
