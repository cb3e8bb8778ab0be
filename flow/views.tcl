# Hand-off views of the final layout

source flow/setup.tcl
source flow/lib.tcl

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set final_db [file join $build_dir 6_final.odb]
set model_sdc [file join $views_dir ${design}_func_model.sdc]

# Supply pins of the timing model as pg_pin groups with their voltages.
# write_timing_model lists the supply ports as plain inputs.
proc supply_pins_to_pg {path corner} {
    global corner_suffix power_net
    lassign $corner_suffix($corner) stdcell_corner io_corner
    regexp {_(\d+)p(\d+)V_} $stdcell_corner -> volts decimals
    set core_voltage $volts.$decimals
    regexp {_\d+p\d+V_(\d+)p(\d+)V_} $io_corner -> volts decimals
    set pad_voltage $volts.$decimals

    set file [open $path]
    set text [read $file]
    close $file
    set maps ""
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        switch [$bterm getSigType] {
            POWER {
                set type primary_power
                set voltage [expr {$name eq $power_net ? $core_voltage : $pad_voltage}]
            }
            GROUND {
                set type primary_ground
                set voltage 0.0
            }
            default { continue }
        }
        set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
        set group "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }"
        if {[regsub $pattern $text $group text] != 1} {
            error "views: no supply pin $name in $path"
        }
        append maps "  voltage_map ($name, $voltage);\n"
    }
    if {[regsub {(\n\s*voltage_unit\s*:[^\n]*\n)} $text "\\1$maps" text] != 1} {
        error "views: no voltage_unit in $path"
    }
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# Views that no corner changes
if {![info exists ::env(VIEW_CORNER)]} {
    read_kit slow
    read_db $final_db

    # Die abstract with its bond pads
    write_abstract_lef [file join $views_dir $design.lef]

    # Netlists with and without the physical-only cells
    # Physical-only are filler, decap, antenna diodes, pad fillers, corner
    # cells and bond pads.
    set physical_only {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER}} {
            lappend physical_only [$master getName]
        }
    }
    set physical_only [lsort -unique $physical_only]
    puts "views: physical-only cells $physical_only"
    write_verilog -include_pwr_gnd [file join $views_dir ${design}_physical.v]
    write_verilog -remove_cells $physical_only [file join $views_dir $design.v]

    # SDC of each mode with the built clock trees
    # The written SDC names the Liberty library of a lib cell, which is the
    # slow corner's here, so the library becomes a wildcard and the SDC serves
    # every corner.
    set ::clock_tree_built 1
    foreach mode $::env(VIEW_MODES) {
        set_mode $mode
        set ::env(SIGNOFF_MODE) $mode
        read_constraints
        set path [file join $views_dir ${design}_$mode.sdc]
        write_sdc -no_timestamp $path
        set file [open $path]
        set text [read $file]
        close $file
        regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
        set file [open $path w]
        puts -nonewline $file $text
        close $file

        # The timing models are written from the functional mode without the
        # board drivers, because a driving cell would stay inside every input
        # arc. The forwarded clock is left out too, so seg_clk times from
        # hit_clk. As a clock of its own port it would time from itself.
        if {$mode eq "func"} {
            set file [open $model_sdc w]
            foreach line [split [string map [list "\\\n" " "] $text] \n] {
                if {![string match "set_driving_cell *" $line] && ![string match "*clk_seg*" $line]} {
                    puts $file $line
                }
            }
            close $file
        }
    }
    puts "views: abstract, netlists and SDC written"
} else {
    # One corner's parasitics and timing model
    # Each corner has a session of its own with only its Liberty loaded,
    # because with several corners in one session the fast model gets the
    # slow delays.
    set corner $::env(VIEW_CORNER)
    read_kit $corner
    read_db $final_db

    # Parasitics
    # The kit's extraction rules are nominal only. The slow and fast corners
    # scale every capacitance by 1.12 and 0.88, the spread that the sign-off
    # timing takes for maximum and minimum RC, so the views time as it does.
    set rc_scale(slow) 1.12
    set rc_scale(typ) 1.0
    set rc_scale(fast) 0.88
    set spef [file join $views_dir ${design}_$corner.spef]
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)
    write_spef $spef

    # Timing model at the pins
    set sdc_file $model_sdc
    read_constraints
    read_spef $spef
    set library ${design}_[lindex $corner_suffix($corner) 0]
    set lib [file join $views_dir ${design}_$corner.lib]
    write_timing_model -library_name $library -cell_name $design $lib
    supply_pins_to_pg $lib $corner
    puts [format "views: %s corner, worst setup slack %.3f ns and hold slack %.3f ns under the model's SDC" \
        $corner [worst_slack -max] [worst_slack -min]]
}
