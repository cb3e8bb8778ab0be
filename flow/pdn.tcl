# Core ring, straps and the macro grid

source flow/setup.tcl
source flow/lib.tcl

read_db [file join $build_dir 2_floorplan.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set floorplan [read_floorplan_settings [file join $build_dir floorplan.settings]]

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Ring and its detour around the notch
# The ring stands outside the core on TopMetal1 (vertical) and TopMetal2
# (horizontal). The keep-out over the notch and the strips beside it cuts
# it there, and two wide stripes along the notch's west and south edges
# close it again as an L. They are made before the straps so that the
# straps give way to them.
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set ring_pair [expr {2 * $ring_width + $ring_spacing}]

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
    -connect_to_pads

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set notch_edge_x [expr {$floorplan(notch_x0) - $ring_offset - $ring_pair - $core_x0}]
set notch_edge_y [expr {$floorplan(notch_y0) - $ring_offset - $ring_pair - $core_y0}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $ring_width -spacing $ring_spacing \
    -offset $notch_edge_x -number_of_straps 1 -pitch [expr {2 * $ring_pair}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $ring_width -spacing $ring_spacing \
    -offset $notch_edge_y -number_of_straps 1 -pitch [expr {2 * $ring_pair}] -extend_to_core_ring

# Rails and straps of the standard-cell rows
# Straps stay at 4 um so that parallel TopMetal2 wires need only the normal
# spacing. Only the ring is wider, and it keeps 5 um from everything.
set strap_width 4.0
set strap_pitch 75.6
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset 13.6 -extend_to_core_ring

# The TopMetal2 straps take an offset that puts the analog block's supply
# pins, half a pitch apart, midway between two straps, so that the block's
# 10 um stubs keep the 5 um that wide TopMetal2 needs from them.
set analog [lindex [insts_of $analog_master] 0]
set analog_power [lindex [lmap iterm [$analog getITerms] {
    expr {[$iterm getSigType] eq "POWER" ? [$iterm getBBox] : [continue]}
}] 0]
set pin_centre [expr {([$analog_power yMin] + [$analog_power yMax]) / 2.0 / $dbu - $core_y0}]
set quarter [expr {$strap_pitch / 4.0}]
set half_pitch [expr {$strap_pitch / 2.0}]
set top_offset [expr {fmod($pin_centre - $quarter - $strap_width / 2.0 + 10 * $half_pitch, $half_pitch)}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset $top_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macro grid
# The turned macros' supply pins (VDD!, VDDARRAY! and VSS!) run east-west
# on Metal4. TopMetal1 straps at a 30 um pitch cross every one of them at
# least twice, VDDARRAY!'s 73 um pins too, and reach them through stacked
# vias. They join the TopMetal2 straps above.
define_pdn_grid -name macro_grid -macro -cells $sram_masters -grid_over_boundary \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macro_grid -layer TopMetal1 -width 2.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid macro_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid macro_grid -layers {TopMetal1 TopMetal2}

pdngen

# Supply pads on the south and north edges
# pdngen joins the ring to the pad rails only on the west and east edges,
# where its stubs can run along TopMetal2. On the other edges the pad's vss
# rail lies between the core and its vdd rail, so each VDD pad gets a
# TopMetal2 stub from the outer ring onto its own TopMetal2 landing, and
# each VSS pad a TopMetal1 stub from the inner ring onto its vss rail.
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set ring_dbu [expr {round($ring_width * $dbu)}]
set ring_via ""
foreach via [$block getVias] {
    set box [$via getBBox]
    if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
        && [$box getDX] == $ring_dbu && [$box getDY] == $ring_dbu} {
        set ring_via $via
    }
}
if {$ring_via eq ""} {
    error "no ring corner via to reuse for the pad stubs"
}

foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal2 && [$sbox getDY] == $ring_dbu
                && [$sbox getDX] > [$core dx] / 2} {
                set side [expr {[$sbox yMax] < [$core yMin] ? "south" : "north"}]
                set ring_y($net_name,$side) [list [$sbox yMin] [$sbox yMax]]
            }
        }
    }
}

