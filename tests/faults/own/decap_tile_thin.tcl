# Fault: half of the decap removed from the 100 um tile that holds the first scan flop, which leaves it under 4%
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round(100.0 * $dbu)}]

# Tiles on the die's grid, as the check counts them
proc tile_of {inst} {
    global tile
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [list [expr {$x / $tile}] [expr {$y / $tile}]]
}

set target ""
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set target [tile_of $inst]
        break
    }
}
set removed 0
set keep 1
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && [tile_of $inst] eq $target} {
        if {!$keep} {
            odb::dbInst_destroy $inst
            incr removed
        }
        set keep [expr {!$keep}]
    }
}
if {$removed == 0} {
    error "no decap in tile $target, the input must come from with_decap.tcl"
}
puts "decap_tile_thin: $removed cells removed from tile $target"
write_db $::env(FAULT_OUT)
