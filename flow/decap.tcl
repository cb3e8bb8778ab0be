# Decap in the row gaps
# Decap goes in twice. Before detailed routing every 100 um tile of logic
# gets at least decap_minimum of its logic area, and the tiles beside the
# macros' pin edges and the output pad drivers get half of their free sites.
# Otherwise no tile gives decap more than about half of its free sites,
# because decap in three quarters of every gap left the routed repair no
# room, and its legalization moved 12,999 cells. After the routed repair,
# the short gaps among logic that are clear of Metal1 and Via1 take decap
# as well, and the rest goes to filler.

set decap_tile 100.0
set decap_minimum 0.04
set decap_target 0.05
set decap_free_share 0.5
set decap_pin_depth 50.0
set decap_driver_reach 50.0
set decap_wire_clearance 0.3
set decap_gap_limit 20.0

proc decap_masters {} {
    set db [ord::get_db]
    return [list [$db findMaster sg13g2_decap_8] [$db findMaster sg13g2_decap_4]]
}

proc cell_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Tiles on the die's grid, as scripts/check_decap.py counts them
proc decap_tile_of {x y} {
    global decap_tile
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set size [expr {$decap_tile * $dbu}]
    return "[expr {int(floor(($x - [$die xMin]) / $size))}],[expr {int(floor(($y - [$die yMin]) / $size))}]"
}

proc is_decap {master} {
    return [string match sg13g2_decap_* [$master getName]]
}

# Free spans of every row, each cut at the tile lines so that a cell placed
# in it has its centre in the span's tile: {tile y orient x0 x1 origin
# span_x0 span_x1 ends}. The last three give the whole free span and how
# many of its two ends are standard cells rather than the row's end.
proc row_gaps {} {
    global decap_tile
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set size [expr {round($decap_tile * $dbu)}]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getBBox] dy]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            lappend spans($y) [list [$box xMin] [$box xMax]]
        }
    }

    # Rows cut by a macro share their y, so each piece takes the spans that
    # lie within it.
    set gaps {}
    foreach row $rows {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set y [$box yMin]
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
            set span_x0 $cursor
            set ends [expr {($cursor > [$box xMin]) + ($start < [$box xMax])}]
            while {$cursor < $start} {
                set line [expr {[$die xMin] + (($cursor - [$die xMin]) / $size + 1) * $size}]
                set stop [expr {min($start, $line)}]
                if {$stop - $cursor >= $site} {
                    lappend gaps [list [decap_tile_of [expr {($cursor + $stop) / 2}] [expr {$y + $row_height / 2}]] \
                        $y [$row getOrient] $cursor $stop [$box xMin] $span_x0 $start $ends]
                }
                # A gap cut at a tile line goes on at the next site.
                set cursor [expr {[$box xMin] + (($stop - [$box xMin] + $site - 1) / $site) * $site}]
            }
            set cursor [expr {max($cursor, $end)}]
        }
    }
    return $gaps
}

# Standard-cell area other than decap and filler, and decap, by tile
proc tile_areas {logic_name decap_name} {
    upvar $logic_name logic $decap_name decap
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$inst getPlacementStatus] eq "NONE"
            || ([$master isFiller] && ![is_decap $master])} {
            continue
        }
        set box [$inst getBBox]
        set key [decap_tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[is_decap $master]} {
            set decap($key) [expr {[info exists decap($key)] ? $decap($key) + [cell_area $master] : [cell_area $master]}]
        } else {
            set logic($key) [expr {[info exists logic($key)] ? $logic($key) + [cell_area $master] : [cell_area $master]}]
        }
    }
}

