# Routed decap and filler cells

source flow/setup.tcl
source flow/lib.tcl
source flow/decap.tcl

read_kit slow

# The routed repair's database is read through DEF into a fresh database.
# A repair that set the placement status of decap it had destroyed (as
# flow/eco.tcl did until it looked cells up by name again) leaves odb's
# instance table corrupt, and adding cells to such a database hangs at the
# 81,920th instance, where the table grows. DEF keeps all that later stages
# read but the dont-touch marks and the supply connection rules, which are
# copied over.
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db [file join $build_dir 5_3_eco.odb]
set eco_block [[$eco_db getChip] getBlock]
set eco_def [file join $build_dir 5_3_eco_rebuilt.def]
odb::write_def $eco_block $eco_def
set kept_insts {}
foreach inst [$eco_block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept_insts [$inst getName]
    }
}
set kept_nets {}
foreach net [$eco_block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets [$net getName]
    }
}
set supply_rules [lmap rule [$eco_block getGlobalConnects] {
    list [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern]
}]
odb::dbDatabase_destroy $eco_db

read_def $eco_def
file delete $eco_def
set block [ord::get_db_block]
foreach name $kept_insts {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $kept_nets {
    [$block findNet $name] setDoNotTouch 1
}
foreach rule $supply_rules {
    lassign $rule net inst_pattern pin_pattern
    odb::dbGlobalConnect_create [$block findNet $net] NULL $inst_pattern $pin_pattern
}
puts "final: [llength [$block getInsts]] instances read through DEF, [llength $kept_insts] instances and [llength $kept_nets] nets dont-touch, [llength $supply_rules] supply rules"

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
