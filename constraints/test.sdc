# Mode selection

# The kit's input pads stop constant propagation, so each value is set on the port and again on the pad's
# core-side pin.

# test_mode is static: 1 for scan test, 0 in use and during boundary scan
set test_mode_value [expr {$scan ? 1 : 0}]
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $test_mode_value [get_pins u_pad_test_mode/p2c]

# hit_valid is the scan enable in the scan modes
if {$mode in {scan_shift scan_capture}} {
    set scan_enable_value [expr {$mode eq "scan_shift" ? 1 : 0}]
    set_case_analysis $scan_enable_value [get_ports hit_valid]
    set_case_analysis $scan_enable_value [get_pins u_pad_hit_valid/p2c]
}

# The tester holds hit_clk low in the scan modes, since the test clock muxes give the link flops clk_core.
if {$scan} {
    set_case_analysis 0 [get_ports hit_clk]
    set_case_analysis 0 [get_pins u_pad_hit_clk/p2c]
}

# Scan test holds trst_n low, so the TAP, the boundary register and the TAP side of the user registers
# stay in reset while clk_core shifts and captures.
if {$scan} {
    set_case_analysis 0 [get_ports trst_n]
    set_case_analysis 0 [get_pins u_pad_trst_n/p2c]
}

# EXTEST is the instruction in the jtag mode only.
set extest_flop [get_cells -filter "ref_name =~ sg13g2_*df*" *.extest*]
set_case_analysis [expr {$mode eq "jtag" ? 1 : 0}] [get_pins -of_objects $extest_flop -filter "direction == output"]

# OpenSTA does not carry the held trst_n through the TAP's flops, so the boundary register's select is set
# to its reset value too. Otherwise the scan chains' last flops would reach its capture stage.
if {$scan} {
    set select_flop [get_cells -filter "ref_name =~ sg13g2_*df*" *.select_boundary*]
    set_case_analysis 0 [get_pins -of_objects $select_flop -filter "direction == output"]
}

# test clock muxes
# check_setup counts both clocks at the link flops even with the select held, so the clk_core input of
# each mux is cut outside the scan modes. The kit cell is found inside its wrapper, whatever its size.
if {!$scan} {
    foreach wrapper {u_link_west_clock_mux u_link_east_clock_mux} {
        set_disable_timing -from A1 -to X [get_cells *.$wrapper.u_cell]
    }
}
