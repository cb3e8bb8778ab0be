# Detailed route and the antenna repair that follows it

source flow/setup.tcl
source flow/lib.tcl

read_kit slow
read_db [file join $build_dir 5_1_grt.odb]
set_thread_count $threads

# Rounds of the detailed router
# The first detailed route stalled near 15,600 violations after six rounds
# of about six minutes each (runs/detailed_route_first.rst), so the rounds
# are bounded and the stage goes on with what is left, which the router's
# report and sign-off then count. ROUTE_ITERS sets the first route's
# rounds and ROUTE_REPAIR_ITERS those of the route after antenna repair.
set route_iters [expr {[info exists ::env(ROUTE_ITERS)] ? $::env(ROUTE_ITERS) : 64}]
set repair_iters [expr {[info exists ::env(ROUTE_REPAIR_ITERS)] ? $::env(ROUTE_REPAIR_ITERS) : 64}]
puts "route: at most $route_iters rounds, $repair_iters after antenna repair"

proc router_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}
set drc_report [file join $build_dir 5_2_route_drc.rpt]
file delete -force $drc_report

# A violation report after every round from the second on
# (5_2_route_drc.rpt-N.rpt), since the last rounds stall in a few places
# that the final report alone shows only hours later.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
detailed_route \
    -droute_end_iter $route_iters -verbose 1 \
    -output_drc $drc_report -drc_report_iter_step 1

# Antennas
# Diodes go in only on a clean route. On a route that still had 3,556
# violations, the diodes and the cells they pushed aside sent the next route
# back to 28,096 and then 36,765 violations (runs/route_macro_rows.rst).
# Each repair needs another pass of the router, so at most two.
for {set round 0} {$round < 2 && [router_violations $drc_report] == 0 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement -verbose
    detailed_route \
        -droute_end_iter $repair_iters -verbose 1 \
        -output_drc $drc_report
}
set antenna_nets [check_antennas -report_file [file join $build_dir 5_2_route_antennas.rpt]]

global_connect
check_supplies
write_db [file join $build_dir 5_2_route.odb]

set drc_count [router_violations $drc_report]
puts "route: $drc_count router violations, $antenna_nets nets over the antenna ratio"

# Extracted parasitics for the routed repair
# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [file join $build_dir 5_2_route.spef]
