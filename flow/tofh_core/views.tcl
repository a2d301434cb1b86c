# tofh_core views for the chip: the LEF abstract, the parasitics of one corner, or the timing model of one mode and corner

source [file join [file dirname [info script]] setup.tcl]
set view $::env(FLOW_VIEW)
begin_stage "views $view"
set_thread_count $late_stage_thread_count
source_flow_hooks
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "abstract"} {
    read_db $build_dir/final/tofh_core.odb
    write_abstract_lef $views_dir/tofh_core.lef
    puts "stage views $view done"
    exit
}

# Parasitics for flat timing at the chip
# The kit's extraction rules hold one process model, so each corner's file
# comes from the same extraction and the timer's Liberty makes the corner.
if {[string match spef_* $view]} {
    set_thread_count $thread_count
    set corner [lindex [split $view _] 1]
    read_db $build_dir/final/tofh_core.odb
    extract_parasitics -ext_model_file $::env(FLOW_RULES)
    write_spef $views_dir/tofh_core_$corner.spef
    puts "stage views $view done"
    exit
}

# One corner per session, because with several loaded every model takes the
# slow corner's clock-to-output.
lassign [split $view _] mode corner
read_kit_corner $corner $sram_masters
read_db $build_dir/final/tofh_core.odb

# Constraints without set_driving_cell
# The model would count the driving cell of the clock ports into every arc,
# and the chip puts its own pads there. The whole folder is copied, since
# the mode's file sources others beside it.
set sdc_dir $views_dir/constraints
file mkdir $sdc_dir
set mode_file [dict get [list func $constraints shift $::env(FLOW_SHIFT_SDC)] $mode]
foreach source [glob -directory [file dirname $mode_file] *.sdc] {
    set input [open $source]
    set lines [split [read $input] \n]
    close $input
    set output [open $sdc_dir/[file tail $source] w]
    puts -nonewline $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $output
}
set ::clock_tree_built 1
read_constraints $sdc_dir/[file tail $mode_file]
set_propagated_clock [all_clocks]

set_kit_parasitics
extract_for_timing $::env(FLOW_RULES)
write_timing_model -library_name tofh_core_$view -cell_name tofh_core $views_dir/tofh_core_$view.lib

puts "stage views $view done"
