# Deliberate test fault: bank 7 moved 200 um south, out of the band
# The placed database is damaged in place unless FAULT_IN and FAULT_OUT name a copy.
set placed build/flow/3_place.odb
read_db [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : $placed}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {*g_bank*7*.u_sram.u_macro} [$inst getName]]} {
        set bank $inst
    }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y - 200 * $dbu}]
$bank setPlacementStatus FIRM
write_db [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : $placed}]
