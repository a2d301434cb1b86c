# tofh_chip floorplan: die, pad ring and the core block

source [file join [file dirname [info script]] setup.tcl]
begin_stage floorplan

read_chip_views
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Die size
# The core block sits inside the power ring band, the pads and the seal
# ring. The pad rows run between the corner cells on a 1 um site, so the
# die is rounded up to whole microns and the band takes the remainder.
set core [$block findInst $core_instance]
if {$core eq "NULL" || [[$core getMaster] getName] ne $core_master} {
    stop_flow "no $core_master instance $core_instance in the netlist"
}
set core_width [microns [[$core getMaster] getWidth]]
set core_height [microns [[$core getMaster] getHeight]]
if {abs($core_width - $core_height) > 1} {
    stop_flow [format "the core block is %.2f x %.2f um; the pad ring wants a square one" $core_width $core_height]
}
set ring_offset [expr {$seal_ring_offset + $bond_pad_size}]
set pad_ring_depth [expr {$ring_offset + $io_cell_height}]
set die_side [expr {ceil($core_width + 2 * ($pad_ring_depth + $power_ring_band))}]
set row_length [expr {$die_side - 2 * $pad_ring_depth}]
set pad_pitch [expr {$row_length / $sites_per_side}]

# The core's pins lie on its 0.48 um by 0.42 um track grid, so its corner
# goes onto the same grid of the die, and onto the rows, whose height is a
# multiple of 0.42 um.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_x [expr {floor(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {floor(($die_side - $core_height) / 2 / $row_height) * $row_height}]

# The chip's core area is everything inside the pad ring but the ring's
# own margin. The power ring stands in its outer part and the core block in
# the middle.
set core_area_edge [expr {$pad_ring_depth + $ring_pad_offset}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_area_edge $core_area_edge \
        [expr {$die_side - $core_area_edge}] [expr {$die_side - $core_area_edge}]]

# The chip places no standard cells.
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

puts [format "die %.2f um square, core block %.2f um square at (%.2f, %.2f)" \
    $die_side $core_width $core_x $core_y]
puts [format "power ring band %.2f um, pad rows %.2f um long, pad pitch %.2f um" \
    [expr {$core_x - $pad_ring_depth}] $row_length $pad_pitch]

# Tracks
# As in the core, every signal layer gets 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Core block
$core setOrient R0
$core setLocation [ord::microns_to_dbu $core_x] [ord::microns_to_dbu $core_y]
$core setPlacementStatus FIRM

# Pad rows
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $ring_offset

proc expand_sites {entries} {
    set sites {}
    foreach entry $entries {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend sites "$bus\[$bit\]"
            }
        } else {
            lappend sites $entry
        }
    }
    return $sites
}

# The pad of a signal is the pad cell on its port's net.
proc signal_pad {signal} {
    set port [[ord::get_db_block] findBTerm $signal]
    if {$port eq "NULL"} {
        stop_flow "the pad ring names $signal, which is no port of the chip"
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
            return [$iterm getInst]
        }
    }
    stop_flow "port $signal reaches no pad cell"
}

set supplies {VDD VSS IOVDD IOVSS}
set placed_pads {}
set pad_sites {}
foreach side {north west east south} {
    set sites [expand_sites [set pad_sites_$side]]
    if {[llength $sites] != $sites_per_side} {
        stop_flow "the $side side lists [llength $sites] sites, not $sites_per_side"
    }
    set row IO_[string toupper $side]
    foreach entry $sites index [lsearch -all $sites *] {
        if {$entry eq "-"} {
            continue
        }
        if {$entry in $supplies} {
            set inst [$block findInst u_pad_[string tolower $entry]_$side]
            if {$inst eq "NULL"} {
                stop_flow "no supply pad u_pad_[string tolower $entry]_$side"
            }
        } else {
            set inst [signal_pad $entry]
        }
        if {[$inst getName] in $placed_pads} {
            stop_flow "[$inst getName] is listed twice"
        }

        # Sites count from the west end of the north and south rows and
        # from the top of the west and east rows.
        set centre [expr {$pad_ring_depth + ($index + 0.5) * $pad_pitch}]
        if {$side in {west east}} {
            set centre [expr {$die_side - $centre}]
        }
        set width [microns [[$inst getMaster] getWidth]]
        set location [expr {round($centre - $width / 2)}]
        place_pad -row $row -location $location [$inst getName]
        lappend placed_pads [$inst getName]
        lappend pad_sites [list $side $index $entry [$inst getName]]
    }
}

set unplaced {}
foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]] && [$inst getName] ni $placed_pads} {
        lappend unplaced [$inst getName]
    }
}
if {[llength $unplaced]} {
    stop_flow "pads without a site: $unplaced"
}
puts "[llength $placed_pads] pads placed"

# Pad order against the core's pins
# A pad pair whose core pins lie the other way round crosses in the band.
proc core_pin_centre {pad} {
    foreach iterm [$pad getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[$other getInst] getName] eq $::core_instance} {
                set box [$other getBBox]
                return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return {}
}
foreach side {north west east south} {
    set along [expr {$side in {north south} ? 0 : 1}]
    set sense [expr {$side in {north south} ? 1 : -1}]
    set pins {}
    foreach site $pad_sites {
        lassign $site site_side index entry name
        if {$site_side ne $side || $entry in $supplies} {
            continue
        }
        set centre [core_pin_centre [$block findInst $name]]
        if {[llength $centre]} {
            lappend pins [expr {$sense * [lindex $centre $along]}]
        }
    }
    set crossings 0
    for {set first 0} {$first < [llength $pins]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $pins]} {incr second} {
            if {[lindex $pins $first] > [lindex $pins $second]} {
                incr crossings
            }
        }
    }
    puts "$side: [llength $pins] signal pads, $crossings pairs cross their core pins"
}

# Corners, fillers and bond pads
# Every gap between pads gets an I/O filler, so no supply pad abuts
# another pad, and unbonded sites are filled the same way.
place_corners $corner_master
foreach side {NORTH WEST EAST SOUTH} {
    place_io_fill -row IO_$side {*}$io_filler_masters
}

# Supplies
# The netlist leaves the pads' supply pins open. They are joined by name
# first, so that the abutment below finds each ring on its own net.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -inst_pattern $core_instance -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern $core_instance -pin_pattern {^VSS$} -ground
global_connect
connect_by_abutment

# Package pins
# Each bond pad takes the net of its pad's outer pin and carries that
# net's pin: the port of a signal, the supply of a supply pad.
place_bondpad -bond $bond_pad_master -offset $bond_pad_offset $placed_pads
remove_io_rows

# The pad placer draws every port on the bond pad's TopMetal2. The bond pad
# carries each metal from Metal2 up, so a signal port is drawn again on its
# Metal5 plate, because TopMetal1 and TopMetal2 are kept for the supplies.
set port_layer [[ord::get_db_tech] findLayer $signal_layer_max]
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} {
        continue
    }
    foreach pin [$port getBPins] {
        set moved [odb::dbBPin_create $port]
        foreach box [$pin getBoxes] {
            odb::dbBox_create $moved $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        $moved setPlacementStatus FIRM
        odb::dbBPin_destroy $pin
    }
}

end_stage $build_dir/floorplan floorplan
