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
