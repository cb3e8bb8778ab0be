# Repair and legal placement

source flow/setup.tcl
source flow/lib.tcl

read_kit slow
read_db [file join $build_dir 3_1_gpl.odb]
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_thread_count $threads
read_constraints
set_dont_use $dont_use_cells

# Reset trees
# repair_design buffered the core reset's 6,004 pins with chains of buf_1
# and buf_2 cells, and the full run of f05a4a9 missed recovery by 1.16 ns
# with 3.8 ns from the reset mux to the farthest pins (slews up to 2.3 ns).
# Each synchronized reset now gets a buffer tree like a clock's: clusters of
# at most eight loads, bisected along their longer side, with larger
# buffers on the upper levels. No cluster joins two zones of the macro band,
# and each zone's root stands below the band at the zone's mouth.
array set settings [read_floorplan_settings [file join $build_dir floorplan.settings]]
set dbu [$block getDbUnitsPerMicron]
set band_y0 [expr {round([lindex $settings(band_y0) 0] * $dbu)}]
set mouth_y [expr {$band_y0 - round(2 * [lindex $settings(halo) 0] * $dbu)}]
set band_edges {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $analog_master && [[$inst getBBox] yMin] >= $band_y0 - $dbu} {
        lappend band_edges [[$inst getBBox] xMax]
    }
}

proc band_zone_of {x y} {
    global band_y0 band_edges
    if {$y < $band_y0} {
        return below
    }
    set zone 0
    foreach edge $band_edges {
        if {$edge <= $x} {
            incr zone
        }
    }
    return $zone
}

proc bisect_loads {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($dx, $dy) <= $span} {
        return [list $items]
    }
    # Halves of whole clusters, so that the leaves come out full
    set items [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set half [expr {max(1, int(ceil([llength $items] / double($size) / 2.0))) * $size}]
    if {$half >= [llength $items]} {
        set half [expr {[llength $items] / 2}]
    }
    return [concat [bisect_loads [lrange $items 0 [expr {$half - 1}]] $size $span] \
        [bisect_loads [lrange $items $half end] $size $span]]
}

proc drive_loads {items size span master prefix} {
    global block reset_buffers
    set next {}
    foreach cluster [bisect_loads $items $size $span] {
        set x [expr {round([tcl::mathop::+ 0 {*}[lmap item $cluster {lindex $item 0}]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ 0 {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
        set name "${prefix}_[incr reset_buffers]"
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm X] connect $net
        foreach item $cluster {
            [lindex $item 2] disconnect
            [lindex $item 2] connect $net
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend next [list $x $y [$inst findITerm A]]
    }
    return $next
}

# Span in um, loads and buffer of each level above the reset pins
set reset_levels {
    {80 8 sg13g2_buf_1}
    {250 8 sg13g2_buf_2}
    {600 8 sg13g2_buf_4}
    {100000 6 sg13g2_buf_8}
}
set reset_buffers 0
foreach reset {u_core.core_rst_n u_core.link_west_rst_n u_core.link_east_rst_n} {
    set net [$block findNet $reset]
    array unset zone_loads
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend zone_loads([band_zone_of $x $y]) [list $x $y $iterm]
        }
    }
    set roots {}
    set zones [array size zone_loads]
    set loads [llength [concat {*}[lmap zone [array names zone_loads] {set zone_loads($zone)}]]]
    set first $reset_buffers
    foreach zone [array names zone_loads] {
        set items $zone_loads($zone)
        set level 0
        while {[llength $items] > 1 || $level == 0} {
            lassign [lindex $reset_levels [expr {min($level, [llength $reset_levels] - 1)}]] span size master
            set items [drive_loads $items $size [expr {round($span * $dbu)}] $master reset_tree]
            incr level
        }
        # A zone of the band joins the rest below it
        if {$zone ne "below"} {
            lassign [lindex $items 0] x y iterm
            [$iterm getInst] setLocation $x [expr {min($y, $mouth_y)}]
            set items [list [list $x [expr {min($y, $mouth_y)}] $iterm]]
        }
        lappend roots {*}$items
    }
    set items $roots
    set level 1
    while {[llength $items] > 1} {
        lassign [lindex $reset_levels [expr {min($level, [llength $reset_levels] - 1)}]] span size master
        set items [drive_loads $items $size [expr {round($span * $dbu)}] $master reset_tree]
        incr level
    }
    [lindex [lindex $items 0] 2] connect $net
    puts "place: $reset, $loads reset pins in $zones zones, a tree of [expr {$reset_buffers - $first}] buffers"
}

# Slew, capacitance and fanout repair
estimate_parasitics -placement
repair_design -match_cell_footprint

# Legal rows
detailed_placement
check_placement -verbose

global_connect
check_supplies
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
write_db [file join $build_dir 3_place.odb]

# Timing
estimate_parasitics -placement
check_constrained [file join $build_dir 3_place_check_setup.rpt]
report_timing_summary [file join $build_dir 3_place_timing.rpt]
report_design_area
