# Repair of what remains on the routed design
# Only new and resized cells move, and only the nets whose pins changed or
# moved lose their wires and are routed again, so the rest of the routing
# stays as it is.
#
# The stage runs twice (Makefile): from the route's database to 5_3_eco1,
# then from that to 5_3_eco. ECO_FROM and ECO_TO name the databases, and
# each pass's own files carry its output's name.
#
# The repair resizes. It adds no buffer on a net's way, only one beside a
# driver that has no larger size (its net keeps all its loads) and the hold
# repair's delay cells. The channels' mouths are nearly full on the global
# router's map, so a net that a repair buffer creates across a mouth is
# routed round the band: on the routed database of the
# full run of 753f5e7 the repair with buffering took 256 buffers, whose
# incremental global routes left 84 of the 2,252 nets routed again more
# than 500 um beyond their pins' box (up to 1,780 um), and the flow's
# extracted setup TNS went from -263.5 ns before the repair to -326.0 ns
# after its route; a second pass with buffering on the routed wires took
# that to -165.0 ns (fe2), and on a sizing pass's route it took -86.2 to
# -242.0 ns (es). Resizing only, with every net keeping its loads, left 9
# nets over 500 um (eg2) and ended at -86.2 ns (es), with the drivers of slew
# and load misses made larger first at -85.9 ns but 125 slew misses (eu),
# and with a buffer beside each driver that has no larger size at
# -119.8 ns, 42 slew and 41 load misses against -326.0, 120 and 79
# (eb, runs/detours.rst). ECO_BUFFERS 1 brings the buffering repair back.

source flow/setup.tcl
source flow/lib.tcl

read_kit_corners {slow fast}
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
# Without buffering, setup repair resizes and swaps pins only: no buffer
# and no clone, so no net is split (the hold repair's delay cells still go
# in).
set eco_buffers [expr {[info exists ::env(ECO_BUFFERS)] ? $::env(ECO_BUFFERS) : 0}]
puts "eco: from $eco_from to $eco_to, [expr {$eco_buffers ? {with} : {without}}] buffering in the setup and design repair"
read_db [file join $build_dir $eco_from.odb]
source $platform_dir/setRC.tcl
set_thread_count $threads
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc router_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# The input goes on as this pass's output: database, parasitics and router
# report. The copies keep the input's date, which make then takes for an
# output older than its inputs, so they are dated now.
proc keep_input {} {
    global build_dir eco_from eco_to
    foreach suffix {.odb .spef _drc.rpt} {
        set from [file join $build_dir $eco_from$suffix]
        set to [file join $build_dir $eco_to$suffix]
        if {[file exists $from]} {
            file copy -force $from $to
            file mtime $to [clock seconds]
        }
    }
}

