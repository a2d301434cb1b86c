# tofh_core floorplan

source [file join [file dirname [info script]] setup.tcl]
begin_stage floorplan

read_kit_views $sram_masters
read_kit_timing $sram_masters
read_verilog $netlist
link_design $design

# Macros by master
set block [ord::get_db_block]
set fifo {}
set banks {}
foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    if {$master eq $fifo_master} {
        lappend fifo $inst
    } elseif {$master eq $bank_master} {
        if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
            stop_flow "no bank number in [$inst getName]"
        }
        lappend banks [list $index $inst]
    } else {
        stop_flow "unexpected macro [$inst getName] ($master)"
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $fifo] != 1 || [llength $banks] != 8} {
    stop_flow "expected one $fifo_master and eight $bank_master, found [llength $fifo] and [llength $banks]"
}

# Core size
# The outline is fixed since RTL freeze. 52% utilization of the routed cell
# area of run T2 (0.665 mm2) and the macros (2.264 mm2) gives 5.634 mm2, a
# core of 2,373.5 um square. The netlist's own estimate (every flop as its
# scan twin, then the tree and repair growth) is printed beside it.
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}
set planned_cell_area [expr {($cell_area + $scan_area) * $tree_repair_growth}]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# The core's corner must sit on the site and row grid, which makes the
# margins unequal. The die is kept square by widening the east margin.
set core_height [expr {ceil($core_side / $row_height) * $row_height}]
set core_width [expr {ceil($core_height / $site_width) * $site_width}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width $die_height

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "cell area %.0f um2 in the netlist, %.0f um2 with scan, %.0f um2 planned with tree and repair" \
    $cell_area [expr {$cell_area + $scan_area}] $planned_cell_area]
puts [format "macro area %.0f um2" $macro_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, planned utilization %.1f%%" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $die_width $die_height \
    [expr {100 * ($planned_cell_area + $macro_area) / $core_area}]]

# Readout delay cells
# They set the readout data's offset behind rdo_clk, and to a buffer
# removal or repair they look like any buffer, so they are kept as they
# are. The buffers that synthesis chose without places go, so that
# placement and repair can buffer for real wires.
set delay_cells [get_cells -filter "ref_name =~ $delay_cell_pattern" *]
if {[llength $delay_cells] == 0} {
    stop_flow "no readout delay cells ($delay_cell_pattern)"
}
set_dont_touch $delay_cells
puts "kept [llength $delay_cells] readout delay cells"
remove_buffers

# Tracks
# A layer's own pitch would be used in both directions and miss the
# 0.48 um sites, so every signal layer gets 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macro geometry
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set fifo_width [expr {double([[$fifo getMaster] getWidth]) / $dbu}]
set fifo_height [expr {double([[$fifo getMaster] getHeight]) / $dbu}]

proc snap {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$origin + $steps * $step}]
}

# Bank array
# Two columns of four against the east edge, 2 x 685.49 um wide with a
# 40 um gap and 20 um to the edge. Rows 1 and 2 face each other across the
# upper channel, rows 3 and 4 across the lower one. R0 puts a bank's pins
# on its bottom edge, MX on its top edge, so each row's pins face its
# channel. The rows and channels take 4 x 385.37 + 2 x 220 + 2 x 20 =
# 2,021 um of height, and the rest (about 290 um) opens between rows 2
# and 3, where the clock trunk arrives and the readout output stage sits.
set east_column [snap [expr {$core_right - $macro_halo - $bank_width}] $core_left $site_width down]
set west_column [snap [expr {$east_column - 2 * $macro_halo - $bank_width}] $core_left $site_width down]
set row_1 [snap [expr {$core_top - $macro_halo - $bank_height}] $core_bottom $row_height down]
set row_2 [snap [expr {$row_1 - $bank_channel - $bank_height}] $core_bottom $row_height down]
set row_4 [snap [expr {$core_bottom + $macro_halo}] $core_bottom $row_height up]
set row_3 [snap [expr {$row_4 + $bank_height + $bank_channel}] $core_bottom $row_height up]
set middle_gap [expr {$row_2 - $row_3 - $bank_height}]
if {$middle_gap < 4 * $macro_halo} {
    stop_flow [format "core height %.0f um leaves no room between bank rows 2 and 3" $core_height]
}

# Bank b sits in the upper channel for b < 4, west for b mod 4 < 2, and
# above its channel for even b.
set rows [list $row_1 $row_2 $row_3 $row_4]
set columns [list $west_column $east_column]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set row [expr {2 * ($index / 4) + $index % 2}]
    set column [expr {($index % 4) / 2}]
    place_macro -macro_name [$inst getName] \
        -location [list [lindex $columns $column] [lindex $rows $row]] \
        -orientation [expr {$index % 2 ? "MX" : "R0"}]
}

