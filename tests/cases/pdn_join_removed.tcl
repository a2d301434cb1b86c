# The chip's grid with the join of the north VDD pad taken out

source flow/tofh_chip/setup.tcl
read_chip_views
read_db $build_dir/pdn/pdn.odb

set block [ord::get_db_block]
set pad [corners [[$block findInst u_pad_vdd_north] getBBox]]
foreach wire [[$block findNet VDD] getSWires] {
    set cut 0
    foreach box [$wire getWires] {
        if {[$box getWireShapeType] eq "IOWIRE" && [touch [corners $box] $pad]} {
            set cut 1
        }
    }
    if {$cut} {
        odb::dbSWire_destroy $wire
    }
}

check_pad_joins
