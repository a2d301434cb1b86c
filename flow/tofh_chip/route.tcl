# tofh_chip routing: pads to the core on Metal1 to Metal5

source [file join [file dirname [info script]] setup.tcl]
begin_stage route
source_flow_hooks

read_chip_views
read_db $build_dir/pdn/pdn.odb
set block [ord::get_db_block]

# Nets
# The bond pads meet the pads' outer pins by abutment, so the port nets
# are left to the pad ring, and only the nets between the pads' inner pins
# and the core are routed.
set routed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    lappend routed_nets $net
}
puts "[llength $routed_nets] nets between the pads and the core"

set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $global_route_adjustment
}

global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1

# Every net must be routed and clean.
set unrouted {}
foreach net $routed_nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    stop_flow "[llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
}
set markers [count_route_violations $build_dir/route/drc_check.rpt]
puts "pad-to-core routing: [llength $routed_nets] nets routed, $markers router markers"
if {$markers} {
    stop_flow "$markers router markers after routing"
}

end_stage $build_dir/route route
