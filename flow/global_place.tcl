# Global placement and the first timing at the slow corner

source flow/setup.tcl
source flow/lib.tcl

read_kit slow
read_db [file join $build_dir 2_pdn.odb]
source $platform_dir/setRC.tcl
set_thread_count $threads
read_constraints
set_dont_use $dont_use_cells

# Tie cells
source flow/ties.tcl
tie_constants

# Channel logic
# The cells at the hit-map macros' signal pins go into the channel that the
# pins face and stay there while the placer places the rest again around
# them, so that no net from a macro has to cross another macro. The
# placer's own regions miscount the macros beside a channel (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set floorplan [read_floorplan_settings [file join $build_dir floorplan.settings]]
set channel_reach 60.0
set halo [expr {round($floorplan(halo) * $dbu)}]
set banks {}
foreach inst [insts_of $hitmap_macro] {
    lappend banks [list [$inst getName] $inst]
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
# Port B's read registers and the rest of the two-port macro's pin logic
# sit in a strip along its pin edge, the fifth group.
set groups {}
foreach {bank_even bank_odd} $banks {
    lappend groups [list [list $bank_even $bank_odd] [expr {[[$bank_even getBBox] xMax] + $halo}] \
        [expr {round(($floorplan(band_y0) - $channel_reach) * $dbu)}] \
        [expr {[[$bank_odd getBBox] xMin] - $halo}] [[$block getCoreArea] yMax]]
}
set segment_sram [first_inst_of $segment_macro]
set segment_strip 80.0
set segment_box [$segment_sram getBBox]
lappend groups [list [list $segment_sram] \
    [expr {[$segment_box xMin] - $halo - round($segment_strip * $dbu)}] [$segment_box yMin] \
    [expr {[$segment_box xMin] - $halo}] [$segment_box yMax]]

set channel_boxes {}
set neighbour_layers {}
foreach group $groups layer {0 1 2 3 4} {
    lassign $group macros x0 y0 x1 y1
    set members {}
    foreach bank $macros {
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] isCore]} {
                    lappend members [$other getInst]
                }
            }
        }
    }
    # The registers on the nets of those cells, such as the word registers
    # behind the read muxes, go with them.
    set registers {}
    foreach inst [by_name $members] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"
                || [llength [$net getITerms]] > 8} {
                continue
            }
            foreach other [$net getITerms] {
                set register [$other getInst]
                if {[[$register getMaster] isSequential] && [[$register getMaster] isCore]
                    && [[$other getMTerm] getName] ni {SCD SCE CLK}} {
                    lappend registers $register
                }
            }
        }
    }
    foreach inst [by_name [concat $members $registers]] {
        lappend layers_of($inst) $layer
    }
    lappend channel_boxes [list $x0 $y0 $x1 $y1]
}

# Registers of a bank or layer by name
# A bank's MBIST compare registers lie two gates from its output pins, and
# the placer left some of them in the next channel, 400 um from the gates
# that feed them; the global router's detours round the mouths then made
# such nets 2.7 mm long (fp13: -10.0 ns before repair, -5.1 ns after
# repair_design). Every register of a bank's hierarchy, and of the layer's
# own registers in the hit-map store and the window reader, joins that
# layer's channel. (Pulling in every cell two steps from the pin cells
# instead, fp14, raised the global route's overflow from 0 to 643 edges.)
set named_registers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![[$inst getMaster] isCore]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_core\.u_hitmap_store\.g_bank\[(\d+)\]\.} $name -> bank]} {
        set layer [expr {$bank / 2}]
    } elseif {[regexp {^u_core\.u_hitmap_store\.g_layer\[(\d+)\]\.} $name -> layer]} {
    } elseif {[regexp {^u_core\.u_window_read\.g_(?:read|word)_layer\[(\d+)\]\.} $name -> layer]} {
    } else {
        continue
    }
    if {![info exists layers_of($inst)] || $layer ni $layers_of($inst)} {
        lappend layers_of($inst) $layer
        incr named_registers
    }
}
puts "place: $named_registers registers of a bank or layer join its channel by name"