proc repair_figures {label} {
    puts [format "eco: %s, setup WNS %.3f ns TNS %.1f ns (slow), hold WNS %.3f ns TNS %.1f ns (fast),\
        %d slew, %d load and %d fanout misses" $label \
        [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
        [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Master, place and pin nets of every cell
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# A net's global route guides: layer, via layer, box and flags of each
proc net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    return $guides
}

# Length of a set of guides, the longer side of each box summed
proc guides_length {guides} {
    set length 0
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1
        incr length [expr {max($x1 - $x0, $y1 - $y0)}]
    }
    return $length
}

# Guides that bring each pin of a net into a set of guides
# A pin inside the guides needs nothing. A pin outside them, as a resized
# cell or a buffer that legalization moved a few um may be, gets a Metal1
# guide on its global route cell and a Metal2 and a Metal3 guide over the
# box from that cell to the nearest cell of a Metal1 to Metal3 guide, if
# that cell lies within three cells. The list is empty if some pin is
# further away, and then the net keeps its new global route.
proc pin_bridges {net guides} {
    global gcell_size
    set tech [[ord::get_db] getTech]
    set metal1 [$tech findLayer Metal1]
    set metal2 [$tech findLayer Metal2]
    set metal3 [$tech findLayer Metal3]
    set bridges {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            return -1
        }
        set inside 0
        set best ""
        set best_distance 0
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set inside 1
                break
            }
            if {[$layer getName] ni {Metal1 Metal2 Metal3}} {
                continue
            }
            set dx [expr {max($x0 - $x, 0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0, $y - $y1)}]
            if {$best eq "" || $dx + $dy < $best_distance} {
                set best $guide
                set best_distance [expr {$dx + $dy}]
            }
        }
        if {$inside} {
            continue
        }
        if {$best eq "" || $best_distance > 3 * $gcell_size} {
            return -1
        }
        # The pin's cell, and the guide's cell nearest to the pin
        lassign $best layer via_layer x0 y0 x1 y1
        set cx0 [expr {($x / $gcell_size) * $gcell_size}]
        set cy0 [expr {($y / $gcell_size) * $gcell_size}]
        set nx [expr {min(max($x, $x0), $x1 - 1)}]
        set ny [expr {min(max($y, $y0), $y1 - 1)}]
        set gx0 [expr {($nx / $gcell_size) * $gcell_size}]
        set gy0 [expr {($ny / $gcell_size) * $gcell_size}]
        set bx0 [expr {min($cx0, $gx0)}]
        set by0 [expr {min($cy0, $gy0)}]
        set bx1 [expr {max($cx0, $gx0) + $gcell_size}]
        set by1 [expr {max($cy0, $gy0) + $gcell_size}]
        lappend bridges [list $metal1 $metal2 $cx0 $cy0 [expr {$cx0 + $gcell_size}] [expr {$cy0 + $gcell_size}] 0 1 0]
        lappend bridges [list $metal2 $metal3 $bx0 $by0 $bx1 $by1 0 0 0]
        lappend bridges [list $metal3 $metal3 $bx0 $by0 $bx1 $by1 0 0 0]
    }
    return $bridges
}

# Extracted parasitics
# Placement estimates are made first and then overwritten by the SPEF, so
# that every net keeps its extracted parasitics and a net that the repair
# creates or changes gets an estimate. With the SPEF alone such nets had no
# wire at all (EST-0027), and the hold repair put delay cells on the reset
# tree that drove 0.6 to 0.8 pF once routed.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir $eco_from.spef]
}
report_timing_summary [file join $build_dir ${eco_to}_before_timing.rpt]
repair_figures "before repair"
set violations_before [router_violations [file join $build_dir ${eco_from}_drc.rpt]]

# Cells as routed
foreach inst [$block getInsts] {
    set before([$inst getName]) [cell_state $inst]
}

# Repair
# tdo is left out of setup repair as in the earlier stages. The
# incremental router keeps 0.55 and 0.45 of Metal2 and Metal3 back, where
# the global route stage keeps 0.05 and its stripes below the band; with
# 0 on both the buffering repair's nets detoured as far (trial eg1: 86 nets
# more than 500 um beyond their pins' box, against 84), so these stay.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-TopMetal2 0.0

# Nets with a dont_touch load are kept out of the repair, since buffering
# in front of the loads stops the repair (RSZ-3006, seen on a reset delay
# cell's input in the full run).
set sealed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend sealed $net
            break
        }
    }
}
puts "eco: [llength $sealed] nets with a dont_touch load kept out of the repair"

# Placement estimates, then the input's extracted parasitics over them
# (below, "Extracted parasitics"). A cell replaced under read parasitics
# leaves the estimator in a state that the resizer's next command refuses
# (EST-0104), so they are set up again after each change.
proc reload_parasitics {} {
    global build_dir eco_from
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $build_dir $eco_from.spef]
    }
}

