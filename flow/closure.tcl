# Closure pass on the routed repair's route
# The routed repair (flow/eco.tcl) sources this file with ECO_CLOSURE set,
# from 5_3_eco to 5_3_closure, after reading the routed database and its
# extracted parasitics at the slow and fast corners in the func mode. What
# it changes here goes through that pass's own repair (driver sizing, setup
# and hold), legalization, route and extraction, and the antenna stage then
# works on its route (Makefile).
#
# Variables of flow/eco.tcl used here: block, dbu, sealed (nets kept out
# of its repair while it runs, released after it) and guide_source (the
# routed net whose guides a new net takes).

# Cells that the closure adds keep their place in the repair: they are
# dont_touch, and so is every net that they load while the repair runs,
# since buffering in front of a dont_touch load stops it (RSZ-3006).
# global_connect leaves dont_touch cells alone, so a cell's supply pins are
# connected first.
proc closure_keep {inst} {
    global sealed
    global_connect
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend sealed $net
        }
    }
}

# insert_buffer refuses a net that is dont_touch (RSZ-3006), and the routed
# repair makes every net with a dont_touch load so while it runs, reset nets
# behind the clock tree stage's delay cells among them. The net is opened
# for the insertion and closed again after it.
proc closure_insert {cell loads args} {
    set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    set closed [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $cell -load_pins $loads {*}$args
    if {$closed} {
        $net setDoNotTouch 1
    }
}

# The cell that drives a pin, which insert_buffer has just put in (it may
# add a number to the name given)
proc closure_driver {pin} {
    return [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
}

# Removal at the reset pins
# No other stage times removal on routed wires: the clock tree stage puts
# delay cells ahead of the reset synchronizers and its hold repair covers the
# other reset pins on placement estimates, with 0.1 ns of margin, and the
# later hold repairs leave reset pins out, since their buffers on the reset
# tree cost its recovery up to 11.5 ns. The routed clock leaves come later
# than the estimates, by enough to turn that margin into a miss at the fast
# corner (trst_n at the boundary register's shift flops, rst_n at the link
# reset synchronizers). Here every reset pin whose removal slack at either corner is under
# the margin gets a delay cell ahead of it, one for the pins of a net that
# miss together, while recovery to those pins keeps 1 ns, until removal
# has the margin. One delay cell gains about 0.25 ns at the fast corner.
set closure_removal_margin 0.15
# A delay cell costs recovery up to 0.8 ns at the slow corner, so a pin
# takes one only while recovery there has 1.8 ns.
set closure_recovery_floor 1.8

proc closure_reset_slacks {min_max margin} {
    set slacks [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {[get_property $pin lib_pin_name] ni {RESET_B SET_B}} {
                continue
            }
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
        }
    }
    return $slacks
}

proc closure_pin_slack {min_max pin} {
    set worst 1e30
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay $min_max -corner $corner -to $pin -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set removal_cells 0
set removal_insts {}
set removal_left {}
for {set round 1} {$round <= 6} {incr round} {
    set misses [closure_reset_slacks min $closure_removal_margin]
    if {[dict size $misses] == 0} {
        break
    }
    # Pins that miss, by the net that feeds them
    set groups [dict create]
    dict for {name slack} $misses {
        set pin [get_pins $name]
        set recovery [closure_pin_slack max $pin]
        if {$recovery < $closure_recovery_floor} {
            lappend removal_left [format "%s removal %.3f ns, recovery %.3f ns" $name $slack $recovery]
            continue
        }
        dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
        puts [format "closure: round %d, %s removal %.3f ns, recovery %.3f ns" $round $name $slack $recovery]
    }
    if {[dict size $groups] == 0} {
        break
    }
    dict for {net_name pins} $groups {
        set name "closure_removal_$removal_cells"
        closure_insert sg13g2_dlygate4sd3_1 $pins -buffer_name $name -net_name "${name}_net"
        lappend removal_insts [closure_driver [lindex $pins 0]]
        incr removal_cells
        reload_parasitics
    }
}
# Kept only now, so that a later round can put a cell ahead of the pins
# that an earlier one feeds
foreach inst $removal_insts {
    closure_keep $inst
}
puts "closure: $removal_cells delay cells ahead of reset pins"
foreach line $removal_left {
    puts "closure: left, recovery too short for a delay cell: $line"
}
set misses [closure_reset_slacks min $closure_removal_margin]
dict for {name slack} $misses {
    puts [format "closure: removal under the margin after the repair: %s %.3f ns" $name $slack]
}

# Scan-mode clock of the east link branch
# In the scan modes the link registers take clk_core through the test input
# of their clock mux, which the clock tree stage hangs where a leaf buffer
# of the core tree would stand, so the east branch's own insertion (about
# 2 ns at the slow corner) comes on top of the core leaves', and the output
# FIFO's read-side registers stand further from the mean arrival of
# clk_core's port registers than sign-off's 1.5 ns (3% of the 50 ns scan
# period). The east mux's test input is fed instead by a buffer of its own
# (closure_east_tap), which stands beside the driver of a net further up the
# core tree, on its path to the pad, and takes that net as its input. The
# net must drive fewer loads than the kit's fanout limit of 8, so that the
# buffer's input is one more load on a net with room for it; the buffer
# then drives the wire to the mux, and the tree's own nets carry only a
# pin's load more. Of those nets the buffer takes the latest at which the
# branch's latest register, by the branch's insertion from the mux and the
# buffer's own delay, comes at most 0.6 ns after clk_core's mean, or else
# the earliest. No net qualifying stops the pass. The functional modes time
# the mux from hit_clk only (constraints/test.sdc), so they see no change
# but the buffer's input pin on its net.
set closure_tap_delay 0.25
set mux [get_cells *.u_link_east_clock_mux.u_cell]
set mux_inst [sta::sta_to_db_inst $mux]
set test_input [sta::sta_to_db_pin [get_pins "[get_full_name $mux]/A1"]]
set core_sum 0.0
set core_pins [all_registers -clock clk_core -clock_pins]
foreach pin $core_pins {
    set core_sum [expr {$core_sum + [get_property $pin arrival_max_rise]}]
}
set core_mean [expr {$core_sum / max(1, [llength $core_pins])}]
set east_latest 0.0
foreach pin [all_registers -clock clk_link -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [clock_branch $iterm] eq "east"} {
        set east_latest [expr {max($east_latest, [get_property $pin arrival_max_rise])}]
    }
}
set branch_delay [expr {$east_latest - [get_property [get_pins "[get_full_name $mux]/A0"] arrival_max_rise]}]
set east_bound [expr {$core_mean + 0.6}]
puts [format "closure: clk_core mean %.3f ns, east branch %.3f ns from the mux to its latest register, bound %.3f ns" \
    $core_mean $branch_delay $east_bound]
set net [$test_input getNet]
set candidates {}
for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    set up [$input_net getFirstOutput]
    if {$up eq "NULL" || ![string match "sg13g2_buf_*" [[[$up getInst] getMaster] getName]]} {
        break
    }
    set loads 0
    foreach iterm [$input_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set arrival [get_property [get_pins "[[$up getInst] getName]/X"] arrival_max_rise]
    set latest [expr {$arrival + $closure_tap_delay + $branch_delay}]
    puts [format "closure: east test clock, %s %.3f ns at the slow corner, latest register %.3f ns through a tap, %d loads" \
        [$input_net getName] $arrival $latest $loads]
    if {$loads < 8} {
        lappend candidates [list $input_net $arrival [$up getInst]]
    }
    set net $input_net
}
set best ""
foreach candidate $candidates {
    lassign $candidate candidate_net arrival up_inst
    if {$arrival + $closure_tap_delay + $branch_delay <= $east_bound && ($best eq "" || $arrival > $best_arrival)} {
        lassign $candidate best best_arrival best_driver
    }
}
if {$best eq "" && [llength $candidates] > 0} {
    lassign [lindex [lsort -real -index 1 $candidates] 0] best best_arrival best_driver
}
if {$best eq ""} {
    error "closure: no net of the core tree above the east link mux drives fewer than 8 loads"
}
set old_net [$test_input getNet]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] closure_east_tap]
$tap setLocation {*}[$best_driver getLocation]
$tap setPlacementStatus PLACED
set tap_net [odb::dbNet_create $block closure_east_tap_net]
$tap_net setSigType CLOCK
$test_input disconnect
[$tap findITerm X] connect $tap_net
$test_input connect $tap_net
[$tap findITerm A] connect $best
closure_keep $tap
puts [format "closure: east link mux's test input moved from %s to %s (%.3f ns) through %s beside %s" \
    [$old_net getName] [$best getName] $best_arrival [$tap getName] [$best_driver getName]]
