# Clock tree figures of one stage database at one corner
# openroad -exit scripts/clock_figures.tcl with FIGURE_DB, FIGURE_CORNER and optionally SIGNOFF_MODE

source flow/setup.tcl
source flow/lib.tcl

set corner $::env(FIGURE_CORNER)
read_kit $corner
read_db $::env(FIGURE_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

# Register and macro clock pins by clock
proc arrivals {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend times [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $times
}

proc spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

foreach clock {clk_core clk_link tck} {
    set registers {}
    set macros {}
    foreach {name time} [arrivals $clock] {
        if {$time > 20.0} {
            continue
        }
        if {[string match "*u_macro/*" $name]} {
            lappend macros $time
        } else {
            lappend registers $time
        }
    }
    set mean($clock) [lindex [spread [concat $registers $macros]] 1]
    lassign [spread $registers] low average high
    puts [format "figure: %s %s registers %d, arrival %.3f to %.3f ns, mean %.3f, spread %.3f" \
        $corner $clock [llength $registers] $low $high $average [expr {$high - $low}]]
    if {[llength $macros] > 0} {
        lassign [spread $macros] low average high
        puts [format "figure: %s %s macro clock pins %d, arrival %.3f to %.3f ns" $corner $clock [llength $macros] $low $high]
    }
}
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# SRAM clock pins against the registers at their pins
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set name [$inst getName]
    foreach port {A B} {
        set clock_pins [get_pins -quiet "$name/${port}_CLK $name/${port}_BIST_CLK"]
        if {[llength $clock_pins] == 0} {
            continue
        }
        set macro_arrival [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
        set inputs [get_pins -quiet "$name/${port}_DIN* $name/${port}_BIST_DIN* $name/${port}_ADDR* $name/${port}_BIST_ADDR*"]
        set outputs [get_pins -quiet "$name/${port}_DOUT*"]
        set registers {}
        if {[llength $inputs] > 0} {
            foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
                lappend registers $start
            }
        }
        if {[llength $outputs] > 0} {
            foreach end [get_fanout -from $outputs -endpoints_only -only_cells] {
                lappend registers $end
            }
        }
        set times {}
        foreach cell [lsort -unique $registers] {
            if {[string match "*u_macro" [get_full_name $cell]]} {
                continue
            }
            foreach pin [get_pins -quiet "[get_full_name $cell]/CLK"] {
                lappend times [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $times] == 0} {
            continue
        }
        lassign [spread $times] low average high
        puts [format "figure: %s macro %s port %s clock %.3f ns, %d pin registers %.3f to %.3f ns, offset %.3f ns" \
            $corner $name $port $macro_arrival [llength $times] $low $high [expr {$low - $macro_arrival}]]
    }
}

# Port registers against the clock's mean arrival
set port_cells {}
foreach port [all_inputs] {
    if {[get_full_name $port] in {clk_core hit_clk tck test_mode}} {
        continue
    }
    foreach end [get_fanout -from $port -endpoints_only -flat] {
        set name [get_full_name $end]
        if {[string first / $name] > 0} {
            dict set port_cells [file dirname $name] 1
        }
    }
}
foreach port [all_outputs] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[string first / $name] > 0} {
            dict set port_cells [file dirname $name] 1
        }
    }
}
foreach clock {clk_core clk_link tck} {
    set worst 0.0
    set worst_name ""
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![dict exists $port_cells [file dirname [get_full_name $pin]]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > 20.0} {
            continue
        }
        incr count
        set off [expr {$arrival - $mean($clock)}]
        if {abs($off) > abs($worst)} {
            set worst $off
            set worst_name [get_full_name $pin]
        }
        if {abs($off) > 0.3} {
            puts [format "figure: %s %s port register %s %.3f ns from the mean" $corner $clock [get_full_name $pin] $off]
        }
    }
    puts [format "figure: %s %s %d port registers, farthest %.3f ns from the mean %.3f (%s)" \
        $corner $clock $count $worst $mean($clock) $worst_name]
}

# Added cells by kind
set count {}
set area {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set kind ""
    if {[string match "hold*" $name]} {
        set kind hold
    } elseif {[string match "clkdelay*" $name] || [string match "*delay_*" $name] || [string match "segment_hold*" $name]} {
        set kind delay
    } elseif {[string match "clk*" $name] || [string match "*clkbuf*" $name]} {
        set kind clock
    }
    if {$kind eq ""} {
        continue
    }
    dict incr count $kind
    if {![dict exists $area $kind]} {
        dict set area $kind 0.0
    }
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
}
foreach kind [dict keys $count] {
    puts [format "figure: %s cells %s %d, %.0f um2" $corner $kind [dict get $count $kind] [dict get $area $kind]]
}
puts [format "figure: %s worst setup %.3f ns, worst hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# Skew between registers that exchange data; the macros are left out
# here, since their offset is by design. This session is never saved.
set_disable_timing [get_cells -hierarchical *u_macro]
puts "figure: $corner skew between registers without the macros"
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