# Drivers of slew and load misses, made larger
# Without buffering, a driver whose routed net is over its load or slew
# limit takes the next larger cell of its footprint, up to three times,
# and one that is already the largest gets a buffer beside it. Pads,
# macros, clock nets and dont_touch cells are left as they are.
proc upsize_drivers {rounds} {
    global dont_use_cells
    set db [ord::get_db]
    set resized [dict create]
    # Sizes of each cell family, smallest first
    set sizes [dict create]
    foreach lib [$db getLibs] {
        foreach m [$lib getMasters] {
            set n [$m getName]
            if {![regexp {^(sg13g2_.*)_([0-9]+)$} $n -> family s]} {
                continue
            }
            set blocked 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern $n]} {
                    set blocked 1
                }
            }
            if {!$blocked} {
                dict lappend sizes $family [list $n $s]
            }
        }
    }
    dict for {family list} $sizes {
        dict set sizes $family [lsort -integer -index 1 $list]
    }
    set stuck [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators
        set text [sta::redirect_string_end]
        set drivers [dict create]
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
                continue
            }
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [expr {[$iterm isOutputSignal] ? $iterm : [$net getFirstOutput]}]
            if {$driver eq "NULL" || $driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isPad] || [$inst isDoNotTouch]} {
                continue
            }
            dict set drivers [$inst getName] $inst
        }
        set changed 0
        dict for {name inst} $drivers {
            set master_name [[$inst getMaster] getName]
            if {![regexp {^(.*)_([0-9]+)$} $master_name -> base size]} {
                continue
            }
            set larger ""
            if {[dict exists $sizes $base]} {
                foreach entry [dict get $sizes $base] {
                    if {[lindex $entry 1] > $size} {
                        set larger $entry
                        break
                    }
                }
            }
            if {$larger eq ""} {
                dict set stuck $name $inst
                continue
            }
            dict unset stuck $name
            replace_cell [get_cells $name] [lindex $larger 0]
            dict set resized $name [lindex $larger 0]
            incr changed
        }
        puts "eco: round [expr {$round + 1}] of driver sizing, [dict size $drivers] drivers of slew or load misses, $changed made larger"
        if {$changed == 0} {
            break
        }
    }
    # A driver of the largest size of its family that still misses gets a
    # buffer beside it that takes all its loads, so that the routed net
    # keeps its loads and only its driver changes.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffered 0
    if {[dict size $stuck] > 0} {
        reload_parasitics
    }
    dict for {name inst} $stuck {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} {
            continue
        }
        set loads {}
        set load_iterm ""
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set load_iterm $iterm
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
        set routed_net [[$output getNet] getName]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
            -buffer_name eco_driver_$buffered -net_name eco_driver_${buffered}_net
        # The loads' new net (insert_buffer appends a number to the name
        # given) takes the routed net's guides (below).
        dict set ::guide_source [[$load_iterm getNet] getName] $routed_net
        incr buffered
    }
    puts "eco: [dict size $resized] drivers made larger, $buffered of the largest size buffered beside them"
    return [dict size $resized]
}

# Decap cells in each row, for the legalization below
proc decap_rows {} {
    global block row_height
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            dict lappend rows [expr {[lindex [$inst getLocation] 1] / $row_height}] $inst
        }
    }
    return $rows
}

# Decap removed where a cell needs room
# Decap fills the west three quarters of every gap between the cells (FIRM,
# so the placer cannot push it), and with the routed cells locked a grown
# flop or a new buffer then finds no gap wide enough within the placer's
# reach (DPL-0036 on 33 cells in the trial). The decap that overlaps each
# cell, widened by margin um and the cell's own width on both sides and by
# the given number of rows, is removed.
proc free_room {cells margin rows} {
    global block dbu row_height decaps decap_removed decap_removed_area
    foreach inst $cells {
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set x0 [expr {[$box xMin] - $width - round($margin * $dbu)}]
        set x1 [expr {[$box xMax] + $width + round($margin * $dbu)}]
        set row [expr {[$box yMin] / $row_height}]
        for {set r [expr {$row - $rows}]} {$r <= $row + $rows} {incr r} {
            if {![dict exists $decaps $r]} {
                continue
            }
            set kept {}
            foreach decap [dict get $decaps $r] {
                set decap_box [$decap getBBox]
                if {[$decap_box xMax] > $x0 && [$decap_box xMin] < $x1} {
                    set decap_removed_area [expr {$decap_removed_area + [$decap_box getDX] * [$decap_box getDY]}]
                    odb::dbInst_destroy $decap
                    incr decap_removed
                } else {
                    lappend kept $decap
                }
            }
            dict set decaps $r $kept
        }
    }
}