# Gates between a channel's pin cells and its registers
# Some of a word register's input gates also take signals from the search
# region, and the placer left such gates there: the bank's read data went
# down the channel to the gate and came back up to the register, two
# crossings of the channel's mouth on the path from the SRAM (trial eu on
# the routed database of the full run of 753f5e7: the o21ai_1 between bank
# 4's output pin 56 and its word register stood 870 um below the channel,
# -1.72 ns). A gate that one of a layer's channel cells drives and that
# drives a register of that layer alone joins the channel, so only its
# other inputs cross the mouth. On the full run of 35100e7's database
# (trial sw: 268 gates; 1 thread to the scan hold stage and 2 at the global
# route stage, against the run's 8) the global route stage ended at TNS
# -46.0 ns against the run's -177.5 ns, and its worst clk_core slack at
# -0.45 ns against -1.80 ns (runs/detours.rst).
set between_gates 0
array set single_layer {}
foreach inst [by_name [array names layers_of]] {
    if {[llength $layers_of($inst)] == 1} {
        set single_layer($inst) $layers_of($inst)
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists layers_of($inst)] || ![$master isCore] || [$master isSequential]} {
        continue
    }
    set from_layers {}
    set to_layers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && $driver ne "" && [info exists single_layer([$driver getInst])]} {
                lappend from_layers $single_layer([$driver getInst])
            }
        } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] <= 4} {
            foreach other [$net getITerms] {
                set load [$other getInst]
                if {[$other isInputSignal] && [[$load getMaster] isSequential]
                    && [[$other getMTerm] getName] ni {SCD SCE CLK} && [info exists single_layer($load)]} {
                    lappend to_layers $single_layer($load)
                }
            }
        }
    }
    set from_layers [lsort -unique $from_layers]
    set to_layers [lsort -unique $to_layers]
    if {[llength $from_layers] == 1 && $from_layers eq $to_layers} {
        lappend layers_of($inst) $from_layers
        incr between_gates
    }
}
puts "place: $between_gates gates between a layer's channel cells and its registers join its channel"

# A cell at the pins of several layers' banks, or one that drives or reads
# the channel cells of several layers, such as a shared write address
# register, goes below the band, since a net between two channels runs down
# one and up the other anyway.
set channel_cells {}
foreach box $channel_boxes layer {0 1 2 3 4} {
    set members {}
    foreach inst [by_name [array names layers_of]] {
        if {$layers_of($inst) eq $layer} {
            lappend members $inst
        }
    }
    lappend channel_cells [list {*}$box $members]
    if {$layer < 4} {
        puts "place: [llength $members] cells at the pins of layer $layer's banks go into its channel"
    } else {
        puts "place: [llength $members] cells at the two-port macro's pins go into the strip along its pins"
    }
}
set shared {}
foreach inst [by_name [array names layers_of]] {
    if {[llength $layers_of($inst)] > 1} {
        lappend shared $inst
    }
}
array set member_layer {}
foreach inst [by_name [array names layers_of]] {
    if {[llength $layers_of($inst)] == 1} {
        set member_layer($inst) $layers_of($inst)
    }
}
foreach inst [by_name [array names member_layer]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"
            || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[info exists member_layer($neighbour)] || ![[$neighbour getMaster] isCore]} {
                continue
            }
            dict lappend neighbour_layers $neighbour $member_layer($inst)
        }
    }
}
dict for {inst layers} $neighbour_layers {
    if {[llength [lsort -unique $layers]] > 1} {
        lappend shared $inst
    }
}
set shared [by_name $shared]
set below_band [expr {round(($floorplan(band_y0) - $channel_reach - $floorplan(halo)) * $dbu)}]
puts "place: [llength $shared] cells shared by several layers' channels go below the band"

# Placement
# Timing-driven mode stays off on this kit. The density of 0.60 leaves the
# channels room for repair buffers and the clock tree.
set place_density 0.60
global_placement -density $place_density -pad_left 1 -pad_right 1

