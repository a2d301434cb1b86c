# tofh_chip power: ring inside the pads, straps across the core

source [file join [file dirname [info script]] setup.tcl]
begin_stage pdn

read_chip_views
read_db $build_dir/floorplan/floorplan.odb
set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# Straps
# TopMetal2 straps run from the west ring to the east ring and cross the
# core's TopMetal1 straps. The pads' joins to those sides of the ring are
# mostly TopMetal2 wires too, so the straps take the gaps between the west
# and east pads, VDD and VSS in turn, one pad pitch apart, from the gap one
# pitch above the lowest site. Pitch and offset go onto a 0.01 um grid, so
# that the VSS straps at half the pitch stay on the manufacturing grid.
set die_side [ord::dbu_to_microns [[$block getDieArea] xMax]]
set core_area [$block getCoreArea]
set pad_ring_depth [expr {$seal_ring_offset + $bond_pad_size + $io_cell_height}]
set pad_pitch [expr {($die_side - 2 * $pad_ring_depth) / $sites_per_side}]
set lowest_gap [expr {$pad_ring_depth + $pad_pitch}]
set strap_pitch [expr {round(2 * $pad_pitch * 100) / 100.0}]
set strap_offset [expr {round(($lowest_gap - $strap_width / 2 - [ord::dbu_to_microns [$core_area yMin]]) * 100) / 100.0}]

# The ring has VDD outside and VSS inside, on TopMetal2 along the north and
# south sides and on TopMetal1 along the west and east. pdngen counts
# -starts_with from the core outwards, so GROUND puts VSS inside.
proc define_ring {grid args} {
    global ring_layers ring_width ring_spacing ring_pad_offset
    define_pdn_grid -name $grid -voltage_domains CORE -starts_with GROUND
    add_pdn_ring -grid $grid -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
        -pad_offsets $ring_pad_offset {*}$args
    add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
}

define_ring chip
add_pdn_stripe -grid chip -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER

# Core block
# Its supply pins are its TopMetal1 straps, joined where the chip's
# straps cross them.
define_pdn_grid -name core_block -macro -instances [list $core_instance] -voltage_domains CORE
add_pdn_connect -grid core_block -layers {TopMetal1 TopMetal2}

pdngen

# Pad joins
# A core supply pad joins the nearest side of its ring that runs past it,
# with one wire from a pin on its core side, on the first top metal that no
# other net takes there: a VDD pad on TopMetal2 from its TopMetal2 pin over
# the pad ring's VSS rail, a VSS pad under or over the VDD ring. Where the
# wire leaves its pin's layer, a patch on the pin and vias join the two.
# The vias are drawn here, one cut each, because pdngen's pass over
# existing shapes also stacks vias on the bond pads and the pads' own pins.
set tech [ord::get_db_tech]
set top_metals {TopMetal2 TopMetal1}
foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        set top_via $via
    }
}
set cut_layer [$tech findLayer TopVia2]
set via_pitch [expr {[$cut_layer getWidth] + [$cut_layer getSpacing]}]
set via_half [[$top_via getBBox] xMax]

proc add_vias {wire edges} {
    global top_via via_pitch via_half
    lassign $edges x0 y0 x1 y1
    for {set x [expr {$x0 + $via_half}]} {$x + $via_half <= $x1} {incr x $via_pitch} {
        for {set y [expr {$y0 + $via_half}]} {$y + $via_half <= $y1} {incr y $via_pitch} {
            odb::dbSBox_create $wire $top_via $x $y IOWIRE
        }
    }
}

