# Setup repair on the placed design at the slow corner

source flow/setup.tcl
source flow/lib.tcl

read_kit slow
read_db [file join $build_dir 3_place.odb]
source $platform_dir/setRC.tcl
set_thread_count $threads
read_constraints
set_dont_use $dont_use_cells

# Clock nets stay as they are until the tree is built. The load splitting
# of repair_timing once put a buffer on the clk_core pad's net, and the tree
# builder then skipped the whole core tree as already split.
lassign [clock_network] clock_nets clock_buffers
foreach net $clock_nets {
    $net setDoNotTouch 1
}

# Design rules, then setup
# With test_mode held at 0 the scan enable is a constant, and repair_design
# left its net of some 6,000 pins unbuffered (281 ns of slew). The EXTEST
# flop's output, held at 0 outside the jtag mode, drives the 37 boundary
# selects round the pad ring and was left at 4.7 ns of slew (full run of
# f05a4a9). Both case analyses are lifted for the design rules and the SDC
# is read again afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins u_pad_test_mode/p2c]
unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" *.extest*] \
    -filter "direction == output"]
repair_design -match_cell_footprint
read_constraints
report_timing_summary [file join $build_dir 3_4_before_repair_timing.rpt]

# Two kinds of endpoint are left out of the repair and timed again below.
# The tdo budget cannot be met with the kit's pads, and the boundary cells
# that sample the clock pins see an unbuffered clock net until the tree is
# built. With either as the worst endpoint, the repair stopped after one
# pass at twice the total negative slack.
set_false_path -to [get_ports tdo]
set_false_path -through [get_pins {u_pad_clk_core/p2c u_pad_hit_clk/p2c}]
repair_timing -setup -match_cell_footprint -repair_tns 100 -max_utilization 70
unset_path_exceptions -to [get_ports tdo]
unset_path_exceptions -through [get_pins {u_pad_clk_core/p2c u_pad_hit_clk/p2c}]
foreach net $clock_nets {
    $net setDoNotTouch 0
}

# Legal rows
detailed_placement
check_placement -verbose

global_connect
check_supplies
write_db [file join $build_dir 3_4_repair.odb]

# Timing
estimate_parasitics -placement
report_timing_summary [file join $build_dir 3_4_repair_timing.rpt]
report_design_area
