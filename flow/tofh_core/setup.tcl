# tofh_core session setup, sourced by every stage

set design_dir [file dirname [file normalize [info script]]]
source $design_dir/../common/kit.tcl
source $design_dir/../common/stage.tcl
source $design_dir/settings.tcl

foreach name {FLOW_BUILD FLOW_NETLIST FLOW_SDC} {
    if {![info exists ::env($name)]} {
        stop_flow "$name is not set; run the stages through make"
    }
}
set build_dir $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set constraints $::env(FLOW_SDC)

set_thread_count $thread_count