# Channel cells at the heights of their pins
# The banks' data pins run the whole 784 um of the turned macro's edge, but
# the placer piled the channel cells into the bottom 160 um of each channel
# and the 60 um below it (fp17: 0.8 to 1.0 of the area used there, almost
# nothing above 320 um), so every bank's 64 write data and 64 read data
# wires ran down the channel to that pile, and the detailed router's
# violations gathered below it (trial 4). A cell on a bank pin now stands at
# that pin's height, beside the macro edge that carries it; every other
# cell of the channel stands at the mean height of the nearest such cells,
# found up to three gates away; the cells of a channel are packed row by row
# from the two macro edges inward. The write data registers then take the
# layer's hit-map word up the channel, 64 wires shared by both banks, in
# place of 128. Looking only one net away (fp18) left the word registers at
# the foot and the first global route with 85 edges over capacity; three
# gates (fp19) gave none, in 2 min 16 s against fp17's 9 edges in 9 min.
set anchor_rows [$block getRows]
set anchor_row_height [[[lindex $anchor_rows 0] getBBox] dy]
set anchor_site [[[lindex $anchor_rows 0] getSite] getWidth]
set anchor_row_y0 [[[lindex $anchor_rows 0] getBBox] yMin]
set anchor_site_x0 [[[lindex $anchor_rows 0] getBBox] xMin]
foreach row $anchor_rows {
    set anchor_row_y0 [expr {min($anchor_row_y0, [[$row getBBox] yMin])}]
    set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
proc small_signal_nets {inst limit} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"
            || [llength [$net getITerms]] > $limit} {
            continue
        }
        lappend nets $net
    }
    return [by_name $nets]
}
set anchored_cells 0
set edge_decaps 0
foreach channel [lrange $channel_cells 0 3] layer {0 1 2 3} {
    lassign $channel x0 y0 x1 y1 members
    lassign [lindex $groups $layer 0] bank_even bank_odd
    array unset target_y
    array unset target_side
    array unset is_member
    foreach inst $members {
        set is_member($inst) 1
    }
    # heights of the bank pins on each member's nets
    array unset pin_ys
    array unset pin_sides
    foreach bank [list $bank_even $bank_odd] side {left right} {
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$iterm getBBox]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[info exists is_member($inst)]} {
                    lappend pin_ys($inst) $pin_y
                    lappend pin_sides($inst) $side
                }
            }
        }
    }
    foreach inst [by_name [array names pin_ys]] {
        set target_y($inst) [expr {[tcl::mathop::+ 0 {*}$pin_ys($inst)] / double([llength $pin_ys($inst)])}]
        set sides [lsort -unique $pin_sides($inst)]
        set target_side($inst) [expr {[llength $sides] == 1 ? [lindex $sides 0] : "left"}]
    }
    # the other members at the mean height of the nearest anchored cells,
    # searched up to three gates away over small nets (a word register sits
    # two gates behind its bank's output pin, fp18)
    foreach inst $members {
        if {[info exists target_y($inst)]} {
            continue
        }
        set seen [dict create $inst 1]
        set front [list $inst]
        for {set depth 1} {$depth <= 3 && [llength $front] > 0} {incr depth} {
            set next {}
            set ys {}
            set sides {}
            foreach cell $front {
                foreach net [small_signal_nets $cell 16] {
                    foreach other [$net getITerms] {
                        set neighbour [$other getInst]
                        if {[dict exists $seen $neighbour] || ![[$neighbour getMaster] isCore]} {
                            continue
                        }
                        dict set seen $neighbour 1
                        if {[info exists pin_ys($neighbour)]} {
                            lappend ys $target_y($neighbour)
                            lappend sides $target_side($neighbour)
                        } else {
                            lappend next $neighbour
                        }
                    }
                }
            }
            if {[llength $ys] > 0} {
                set target_y($inst) [expr {[tcl::mathop::+ 0 {*}$ys] / double([llength $ys])}]
                set sides [lsort -unique $sides]
                set target_side($inst) [expr {[llength $sides] == 1 ? [lindex $sides 0] : "left"}]
                break
            }
            set front $next
        }
    }
    # packing, row by row from each macro edge inward; a full row passes the
    # cell to the nearest row with room
    set first_row [expr {int(ceil(double($y0 - $anchor_row_y0) / $anchor_row_height))}]
    set last_row [expr {int(floor(double($y1 - $anchor_row_y0) / $anchor_row_height)) - 1}]
    array unset left_cursor
    array unset right_cursor
    set order {}
    foreach inst $members {
        if {[info exists target_y($inst)]} {
            lappend order [list $target_y($inst) $inst]
        }
    }
    # A decap cell opens every row at both macro edges. The packed rows
    # left no room for the decap stage (13 tiles of channels 1 and 2 under
    # 4% in the full run of f05a4a9), and the pin edges want it most.
    set edge_decap [[ord::get_db] findMaster sg13g2_decap_4]
    set decap_width [$edge_decap getWidth]
    for {set row $first_row} {$row <= $last_row} {incr row} {
        set left_cursor($row) [expr {$anchor_site_x0 + int(ceil(double($x0 - $anchor_site_x0) / $anchor_site)) * $anchor_site}]
        set right_cursor($row) [expr {$anchor_site_x0 + int(floor(double($x1 - $anchor_site_x0) / $anchor_site)) * $anchor_site}]
        foreach side {left right} {
            set decap [odb::dbInst_create $block $edge_decap "channel_decap_${layer}_${row}_$side"]
            if {$side eq "left"} {
                set x $left_cursor($row)
                set left_cursor($row) [expr {$left_cursor($row) + $decap_width}]
            } else {
                set right_cursor($row) [expr {$right_cursor($row) - $decap_width}]
                set x $right_cursor($row)
            }
            set y [expr {$anchor_row_y0 + $row * $anchor_row_height}]
            $decap setOrient $row_orient($y)
            $decap setLocation $x $y
            $decap setPlacementStatus FIRM
            incr edge_decaps
        }
    }
    foreach entry [lsort -real -index 0 $order] {
        lassign $entry ty inst
        set width [[$inst getMaster] getWidth]
        set want [expr {round(($ty - $anchor_row_y0) / $anchor_row_height - 0.5)}]
        set want [expr {min(max($want, $first_row), $last_row)}]
        set placed 0
        for {set step 0} {$step <= 2 * ($last_row - $first_row) && !$placed} {incr step} {
            set row [expr {$want + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
            if {$row < $first_row || $row > $last_row} {
                continue
            }
            if {![info exists left_cursor($row)]} {
                set left_cursor($row) [expr {$anchor_site_x0 + int(ceil(double($x0 - $anchor_site_x0) / $anchor_site)) * $anchor_site}]
                set right_cursor($row) [expr {$anchor_site_x0 + int(floor(double($x1 - $anchor_site_x0) / $anchor_site)) * $anchor_site}]
            }
            if {$left_cursor($row) + $width > $right_cursor($row)} {
                continue
            }
            if {$target_side($inst) eq "right"} {
                set right_cursor($row) [expr {$right_cursor($row) - $width}]
                set x $right_cursor($row)
            } else {
                set x $left_cursor($row)
                set left_cursor($row) [expr {$left_cursor($row) + $width}]
            }
            $inst setLocation $x [expr {$anchor_row_y0 + $row * $anchor_row_height}]
            $inst setPlacementStatus FIRM
            set placed 1
            incr anchored_cells
        }
    }
}
puts "place: $anchored_cells channel cells stand at the heights of their bank pins, $edge_decaps decap cells at the macro edges"

foreach channel $channel_cells {
    lassign $channel x0 y0 x1 y1 members
    foreach inst $members {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            continue
        }
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
        set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
foreach inst $shared {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {min($y, $below_band - [[$inst getMaster] getHeight])}]
    $inst setPlacementStatus FIRM
}
global_placement -incremental -density $place_density -pad_left 1 -pad_right 1

# Nets between zones of the band
# A net with cells in two channels, or in a channel and the open region east
# of the last bank, crosses a macro unless the global router takes it down
# one channel and up the other, which it does not do once the mouths are
# full. The placer leaves such connectors wherever density allows, so every
# free cell in the band on such a net goes below the band and the placer
# runs again, at most three times; a fourth round only counts. Members of
# two channels on one net are counted and left, since their nets are the
# layers' own. In fp13 this took the nets between zones from 428 to 19.
set band_y0 [[lindex $banks 0] getBBox]
set band_y0 [$band_y0 yMin]
set zone_edges {}
foreach {bank_even bank_odd} $banks {
    lappend zone_edges [list [[$bank_even getBBox] xMax] [[$bank_odd getBBox] xMin]]
}
set band_x1 [[[lindex $banks end] getBBox] xMax]
proc band_zone {inst} {
    global band_y0 zone_edges band_x1
    set box [$inst getBBox]
    if {[$box yMax] <= $band_y0} {
        return ""
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set zone 0
    foreach edges $zone_edges {
        lassign $edges x0 x1
        if {$x >= $x0 && $x <= $x1} {
            return $zone
        }
        incr zone
    }
    return [expr {$x > $band_x1 ? "east" : "other"}]
}
# A moved cell goes to the centre of the cells on its small nets. If every
# held cell among them stands in one zone, it stays inside that zone's box
# (the channel, or the two-port macro's strip for the east); otherwise it
# goes below the band. (Moving it straight down left a bank's MBIST compare
# gate below the next channel, 400 um from all five of its neighbours.)
proc zone_target {inst} {
    global is_held below_band channel_cells
    set xs {}
    set ys {}
    set zones {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"
            || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            set box [$other getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[[$neighbour getMaster] isCore] && [info exists is_held($neighbour)]} {
                set zone [band_zone $neighbour]
                if {$zone ne ""} {
                    lappend zones $zone
                }
            }
        }
    }
    set master [$inst getMaster]
    if {[llength $xs] == 0} {
        lassign [$inst getLocation] x y
        return [list $x [expr {$below_band - [$master getHeight]}]]
    }
    set x [expr {round([tcl::mathop::+ 0 {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ 0 {*}$ys] / double([llength $ys]))}]
    set zones [lsort -unique $zones]
    if {[llength $zones] == 1 && [lindex $zones 0] ne "other"} {
        set index [expr {[lindex $zones 0] eq "east" ? 4 : [lindex $zones 0]}]
        lassign [lindex $channel_cells $index] x0 y0 x1 y1
        set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
        set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
        return [list $x $y]
    }
    return [list $x [expr {min($y, $below_band - [$master getHeight])}]]
}

set held [concat $shared {*}[lmap channel $channel_cells {lindex $channel 4}]]
foreach inst $held {
    set is_held($inst) 1
}
for {set round 1} {$round <= 4} {incr round} {
    set crossing 0
    set fixed_crossing 0
    set moved {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
            continue
        }
        set zones {}
        set movable {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isCore]} {
                continue
            }
            set zone [band_zone $inst]
            if {$zone eq ""} {
                continue
            }
            lappend zones $zone
            if {![info exists is_held($inst)]} {
                lappend movable $inst
            }
        }
        if {[llength [lsort -unique $zones]] < 2} {
            continue
        }
        incr crossing
        if {[llength $movable] == 0} {
            incr fixed_crossing
        }
        lappend moved {*}$movable
    }
    set moved [by_name $moved]
    puts "place: round $round, $crossing nets between zones of the band ($fixed_crossing between held cells), [llength $moved] free cells moved out of the zones they joined"
    if {[llength $moved] == 0 || $round == 4} {
        break
    }
    foreach inst $moved {
        lassign [zone_target $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set is_held($inst) 1
        lappend held $inst
    }
    global_placement -incremental -density $place_density -pad_left 1 -pad_right 1
}