# Places a decap cell at the west end of a gap's free part
proc add_decap {master y orient x} {
    global decap_count decap_added
    set block [ord::get_db_block]
    while {[$block findInst "decap_$decap_count"] ne "NULL"} {
        incr decap_count
    }
    set inst [odb::dbInst_create $block $master "decap_$decap_count"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr decap_count
    incr decap_added
    return $inst
}

# Areas beside the SRAM pin edges and the core-side drivers of the output
# pads, as {x0 y0 x1 y1} in database units
proc decap_hot_boxes {} {
    global decap_pin_depth decap_driver_reach sram_masters
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set depth [expr {round($decap_pin_depth * $dbu)}]
    set reach [expr {round($decap_driver_reach * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $sram_masters} {
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
                    set box [$iterm getBBox]
                    lappend pins [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            if {[llength $pins] == 0} {
                continue
            }
            set xs [lmap {x y} $pins {set x}]
            set ys [lmap {x y} $pins {set y}]
            set x0 [tcl::mathfunc::min {*}$xs]
            set x1 [tcl::mathfunc::max {*}$xs]
            set y0 [tcl::mathfunc::min {*}$ys]
            set y1 [tcl::mathfunc::max {*}$ys]
            set macro [$inst getBBox]
            # The pin edge is the macro edge nearest to the middle of its pins.
            set middle_x [expr {($x0 + $x1) / 2}]
            set middle_y [expr {($y0 + $y1) / 2}]
            set distances [list \
                west [expr {$middle_x - [$macro xMin]}] east [expr {[$macro xMax] - $middle_x}] \
                south [expr {$middle_y - [$macro yMin]}] north [expr {[$macro yMax] - $middle_y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            switch $edge {
                west {lappend boxes [list [expr {[$macro xMin] - $depth}] $y0 [$macro xMin] $y1]}
                east {lappend boxes [list [$macro xMax] $y0 [expr {[$macro xMax] + $depth}] $y1]}
                south {lappend boxes [list $x0 [expr {[$macro yMin] - $depth}] $x1 [$macro yMin]]}
                north {lappend boxes [list $x0 [$macro yMax] $x1 [expr {[$macro yMax] + $depth}]]}
            }
        } elseif {[$master isPad] && [string match sg13g2_IOPad*Out* [$master getName]]} {
            set iterm [$inst findITerm c2p]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set box [[$driver getInst] getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    return $boxes
}

proc tiles_touching {boxes} {
    global decap_tile
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set size [expr {$decap_tile * $dbu}]
    set tiles {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set column [expr {int(floor(($x0 - [$die xMin]) / $size))}]} \
            {$column <= int(floor(($x1 - [$die xMin]) / $size))} {incr column} {
            for {set row [expr {int(floor(($y0 - [$die yMin]) / $size))}]} \
                {$row <= int(floor(($y1 - [$die yMin]) / $size))} {incr row} {
                dict set tiles "$column,$row" 1
            }
        }
    }
    return [dict keys $tiles]
}

# Fills a tile's gaps in rounds, one cell a gap a round, so that the decap
# spreads over the tile, until the tile holds goal um2 of decap or no gap
# can take a cell within share of its width.
proc fill_tile {key goal share} {
    global tile_gaps tile_decap tile_used
    lassign [decap_masters] large small
    set progress 1
    while {$tile_decap($key) < $goal && $progress} {
        set progress 0
        for {set index 0} {$index < [llength $tile_gaps($key)] && $tile_decap($key) < $goal} {incr index} {
            lassign [lindex $tile_gaps($key) $index] y orient x0 x1
            set used [lindex $tile_used($key) $index]
            set room [expr {int($share * ($x1 - $x0)) - $used}]
            if {$room < [$small getWidth]} {
                continue
            }
            set master [expr {$room >= [$large getWidth] && $goal - $tile_decap($key) > [cell_area $small] ? $large : $small}]
            add_decap $master $y $orient [expr {$x0 + $used}]
            lset tile_used($key) $index [expr {$used + [$master getWidth]}]
            set tile_decap($key) [expr {$tile_decap($key) + [cell_area $master]}]
            set progress 1
        }
    }
}

# Decap before detailed routing
proc place_decap {} {
    global decap_minimum decap_target decap_free_share decap_count decap_added tile_gaps tile_decap tile_used
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getBBox] dy]
    set decap_count 0
    set decap_added 0
    array unset tile_gaps
    array unset tile_decap
    array unset tile_used

    tile_areas logic decap
    foreach gap [row_gaps] {
        lassign $gap key y orient x0 x1
        lappend tile_gaps($key) [list $y $orient $x0 $x1]
        lappend tile_used($key) 0
    }
    foreach key [array names logic] {
        set tile_decap($key) [expr {[info exists decap($key)] ? $decap($key) : 0.0}]
        if {![info exists tile_gaps($key)]} {
            set tile_gaps($key) {}
            set tile_used($key) {}
        }
    }
    set hot [tiles_touching [decap_hot_boxes]]

    # Logic tiles: the target share of their logic, or half of their free
    # sites beside the pin edges and pad drivers
    set short {}
    foreach key [array names logic] {
        set free 0.0
        foreach gap $tile_gaps($key) {
            set free [expr {$free + double([lindex $gap 3] - [lindex $gap 2]) * $row_height / $dbu / $dbu}]
        }
        set goal [expr {$decap_target * $logic($key)}]
        if {$key in $hot} {
            set goal [expr {max($goal, $decap_free_share * $free)}]
        }
        fill_tile $key $goal $decap_free_share
        # A tile whose gaps are too narrow at half their width takes whole gaps
        if {$tile_decap($key) < $decap_minimum * $logic($key)} {
            fill_tile $key [expr {$decap_target * $logic($key)}] 1.0
        }
        if {$tile_decap($key) < $decap_minimum * $logic($key)} {
            lappend short $key
        }
    }

    # Tiles with no gap wide enough (seen once at tile 8,12 of the first
    # floorplan, a sliver of rows beside a macro) have the cells of a row
    # packed west, which merges its gaps, and decap in the merged gap. The
    # moved cells are rerouted.
    if {[llength $short] > 0} {
        global_route -start_incremental
        foreach key $short {
            make_room $key [expr {$decap_target * $logic($key)}]
        }
        global_route -end_incremental -allow_congestion
        puts "decap: rows packed in [llength $short] tiles without room: [lsort $short]"
    }

    set logic_total 0.0
    set decap_total 0.0
    set lowest 1.0
    set bare {}
    foreach key [array names logic] {
        set logic_total [expr {$logic_total + $logic($key)}]
        set decap_total [expr {$decap_total + $tile_decap($key)}]
        set share [expr {$tile_decap($key) / $logic($key)}]
        set lowest [expr {min($lowest, $share)}]
        if {$share < $decap_minimum} {
            lappend bare $key
        }
    }
    set hot_logic 0
    foreach key $hot {
        incr hot_logic [info exists logic($key)]
    }
    puts [format "decap: %d cells, %.0f um2, %.2f %% of %.0f um2 of standard cells, %d tiles of logic (%d beside pin edges and pad drivers), lowest tile %.2f %%" \
        $decap_added $decap_total [expr {100.0 * $decap_total / $logic_total}] $logic_total \
        [array size logic] $hot_logic [expr {100.0 * $lowest}]]
    # A tile that is full even when packed is a placement fault. The stage
    # goes on and the decap check fails on it.
    if {[llength $bare] > 0} {
        puts "decap: WARNING [llength $bare] tiles of logic below [expr {100 * $decap_minimum}] % decap (column,row of 100 um): [lsort $bare]"
    }
    if {$decap_total < $decap_minimum * $logic_total} {
        puts "decap: WARNING below [expr {100 * $decap_minimum}] % of the standard-cell area"
    }
}

# Packs the movable cells of a tile's rows to the west, row by row, and puts
# decap in the merged gap until the tile holds goal um2 of decap
proc make_room {key goal} {
    global decap_tile tile_decap
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set size [expr {round($decap_tile * $dbu)}]
    lassign [split $key ,] column row
    set tile_x0 [expr {[$die xMin] + $column * $size}]
    set tile_x1 [expr {$tile_x0 + $size}]
    set tile_y0 [expr {[$die yMin] + $row * $size}]
    set tile_y1 [expr {$tile_y0 + $size}]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $tile_x0 && [$box xMin] < $tile_x1 && [$box yMax] > $tile_y0 && [$box yMin] < $tile_y1} {
            lappend cells([$box yMin]) [list [$box xMin] $inst]
        }
    }

    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set middle [expr {($y + [$box yMax]) / 2}]
        if {$middle < $tile_y0 || $middle >= $tile_y1 || [$box xMax] <= $tile_x0 || [$box xMin] >= $tile_x1} {
            continue
        }
        set site [[$row getSite] getWidth]
        set low [expr {max($tile_x0, [$box xMin])}]
        set low [expr {[$box xMin] + (($low - [$box xMin] + $site - 1) / $site) * $site}]
        set high [expr {min($tile_x1, [$box xMax])}]

        # Segments between cells that stay: fixed, firm, taller than a row or
        # across the tile's edge
        set start $low
        set movable {}
        set entries [expr {[info exists cells($y)] ? [lsort -integer -index 0 $cells($y)] : {}}]
        lappend entries [list $high ""]
        foreach entry $entries {
            lassign $entry x inst
            if {$inst ne ""} {
                set cell [$inst getBBox]
                if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} {
                    continue
                }
                if {[$inst getPlacementStatus] eq "PLACED" && [$cell getDY] == [$box dy]
                    && [$cell xMin] >= $low && [$cell xMax] <= $high} {
                    lappend movable $inst
                    continue
                }
                set end [$cell xMin]
            } else {
                set end $high
            }
            set cursor $start
            foreach cell $movable {
                $cell setLocation $cursor $y
                incr cursor [[$cell getMaster] getWidth]
            }
            fill_span $key $goal $y [$row getOrient] $cursor $end
            if {$inst ne ""} {
                set start [expr {max($start, [[$inst getBBox] xMax])}]
            }
            set movable {}
        }
        if {$tile_decap($key) >= $goal} {
            break
        }
    }
}

proc fill_span {key goal y orient x0 x1} {
    global tile_decap
    lassign [decap_masters] large small
    set cursor $x0
    while {$tile_decap($key) < $goal && $x1 - $cursor >= [$small getWidth]} {
        set master [expr {$x1 - $cursor >= [$large getWidth] ? $large : $small}]
        add_decap $master $y $orient $cursor
        set tile_decap($key) [expr {$tile_decap($key) + [cell_area $master]}]
        incr cursor [$master getWidth]
    }
}

# Keep-out boxes for routed decap, in bins of a row and 20 um: signal-net
# Metal1 and Via1 shapes and signal pins, each grown by the clearance, and
# the hard placement blockages
proc routed_blockages {origin_y row_height bin} {
    global decap_wire_clearance
    set block [ord::get_db_block]
    set clearance [expr {round($decap_wire_clearance * [$block getDbUnitsPerMicron])}]
    set boxes {}

    # Routing
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [odb::dbWirePathShape_shape_get $shape]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getVia]
                    }
                    if {[[$via getBottomLayer] getName] ne "Metal1"} {
                        continue
                    }
                } elseif {[[odb::dbWirePathShape_layer_get $shape] getName] ne "Metal1"} {
                    continue
                }
                lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
                    [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
            }
        }
    }

    # Signal pins of the standard cells
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach {layer rect} [join [$iterm getGeometries]] {
                if {[$layer getName] eq "Metal1"} {
                    lappend boxes [list [expr {[$rect xMin] - $clearance}] [expr {[$rect xMax] + $clearance}] \
                        [expr {[$rect yMin] - $clearance}] [expr {[$rect yMax] + $clearance}]]
                }
            }
        }
    }

    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }

    set found [dict create]
    foreach box $boxes {
        lassign $box x0 x1 y0 y1
        for {set row [expr {($y0 - $origin_y) / $row_height}]} {$row <= ($y1 - $origin_y) / $row_height} {incr row} {
            for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
                dict lappend found "$row,$column" $box
            }
        }
    }
    return $found
}

