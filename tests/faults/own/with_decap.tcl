# Test input: decap of 5% of the logic in every 100 um tile that holds logic, for the decap check to pass on
# The cells may overlap others, since the check does not judge legality.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round(100.0 * $dbu)}]
set master [[ord::get_db] findMaster sg13g2_decap_8]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set power [$block findNet VDD]
set ground [$block findNet VSS]

# Logic by tile on the die's grid, as the check counts it
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isCore] || [$cell isFiller] || [string match sg13g2_decap_* [$cell getName]]} {
        continue
    }
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $tile}],[expr {([$box yMin] + [$box yMax]) / 2 / $tile}]"
    set logic($key) [expr {[info exists logic($key)] ? $logic($key) : 0.0}]
    set logic($key) [expr {$logic($key) + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}

set count 0
foreach key [array names logic] {
    lassign [split $key ,] column row
    set needed [expr {int(ceil(0.05 * $logic($key) / $cell_area))}]
    for {set index 0} {$index < $needed} {incr index} {
        set inst [odb::dbInst_create $block $master "decap_test_$count"]
        $inst setLocation [expr {$column * $tile + ($index % 20) * [$master getWidth]}] \
            [expr {$row * $tile + ($index / 20) * [$master getHeight]}]
        $inst setPlacementStatus PLACED
        [$inst findITerm VDD] connect $power
        [$inst findITerm VSS] connect $ground
        incr count
    }
}
puts "with_decap: $count cells in [array size logic] tiles"
write_db $::env(FAULT_OUT)
