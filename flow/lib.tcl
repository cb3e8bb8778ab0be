# Procedures shared by the stage scripts

proc read_kit {corner} {
    global lefs
    foreach lef $lefs {
        read_lef $lef
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

proc insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Objects of the database, each once, in the order of their names. The Tcl
# handle of an odb object carries the object's address, which differs from
# run to run, so a list sorted by handle, or read from an array or an
# lsort -unique of handles, comes out in another order in each run; every
# such list whose order reaches the layout is put in name order instead.
#
# No stage runs optimize_mirroring. It mirrors cells one at a time, keeping
# each flip that shortens the wires, in an order that follows its objects'
# addresses (nets of equal half-perimeter in a hashed table's order), so
# that two neighbouring cells on a shared net end either way round: one
# 3_1_gpl.odb gave one of two 3_place.odb in four copies of the place
# stage (make check-stage-repeat). Without it the wires of the placed
# design are about 1% longer (HPWL 3,194,434 um against 3,162,381 um).
proc by_name {objects} {
    set named {}
    foreach object [lsort -unique $objects] {
        lappend named [list [$object getName] $object]
    }
    return [lmap entry [lsort -index 0 $named] {lindex $entry 1}]
}

proc first_inst_of {master_name} {
    set found [insts_of $master_name]
    if {[llength $found] == 0} {
        error "no instance of $master_name in the netlist"
    }
    return [lindex $found 0]
}

proc snap {value} {
    return [expr {round($value / 0.005) * 0.005}]
}

proc place_inst {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round([snap $x] * $dbu)}] [expr {round([snap $y] * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Pad whose outside pin drives or reads the given port
proc pad_of_port {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    error "no pad on port $port"
}

# Supply pads are taken by master, preferring those named for their edge.
set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss

proc take_supply_pad {kind edge} {
    global supply_master supply_taken
    set candidates [by_name [insts_of $supply_master($kind)]]
    set free {}
    foreach inst $candidates {
        if {![info exists supply_taken([$inst getName])]} {
            lappend free $inst
        }
    }
    if {[llength $free] == 0} {
        error "no $kind pad left for the $edge edge"
    }
    set choice [lindex $free 0]
    foreach inst $free {
        if {[string match -nocase "*$edge*" [$inst getName]]} {
            set choice $inst
            break
        }
    }
    set supply_taken([$choice getName]) 1
    return $choice
}

# Evenly spaced pads between two offsets along a pad row
proc place_pad_group {row tokens from to} {
    set edge [string tolower [string range $row 3 end]]
    set pitch [expr {($to - $from) / double([llength $tokens])}]
    set slot 0
    foreach token $tokens {
        if {[info exists ::supply_master($token)]} {
            set pad [take_supply_pad $token $edge]
        } else {
            set pad [pad_of_port $token]
        }
        set center [expr {$from + ($slot + 0.5) * $pitch}]
        place_pad -row $row -location [expr {round($center - 40.0)}] [$pad getName]
        incr slot
    }
}

# Centre of the analog block pin that an analog pad connects to
proc analog_pin_x {pad} {
    global analog_master
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$pad getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $analog_master} {
                set box [$other getBBox]
                return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    error "pad [$pad getName] does not reach the analog block"
}

proc create_obstruction {layer_name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Settings that the floorplan check holds the layout to, as name value lines
proc write_floorplan_settings {path names} {
    set file [open $path w]
    foreach name $names {
        upvar #0 $name value
        puts $file "$name $value"
    }
    close $file
}

proc read_floorplan_settings {path} {
    set file [open $path]
    set settings {}
    while {[gets $file line] >= 0} {
        lappend settings [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    return $settings
}

# SDC of the functional mode; a name that matches nothing stops the run
proc read_constraints {} {
    global sdc_file
    tee -variable sdc_log -quiet [list read_sdc $sdc_file]
    set misses [regexp -all -inline -line {^.*(not found|Warning|WARNING|Error|ERROR).*$} $sdc_log]
    if {[llength $misses] > 0} {
        puts $sdc_log
        error "constraints: [llength $misses] messages while reading $sdc_file"
    }
}

# Every endpoint timed and every clock defined, as check_setup sees it
# Analog pads carry no timing and the forwarded clock's port is a clock
# source, so their ports are left out.
proc check_constrained {report} {
    set exempt {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_IOPadAnalog"} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    foreach bterm [$net getBTerms] {
                        lappend exempt [$bterm getName]
                    }
                }
            }
        }
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend exempt [get_full_name $source]
        }
    }

    tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock
        -multiple_clock -loops -generated_clocks}
    set file [open $report w]
    puts $file $setup_log
    close $file
    set faults {}
    set heading ""
    foreach line [split $setup_log "\n"] {
        if {[string match "Warning:*" $line]} {
            set heading $line
        } elseif {[string trim $line] ne "" && [lsearch -exact $exempt [string trim $line]] < 0} {
            lappend faults "$heading [string trim $line]"
        }
    }
    if {[llength $faults] > 0} {
        puts [join [lrange $faults 0 19] "\n"]
        error "constraints: [llength $faults] unconstrained or unclocked items, listed in $report"
    }
}

# Every supply pin of every instance on a net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "supply: $open supply pins unconnected"
    }
}

proc report_timing_summary {report} {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [format "timing: worst setup slack %.3f ns, worst hold slack %.3f ns, setup tns %.3f ns" \
        [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
}

# Kit views with Liberty for several corners in one session, the first of
# them the default
proc read_kit_corners {corners} {
    global lefs
    foreach lef $lefs {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Branch of a clock pin, traced up through buffers and clock gates
proc clock_branch {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "port"
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match "*u_link_west_clock_mux*" $name]} {
            return west
        }
        if {[string match "*u_link_east_clock_mux*" $name]} {
            return east
        }
        if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isPad]} {
            return [regsub {^u_pad_} $name {}]
        }
        switch -glob $master {
            sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
            sg13g2_buf_* - sg13g2_inv_* { set input A }
            default { return "other:$name" }
        }
        set net [[$inst findITerm $input] getNet]
    }
    return unknown
}

# Clock network before the tree: the nets from the clock pads through
# buffers, inverters, clock gates and clock muxes, and the buffers among them
proc clock_network {} {
    set nets {}
    set buffers {}
    set queue {}
    foreach port {clk_core hit_clk tck} {
        lappend queue [[[pad_of_port $port] findITerm p2c] getNet]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch -glob [[$inst getMaster] getName] {
                sg13g2_buf_* {
                    lappend buffers $inst
                    set output X
                }
                sg13g2_inv_* { set output Y }
                sg13g2_slgcp_* - sg13g2_lgcp_* {
                    if {$pin ne "CLK"} { continue }
                    set output GCLK
                }
                sg13g2_mux2_* {
                    if {$pin eq "S"} { continue }
                    set output X
                }
                default { continue }
            }
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend queue $next
            }
        }
    }
    return [list [dict values $nets] $buffers]
}