# Cells that the placer could not place, read from its report
proc unplaced_cells {report cells} {
    if {![file exists $report]} {
        return $cells
    }
    set file [open $report]
    set text [read $file]
    close $file
    set found {}
    foreach inst $cells {
        if {[string first [string map {\\ \\\\} [$inst getName]] $text] >= 0} {
            lappend found $inst
        }
    }
    return [expr {[llength $found] > 0 ? $found : $cells}]
}

# The incremental router has stopped with GRT-0229 during repair_timing on
# this design. If it does in a routed repair pass, the routed database goes
# on unrepaired, and the log says so. Any other error, and any error in the
# closure pass, whose changes the later stages rely on, stops the build.
set closure_pass [info exists ::env(ECO_CLOSURE)]
if {[catch {
    global_route -start_incremental
    # A closure pass (flow/closure.tcl, ECO_CLOSURE) makes its changes here,
    # so that the repair below times them and places and routes their cells
    # and nets with its own.
    if {[info exists ::env(ECO_CLOSURE)]} {
        source $::env(ECO_CLOSURE)
        reload_parasitics
        repair_figures "after the closure changes, changed nets estimated"
    }
    if {$eco_buffers} {
        repair_design -match_cell_footprint
    } else {
        upsize_drivers 3
        reload_parasitics
        repair_figures "after driver sizing"
    }
    set_false_path -setup -to [get_ports tdo]
    # No buffer is removed, because the incremental router cannot merge the
    # routes of the two nets (GRT-0703) when they are detailed wires.
    if {$eco_buffers} {
        repair_timing -setup -skip_buffer_removal -match_cell_footprint -repair_tns 100 -max_utilization 70
    } else {
        repair_timing -setup -skip_buffer_removal -skip_buffering -skip_gate_cloning \
            -match_cell_footprint -repair_tns 100 -max_utilization 70
    }
    unset_path_exceptions -setup -to [get_ports tdo]
    # Removal at the reset pins is left to the clock tree stage's delay
    # cells. Hold buffers on the reset tree cost its recovery up to 11.5 ns.
    set reset_pins [get_pins -quiet {*/RESET_B */SET_B}]
    set_false_path -hold -to [get_ports {seg_data[*] seg_valid}]
    set_false_path -hold -to $reset_pins
    repair_timing -hold -hold_margin 0.05 -match_cell_footprint -max_utilization 70 -max_buffer_percent 5
    unset_path_exceptions -hold -to [get_ports {seg_data[*] seg_valid}]
    unset_path_exceptions -hold -to $reset_pins
    foreach net $sealed {
        $net setDoNotTouch 0
    }
    repair_figures "after repair, changed nets estimated"

    # New and resized cells
    set placed_cells {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists before($name)]} {
            incr added
        } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
            incr resized
        } else {
            continue
        }
        lappend placed_cells $inst
        set start($name) [$inst getLocation]
    }
    puts "eco: $added cells added, $resized resized"

    # Legalization with every other cell locked
    # Each try removes decap around the cells that are still unplaced and
    # lets them move further. The last two are the placer's default reach
    # and the 1 mm search that the global route stage uses for a repeater
    # dropped in the notch.
    set locked {}
    foreach inst [$block getInsts] {
        if {![info exists start([$inst getName])] && [$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend locked [list [$inst getName] [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    puts "eco: [llength $locked] cells locked"
    set decaps [decap_rows]
    set decap_removed 0
    set decap_removed_area 0
    set placer_report [file join $build_dir ${eco_to}_placement.json]
    set unplaced $placed_cells
    set placed 0
    foreach {margin rows reach} {0 0 {20 8} 5 1 {40 16} 20 3 {100 40} 20 3 {240 378} 20 3 {1000 1000}} {
        free_room $unplaced $margin $rows
        file delete -force $placer_report
        if {![catch {detailed_placement -max_displacement $reach -report_file_name $placer_report} message]} {
            set placed 1
            break
        }
        set unplaced [unplaced_cells $placer_report $unplaced]
        puts "eco: [llength $unplaced] cells unplaced within $reach um"
    }
    # Cells are found again by name, because free_room has destroyed some of
    # the locked decap. Setting the status through a destroyed instance's
    # handle corrupts odb's instance table, and a later stage then hangs
    # when that table grows.
    foreach entry $locked {
        lassign $entry name status
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
    puts [format "eco: %d decap cells removed, %.1f um2" $decap_removed [expr {$decap_removed_area / double($dbu * $dbu)}]]
    if {!$placed} {
        error "legalization failed ($message)"
    }
    check_placement -verbose

    # Cells moved by legalization
    set moved 0
    set moved_other 0
    set worst_move 0.0
    set far_moves {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists start($name)]} {
            lassign $start($name) x y
            lassign [$inst getLocation] x1 y1
            set distance [expr {(abs($x1 - $x) + abs($y1 - $y)) / double($dbu)}]
            if {$distance > 0} {
                incr moved
                set worst_move [expr {max($worst_move, $distance)}]
            }
            if {$distance > 50} {
                lappend far_moves [list $distance $inst $x $y]
            }
        } elseif {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation]} {
            incr moved_other
        }
    }
    puts [format "eco: legalization moved %d new or resized cells, at most %.1f um, and %d others" \
        $moved $worst_move $moved_other]

    # Cells moved far, and whether the repair left them on a row
    foreach entry [lrange [lsort -real -decreasing -index 0 $far_moves] 0 19] {
        lassign $entry distance inst x y
        set where "off the rows"
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set where "on a row"
                break
            }
        }
        puts [format "legalize: %s (%s) %.1f um from %.1f %.1f, %s" [$inst getName] [[$inst getMaster] getName] \
            $distance [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $where]
    }
    puts "eco: [llength $far_moves] cells moved more than 50 um"

    # Wires of the nets whose pins changed or moved
    set changed 0
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [cell_state $inst]
        if {[info exists before($name)] && $before($name) eq $now} {
            continue
        }
        incr changed
        set names [lindex $now 3]
        if {[info exists before($name)]} {
            lappend names {*}[lindex $before($name) 3]
        }
        foreach net_name $names {
            set net [$block findNet $net_name]
            if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
                dict set touched $net_name $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # Guides of the touched nets as they were routed
    set old_guides [dict create]
    dict for {name net} $touched {
        dict set old_guides $name [net_guides $net]
    }
    global_route -end_incremental -allow_congestion

    # The incremental router routes a touched net again with every other
    # net's routes fixed, and across a full channel mouth it goes round the
    # band: in the first pass on the route of the full run of 2499b91, the
    # loads' nets of the buffers beside drivers came out 1,100 to 2,800 um
    # longer than their pins' box, and a word register's net that had only
    # gained a hold cell at its scan load went from 668 to 2,724 um; the
    # flow's extracted setup TNS went from -161.9 ns before the repair to
    # -209.2 ns after its route, against -52.5 ns on the repair's estimates
    # (trial ne). With the guides below, 67 nets, 51 of them with guides
    # added to reach moved pins, the same pass's route was clean at its
    # ninth round and the extracted TNS was -72.6 ns; two of the buffers'
    # nets still came out over 1,000 um longer (trial ng3, runs/detours.rst).
    # A net whose new guides are longer than its routed guides
    # and whose pins all lie inside those routed guides gets them back,
    # since its own wire has left their tracks free. The loads' net of a
    # buffer beside a driver takes the driver's routed net's guides.
    set kept_guides 0
    set bridged 0
    # Global route cells are 7.2 um squares from the die's origin (the
    # detailed router's GCELLGRID).
    set gcell_size [expr {round(7.2 * $dbu)}]
    set nets_to_check [dict keys $touched]
    if {[info exists ::guide_source]} {
        lappend nets_to_check {*}[dict keys $::guide_source]
    }
    foreach name [lsort -unique $nets_to_check] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set source $name
        if {[info exists ::guide_source] && [dict exists $::guide_source $name]} {
            set source [dict get $::guide_source $name]
        }
        if {![dict exists $old_guides $source]} {
            continue
        }
        set guides [dict get $old_guides $source]
        if {[llength $guides] == 0 || [guides_length $guides] >= [guides_length [net_guides $net]]} {
            continue
        }
        set bridges [pin_bridges $net $guides]
        if {$bridges eq "-1"} {
            continue
        }
        if {[llength $bridges] > 0} {
            incr bridged
            lappend guides {*}$bridges
        }
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
            set box [odb::Rect]
            $box init $x0 $y0 $x1 $y1
            set new_guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $new_guide setIsConnectedToTerm $to_term
            $new_guide setIsJumper $jumper
        }
        incr kept_guides
    }
    puts "eco: $kept_guides nets routed again inside their routed guides, $bridged of them with guides added to reach moved pins"
    puts "eco: $changed cells changed in master, place or pins, [dict size $touched] nets to route again"
} message]} {
    if {$closure_pass || ![string match "*GRT-0229*" $message]} {
        puts "eco: failed ($message)"
        exit 1
    }
    puts "eco: repair stopped ($message), the routed database is kept as it is"
    keep_input
    exit 0
}

