# Global route, repair on routed wire estimates, antennas and decap

source flow/setup.tcl
source flow/lib.tcl

read_kit_corners {slow fast}
read_db [file join $build_dir 4_2_scan_hold.odb]
source $platform_dir/setRC.tcl
set_thread_count $threads
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells that a repair dropped where no row can take them nearby: outside
# the core, in the notch or on a macro. They are named, so that a net that
# should never be buffered shows up, and the placer may then move them up
# to 1 mm. Everything else keeps the default search.
proc stray_cells {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set keepouts {}
    foreach blockage [$block getBlockages] {
        lappend keepouts [$blockage getBBox]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend keepouts [$inst getBBox]
        }
    }
    set strays {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master isCover] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set stray [expr {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]}]
        foreach keepout $keepouts {
            if {$x > [$keepout xMin] && $x < [$keepout xMax] && $y > [$keepout yMin] && $y < [$keepout yMax]} {
                set stray 1
            }
        }
        if {$stray} {
            lappend strays $inst
        }
    }
    return $strays
}

proc report_strays {strays} {
    foreach inst $strays {
        set location [$inst getLocation]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        puts [format "legalize: %s (%s) at %.1f %.1f on %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] [join [lsort -unique $nets] " "]]
    }
}

proc legalize {} {
    set strays [stray_cells]
    report_strays $strays
    if {[llength $strays] > 0} {
        detailed_placement -max_displacement {1000 1000}
    } else {
        detailed_placement
    }
}

# Room between the channel cells
# The channels' cells stood edge to edge in places: in fp35's channel 3 an
# 8 um column held 158 cells with 439 signal pins over 207 um, and the
# router's Metal2 shorts gathered there. For this stage's legalizations
# every cell in a channel keeps one site free on each side, which moves
# them into the channel's emptier columns (pd, from fp35's scan hold
# database: 18,172 um of displacement, at most 33 um; router 1,900 after
# five rounds against nd's 2,114, but 1,309 after six against 1,234; kept
# as tested with the corridor stripes below, runs/route_corridor.rst).
# The padding is lifted before the placement check and the decap.
set channel_boxes {}
set band_banks {}
foreach inst [insts_of $hitmap_macro] {
    set box [$inst getBBox]
    lappend band_banks [list [$box xMin] [$box xMax] [$box yMin]]
}
foreach {bank_even bank_odd} [lsort -integer -index 0 $band_banks] {
    lappend channel_boxes [list [lindex $bank_even 1] [lindex $bank_odd 0] [lindex $bank_even 2]]
}
set padded_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || [string match "sg13g2_decap*" [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channel_boxes {
        lassign $channel x0 x1 y0
        if {$x > $x0 && $x < $x1 && $y > $y0} {
            set sta_inst [sta::find_instance [$inst getName]]
            if {$sta_inst ne "NULL" && $sta_inst ne ""} {
                lappend padded_cells $sta_inst
            }
            break
        }
    }
}
set_placement_padding -instances $padded_cells -left 1 -right 1
detailed_placement
puts "route: [llength $padded_cells] channel cells keep one site free on each side for this stage"

# More room in the channels' densest bins
# With one site each side, channel 3 still held its middle columns densest:
# in the full run of 753f5e7, 11 of its 8 by 24 um bins had over 0.20
# signal pins per um2, 3 over 0.25, and 42 of the route's 61 violations
# lay in the 16 um of channel 3 that hold its densest bins. Every channel
# cell in a bin over 0.20 (a limit set once, from ms12's bins, and not
# varied) keeps two sites free on each side. On that run's scan hold database (trial t2, the
# only change) channel 3's densest bin fell from 0.26 to 0.22 and the
# router's six rounds ended at 376 violations against the run's 986 at the
# same round, 265 of them in channel 3 against 730 (runs/route_corridor.rst).
set bin_x [expr {round(8.0 * $dbu)}]
set bin_y [expr {round(24.0 * $dbu)}]
set dense_limit 0.20
array unset bin_pins
array unset bin_cells
foreach sta_inst $padded_cells {
    set inst [sta::sta_to_db_inst $sta_inst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key ""
    set index 0
    foreach channel $channel_boxes {
        lassign $channel x0 x1 y0
        if {$x > $x0 && $x < $x1 && $y > $y0} {
            set key "$index,[expr {($x - $x0) / $bin_x}],[expr {($y - $y0) / $bin_y}]"
            break
        }
        incr index
    }
    if {$key eq ""} {
        continue
    }
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            incr pins
        }
    }
    if {![info exists bin_pins($key)]} {
        set bin_pins($key) 0
    }
    incr bin_pins($key) $pins
    lappend bin_cells($key) $sta_inst
}
set dense_cells {}
set dense_bins 0
set bin_area [expr {8.0 * 24.0}]
foreach key [array names bin_pins] {
    if {$bin_pins($key) / $bin_area > $dense_limit} {
        incr dense_bins
        lappend dense_cells {*}$bin_cells($key)
    }
}
if {[llength $dense_cells] > 0} {
    set_placement_padding -instances $dense_cells -left 2 -right 2
    detailed_placement
}
puts "route: $dense_bins bins of 8 by 24 um over $dense_limit signal pins per um2, [llength $dense_cells] cells keep two sites free on each side"

# Antennas at the SRAM pins
# The SRAM abstracts give every signal pin its antenna figures (gate area
# on each input, diffusion area on each output), so the global router's
# antenna repair below, the detailed router's check and sign-off see a
# macro pin as they see any cell pin. No diode goes in ahead of the route:
# the 4,173 that once stood beside every SRAM input and every gate that an
# SRAM output drives took sites and pin access in the channels (up to 91
# in one 8 um column of channel 3), while the antenna repair on the global
# route found about as many violations with them as without (453 against
# 467) and the repair's own diodes mend those (runs/macro_diodes.rst).
detailed_placement
global_connect

# Layers and capacity
# Every wire between a macro channel and the search region passes the
# channel's mouth, so Metal2 and Metal3 keep only a twentieth of their
# tracks back for pin access and the router's detours. At 0.55 and 0.45 the
# global route of the macro band ended with 5,208 edges over capacity, at
# 0.20 with 1,297 (fp10); with no net between two zones of the band (fp13),
# 0.05 ended with none. The layers above get their full capacity.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4-TopMetal2 0.0

# Metal2 kept back below the band
# With 0.05 everywhere the router loaded Metal2 to nearly all of its tracks
# over the search region and left Metal4 and Metal5 almost empty there
# (fp20, from the route's guides), and the detailed router's violations were
# mostly Metal2 shorts and spacing spread over that region. The router's
# region adjustment misreports the capacities in this version (Metal2 at
# 14.7 million against 1.0 million tracks' worth), so Metal2 is kept back
# below the band by obstruction stripes that only the global routes of this
# stage see: 6 of every 10 tracks from the core's foot to 20 um below the
# band. They are removed before the database is written, so the detailed
# router has the whole layer for pin access and follows the guides onto
# Metal4. On fp20's database the first round of the detailed router then
# ended with 49,096 violations in 9 minutes against 72,979 in 19 (fp20t,
# 8 threads), while setup on the third route's estimates went from -1.98
# to -3.71 ns.
array set floorplan [read_floorplan_settings [file join $build_dir floorplan.settings]]
set stripe_layer [[ord::get_db_tech] findLayer Metal2]
set stripe_pitch [expr {round(0.48 * $dbu)}]
set stripe_width [expr {6 * $stripe_pitch}]
set stripe_step [expr {10 * $stripe_pitch}]
set core [$block getCoreArea]
set stripe_y1 [expr {round(($floorplan(band_y0) - 20.0) * $dbu)}]
set stripes {}
for {set x [expr {[$core xMin] + $stripe_step / 2}]} {$x + $stripe_width < [$core xMax]} {incr x $stripe_step} {
    lappend stripes [odb::dbObstruction_create $block $stripe_layer $x [$core yMin] [expr {$x + $stripe_width}] $stripe_y1]
}
puts "route: [llength $stripes] Metal2 stripes keep 6 of 10 tracks back below the band for the global routes"

# The corridor below the band
# Every wire from a channel to the search region turns east or west in the
# 100 um below the band's foot, and the global route filled the horizontal
# layers there: on nd's guides (runs/macro_diodes.rst) Metal5 carried 15
# to 17 nets in each 7.2 um gcell of its 17 tracks from y 1,375 to 1,447
# um along the whole band, and was almost empty below y 1,310 um. The
# detailed router then left a cluster of 224 shorts on Metal2 to Metal5
# below bank 3's corner that kept its count from round 4 to round 9.
# Stripes that only this stage's global routes see keep 3 of every 10
# Metal5 tracks and 2 of every 10 Metal3 tracks back in that corridor, so
# that the turns spread further south. ms (pd with these stripes, 4
# threads): 776 router violations after six rounds against nd's 1,234 and
# pd's 1,309, 19 at the channels' mouths against 377 and 376
# (runs/route_corridor.rst).
set corridor_y0 [expr {round(($floorplan(band_y0) - 100.0) * $dbu)}]
set corridor_y1 [expr {round($floorplan(band_y0) * $dbu)}]
set corridor_pitch [expr {round(0.42 * $dbu)}]
set corridor_stripes 0
foreach {layer_name keep} {Metal5 3 Metal3 2} {
    set corridor_layer [[ord::get_db_tech] findLayer $layer_name]
    for {set y [expr {$corridor_y0 + 5 * $corridor_pitch}]} {$y + $keep * $corridor_pitch < $corridor_y1} {incr y [expr {10 * $corridor_pitch}]} {
        lappend stripes [odb::dbObstruction_create $block $corridor_layer [$core xMin] $y [$core xMax] [expr {$y + $keep * $corridor_pitch}]]
        incr corridor_stripes
    }
}
puts "route: $corridor_stripes Metal5 and Metal3 stripes keep tracks back in the 100 um below the band"

# A few edges stay one track over capacity after the router's 50 extra
# rounds. They are left to the detailed router, and the stage stops if
# more than 20 edges are over.
set overflow_limit 20
set congestion_report [file join $build_dir 5_1_grt_congestion.rpt]
global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $congestion_report

proc overflow_edges {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {overflow:[1-9]} [read $file]]
    close $file
    return $count
}
set overflow [overflow_edges $congestion_report]
puts "route: $overflow global route edges over capacity"
if {$overflow > $overflow_limit} {
    error "route: $overflow edges over capacity after global routing"
}

