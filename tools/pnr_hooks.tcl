# Layout steps that need laypnr's own commands or options. The stage
# scripts under flow/ source this file and call these procedures, so that
# another place-and-route tool needs only a file of its own here.

# Timer warnings that are only notices where both modes share a session: a
# mode with several scenes, and a mode that is read again and starts empty
set ::flow_timer_notices {STA-1556 STA-3451}

# Clock trees, with the given pins built ahead of the registers by the given
# time. laypnr builds a pin's clock latency into the tree as skew, so a
# negative latency makes the pin early.
proc build_clock_trees {leaf_fanout max_skew early_pins early_by} {
    set_clock_latency [expr {-$early_by}] $early_pins
    clock_tree_synthesis -sink_clustering_size $leaf_fanout -max_skew $max_skew -latency_as_skew
    unset_clock_latency $early_pins
}

proc match_net_lengths {nets tolerance} {
    set_net_routing -match_length $tolerance $nets
}

# Parasitics of the routed wires straight into the timer
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Setup and hold repair on extracted wires, with rerouting
proc repair_extracted_timing {hold_margin rules} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# The router's check of the routed design, which returns the marker count
proc count_route_violations {report} {
    set output [capture [list detailed_route -check_only -output_drc $report]]
    if {![regexp {Number of violations = (\d+)} $output -> count]} {
        stop_flow "the router's check gave no count of violations"
    }
    return $count
}