set stub_clearance [expr {round(5.0 * $dbu)}]
set trimmed_straps 0
set stub_vias_removed 0
proc trim_straps_at_stub {net x0 y0 x1 y1 side} {
    global top_metal1 stub_clearance trimmed_straps stub_vias_removed
    set gx0 [expr {$x0 - $stub_clearance}]
    set gx1 [expr {$x1 + $stub_clearance}]
    set gy0 [expr {$y0 - $stub_clearance}]
    set gy1 [expr {$y1 + $stub_clearance}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox xMax] <= $gx0 || [$sbox xMin] >= $gx1 || [$sbox yMax] <= $gy0 || [$sbox yMin] >= $gy1} {
                continue
            }
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[$via getBottomLayer] eq $top_metal1 || [$via getTopLayer] eq $top_metal1} {
                    odb::dbSBox_destroy $sbox
                    incr stub_vias_removed
                }
                continue
            }
            if {[$sbox getTechLayer] ne $top_metal1} {
                continue
            }
            lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] sx0 sy0 sx1 sy1
            if {$side eq "south"} {
                set sy0 $gy1
            } else {
                set sy1 $gy0
            }
            if {$sy1 - $sy0 < 10 * $stub_clearance} {
                error "a [$net getName] strap at x [expr {$sx0 / 1000.0}] um would end within the stub"
            }
            set type [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $top_metal1 $sx0 $sy0 $sx1 $sy1 $type
            incr trimmed_straps
        }
    }
}

set stub_count 0
set merged_vias 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= [$core yMin]} {
        set side south
    } elseif {[$box yMin] >= [$core yMax]} {
        set side north
    } else {
        continue
    }
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net [$block findNet $power_net]
        lassign $ring_y($power_net,$side) ring_y0 ring_y1
        # 28 um keeps the stub below TopMetal2's 30 um width that needs slits.
        set half [expr {round(14 * $dbu)}]
        if {$side eq "south"} {
            set y0 [expr {[$box yMin] + round(141.5 * $dbu)}]
            set y1 $ring_y1
        } else {
            set y0 $ring_y0
            set y1 [expr {[$box yMax] - round(141.5 * $dbu)}]
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $top_metal2 [expr {$center_x - $half}] $y0 \
            [expr {$center_x + $half}] $y1 STRIPE
    } else {
        set net [$block findNet $ground_net]
        lassign $ring_y($ground_net,$side) ring_y0 ring_y1
        set half [expr {$ring_dbu / 2}]
        if {$side eq "south"} {
            set y0 [expr {[$box yMin] + round(160 * $dbu)}]
            set y1 $ring_y1
        } else {
            set y0 $ring_y0
            set y1 [expr {[$box yMax] - round(160 * $dbu)}]
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $top_metal1 [expr {$center_x - $half}] $y0 \
            [expr {$center_x + $half}] $y1 STRIPE
        set stub_via [odb::dbSBox_create $swire $ring_via $center_x [expr {($ring_y0 + $ring_y1) / 2}] STRIPE]

        # A VDD strap that runs on TopMetal1 through the ring to the outer
        # ring under the stub would short it: in the full runs of db4f87b,
        # 3ad5873 and 753f5e7 the south-west VSS stub (x 1,687 to 1,697 um)
        # lay over the VDD strap at x 1,694.6 to 1,698.6 um from y 332.88 to
        # 357.88 um (sign-off routing check: VDD to VSS on TopMetal1 at
        # 1,695.8 345.38 um; LVS: VDD with VSS). Such a strap now ends
        # stub_clearance inside the core side of the stub, and its vias to
        # the outer ring under the stub go; it keeps its vias to every
        # TopMetal2 strap it crosses.
        trim_straps_at_stub [$block findNet $power_net] [expr {$center_x - $half}] $y0 \
            [expr {$center_x + $half}] $y1 $side

        # A core strap that meets the ring under the stub brought its own
        # via array there, whose cuts would merge with the stub's. The stub's
        # array serves both.
        foreach other_swire [$net getSWires] {
            foreach sbox [$other_swire getWires] {
                if {$sbox eq $stub_via || ![$sbox isVia] || [$sbox xMax] <= [$stub_via xMin]
                    || [$sbox xMin] >= [$stub_via xMax] || [$sbox yMax] <= [$stub_via yMin]
                    || [$sbox yMin] >= [$stub_via yMax]} {
                    continue
                }
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                    odb::dbSBox_destroy $sbox
                    incr merged_vias
                }
            }
        }
    }
    incr stub_count
}
puts "pdn: $stub_count supply pad stubs on the south and north edges, $merged_vias strap vias under them removed"
puts "pdn: $trimmed_straps VDD straps end short of a VSS stub, $stub_vias_removed of their vias there removed"