# Timing on routed wire estimates
estimate_parasitics -global_routing
report_timing_summary [file join $build_dir 5_1_before_repair_timing.rpt]

# Repair of slew, load, setup and hold, then the global route again
# Wires that the router detours leave some small gates driving 0.3 to 0.5
# pF, and repair_design buffers them. Setup and hold follow on the routed
# wire estimates, so that detailed routing starts with timing nearly met.
# The incremental router stopped on the first floorplan with GRT-0229 (an
# edge usage of 65535) during repair_timing, and on the second (fp13) with
# GRT-0232 once repair_design's 320 buffers were in, so the repair works on
# the first route's estimates and the whole design is routed again after
# it. If a timing repair stops, the log says so and the routed repair takes
# what is left. tdo is a listed miss that no repair meets, so setup repair
# leaves it out. Removal at the reset pins is left to the clock tree
# stage's delay cells, and seg_tx's output flops are clocked apart for the
# pins on purpose.
# A net routed through the gap between the core and the pads, or over the
# notch, can get a repeater there, more than 100 rows from any row, and the
# resizer's own legalization then stops with DPL-0036. Such cells are
# named, moved with a wider search, and the repair goes on, up to six
# times.
proc repair_design_with_strays {} {
    global build_dir
    for {set attempt 1} {[catch {repair_design -match_cell_footprint} message]} {incr attempt} {
        set strays [stray_cells]
        report_strays $strays
        if {$attempt > 6 || [llength $strays] == 0} {
            write_db [file join $build_dir 5_1_grt_failed.odb]
            error $message
        }
        detailed_placement -max_displacement {1000 1000}
    }
}
repair_design_with_strays
set_false_path -setup -to [get_ports tdo]
if {[catch {repair_timing -setup -match_cell_footprint -repair_tns 100 -max_utilization 70} message]} {
    puts "route: setup repair at global route stopped: $message"
}
unset_path_exceptions -setup -to [get_ports tdo]
set reset_pins [get_pins -quiet {*/RESET_B */SET_B}]
set_false_path -hold -to [get_ports {seg_data[*] seg_valid}]
set_false_path -hold -to $reset_pins
if {[catch {repair_timing -hold -hold_margin 0.05 -match_cell_footprint -max_utilization 70 -max_buffer_percent 5} message]} {
    puts "route: hold repair at global route stopped: $message"
}
unset_path_exceptions -hold -to [get_ports {seg_data[*] seg_valid}]
unset_path_exceptions -hold -to $reset_pins
report_timing_summary [file join $build_dir 5_1_repair_timing.rpt]
legalize

