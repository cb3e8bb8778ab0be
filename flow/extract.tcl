# Extracted parasitics of a routed database, for a repair pass that starts
# from a stage that wrote none (the antenna stage)
# EXTRACT_DB names the database; the SPEF takes its name.

source flow/setup.tcl
source flow/lib.tcl

read_kit slow
set name $::env(EXTRACT_DB)
read_db [file join $build_dir $name.odb]
source $platform_dir/setRC.tcl
set_thread_count $threads
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [file join $build_dir $name.spef]
puts "extract: [file join $build_dir $name.spef]"