# No supply shape of one net on another's, outside the core
# Rings, stubs and the straps' ends there are drawn here and by pdngen
# apart; every TopMetal1 and TopMetal2 shape of VDD (wires, and the vias
# that land on those layers) is checked against those of VSS.
proc supply_boxes {net layer} {
    set core [[ord::get_db_block] getCoreArea]
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox yMin] >= [$core yMin] && [$sbox yMax] <= [$core yMax]
                && [$sbox xMin] >= [$core xMin] && [$sbox xMax] <= [$core xMax]} {
                continue
            }
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} {
                    continue
                }
            } elseif {[$sbox getTechLayer] ne $layer} {
                continue
            }
            lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $boxes
}
set supply_overlaps 0
foreach layer [list $top_metal1 $top_metal2] {
    set power_boxes [supply_boxes [$block findNet $power_net] $layer]
    set ground_boxes [supply_boxes [$block findNet $ground_net] $layer]
    foreach a $power_boxes {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $ground_boxes {
            lassign $b bx0 by0 bx1 by1
            if {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1} {
                puts [format "pdn: %s and %s overlap on %s at %.2f %.2f um" $power_net $ground_net \
                    [$layer getName] [expr {max($ax0, $bx0) / double($dbu)}] [expr {max($ay0, $by0) / double($dbu)}]]
                incr supply_overlaps
            }
        }
    }
}
if {$supply_overlaps > 0} {
    error "$supply_overlaps overlaps of VDD and VSS supply shapes outside the core"
}

# Analog block supply
# Its VDD and VSS pins sit on TopMetal2 at the block's west edge. A stub
# from the ring stripe along the notch's west edge ends on the block's
# outline, so no wire of ours enters the notch.
set analog_supplies {}
foreach iterm [$analog getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
    }
    lappend analog_supplies [$iterm getSigType]
    set net [$block findNet [expr {[$iterm getSigType] eq "POWER" ? $power_net : $ground_net}]]
    set pin [$iterm getBBox]
    set stripe ""
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal1 && [$sbox getDX] == $ring_dbu
                && [$sbox xMax] <= [$pin xMin] && [$sbox yMin] <= [$pin yMin] && [$sbox yMax] >= [$pin yMax]
                && ($stripe eq "" || [$sbox xMax] > [$stripe xMax])} {
                set stripe $sbox
            }
        }
    }
    if {$stripe eq ""} {
        error "no ring stripe west of the analog block's [[$iterm getMTerm] getName] pin"
    }
    set y0 [expr {([$pin yMin] + [$pin yMax] - $ring_dbu) / 2}]
    set y1 [expr {$y0 + $ring_dbu}]
    set x0 [$stripe xMin]
    set x1 [$pin xMin]
    set clearance [expr {round(5.0 * $dbu)}]
    foreach other [$block getNets] {
        if {![$other isSpecial]} {
            continue
        }
        foreach swire [$other getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal2 && [$sbox xMax] > $x0
                    && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 - $clearance && [$sbox yMin] < $y1 + $clearance} {
                    error "the analog block's [$net getName] stub would come within 5 um of [$other getName] on TopMetal2"
                }
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $top_metal2 $x0 $y0 $x1 $y1 STRIPE
    odb::dbSBox_create $swire $ring_via [expr {([$stripe xMin] + [$stripe xMax]) / 2}] \
        [expr {($y0 + $y1) / 2}] STRIPE
    puts "pdn: analog block [$net getName] pin joined to the notch stripe"
}

# check_power_grid sees only the pins that a view declares, so a view
# without supply pins would pass it with the block unpowered.
foreach kind {POWER GROUND} {
    if {$kind ni $analog_supplies} {
        error "the analog block's view has no $kind pin to join to the grid"
    }
}

