# Detailed route and the antenna repair that follows it

source flow/setup.tcl
source flow/lib.tcl

read_kit slow
read_db [file join $build_dir 5_1_grt.odb]
set_thread_count $threads

set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
detailed_route \
    -droute_end_iter 64 -verbose 1 \
    -output_drc [file join $build_dir 5_2_route_drc.rpt]

# Antennas
# Each repair needs another pass of the router, so at most two.
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    check_placement -verbose
    detailed_route \
        -droute_end_iter 64 -verbose 1 \
        -output_drc [file join $build_dir 5_2_route_drc.rpt]
}
set antenna_nets [check_antennas -report_file [file join $build_dir 5_2_route_antennas.rpt]]

global_connect
check_supplies
write_db [file join $build_dir 5_2_route.odb]

set drc_count 0
if {[file exists [file join $build_dir 5_2_route_drc.rpt]]} {
    set report [open [file join $build_dir 5_2_route_drc.rpt]]
    set drc_count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "route: $drc_count router violations, $antenna_nets nets over the antenna ratio"

# Extracted parasitics for the routed repair
# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [file join $build_dir 5_2_route.spef]
