# tofh_chip parasitics of one corner, for flat timing with the core's own

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)
begin_stage "parasitics $corner"

read_chip_views
read_db $build_dir/final/$design.odb

# The kit's extraction rules hold one process model, so each corner's file
# comes from the same extraction and the timer's Liberty makes the corner.
extract_parasitics -ext_model_file $::env(FLOW_RULES)
write_spef $build_dir/final/${design}_$corner.spef

puts "stage parasitics $corner done"