# Route of the touched nets
# The router's rounds go over the whole design, so this route also mends
# what the first route left. On ms12's route of 82 violations the repair
# touched 2,469 nets; four rounds ended at 686 and sixteen at 1
# (runs/route_corridor.rst).
set eco_iters [expr {[info exists ::env(ECO_ROUTE_ITERS)] ? $::env(ECO_ROUTE_ITERS) : 15}]
set drc_report [file join $build_dir ${eco_to}_drc.rpt]
file delete -force $drc_report
detailed_route \
    -droute_end_iter $eco_iters -verbose 1 \
    -output_drc $drc_report

# Antennas
# Diodes go in after both passes, on the last clean route (flow/antenna.tcl),
# so that neither pass's repair or route disturbs them and a short that their
# route leaves never reaches the final database.
set antenna_nets [check_antennas -report_file [file join $build_dir ${eco_to}_antennas.rpt]]
set violations_after [router_violations $drc_report]
puts "eco: router violations $violations_before before, $violations_after after,\
    $antenna_nets nets over the antenna ratio"

# On a route that was not clean, the ECO's route of the touched nets tore
# up more than it mended: in the full run of f05a4a9 it took 4,173
# violations to 7,797 and setup TNS from -448 to -893 ns. Such an ECO is
# dropped and the routed database goes on as it is. A pass that leaves
# violations on a clean route is dropped too, since the route's cleanness
# is worth more than the pass's timing (trial sw's first pass ended at 0).
if {$violations_after > $violations_before} {
    if {$closure_pass} {
        puts "eco: failed, the closure pass's route left more violations than it found"
        exit 1
    }
    puts "eco: dropped, the ECO route left more violations than it found; the routed database is kept as it is"
    keep_input
    exit 0
}

global_connect
check_supplies
write_db [file join $build_dir $eco_to.odb]

# Timing on the extracted ECO route
# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [file join $build_dir $eco_to.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir $eco_to.spef]
}
repair_figures "after the ECO route, extracted"
check_constrained [file join $build_dir ${eco_to}_check_setup.rpt]
report_timing_summary [file join $build_dir ${eco_to}_timing.rpt]
foreach corner {slow fast} {
    puts [format "timing: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