# Routes after the repair
# The second route of fp19 detoured a few window-extraction nets that the
# repair had left short (one a221oi_1 then drove 0.557 pF, -7.87 ns against
# -2.96 ns before that route, the seg_data outputs). The routes after the
# repair therefore give the tenth of the nets with the worst slack the first
# claim on congested edges, and a route whose wires leave slew or load
# violations gets repair_design and one more route. (A fourth route on fp19
# detoured the write data of banks 6 and 7 instead, -6.62 ns against the
# third's -4.45 ns, so there is one at most.)
set critical_percentage 10
for {set route_round 2} {1} {incr route_round} {
    set congestion_report [file join $build_dir 5_1_grt_congestion_repair.rpt]
    global_route -congestion_iterations 50 -allow_congestion -verbose \
        -critical_nets_percentage $critical_percentage -congestion_report_file $congestion_report
    set overflow [overflow_edges $congestion_report]
    puts "route: route $route_round, $overflow global route edges over capacity after repair"
    if {$overflow > $overflow_limit} {
        error "route: $overflow edges over capacity after the repair"
    }
    estimate_parasitics -global_routing
    set slew_violations [sta::max_slew_violation_count]
    set load_violations [sta::max_capacitance_violation_count]
    puts [format "route: route %d, %d slew and %d load violations, worst setup slack %.3f ns" \
        $route_round $slew_violations $load_violations [worst_slack -corner slow -max]]
    if {$slew_violations + $load_violations == 0 || $route_round == 3} {
        break
    }
    repair_design_with_strays
    legalize
}

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
set_placement_padding -instances $padded_cells -left 0 -right 0
check_placement -verbose
check_antennas -report_file [file join $build_dir 5_1_grt_antennas.rpt]

source flow/decap.tcl
place_decap

foreach stripe $stripes {
    odb::dbObstruction_destroy $stripe
}

global_connect
check_supplies
write_db [file join $build_dir 5_1_grt.odb]

# Timing
estimate_parasitics -global_routing
check_constrained [file join $build_dir 5_1_grt_check_setup.rpt]
report_timing_summary [file join $build_dir 5_1_grt_timing.rpt]
foreach corner {slow fast} {
    puts [format "timing: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
report_design_area