# The estimator is brought back to the extracted state whether or not the
# step above changed a net, since the macro-output step below estimates the
# nets that it changes on top of it (EST-0104 otherwise).
reload_parasitics

# Macro outputs over their load limit
# Driver sizing leaves macros as they are, and the two-port macro's A_DOUT
# and B_DOUT pins drive routed nets over their 64 fF. Such a pin gets a buffer at the pin that takes all
# its loads, so that the macro drives a stub.
proc closure_load_violators {} {
    set pins {}
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_capacitance -violators -corner $corner
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
                lappend pins $name
            }
        }
    }
    return [lsort -unique $pins]
}

set macro_buffers 0
foreach name [closure_load_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set name "closure_macro_drive_$macro_buffers"
    closure_insert sg13g2_buf_4 $loads -buffer_name $name -net_name "${name}_net" \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    closure_keep [closure_driver [lindex $loads 0]]
    incr macro_buffers
    puts "closure: $name at [get_full_name $pin], [llength $loads] loads"
    # The list was read from the extracted parasitics before the first
    # buffer; placement estimates keep the estimator whole in between.
    estimate_parasitics -placement
}
reload_parasitics
puts "closure: $macro_buffers macro outputs over their load limit buffered at the pin"

# Weak drivers on the failing setup paths
# The routed repair sizes cells up but adds no buffer on a net's way, and
# some cells of the kit have one size only (sg13g2_nand4_1, sg13g2_o21ai_1),
# so a routed net of about 0.1 pF leaves them at 1.5 ns of delay. Every
# cell output on a path that misses setup at the slow corner (the ports'
# budgets aside) whose slew there exceeds closure_weak_slew gets a buffer
# beside it that takes all its loads, as the routed repair does for a
# driver of a load miss that has no larger size, and the loads' net keeps
# the routed net's guides. In the kit's slow tables a sg13g2_buf_8 beside a
# sg13g2_nand2_2 costs about 0.16 ns (the driver into the buffer) and 0.27
# to 0.33 ns (the buffer into 0.1 to 0.2 pF); the driver alone into that
# load is slower from about 0.5 ns of output slew, and at 0.6 ns the buffer
# gains 0.1 ns or more, besides the sharper slew at the next cell. The
# flow's extraction reads these slews lower than sign-off does.
set closure_weak_slew 0.6
set weak [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max 0] {
    if {[get_property [get_property $path endpoint] is_port]} {
        continue
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        if {[get_property $pin slew_max] <= $closure_weak_slew} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$inst isDoNotTouch] || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        dict set weak [get_full_name $pin] [list $iterm [get_property $pin slew_max]]
    }
}
set weak_buffers 0
dict for {name entry} $weak {
    lassign $entry iterm slew
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set inst [$iterm getInst]
    set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
    set routed_net [$net getName]
    set buffer_name "closure_weak_drive_$weak_buffers"
    closure_insert sg13g2_buf_8 $loads -location $location \
        -buffer_name $buffer_name -net_name "${buffer_name}_net"
    dict set ::guide_source [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName] $routed_net
    closure_keep [closure_driver [lindex $loads 0]]
    puts [format "closure: %s beside %s (%s), %.3f ns of slew, %d loads" $buffer_name $name \
        [[$inst getMaster] getName] $slew [llength $loads]]
    incr weak_buffers
    estimate_parasitics -placement
}
reload_parasitics
puts "closure: $weak_buffers weak drivers on failing setup paths buffered beside them"
