# Filler cells of the routed design

source flow/setup.tcl
source flow/lib.tcl

read_kit slow
read_db [file join $build_dir 5_3_eco.odb]
source $platform_dir/setRC.tcl
set_thread_count $threads

# Filler cells
# The decap placed at global route stays, and no more is added here. The
# step that filled routed gaps clear of Metal1 and Via1 (add_routed_decap)
# filled every gap of the second floorplan's core, empty regions included:
# 97,313 cells, 140% of the standard-cell area, 633 of them outside their
# rows (DPL-0004), on the full run of f05a4a9. It also hangs when it runs
# on a database from which the routed repair has removed cells (the
# lookup of a free instance name never returns).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

set fill_count [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
puts "final: $fill_count filler cells"

write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]

