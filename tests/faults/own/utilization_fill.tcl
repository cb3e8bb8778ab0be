# Cells of one master, filled in over the core until they carry the area that
# takes the counted utilization 3 points past the 52% limit
# The cells may overlap others, since the check does not judge legality.

proc counted_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || $name eq "lichen_analog"} {
            continue
        }
        if {[$master isCore] || [$master isBlock]} {
            set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $total
}

proc fill_core {block master_name prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set side [expr {double([$core dx]) / $dbu / 4}]
    set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $side * $side}]
    set wanted [expr {0.55 * $free - [counted_area $block]}]

    set master [[ord::get_db] findMaster $master_name]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set count [expr {int(ceil($wanted / $cell_area))}]
    set per_row [expr {[$core dx] / [$master getWidth]}]
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master "${prefix}_$index"]
        $inst setLocation [expr {[$core xMin] + ($index % $per_row) * [$master getWidth]}] \
            [expr {[$core yMin] + (($index / $per_row) % ([$core dy] / [$master getHeight])) * [$master getHeight]}]
        $inst setPlacementStatus PLACED
        foreach {pin net} {VDD VDD VSS VSS} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                $iterm connect [$block findNet $net]
            }
        }
    }
    puts "$prefix: $count cells of $master_name, [format %.0f [expr {$count * $cell_area}]] um2"
}
