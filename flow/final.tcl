# Routed decap and filler cells

source flow/setup.tcl
source flow/lib.tcl
source flow/decap.tcl

read_kit slow
read_db [file join $build_dir 5_4_antenna.odb]
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_thread_count $threads

# Decap in routed gaps
add_routed_decap

# Filler cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

set fill_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
puts "final: $fill_count filler cells"

write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
