# Clock trees, then setup and hold repair with propagated clocks

source flow/setup.tcl
source flow/lib.tcl

read_kit_corners {slow fast}
read_db [file join $build_dir 3_5_spares.odb]
source $platform_dir/setRC.tcl
set_thread_count $threads
read_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock slew target
# Sign-off holds clock pins to 150 ps at the typical corner. We build to
# the same figure at the slow corner, in this session only.
set clock_slew_limit 0.150
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own and clock
# them well ahead of the registers that take their read data. Their pins
# are taken off here and hung on the register tree below, each beside the
# leaf buffers of the flops that shared their net.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match "*CLK" [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set sinks {}
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getName] eq "CLK" && [[[$other getInst] getMaster] isSequential]
                && ![[[$other getInst] getMaster] isBlock]} {
                lappend sinks $other
            }
        }
        lappend macro_pins [list $iterm [$net getName] $sinks]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] SRAM clock pins taken off the tree"

# Buffers that repair left on the clock nets go, so that the tree builder
# sees every net whole. An empty list would strip every buffer.
lassign [clock_network] clock_nets clock_buffers
if {[llength $clock_buffers] > 0} {
    remove_buffers [get_cells [lmap inst $clock_buffers {$inst getName}]]
}
puts "cts: [llength $clock_buffers] buffers removed from the clock nets"

# Pad-side flops off the tree
# The overflow flag's flops and the TDO flops sit beside their pads, far
# from the rest of their trees, and the tree builder would balance the whole
# tree to them. Their clock pins are taken off here and get branches of
# their own once the trees stand.
set flag_pins {}
set tdo_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    if {[string match "*u_flag_out.*" [$inst getName]]} {
        lappend flag_pins [$inst findITerm CLK]
    } elseif {[string match "*u_jtag_tap.tdo*" [$inst getName]]} {
        lappend tdo_pins [$inst findITerm CLK]
    }
}
foreach iterm [concat $flag_pins $tdo_pins] {
    $iterm disconnect
}
puts "cts: [llength $flag_pins] overflow flops and [llength $tdo_pins] TDO flops taken off the tree"

# Reset synchronizers off the tree
# rst_n is timed at its pin, and on the balanced trees removal at the core
# and east link synchronizers needed so much delay in front of them that
# the crossing's bound of one period failed. Their clock pins are taken off
# here and get short branches of their own from their tree's root.
array set sync_pins {}
set sync_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    if {[string match "*u_core_reset_sync.*" [$inst getName]]
        || [string match "*u_link_east_reset_sync.*" [$inst getName]]} {
        set iterm [$inst findITerm CLK]
        lappend sync_pins([[$iterm getNet] getFirstOutput]) $iterm
        $iterm disconnect
        incr sync_count
    }
}
puts "cts: $sync_count reset synchronizer flops taken off the tree"

