# Synthesis of tofh_core at the slow corner
#   gatesyn tools/synth.tcl OUT_DIR SDC [PARAMETER=VALUE ..] SOURCES..

set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set parameters {}
set sources {}
foreach word [lrange $argv 2 end] {
    if {[string match *=* $word]} {
        lappend parameters $word
    } else {
        lappend sources $word
    }
}
file mkdir $out_dir

# Libraries
# The SRAM views come after the cells, so that the cells set the units.
set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_lef $ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Barred cells
# Clock gates come only from the RTL wrappers, scan flops and lockup latches
# only from the scan step, and the pads never belong in the core.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

set_thread_count 4

# Registers
# The RTL check pairs registers by name, so none is merged, dropped as
# constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top tofh_core {*}$options $sources
link_design

# Wrapper cells stay as instantiated
# Each wrapper names its cell u_cell, and each reset synchronizer its bypass
# mux u_bypass.
set wrapper_cells [get_cells {*.u_cell *.u_bypass}]
puts "dont_touch on [llength $wrapper_cells] wrapper cells"
set_dont_touch $wrapper_cells

read_sdc $sdc
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 30 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/electrical.txt
write_netlist $out_dir/tofh_core.v

# Counts for sizing, with and without buffers and ties, and the area of the
# standard cells alone
set cells 0
set buffers_ties 0
set macro_area 0.0
set area 0.0
foreach cell [get_cells *] {
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } elseif {[get_property $cell is_buffer] || [string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr buffers_ties
    }
}
set counts [open $out_dir/counts.txt w]
puts $counts "cells $cells"
puts $counts "cells_without_buffers_ties [expr {$cells - $buffers_ties}]"
puts $counts [format "standard_cell_area_um2 %.0f" [expr {$area - $macro_area}]]
puts $counts [format "macro_area_um2 %.0f" $macro_area]
close $counts
