# Filler cells of the routed design

source flow/setup.tcl
source flow/lib.tcl

read_kit slow
read_db [file join $build_dir 5_3_eco.odb]
source $platform_dir/setRC.tcl
set_thread_count $threads

# Decap in the routed gaps, then filler cells
# Decap goes only into gaps with no signal Metal1 or Via1 near them, since
# decap added after routing can break Metal1 spacing to the wires.
source flow/decap.tcl
add_routed_decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

set fill_count [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
puts "final: $fill_count filler cells"

write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]