# The tree builder moves clock muxes toward their sinks, and it took the west
# link mux some 400 um away from the hit_clk pad. It is held where placement
# left it, beside the pad, so that both of its branches start there.
foreach inst [$block getInsts] {
    if {[string match "*u_link_west_clock_mux*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Trees
# The kit's fanout limit of 8 holds on clock nets too, so clusters have at
# most 8 sinks and the root is buffered every 100 um.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 -distance_between_buffers 100 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -balance_levels -repair_clock_nets -apply_ndr none

# West link branch straight from the pad
# The tree builder balances the west and east link muxes as two sinks of
# the hit_clk pad's net, which puts the far east side's delay in front of
# hit_rx. The west mux is moved back onto the pad's own net, and the
# buffers that fed it alone are removed, so the hit inputs keep their hold
# margin. The two branches share no timed path.
set west_mux ""
foreach inst [$block getInsts] {
    if {[string match "*u_link_west_clock_mux*" [$inst getName]]} {
        set west_mux $inst
    }
}
set pad_net [[[pad_of_port hit_clk] findITerm p2c] getNet]
set west_input [$west_mux findITerm A0]
set net [$west_input getNet]
set dropped 0
if {$net ne $pad_net} {
    $west_input disconnect
    $west_input connect $pad_net
    while {$net ne $pad_net && [llength [$net getITerms]] == 1} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
        incr dropped
    }
}
puts "cts: west link mux on the hit_clk pad's net, $dropped buffers removed"

# Branches of the pad-side flops
# The overflow flops hang on buffers from the west link mux, spread along
# the west edge down to the overflow pad, and the TDO flops on an inverter
# at the tck pad, since they take the falling edge. Each pad then drives
# only the cell at its side and one buffer to the rest of its tree, which
# makes its own edge sharper.
proc pin_point {iterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    return [list $x $y]
}

# Cells in a chain from a net to the sinks, spaced evenly along the path
# that runs first straight north or south and then east or west
proc hang_branch {source sinks cells name} {
    set block [ord::get_db_block]
    lassign [pin_point [$source getFirstOutput]] x0 y0
    set x1 0
    set y1 0
    foreach sink $sinks {
        lassign [pin_point $sink] x y
        set x1 [expr {$x1 + $x / [llength $sinks]}]
        set y1 [expr {$y1 + $y / [llength $sinks]}]
    }
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set net $source
    set placed {}
    foreach cell $cells {
        set along [expr {$length * [llength $placed] / [llength $cells]}]
        set leg [expr {min($along, abs($y1 - $y0))}]
        set y [expr {$y0 + ($y1 > $y0 ? $leg : -$leg)}]
        set x [expr {$x0 + ($x1 > $x0 ? $along - $leg : $leg - $along)}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${name}_[llength $placed]"]
        set output [odb::dbNet_create $block "${name}_[llength $placed]_net"]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm [expr {[string match "sg13g2_inv_*" $cell] ? "Y" : "X"}]] connect $output
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend placed $inst
        set net $output
    }
    foreach sink $sinks {
        $sink connect $net
    }
    return $placed
}

# The loads of a driver other than the kept cells behind one buffer beside it
proc buffer_other_loads {driver keep cell name} {
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $keep} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [lmap value [pin_point $driver] {expr {$value / double($dbu)}}]
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name $name -net_name "${name}_net"
    return [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
}

# Overflow branch, west tree behind a buffer, hit_clk pad
# The two buffers at the west mux are of the smaller size, which loads the
# mux less and gives the overflow flag 0.09 ns.
set hit_clk_pin [[pad_of_port hit_clk] findITerm p2c]
set west_output [$west_mux findITerm X]
set pad_side_cells [hang_branch [$west_output getNet] $flag_pins {sg13g2_buf_8 sg13g2_buf_16} clkflag]
lappend pad_side_cells [buffer_other_loads $west_output $pad_side_cells sg13g2_buf_8 clkwest]
lappend pad_side_cells [buffer_other_loads $hit_clk_pin [list $west_mux] sg13g2_buf_16 clkpad_hit_clk]

# TDO branch, tck pad
set tck_pin [[pad_of_port tck] findITerm p2c]
set tdo_cells [hang_branch [$tck_pin getNet] $tdo_pins {sg13g2_inv_4} clktdo]
lappend pad_side_cells {*}$tdo_cells
lappend pad_side_cells [buffer_other_loads $tck_pin $tdo_cells sg13g2_buf_8 clkpad_tck]

# Pad drivers
# The EXTEST mux ahead of the overflow pad maps to an o21ai, which has no
# larger size, and its slow edge cost the pad 0.8 ns, so a buf_8 drives c2p.
# The TDO flop resets to 1 through an inverter at its output, which drives
# c2p and is sized up for the same reason, and the two TDO flops take the
# larger size, since the enable flop drives c2p_en itself.
set overflow_pad [pad_of_port overflow]
set overflow_driver [[[$overflow_pad findITerm c2p] getNet] getFirstOutput]
set location [lmap value [[$overflow_driver getInst] getLocation] {expr {$value / double($dbu)}}]
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$overflow_pad getName]/c2p"] \
    -location $location -buffer_name overflow_driver -net_name overflow_driver_net
lappend pad_side_cells [[[[$overflow_pad findITerm c2p] getNet] getFirstOutput] getInst]
set tdo_driver [[[[[pad_of_port tdo] findITerm c2p] getNet] getFirstOutput] getInst]
if {[string match "sg13g2_inv_*" [[$tdo_driver getMaster] getName]]} {
    replace_cell [get_cells [$tdo_driver getName]] sg13g2_inv_4
    lappend pad_side_cells $tdo_driver
}
foreach iterm $tdo_pins {
    set flop [$iterm getInst]
    if {[[$flop getMaster] getName] eq "sg13g2_dfrbpq_1"} {
        replace_cell [get_cells [$flop getName]] sg13g2_dfrbpq_2
    }
}
puts "cts: [llength $flag_pins] overflow flops on the west link mux, [llength $tdo_pins] TDO flops on the tck pad, [llength $pad_side_cells] cells"

# SRAM clock pins onto the register tree
# Each pin set of a macro gets its own buffer, of the same type as the
# nearest leaf buffer of its former net and driven from that buffer's
# input, so that the macro is clocked with the registers at its pins.
proc leaf_driver {clock_pin} {
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

set hung 0
foreach entry $macro_pins {
    lassign $entry iterm net_name sinks
    set macro [$iterm getInst]
    set key "[$macro getName] $net_name"
    lappend pins_of($key) $iterm
    set sinks_of($key) $sinks
}
foreach key [lsort [array names pins_of]] {
    set pins $pins_of($key)
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set candidates {}
    foreach clock_pin $sinks_of($key) {
        set driver [leaf_driver $clock_pin]
        if {$driver eq ""} {
            continue
        }
        set location [$driver getLocation]
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        lappend candidates [list $distance $driver]
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 -unique $candidates] {
        set driver [lindex $candidate 1]
        if {[string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
            set parent [[$driver findITerm A] getNet]
            set room [expr {[llength [$parent getITerms]] <= 8}]
        } else {
            set parent [[lindex [$driver getITerms] 0] getNet]
            set room 0
        }
        if {$room} {
            set chosen $driver
            break
        }
    }

    # A small gated branch has no leaf buffer, so the pins join the gate's
    # own net if its fanout allows.
    if {$chosen eq ""} {
        set net "NULL"
        foreach sink $sinks_of($key) {
            if {$net eq "NULL"} {
                set net [$sink getNet]
            }
        }
        if {[llength [$net getITerms]] + [llength $pins] > 9} {
            error "cts: no leaf buffer with room for $key"
        }
        foreach pin $pins {
            $pin connect $net
        }
        puts "cts: [lindex $key 0] [llength $pins] pins on [$net getName]"
        continue
    }

    set name "clkmacro_$hung"
    set buffer [odb::dbInst_create $block [$chosen getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$chosen findITerm A] getNet]
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation $pin_x [expr {$pin_y - round(5 * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [lindex $key 0] [llength $pins] pins on $name beside [$chosen getName]"
    incr hung
}
# Branch balance
# The tree builder balances each clock gate's tree on its own and places
# the gates on a tree of their own, and it left the registers behind a gate
# up to 2.4 ns later than those on the plain register tree. Each branch of
# a clock root (the plain tree, or one clock gate) gets delay cells ahead
# of it until its latest register is within 0.2 ns of the latest branch at
# the slow corner. The west link branch is a root of its own and is left
# alone, so its short insertion stays short.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc clock_branch_of {clock_pin} {
    set gate ""
    set entry $clock_pin
    set net [$clock_pin getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* - sg13g2_dlygate* {
                set entry [$inst findITerm A]
                set net [$entry getNet]
            }
            sg13g2_slgcp_* {
                if {$gate eq ""} {
                    set gate $inst
                    set gate_entry [$inst findITerm CLK]
                }
                set entry [$inst findITerm CLK]
                set net [$entry getNet]
            }
            default {
                if {$gate ne ""} {
                    return [list [$net getName] [$gate getName] $gate_entry]
                }
                return [list [$net getName] plain $entry]
            }
        }
    }
    return ""
}

proc branch_latencies {} {
    global branch_pin
    array unset ::branch_latency
    foreach clock {clk_core clk_link} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            set branch [clock_branch_of $iterm]
            if {$branch eq ""} {
                continue
            }
            lassign $branch root name entry
            set key "$root $name"
            set arrival [get_property $pin arrival_max_rise]
            if {![info exists ::branch_latency($key)] || $arrival > $::branch_latency($key)} {
                set ::branch_latency($key) $arrival
            }
            set branch_pin($key) $entry
        }
    }
}

set balance_margin 0.2
set delay_count 0
for {set round 0} {$round < 8} {incr round} {
    branch_latencies
    array unset target
    foreach key [array names branch_latency] {
        set root [lindex $key 0]
        if {![info exists target($root)] || $branch_latency($key) > $target($root)} {
            set target($root) $branch_latency($key)
        }
    }
    set inserted 0
    foreach key [array names branch_latency] {
        set deficit [expr {$target([lindex $key 0]) - $branch_latency($key)}]
        if {$deficit < $balance_margin} {
            continue
        }
        set cell [expr {$deficit > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        set entry $branch_pin($key)
        set box [$entry getBBox]
        insert_buffer -buffer_cell $cell -load_pins [get_pins "[[$entry getInst] getName]/[[$entry getMTerm] getName]"] \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name "clkdelay_$delay_count" -net_name "clkdelay_${delay_count}_net"
        incr delay_count
        incr inserted
    }
    estimate_parasitics -placement
    if {$inserted == 0} {
        break
    }
}
foreach root [lsort [array names target]] {
    set spread {}
    foreach key [array names branch_latency] {
        if {[lindex $key 0] eq $root} {
            lappend spread $branch_latency($key)
        }
    }
    puts [format "cts: root %s, %d branches, latest registers %.2f to %.2f ns" $root [llength $spread] \
        [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}
puts "cts: $delay_count delay cells ahead of clock branches"

# Segment outputs
# seg_clk leaves through a 30 mA pad and the data through 16 mA pads, so
# at the fast corner the data change 0.2 ns before the forwarded edge. Two
# delay cells ahead of each data pad restore the hold margin, and the
# outputs keep over 2 ns of setup at the slow corner. The cells are
# dont_touch once their supplies are connected, since the setup repair
# removed a single one as a needless buffer. They are placed at the cell
# that drives the pad, since some pads lie beside the notch, far from any
# row. The repairs leave these outputs alone, because with two corners
# loaded the forwarded clock's latency mixes them.
set segment_pads {}
set segment_holds {}
foreach port [concat [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {seg_data*}] seg_valid] {
    set pad [pad_of_port $port]
    foreach stage {0 1} {
        set name "segment_hold_[llength $segment_pads]_$stage"
        set driver [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
        set location [lmap value [$driver getLocation] {expr {$value / double($dbu)}}]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "[$pad getName]/c2p"] \
            -buffer_name $name -net_name "${name}_net" -location $location
        lappend segment_holds [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
    }
    lappend segment_pads $port
}
puts "cts: [llength $segment_pads] segment outputs with two delay cells"

# A strong driver at the core's edge nearest each pad takes the long wire
# to it, since two pads lie beside the notch, over 400 um from the delay
# cells. A repeater that the routed repair put on that wire landed beside
# the notch, where no row could take it. The wire to the pad is left alone.
set core [$block getCoreArea]
set notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
        set notch $box
    }
}
set margin [expr {round(10 * $dbu)}]
set segment_drives {}
foreach port $segment_pads {
    set pad [pad_of_port $port]
    set box [[$pad findITerm c2p] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    if {$notch ne "" && $x > [$notch xMin] && $y > [$notch yMin]} {
        set y [expr {[$notch yMin] - $margin}]
    }
    set name "segment_drive_[llength $segment_drives]"
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$pad getName]/c2p"] \
        -buffer_name $name -net_name "${name}_net" -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend segment_holds [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
    lappend segment_drives [[$pad findITerm c2p] getNet]
}
puts "cts: [llength $segment_drives] segment outputs with a driver at the core's edge"


# Branches of the reset synchronizers
# One buffer at the root of each tree (the clk_core pad, the east link mux)
# drives the synchronizer's two flops. The core synchronizer was placed
# beside the clk_core pad.
foreach driver [lsort [array names sync_pins]] {
    set name "clksync_[llength [array names sync_branch]]"
    set sync_branch($name) [hang_branch [$driver getNet] $sync_pins($driver) {sg13g2_buf_8} $name]
    lappend pad_side_cells {*}$sync_branch($name)
}
puts "cts: [llength [array names sync_branch]] reset synchronizer branches"

# Worst slack of each corner timed alone
proc corner_slack {min_max corner args} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 {*}$args] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc worst_corner_slack {min_max args} {
    return [expr {min([corner_slack $min_max slow {*}$args], [corner_slack $min_max fast {*}$args])}]
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Removal at the synchronizers
# rst_n counts from the clock pin, so removal needs the pin's delay to
# exceed the short branch's insertion. Delay cells go ahead of each reset
# pin until removal has 0.15 ns at both corners, clear of the hold
# repair's margin, as long as the crossing's bound keeps 0.2 ns. Left to
# the hold repair, removal there stopped it with RSZ-3009 at the rst_n pad.
# The cells are dont_touch like the segment ones.
set reset_delays 0
foreach sync {u_core_reset_sync u_link_east_reset_sync u_link_west_reset_sync} {
    foreach pin [get_pins -of_objects [get_cells "*.${sync}.stage*"] -filter "lib_pin_name == RESET_B"] {
        for {set round 0} {$round < 12} {incr round} {
            set removal [worst_corner_slack min -to $pin]
            if {$removal >= 0.15 || [worst_corner_slack max -to $pin] < 0.2} {
                break
            }
            set cell [expr {$removal < -0.1 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name "reset_delay_$reset_delays" -net_name "reset_delay_${reset_delays}_net"
            lappend segment_holds [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
            incr reset_delays
            estimate_parasitics -placement
        }
        puts [format "cts: %s reset removal %.3f ns, bound %.3f ns" [get_full_name $pin] \
            [worst_corner_slack min -to $pin] [worst_corner_slack max -to $pin]]
    }
}
puts "cts: $reset_delays delay cells ahead of the reset synchronizers"

# Removal behind the synchronizers
# The synchronizers now release their domains' flops some 3 ns before the
# balanced trees clock them, so delay cells go between each synchronizer and
# its test mux until removal there has 0.1 ns, while recovery keeps 0.3 ns.
# The scan path out of each synchronizer is left to the hold repair.
set release_delays 0
foreach sync {u_core_reset_sync u_link_east_reset_sync} {
    set source [get_pins -of_objects [get_cells "*.${sync}.stage2*"] -filter "lib_pin_name == CLK"]
    set mux_input [get_pins "*.[string map {_sync _mux} $sync].u_cell/A0"]
    for {set round 0} {$round < 12} {incr round} {
        set removal [worst_corner_slack min -from $source -through $mux_input]
        if {$removal >= 0.1 || [worst_corner_slack max -from $source -through $mux_input] < 0.3} {
            break
        }
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $mux_input \
            -buffer_name "release_delay_$release_delays" -net_name "release_delay_${release_delays}_net"
        lappend segment_holds [[[[sta::sta_to_db_pin $mux_input] getNet] getFirstOutput] getInst]
        incr release_delays
        estimate_parasitics -placement
    }
    puts [format "cts: behind %s removal %.3f ns, recovery %.3f ns" $sync \
        [worst_corner_slack min -from $source -through $mux_input] [worst_corner_slack max -from $source -through $mux_input]]
}
puts "cts: $release_delays delay cells behind the reset synchronizers"

detailed_placement
global_connect
foreach inst $segment_holds {
    $inst setDoNotTouch 1
}
foreach net $segment_drives {
    $net setDoNotTouch 1
}
foreach inst $pad_side_cells {
    $inst setDoNotTouch 1
}

# Propagated clocks, port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_max_transition -clock_path $clock_slew_limit [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_timing_summary [file join $build_dir 4_1_before_repair_timing.rpt]

# Setup, then hold with a margin at both corners
# tdo is left out as in the setup repair at placement.
repair_design -match_cell_footprint
set_false_path -setup -to [get_ports tdo]
repair_timing -setup -match_cell_footprint -repair_tns 100 -max_utilization 70
unset_path_exceptions -setup -to [get_ports tdo]
set_false_path -hold -to [get_ports {seg_data[*] seg_valid}]
# The hold repair stops with RSZ-3009 when every load of the driver it
# picks is dont_touch (seen on a reset delay cell and on a fanout buffer
# before one), so such nets are dont_touch while it runs. If it stops all
# the same, the stage goes on and the report below shows the hold left.
set sealed {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set loads 0
    set free 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {![[$iterm getInst] isDoNotTouch]} {
                incr free
            }
        }
    }
    if {$loads > 0 && $free == 0} {
        $net setDoNotTouch 1
        lappend sealed $net
    }
}
puts "cts: [llength $sealed] nets with only dont_touch loads kept out of the hold repair"
if {[catch {repair_timing -hold -hold_margin 0.1 -match_cell_footprint -max_utilization 70 -max_buffer_percent 10} message]} {
    puts "cts: hold repair stopped ($message)"
}
foreach net $sealed {
    $net setDoNotTouch 0
}
unset_path_exceptions -hold -to [get_ports {seg_data[*] seg_valid}]

# Legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
write_db [file join $build_dir 4_1_cts.odb]

# Timing and the tree
estimate_parasitics -placement
report_cts
report_clock_skew -digits 3
check_constrained [file join $build_dir 4_1_cts_check_setup.rpt]
report_timing_summary [file join $build_dir 4_1_cts_timing.rpt]
foreach corner {slow fast} {
    puts [format "timing: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
report_design_area