# No via stacks from the notch stripes down to the rails
# The two 10 um TopMetal1 stripes along the notch's west edge run over the
# rows from the south ring to the north ring, and pdngen joined them to
# every rail beneath with a via stack as wide as the stripe, which fills
# Metal2 to Metal5 over 9.7 um at each rail (185 stacks a net). A net
# between the rows on either side of such a rail cannot cross it there:
# the full run of 753f5e7 had 63 to 68 router violations on these stacks
# through its ninth round and 4 of its final 61, ms12 23, and the routed
# repair's route left its last violation on them in both runs. The rails
# beneath take their supply from the 4 um straps, as everywhere else, so
# the stacks under these two stripes go (the vias from Metal1 up to
# TopMetal1 and the Metal2 to Metal5 shapes between them); the stripes
# stay joined to the ring, the TopMetal2 straps and the analog block.
# With them gone from that run's scan hold database (trial ns) the
# router had none there from its fifth round on (runs/route_corridor.rst).
set top_level [$top_metal1 getRoutingLevel]
set core_box [$block getCoreArea]
set notch_stripes 0
set stack_vias 0
set stack_shapes 0
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
    set stripes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal1 && [$sbox getDX] == $ring_dbu
                && [$sbox xMin] > [$core_box xMin] && [$sbox xMax] < [$core_box xMax]
                && [$sbox getDY] > ([$core_box yMax] - [$core_box yMin]) / 2} {
                lappend stripes [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
            }
        }
    }
    incr notch_stripes [llength $stripes]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set under 0
            foreach stripe $stripes {
                lassign $stripe x0 x1 y0 y1
                if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
                    set under 1
                }
            }
            if {!$under} {
                continue
            }
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getTopLayer] getRoutingLevel] <= $top_level} {
                    odb::dbSBox_destroy $sbox
                    incr stack_vias
                }
            } elseif {[[$sbox getTechLayer] getRoutingLevel] > 1 && [[$sbox getTechLayer] getRoutingLevel] < $top_level} {
                odb::dbSBox_destroy $sbox
                incr stack_shapes
            }
        }
    }
}
puts "pdn: $stack_vias vias and $stack_shapes shapes of the rail stacks under $notch_stripes notch stripes removed"
if {$notch_stripes != 2 || $stack_vias == 0} {
    error "expected the two notch stripes with rail stacks under them, found $notch_stripes stripes and $stack_vias vias"
}

# Signals stay off the macros
# Nothing but the grid runs over a macro, so the layers above the macros'
# own obstructions are blocked for routing once the grid is drawn.
foreach inst [concat [insts_of $hitmap_macro] [insts_of $segment_macro]] {
    set box [$inst getBBox]
    foreach layer {Metal5 TopMetal1 TopMetal2} {
        create_obstruction $layer [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }
}

# Signals keep 5 um from wide TopMetal2
# The kit's TM2.bR asks 5 um between TopMetal2 lines that run side by side
# for over 50 um where one of them is wide (its text says wider than 2.5 um,
# its deck measures the parts wider than 5 um), and the router's rules know
# only TM2.b's 2 um. The full run of a4244c1 left a 57 um signal
# wire 3.2 um from the ring's stripe along the notch (sign-off DRC, TM2.bR).
# Every supply shape on TopMetal2 wider than 2.5 um (ring, stripes, straps,
# stubs) is blocked for routing 3 um beyond its edges, so that the router's
# own 2 um spacing to the blockage makes the 5 um.
set top_metal2_layer [[ord::get_db_tech] findLayer TopMetal2]
set wide_limit [expr {round(2.5 * $dbu)}]
set keep_off [expr {round(3.0 * $dbu)}]
set wide_shapes 0
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal2_layer
                || min([$box getDX], [$box getDY]) <= $wide_limit} {
                continue
            }
            odb::dbObstruction_create $block $top_metal2_layer \
                [expr {[$box xMin] - $keep_off}] [expr {[$box yMin] - $keep_off}] \
                [expr {[$box xMax] + $keep_off}] [expr {[$box yMax] + $keep_off}]
            incr wide_shapes
        }
    }
}
puts "pdn: $wide_shapes wide TopMetal2 supply shapes kept 3 um clear of signal routing"
if {$wide_shapes == 0} {
    error "no wide TopMetal2 supply shape found"
}

# Every supply pin on its net, and both nets whole
global_connect
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

write_db [file join $build_dir 2_pdn.odb]