# Decap in one gap's free part, west to east between the keep-outs, up to
# the given area (none: the whole part); returns the area added
proc fill_routed_gap {gap blockages origin_y row_height bin budget} {
    upvar added added added_area added_area
    lassign $gap key y orient x0 x1 origin span_x0 span_x1 ends
    lassign [decap_masters] large small
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set band [expr {($y - $origin_y) / $row_height}]
    set blocked {}
    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
        if {![dict exists $blockages "$band,$column"]} {
            continue
        }
        foreach shape [dict get $blockages "$band,$column"] {
            lassign $shape left right bottom top
            if {$right > $x0 && $left < $x1 && $top > $y && $bottom < $y + $row_height} {
                lappend blocked [list $left $right]
            }
        }
    }
    lappend blocked [list $x1 $x1]
    set cursor $x0
    set area 0.0
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span left right
        # Cells start on the row's sites.
        set cursor [expr {$origin + (($cursor - $origin + $site_width - 1) / $site_width) * $site_width}]
        while {$left - $cursor >= [$small getWidth] && ($budget eq "" || $area < $budget)} {
            set master [expr {$left - $cursor >= [$large getWidth] ? $large : $small}]
            add_decap $master $y $orient $cursor
            incr added
            set added_area [expr {$added_area + [cell_area $master]}]
            set area [expr {$area + [cell_area $master]}]
            incr cursor [$master getWidth]
        }
        set cursor [expr {max($cursor, $right)}]
    }
    return $area
}

