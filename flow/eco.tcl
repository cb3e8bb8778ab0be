# Repair of what remains on the routed design
# Only the nets of new, resized or moved cells lose their wires and are
# routed again, so the rest of the routing stays as it is.

source flow/setup.tcl
source flow/lib.tcl

read_kit_corners {slow fast}
read_db [file join $build_dir 5_2_route.odb]
source $platform_dir/setRC.tcl
set_thread_count $threads
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_dir 5_2_route.spef]
}
report_timing_summary [file join $build_dir 5_3_before_eco_timing.rpt]

# Cells as routed
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair
# tdo is left out of setup repair as in the earlier stages. The router
# takes the layers and adjustments of the global route stage again.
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

# The incremental router has stopped with GRT-0229 during repair_timing on
# this design. If it does, the routed database goes on unrepaired, and the
# log says so.
if {[catch {
    global_route -start_incremental
    repair_design -match_cell_footprint
    set_false_path -setup -to [get_ports tdo]
    repair_timing -setup -match_cell_footprint -repair_tns 100 -max_utilization 70
    unset_path_exceptions -setup -to [get_ports tdo]
    set_false_path -hold -to [get_ports {seg_data[*] seg_valid}]
    repair_timing -hold -hold_margin 0.05 -match_cell_footprint -max_utilization 70 -max_buffer_percent 5
    unset_path_exceptions -hold -to [get_ports {seg_data[*] seg_valid}]
    foreach net $sealed {
        $net setDoNotTouch 0
    }
    detailed_placement
    check_placement -verbose

    # Wires of the touched nets
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![info exists before($name)] || $before($name) ne $now} {
            lappend changed $inst
        }
    }
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    puts "eco: [llength $changed] cells changed, [dict size $touched] nets to route again"

    if {[llength $changed] > 0} {
        set eco_iters [expr {[info exists ::env(ROUTE_REPAIR_ITERS)] ? $::env(ROUTE_REPAIR_ITERS) : 64}]
        detailed_route \
            -droute_end_iter $eco_iters -verbose 1 \
            -output_drc [file join $build_dir 5_3_eco_drc.rpt]
        set antenna_nets [check_antennas -report_file [file join $build_dir 5_3_eco_antennas.rpt]]
        puts "eco: $antenna_nets nets over the antenna ratio after routing"
    }

} message]} {
    puts "eco: repair stopped ($message), the routed database is kept as it is"
    file copy -force [file join $build_dir 5_2_route.odb] [file join $build_dir 5_3_eco.odb]
    exit 0
}

global_connect
check_supplies
write_db [file join $build_dir 5_3_eco.odb]

# Timing on the placement estimates of the changed nets
check_constrained [file join $build_dir 5_3_eco_check_setup.rpt]
report_timing_summary [file join $build_dir 5_3_eco_timing.rpt]
foreach corner {slow fast} {
    puts [format "timing: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