set margin [ord::microns_to_dbu $join_margin]
foreach entry [core_supply_pads] {
    lassign $entry pad net
    lassign [corners [$pad getBBox]] px0 py0 px1 py1

    set ring {}
    set nearest 1e12
    foreach box [special_boxes $net] {
        lassign $box layer type edges
        lassign $edges u0 v0 u1 v1
        if {$type ne "RING"} {
            continue
        }
        if {$u1 - $u0 > $v1 - $v0 && $u0 <= $px0 && $px1 <= $u1} {
            set gap [expr {max($v0 - $py1, $py0 - $v1)}]
        } elseif {$v1 - $v0 > $u1 - $u0 && $v0 <= $py0 && $py1 <= $v1} {
            set gap [expr {max($u0 - $px1, $px0 - $u1)}]
        } else {
            continue
        }
        if {$gap < $nearest} {
            set nearest $gap
            set ring $box
        }
    }
    if {$ring eq ""} {
        stop_flow "no side of the $net ring runs past [$pad getName]"
    }
    lassign $ring ring_layer - ring_edges
    lassign $ring_edges u0 v0 u1 v1
    set along_x [expr {$u1 - $u0 > $v1 - $v0}]

    # Pins on the pad's core side, nearest to the ring first
    set depth [expr {max($px1 - $px0, $py1 - $py0)}]
    set pins {}
    foreach box [pin_boxes $pad $net] {
        lassign $box layer edges
        lassign $edges x0 y0 x1 y1
        set gap [expr {$along_x ? max($v0 - $y1, $y0 - $v1) : max($u0 - $x1, $x0 - $u1)}]
        if {$layer in $top_metals && $gap < $depth / 2} {
            lappend pins [list $gap $layer $edges]
        }
    }

    # Each top metal in turn, from the pins on that layer first
    set candidates {}
    foreach layer $top_metals {
        foreach pin [lsort -real -index 0 $pins] {
            if {[lindex $pin 1] eq $layer} {
                lappend candidates [list $layer {*}[lrange $pin 1 2]]
            }
        }
        foreach pin [lsort -real -index 0 $pins] {
            if {[lindex $pin 1] ne $layer} {
                lappend candidates [list $layer {*}[lrange $pin 1 2]]
            }
        }
    }

    # Another net's wire or pin closer than the layer's spacing blocks a join.
    set join {}
    foreach candidate $candidates {
        lassign $candidate layer pin_layer pin_edges
        lassign $pin_edges x0 y0 x1 y1
        if {$along_x} {
            set edges [list [expr {max($x0, $px0 + $margin)}] [expr {min($y0, $v0)}] \
                [expr {min($x1, $px1 - $margin)}] [expr {max($y1, $v1)}]]
        } else {
            set edges [list [expr {min($x0, $u0)}] [expr {max($y0, $py0 + $margin)}] \
                [expr {max($x1, $u1)}] [expr {min($y1, $py1 - $margin)}]]
        }
        set spacing [expr {[[$tech findLayer $layer] getSpacing] - 1}]
        lassign $edges j0 k0 j1 k1
        set clear [list [expr {$j0 - $spacing}] [expr {$k0 - $spacing}] [expr {$j1 + $spacing}] [expr {$k1 + $spacing}]]
        set blocked 0
        foreach other {VDD VSS} {
            if {$other eq $net} {
                continue
            }
            foreach box [special_boxes $other] {
                if {[lindex $box 0] eq $layer && [touch [lindex $box 2] $clear]} {
                    set blocked 1
                }
            }
            foreach box [pin_boxes $pad $other] {
                if {[lindex $box 0] eq $layer && [touch [lindex $box 1] $clear]} {
                    set blocked 1
                }
            }
        }
        if {!$blocked} {
            set join [list $layer $edges $pin_layer $pin_edges]
            break
        }
    }
    if {$join eq ""} {
        stop_flow "no top metal is free for a join from [$pad getName] to the $net ring"
    }

    # Strips
    # The kit wants a slit in top metal wider than 30 um (rule Slt.c), so
    # the join runs as parallel strips, each with its own patch and vias.
    lassign $join layer edges pin_layer pin_edges
    lassign $edges j0 k0 j1 k1
    set join_width [expr {$along_x ? $j1 - $j0 : $k1 - $k0}]
    set gap [ord::microns_to_dbu $join_strip_gap]
    set strip_count [expr {int(ceil(double($join_width + $gap) / ([ord::microns_to_dbu $join_strip_width] + $gap)))}]
    set grid [ord::microns_to_dbu 0.01]
    set strip_width [expr {(($join_width - ($strip_count - 1) * $gap) / $strip_count) / $grid * $grid}]
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    for {set index 0} {$index < $strip_count} {incr index} {
        set start [expr {($along_x ? $j0 : $k0) + $index * ($strip_width + $gap)}]
        if {$along_x} {
            set strip [list $start $k0 [expr {$start + $strip_width}] $k1]
        } else {
            set strip [list $j0 $start $j1 [expr {$start + $strip_width}]]
        }
        odb::dbSBox_create $wire [$tech findLayer $layer] {*}$strip IOWIRE
        if {$pin_layer ne $layer} {
            set patch [common $strip $pin_edges]
            odb::dbSBox_create $wire [$tech findLayer $pin_layer] {*}$patch IOWIRE
            add_vias $wire $patch
        }
        if {$ring_layer ne $layer} {
            add_vias $wire [common $strip $ring_edges]
        }
    }
    puts [format "%s joins the %s ring on %s in %d strips of %.2f um" [$pad getName] $net $layer \
        $strip_count [ord::dbu_to_microns $strip_width]]
}

# Pads
# The pads join the ring in another pass, in which their wires give way to
# the straps and to the supply pads' joins. Built in one pass, the joins
# took the gaps and the straps were cut back to the core. Every pad joins
# from the supply rails that run through the whole pad ring.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_ring pads -connect_to_pads
pdngen

check_pad_joins

# Every strap must reach the ring of its net on both sides.
proc boxes {net layer type} {
    set found {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getWireShapeType] eq $type} {
                lappend found $box
            }
        }
    }
    return $found
}
set short_straps 0
set strap_count 0
foreach net {VDD VSS} {
    set west_edge 1e12
    set east_edge -1e12
    foreach box [boxes $net TopMetal1 RING] {
        if {[$box getDY] > [$box getDX]} {
            set west_edge [expr {min($west_edge, [$box xMax])}]
            set east_edge [expr {max($east_edge, [$box xMin])}]
        }
    }
    foreach box [boxes $net $strap_layer STRIPE] {
        if {[$box getDY] == [ord::microns_to_dbu $strap_width] && [$box getDX] > [$box getDY]} {
            incr strap_count
            if {[$box xMin] >= $west_edge || [$box xMax] <= $east_edge} {
                incr short_straps
            }
        }
    }
}
if {$short_straps} {
    stop_flow "$short_straps of $strap_count straps stop short of the ring"
}
puts "$strap_count straps reach the ring on both sides"
check_chip_supplies

end_stage $build_dir/pdn pdn