# Event FIFO
# Northwest, R0 with its pins facing south into the west column. It keeps
# the bank columns' 40 um gap on its east side, which leaves a strip to
# its west (about 150 um of rows) and a band of rows above it for the
# link receiver, between the link pins and the FIFO. Below about 0.55 mm2
# of cells the strip closes, and the flow stops.
set fifo_x [snap [expr {$west_column - 2 * $macro_halo - $fifo_width}] $core_left $site_width down]
set fifo_y [snap [expr {$core_top - $fifo_north_band - $macro_halo - $fifo_height}] $core_bottom $row_height down]
set west_strip [expr {$fifo_x - $macro_halo - $core_left}]
if {$west_strip < $fifo_west_strip_min} {
    stop_flow [format "core width %.0f um leaves a %.0f um strip beside the FIFO; \
the FIFO has to move above the bank array" $core_width $west_strip]
}
place_macro -macro_name [$fifo getName] -location [list $fifo_x $fifo_y] -orientation R0

foreach inst [macro_instances] {
    $inst setPlacementStatus FIRM
}
check_macros $macro_halo

set west_column_width [expr {$west_column - $macro_halo - $core_left}]
puts [format "west column %.1f um wide, strip beside the FIFO %.1f um, middle gap %.1f um" \
    $west_column_width $west_strip $middle_gap]
foreach inst [concat $fifo $banks] {
    set box [$inst getBBox]
    puts [format "macro %s at %.2f %.2f %s" [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# Scan flops
# Swapped here, because the swap fails once the power grid is built.
source $design_dir/../common/scan.tcl
scan_swap_flops scan_en

# Rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pins
proc expand_ports {names} {
    set ports {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            lappend ports $name
        }
    }
    return $ports
}

# Spreads the ports evenly from one end of a span along a side to the
# other, each on a track of its layer.
proc place_side {names side from to} {
    global die_width die_height pin_layer_vertical pin_layer_horizontal
    set ports [expand_ports $names]
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set along $from
    foreach port $ports {
        switch $side {
            north {set layer $pin_layer_vertical; set location [list [snap $along 0 0.48 down] $die_height]}
            south {set layer $pin_layer_vertical; set location [list [snap $along 0 0.48 down] 0]}
            west {set layer $pin_layer_horizontal; set location [list 0 [snap $along 0 0.42 down]]}
            east {set layer $pin_layer_horizontal; set location [list $die_width [snap $along 0 0.42 down]]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

# North and south pins run along the west column, clk_core first at the
# northwest corner. The west pins take the upper half of that side, next
# to the receiver, with clk_link at the top. The readout pins gather in
# the middle of the east side.
set west_column_end [expr {$west_column - $macro_halo}]
place_side $pins_north north $corner_pin_offset $west_column_end
place_side $pins_south south $corner_pin_offset $west_column_end
place_side $pins_west west [expr {$die_height - $corner_pin_offset}] [expr {$die_height / 2}]
set middle [expr {$row_3 + $bank_height + $middle_gap / 2}]
set east_half_span [expr {$middle_gap / 2 - $macro_halo}]
place_side $pins_east east [expr {$middle + $east_half_span}] [expr {$middle - $east_half_span}]

foreach port [[ord::get_db_block] getBTerms] {
    if {[llength [$port getBPins]] == 0} {
        stop_flow "port [$port getName] has no planned side"
    }
}

# Readout output stage
# Its registers, delay cells and the rdo_clk gate share one clock leaf and
# need short, matched routes to the readout pins, so they are held in a
# region at the east end of the middle gap. Left free, placement put them
# some 450 um west of the pins.
set region [odb::dbRegion_create $block readout_output]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$core_right - $readout_region_width}]] \
    [ord::microns_to_dbu [expr {$middle - $east_half_span}]] \
    [ord::microns_to_dbu $core_right] \
    [ord::microns_to_dbu [expr {$middle + $east_half_span}]]
set group [odb::dbGroup_create $region readout_output]
foreach inst [$block getInsts] {
    if {[string match $readout_output_cells [$inst getName]]} {
        $group addInst $inst
    }
}
if {[llength [$group getInsts]] == 0} {
    stop_flow "no cells match $readout_output_cells"
}
puts [format "readout output stage: %d cells in a region of %.0f x %.0f um" \
    [llength [$group getInsts]] $readout_region_width [expr {2 * $east_half_span}]]

end_stage $build_dir/floorplan floorplan
