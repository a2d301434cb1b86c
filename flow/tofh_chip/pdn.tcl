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
# TopMetal2 wires too, so the straps take the gaps between the west and
# east pads, VDD and VSS in turn, one pad pitch apart, from the gap one
# pitch above the lowest site. Pitch and offset go onto a 0.01 um grid, so
# that the VSS straps at half the pitch stay on the manufacturing grid.
set die_side [ord::dbu_to_microns [[$block getDieArea] xMax]]
set core_area [$block getCoreArea]
set pad_ring_depth [expr {$seal_ring_offset + $bond_pad_size + $io_cell_height}]
set pad_pitch [expr {($die_side - 2 * $pad_ring_depth) / $sites_per_side}]
set lowest_gap [expr {$pad_ring_depth + $pad_pitch}]
set strap_pitch [expr {round(2 * $pad_pitch * 100) / 100.0}]
set strap_offset [expr {round(($lowest_gap - $strap_width / 2 - [ord::dbu_to_microns [$core_area yMin]]) * 100) / 100.0}]

# The ring has VSS outside and VDD inside, on TopMetal2 along the north and
# south sides and on TopMetal1 along the west and east.
proc define_ring {grid args} {
    global ring_layers ring_width ring_spacing ring_pad_offset
    define_pdn_grid -name $grid -voltage_domains CORE -starts_with POWER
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

# Pads
# The pads join the ring in a second pass, in which their wires give way to
# the straps. Built in one pass, the joins took the gaps and the straps
# were cut back to the core. Every pad joins from the supply rails that run
# through the whole pad ring. On the north and south sides the TopMetal2
# ring leaves VDD no way past the pads' VSS rail, so those pads feed the
# ring through the pad ring's own rails.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_ring pads -connect_to_pads
pdngen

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
