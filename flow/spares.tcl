# Spare groups and scan lockup latches on the repaired placement

source flow/setup.tcl
source flow/lib.tcl

read_kit slow
read_db [file join $build_dir 3_4_repair.odb]
source $platform_dir/setRC.tcl
set_thread_count $threads
read_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc logic_area {} {
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && ![$master isFiller]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

source flow/lockup_latches.tcl
set other_area [logic_area]

# Spare group contents
# Every input is tied low except the flops' clock, which is clk_core. A flop
# with a tied clock counts as an unclocked register in check_setup, and the
# clock tree then reaches every group for a later metal fix. One tie cell
# serves at most eight inputs because of the kit's fanout limit.
set spare_cells {
    flop_0 sg13g2_dfrbpq_1 flop_1 sg13g2_dfrbpq_1
    nand_0 sg13g2_nand2_2 nand_1 sg13g2_nand2_2
    nor_0 sg13g2_nor2_2 nor_1 sg13g2_nor2_2
    inv_0 sg13g2_inv_4 inv_1 sg13g2_inv_4
    mux_0 sg13g2_mux2_2
}
set tie_fanout 8
set spare_reach 150.0
# The share is taken of all standard cells, spares included, with room for
# the clock tree and hold buffers still to come.
set spare_share 0.024

set spare_clock [[[pad_of_port clk_core] findITerm p2c] getNet]
set spare_groups {}
set kept_spares {}
set spare_area 0.0

proc add_spare_group {x y} {
    global block db dbu spare_cells tie_fanout tie_low spare_groups spare_area kept_spares spare_clock
    set group [llength $spare_groups]
    set inputs {}
    set keep {}
    set offset 0
    foreach {name master_name} $spare_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "spare_${group}_$name"]
        set row [expr {$offset % 2}]
        $inst setLocation [expr {round($x * $dbu) + ($offset / 2) * 15 * $dbu}] \
            [expr {round($y * $dbu) + $row * round(3.78 * $dbu)}]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $spare_clock
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {![string match "flop*" $name]} {
            lappend keep $inst
        }
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr offset
    }

    lassign $tie_low tie_master tie_pin
    set tie_count [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set master [$db findMaster $tie_master]
        set inst [odb::dbInst_create $block $master "spare_${group}_tie_$tie"]
        $inst setLocation [expr {round($x * $dbu) - 4 * $dbu}] [expr {round($y * $dbu) + $tie * round(3.78 * $dbu)}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block "spare_${group}_low_$tie"]
        [$inst findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend keep $inst
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    lappend kept_spares {*}$keep
    lappend spare_groups [list $x $y]
}

# Flops to cover
set flop_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lassign [center_of $inst] x y
        lappend flop_places [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
}

proc nearest_group {x y} {
    global spare_groups
    set best 1e9
    foreach group $spare_groups {
        lassign $group gx gy
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Grid of groups
# Each 150 um square that holds flops gets a group at the flop nearest its
# centre, so the group lands in a row among logic and not on a macro.
# Distances are Manhattan, which also bounds the straight-line distance.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
foreach place $flop_places {
    lassign $place x y
    set key "[expr {int(($x - $core_x0) / $spare_reach)}],[expr {int(($y - $core_y0) / $spare_reach)}]"
    lappend square($key) $place
}
foreach key [lsort [array names square]] {
    lassign [split $key ,] column row
    set center_x [expr {$core_x0 + ($column + 0.5) * $spare_reach}]
    set center_y [expr {$core_y0 + ($row + 0.5) * $spare_reach}]
    set best ""
    set best_distance 1e9
    foreach place $square($key) {
        lassign $place x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance < $best_distance} {
            set best $place
            set best_distance $distance
        }
    }
    add_spare_group {*}$best
}

# Flops still out of reach get a group of their own. The margin of 20 um
# allows for legalization moving a group.
foreach place $flop_places {
    lassign $place x y
    if {[nearest_group $x $y] > $spare_reach - 20.0} {
        add_spare_group $x $y
    }
}

# More groups in the densest squares until the share is met
set by_count {}
foreach key [array names square] {
    lappend by_count [list [llength $square($key)] $key]
}
set by_count [lsort -integer -decreasing -index 0 $by_count]
set index 0
while {$spare_area < $spare_share * ($other_area + $spare_area) && $index < 10 * [llength $by_count]} {
    set key [lindex $by_count [expr {$index % [llength $by_count]}] 1]
    set members $square($key)
    lassign [lindex $members [expr {($index / [llength $by_count] * 7919) % [llength $members]}]] x y
    add_spare_group $x $y
    incr index
}

# Legal rows
detailed_placement
check_placement -verbose

# Spares stay where they are for the rest of the flow.
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Reach after legalization
set group_places {}
for {set group 0} {$group < [llength $spare_groups]} {incr group} {
    lassign [center_of [$block findInst "spare_${group}_flop_0"]] x y
    lappend group_places [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
set spare_groups $group_places
set farthest 0.0
foreach place $flop_places {
    set farthest [expr {max($farthest, [nearest_group {*}$place])}]
}
set cell_area [logic_area]
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spares: %d groups, %.0f um2, %.2f %% of %.0f um2 of standard cells, farthest flop %.1f um (Manhattan)" \
    [llength $spare_groups] $spare_area $share $cell_area $farthest]
if {$farthest > $spare_reach} {
    error "spares: a flop lies $farthest um from the nearest group"
}
if {$share < 100.0 * 0.02} {
    error "spares: only $share % of the cell area"
}

# Supplies first, since global_connect skips cells marked dont_touch
global_connect
check_supplies
foreach inst $kept_spares {
    $inst setDoNotTouch 1
}
write_db [file join $build_dir 3_5_spares.odb]

estimate_parasitics -placement
check_constrained [file join $build_dir 3_5_spares_check_setup.rpt]
report_timing_summary [file join $build_dir 3_5_spares_timing.rpt]
