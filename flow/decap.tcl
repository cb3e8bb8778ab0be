# Decap in the row gaps
# Each gap is filled with decap from its west end up to three quarters of
# its width. The rest stays free for the cells of later repairs and goes to
# filler cells after routing. Decap carries more Metal1, Activ and GatPoly
# than the filler cells, and the die needs them to reach the minimum
# densities of those layers. Every 100 um tile of logic must end up with
# some decap.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set decap_tile 100.0
set decap_share 0.75
set decap_large [$db findMaster sg13g2_decap_8]
set decap_small [$db findMaster sg13g2_decap_4]

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc tile_of {x y} {
    global decap_tile dbu
    return "[expr {int($x / $dbu / $decap_tile)}],[expr {int($y / $dbu / $decap_tile)}]"
}

# Occupied spans of each row and the logic area of each tile
set rows [$block getRows]
set row_height [[[lindex $rows 0] getBBox] dy]
foreach row $rows {
    lappend row_y([[$row getBBox] yMin]) $row
}
set logic_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend spans($y) [list [$box xMin] [$box xMax]]
    }
    if {![$master isFiller]} {
        set area [master_area $master]
        set logic_total [expr {$logic_total + $area}]
        set key [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {![info exists tile_logic($key)]} {
            set tile_logic($key) 0.0
        }
        set tile_logic($key) [expr {$tile_logic($key) + $area}]
    }
}

# Decap in the gaps
set decap_count 0
set decap_total 0.0
# Rows cut by a macro share their y, so each piece takes the spans that
# lie within it. A second pass fills whole gaps, but only in the tiles of
# logic that the first left without decap, where every gap was narrower
# than a decap cell and a quarter (seen once at 100 um tile 8,12).
set bare {}
foreach {decap_share only_bare} [list $decap_share 0 1.0 1] {
    if {$only_bare} {
        foreach key [array names tile_logic] {
            if {![info exists tile_decap($key)] || $tile_decap($key) == 0.0} {
                lappend bare $key
            }
        }
        if {[llength $bare] == 0} {
            break
        }
    }
    foreach y [lsort -integer [array names row_y]] {
        foreach row $row_y($y) {
            set box [$row getBBox]
            set orient [$row getOrient]
            set cursor [$box xMin]
            set occupied {}
            if {[info exists spans($y)]} {
                foreach span [lsort -integer -index 0 $spans($y)] {
                    if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
                        lappend occupied $span
                    }
                }
            }
            lappend occupied [list [$box xMax] [$box xMax]]
            foreach span $occupied {
                lassign $span start end
                set limit [expr {$cursor + int($decap_share * ($start - $cursor))}]
                while {$limit - $cursor >= [$decap_small getWidth]} {
                    set key [tile_of $cursor [expr {$y + $row_height / 2}]]
                    if {$only_bare && $key ni $bare} {
                        break
                    }
                    if {![info exists tile_decap($key)]} {
                        set tile_decap($key) 0.0
                    }
                    set master [expr {$limit - $cursor >= [$decap_large getWidth] ? $decap_large : $decap_small}]
                    set inst [odb::dbInst_create $block $master "decap_$decap_count"]
                    $inst setOrient $orient
                    $inst setLocation $cursor $y
                    $inst setPlacementStatus FIRM
                    lappend spans($y) [list $cursor [expr {$cursor + [$master getWidth]}]]
                    set tile_decap($key) [expr {$tile_decap($key) + [master_area $master]}]
                    set decap_total [expr {$decap_total + [master_area $master]}]
                    incr decap_count
                    incr cursor [$master getWidth]
                }
                set cursor [expr {max($cursor, $end)}]
            }
        }
    }
}

set bare {}
foreach key [array names tile_logic] {
    if {![info exists tile_decap($key)] || $tile_decap($key) == 0.0} {
        lappend bare $key
    }
}
puts [format "decap: %d cells, %.0f um2, %.2f %% of %.0f um2 of standard cells, %d tiles of logic, %d without decap" \
    $decap_count $decap_total [expr {100.0 * $decap_total / $logic_total}] $logic_total \
    [array size tile_logic] [llength $bare]]
if {[llength $bare] > 0} {
    error "decap: tiles of logic without decap (column,row of 100 um): [lsort $bare]"
}
if {$decap_total < 0.04 * $logic_total} {
    error "decap: below 4 % of the standard-cell area"
}