# Decap after the routed repair. A gap takes decap only where it lies among
# placed logic: a free span of at most decap_gap_limit beside a standard
# cell, in a tile that holds logic. Longer spans, empty rows, tiles without
# logic and the hard blockages are left to filler.
proc add_routed_decap {} {
    global decap_count decap_gap_limit decap_target
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getBBox] dy]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set origin_y [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    set bin [expr {20 * $dbu}]
    set limit [expr {round($decap_gap_limit * $dbu)}]
    lassign [decap_masters] large small
    set decap_count 0

    tile_areas logic before
    set blockages [routed_blockages $origin_y $row_height $bin]
    set added 0
    set added_area 0.0
    set skipped 0
    foreach gap [row_gaps] {
        lassign $gap key y orient x0 x1 origin span_x0 span_x1 ends
        if {![info exists logic($key)] || $ends == 0 || $span_x1 - $span_x0 > $limit} {
            incr skipped
            continue
        }
        fill_routed_gap $gap $blockages $origin_y $row_height $bin ""
    }

    # Tiles of logic still under the target
    # A cell that the routed repair puts alone in a tile that held no logic
    # before has only long spans beside it, which the pass above leaves to
    # filler: in the full run of 753f5e7 the repair's buffer wire8662 stood
    # alone in the tile at (2,000, 1,600) um, which kept no decap at all.
    # Such a tile takes decap in its spans that a cell ends, clear of the
    # same keep-outs, until it holds the target share of its logic.
    tile_areas logic_now decap_now
    set topped {}
    foreach gap [row_gaps] {
        lassign $gap key y orient x0 x1 origin span_x0 span_x1 ends
        if {![info exists logic_now($key)] || $ends == 0} {
            continue
        }
        set goal [expr {$decap_target * $logic_now($key)}]
        set have [expr {[info exists decap_now($key)] ? $decap_now($key) : 0.0}]
        if {$have >= $goal} {
            continue
        }
        set decap_now($key) [expr {$have + [fill_routed_gap $gap $blockages $origin_y $row_height $bin [expr {$goal - $have}]]}]
        if {$key ni $topped} {
            lappend topped $key
        }
    }
    puts "decap: [llength $topped] tiles of logic under [expr {100 * $decap_target}] % topped up in longer spans"

    tile_areas counted after
    set logic_total 0.0
    set decap_before 0.0
    set decap_after 0.0
    set lowest_before 1.0
    set lowest_after 1.0
    foreach key [array names logic] {
        set logic_total [expr {$logic_total + $logic($key)}]
        set area_before [expr {[info exists before($key)] ? $before($key) : 0.0}]
        set area_after [expr {[info exists after($key)] ? $after($key) : 0.0}]
        set decap_before [expr {$decap_before + $area_before}]
        set decap_after [expr {$decap_after + $area_after}]
        set lowest_before [expr {min($lowest_before, $area_before / $logic($key))}]
        set lowest_after [expr {min($lowest_after, $area_after / $logic($key))}]
    }
    puts [format "decap: %d cells, %.0f um2 added in routed gaps among logic (%d gap pieces left to filler)" \
        $added $added_area $skipped]
    puts [format "decap: %.0f um2 before, %.0f um2 after, %.2f %% to %.2f %% of %.0f um2 of standard cells, lowest tile %.2f %% to %.2f %%" \
        $decap_before $decap_after [expr {100.0 * $decap_before / $logic_total}] [expr {100.0 * $decap_after / $logic_total}] \
        $logic_total [expr {100.0 * $lowest_before}] [expr {100.0 * $lowest_after}]]
}