# Gates of one channel left outside it
# A free gate whose every neighbour stands in one channel joins that
# channel. The first placement left the banks' MBIST compare gates (and4,
# or4) about 340 um east of their channel, below the next one, and no
# round above moves them because their nets touch only one zone. In the
# full run of f05a4a9 the 26 of them were 520 to 710 um from their
# neighbours, and one such path was the worst at global route (-6.13 ns).
proc one_channel_of {inst} {
    set zones {}
    set neighbours 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"
            || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            if {![[$neighbour getMaster] isCore]} {
                return ""
            }
            lappend zones [band_zone $neighbour]
            incr neighbours
        }
    }
    set zones [lsort -unique $zones]
    if {$neighbours < 2 || [llength $zones] != 1 || [lindex $zones 0] ni {0 1 2 3}} {
        return ""
    }
    return [lindex $zones 0]
}
set joined 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [info exists is_held($inst)] || [$inst isFixed]
        || [band_zone $inst] in {0 1 2 3}} {
        continue
    }
    if {[one_channel_of $inst] eq ""} {
        continue
    }
    lassign [zone_target $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set is_held($inst) 1
    lappend held $inst
    incr joined
}
puts "place: $joined gates outside the channels joined the one channel that holds all their neighbours"

# Window extraction below the band, spread
# The placer left layers 0 to 2's window extraction below the band and
# layer 3's in its channel, since the lane registers that take the windows
# stand below channels 2 and 3. The full run of f05a4a9 left 2,149 of its
# 4,173 router violations in channel 3 and 893 at its foot, among the 200
# or so extraction gates in its lowest 300 um. Moving every layer's
# extraction below its channel onto one row (fp23) cut channel 3 to 740 but
# piled the gates into one block at its foot, which took 4,108. The gates
# that the window selects and the held words drive, up to four gates deep,
# now leave the channels for a grid of sites spread over a rectangle below
# the channel's foot, in the order of their heights and places in the
# channel, and are held there while the placer fills in around them.
set extraction_width [expr {round(240.0 * $dbu)}]
set extraction_depth [expr {round(160.0 * $dbu)}]
set extraction_starts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "*g_window*select_layer*" $name] || [string match "*g_seed.seed_skip*" $name]
        || [string match "*g_word_layer*held_*" $name]} {
        lappend extraction_starts $inst
    }
}
array unset in_extraction
set front $extraction_starts
for {set depth 1} {$depth <= 4 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach cell $front {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set load [$other getInst]
                set master [$load getMaster]
                if {![$other isInputSignal] || ![$master isCore] || [$master isSequential]
                    || [info exists in_extraction($load)]} {
                    continue
                }
                set in_extraction($load) 1
                lappend next $load
            }
        }
    }
    set front $next
}
array unset channel_member
foreach channel $channel_cells {
    foreach inst [lindex $channel 4] {
        set channel_member($inst) 1
    }
}
# A gate at a channel's mouth, in the 60 um below the band that the
# channel's box takes in and up to 30 um to either side of it, is lowered
# too: in the full run of db4f87b, 88 of layer 3's extraction gates stood
# in the 47 by 70 um at channel 3's mouth beside bank 7's corner, where
# every wire out of the channel passes, and 631 of the router's 1,572
# violations after eight rounds lay at that mouth (scripts/route_regions.py).
set mouth_margin [expr {round(30.0 * $dbu)}]
proc mouth_zone {inst} {
    global channel_cells mouth_margin band_y0
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $band_y0} {
        return ""
    }
    foreach zone {0 1 2 3} {
        lassign [lindex $channel_cells $zone] x0 y0 x1 y1
        if {$y >= $y0 && $x >= $x0 - $mouth_margin && $x <= $x1 + $mouth_margin} {
            return $zone
        }
    }
    return ""
}
array unset lowering
set at_mouths 0
foreach inst [by_name [array names in_extraction]] {
    if {[info exists channel_member($inst)]} {
        continue
    }
    set zone [band_zone $inst]
    if {$zone ni {0 1 2 3}} {
        set zone [mouth_zone $inst]
        if {$zone eq ""} {
            continue
        }
        incr at_mouths
    }
    lappend lowering($zone) $inst
}
puts "place: $at_mouths extraction gates at the channels' mouths"
set core_box [$block getCoreArea]
set lowered 0
foreach zone [lsort [array names lowering]] {
    lassign [lindex $channel_cells $zone] x0 y0 x1 y1
    set gates $lowering($zone)
    set count [llength $gates]
    # Columns and rows of the grid in the rectangle's proportions
    set columns [expr {max(1, int(ceil(sqrt($count * double($extraction_width) / $extraction_depth))))}]
    set rows [expr {int(ceil($count / double($columns)))}]
    set left [expr {max([$core_box xMin], ($x0 + $x1) / 2 - $extraction_width / 2)}]
    set pitch_x [expr {$extraction_width / $columns}]
    set pitch_y [expr {$extraction_depth / max(1, $rows)}]
    # Highest gates in the channel take the grid's highest rows, and each
    # row is filled from west to east.
    set by_height [lsort -command {apply {{a b} {
        expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}
    }}} $gates]
    for {set row 0} {$row < $rows} {incr row} {
        set row_gates [lrange $by_height [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]
        set row_gates [lsort -command {apply {{a b} {
            expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
        }}} $row_gates]
        set column 0
        foreach inst $row_gates {
            set master [$inst getMaster]
            set x [expr {$left + $column * $pitch_x + ($pitch_x - [$master getWidth]) / 2}]
            set y [expr {$below_band - ($row + 1) * $pitch_y + ($pitch_y - [$master getHeight]) / 2}]
            $inst setPlacementStatus PLACED
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {![info exists is_held($inst)]} {
                set is_held($inst) 1
                lappend held $inst
            }
            incr column
            incr lowered
        }
    }
    puts "place: layer $zone's window extraction, $count gates, spread below its channel on a grid of $columns by $rows"
}
puts "place: [array size in_extraction] window extraction gates, $lowered of them moved from the channels below the band"
if {$joined > 0 || $lowered > 0} {
    global_placement -incremental -density $place_density -pad_left 1 -pad_right 1
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Flops beside their pads
# The overflow and tdo budgets leave little beyond the pad itself, so the
# overflow flag's flops, the TDO flops and the gates between them and their
# pads move to the core edge at the pad, and the west link mux moves to the
# hit_clk pad, where the overflow flops' clock branch starts. This runs
# before the chains are stitched, so that they see the new places.

# Gates from a net to a pin, at most depth deep, ending with the pin; empty
# when the pin is not reached
proc gates_to_pin {net target depth} {
    foreach iterm [$net getITerms] {
        if {$iterm eq $target} {
            return [list $target]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || ![$master isCore] || [$master isSequential]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set path [gates_to_pin [$output getNet] $target [expr {$depth - 1}]]
            if {[llength $path] > 0} {
                return [linsert $path 0 $inst]
            }
        }
    }
    return {}
}

# Point of the core nearest to a pin
proc core_point_at {iterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    return [list $x $y]
}

# Flops of a pattern and the gates from them to the pad's pins, moved to the
# core edge at the first pin
proc place_at_pad {port pins pattern} {
    set pad [pad_of_port $port]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    set moved $flops
    foreach pin $pins {
        set target [$pad findITerm $pin]
        foreach flop $flops {
            set path [gates_to_pin [[$flop findITerm Q] getNet] $target 3]
            lappend moved {*}[lrange $path 0 end-1]
        }
    }
    lassign [core_point_at [$pad findITerm [lindex $pins 0]]] x y
    foreach inst [by_name $moved] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "place: [llength $flops] flops and [expr {[llength [lsort -unique $moved]] - [llength $flops]}] gates beside the $port pad"
}

place_at_pad overflow {c2p} {*u_flag_out.*}
place_at_pad tdo {c2p c2p_en} {*u_jtag_tap.tdo*}

# The west reset synchronizer also resets the overflow flops in the
# south-west corner, and placement pulled it some 400 um toward them, which
# stretched the west clock tree. It goes beside the west mux with its test
# mux.
lassign [core_point_at [[pad_of_port hit_clk] findITerm p2c]] x y
foreach inst [$block getInsts] {
    if {[string match "*u_link_west_clock_mux*" [$inst getName]]
        || [string match "*u_link_west_reset_*" [$inst getName]]} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# The core reset synchronizer and its test mux go beside the clk_core pad,
# where their short clock branch starts.
lassign [core_point_at [[pad_of_port clk_core] findITerm p2c]] x y
foreach inst [$block getInsts] {
    if {[string match "*u_core_reset_sync.*" [$inst getName]]
        || [string match "*u_core_reset_mux*" [$inst getName]]} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

source flow/scan_chains.tcl

global_connect
check_supplies
write_db [file join $build_dir 3_1_gpl.odb]

# Timing
estimate_parasitics -placement
check_constrained [file join $build_dir 3_1_gpl_check_setup.rpt]
report_timing_summary [file join $build_dir 3_1_gpl_timing.rpt]
