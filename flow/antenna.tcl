# Antenna repair on the clean routed design
# The detailed router's check finds nets over the kit's antenna ratio that
# the global route stage's repair did not see: in trial sw's route, 147
# nets, the median at 1.34 times the limit, where the global route stage's
# own check had found 2. Diodes go in here, on the routed repair's route,
# and only when that route is clean; the nets that they join are then
# routed again.
#
# A round is kept only if its route ends clean, since a short is worse
# than a net over the antenna ratio. The database before a round is
# written first, so a round that leaves violations ends the stage with the
# last clean route. The routed repair once ran the antenna repair itself:
# in the full run of 35100e7 its repair (159 nets, 251 diodes) and route
# left 2 shorts with VDD, and fifteen more rounds on that database left
# them (trial ar); in the full run of 2499b91 the first pass's route was
# clean, its antenna repair (136 nets, 224 diodes) and route ended at 74,
# and the whole pass, timing repair included, was dropped. On
# trial sw's routed repair, whose antenna route had ended clean with 26
# nets still over the ratio, a second repair (50 diodes) and its route
# stood at 49 violations for three rounds and ended clean at its tenth
# round with 3 nets left (trial at). ANTENNA_ROUNDS bounds the repairs and
# ECO_ROUTE_ITERS the rounds of each route.

source flow/setup.tcl
source flow/lib.tcl

read_kit slow
set antenna_from [expr {[info exists ::env(ANTENNA_FROM)] ? $::env(ANTENNA_FROM) : "5_3_eco"}]
set antenna_to [expr {[info exists ::env(ANTENNA_TO)] ? $::env(ANTENNA_TO) : "5_4_antenna"}]
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 5}]
set route_iters [expr {[info exists ::env(ECO_ROUTE_ITERS)] ? $::env(ECO_ROUTE_ITERS) : 15}]
read_db [file join $build_dir $antenna_from.odb]
set_thread_count $threads
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2

proc router_violations {report} {
    if {![file exists $report]} {
        error "antenna: no router report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# The kept state: database, router report and antenna report
set out_db [file join $build_dir $antenna_to.odb]
set out_drc [file join $build_dir ${antenna_to}_drc.rpt]
set out_antennas [file join $build_dir ${antenna_to}_antennas.rpt]
proc keep_state {drc_report} {
    global out_db out_drc out_antennas
    set nets [check_antennas -report_file $out_antennas]
    global_connect
    check_supplies
    write_db $out_db
    if {$drc_report ne $out_drc} {
        file copy -force $drc_report $out_drc
    }
    return $nets
}

set violations [router_violations [file join $build_dir ${antenna_from}_drc.rpt]]
set antenna_nets [keep_state [file join $build_dir ${antenna_from}_drc.rpt]]
puts "antenna: input route has $violations router violations, $antenna_nets nets over the antenna ratio"
if {$violations > 0} {
    puts "antenna: no repair on a route that is not clean, the input is kept"
    exit 0
}

for {set round 1} {$round <= $rounds && $antenna_nets > 0} {incr round} {
    set insts_before [llength [[ord::get_db_block] getInsts]]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement -verbose
    set diodes [expr {[llength [[ord::get_db_block] getInsts]] - $insts_before}]
    set drc_report [file join $build_dir ${antenna_to}_round$round.rpt]
    file delete -force $drc_report
    detailed_route \
        -droute_end_iter $route_iters -verbose 1 \
        -output_drc $drc_report
    set violations [router_violations $drc_report]
    # A round whose route ends with violations gets a second route, whose
    # first rounds rip up and route the violations' regions afresh, since
    # the router's last rounds can stand still on one violation.
    if {$violations > 0} {
        puts "antenna: round $round, its route left $violations violations, routed again"
        set drc_report [file join $build_dir ${antenna_to}_round${round}_again.rpt]
        file delete -force $drc_report
        detailed_route \
            -droute_end_iter $route_iters -verbose 1 \
            -output_drc $drc_report
        set violations [router_violations $drc_report]
    }
    if {$violations > 0} {
        puts "antenna: round $round, $diodes diodes on $antenna_nets nets, its routes left $violations violations;\
            the route before the round is kept"
        break
    }
    set before $antenna_nets
    set antenna_nets [keep_state $drc_report]
    puts "antenna: round $round, $diodes diodes on $before nets, route clean, $antenna_nets nets over the antenna ratio"
}
puts "antenna: kept route has 0 router violations, $antenna_nets nets over the antenna ratio"
