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
# The macros' clock pins are taken off their nets here. Port A's pins get a
# branch of their own from the clk_core pad below, and port B's are hung on
# the link register tree beside the registers at their pins.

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

# The tree builder moves clock muxes toward their sinks, and it took the west
# link mux some 400 um away from the hit_clk pad. It is held where placement
# left it, beside the pad, so that both of its branches start there.
foreach inst [$block getInsts] {
    if {[string match "*u_link_west_clock_mux*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Procedures of the hand-built branches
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
# that runs first straight north or south and then east or west; the first
# one at the net's driver, or one step along with ahead set. With turn_y
# set between the driver and the sinks, the path runs north or south only
# to turn_y, then east or west, then north or south again to the sinks.
proc hang_branch {source sinks cells name {ahead 0} {turn_y ""}} {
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
        set along [expr {$length * ([llength $placed] + $ahead) / ([llength $cells] + $ahead)}]
        if {$turn_y ne "" && ($turn_y - $y0) * ($y1 - $turn_y) > 0} {
            set first [expr {abs($turn_y - $y0)}]
            set across [expr {abs($x1 - $x0)}]
            if {$along <= $first} {
                set x $x0
                set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
            } elseif {$along <= $first + $across} {
                set x [expr {$x0 + ($x1 > $x0 ? $along - $first : $first - $along)}]
                set y $turn_y
            } else {
                set x $x1
                set y [expr {$turn_y + ($y1 > $y0 ? $along - $first - $across : $first + $across - $along)}]
            }
        } else {
            set leg [expr {min($along, abs($y1 - $y0))}]
            set y [expr {$y0 + ($y1 > $y0 ? $leg : -$leg)}]
            set x [expr {$x0 + ($x1 > $x0 ? $along - $leg : $leg - $along)}]
        }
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

# Core tree
# We build the clk_core tree ourselves instead of leaving it to the tree
# builder, which put the clock gates on a tree of their own, ran the plain
# registers 2.4 ns ahead of the gated ones and reached 5 ns of insertion
# once balanced with delay cells. Sinks are grouped by recursive bisection
# into clusters of at most 8 (the kit's fanout limit), level by level, with
# a buffer at each cluster's centre. A clock gate drives its own registers
# through the same clustering and enters the plain tree at the level that
# its subtree's depth leaves free, so it stands where a buffer of the plain
# tree would. The registers at each SRAM's pins form one local branch, which
# enters the tree in the same way. A trunk carries the clock from the pad to
# the top cluster, and the SRAM clock pins take it from the pad's own net.
proc item_of {iterm} {
    return [concat [pin_point $iterm] [list $iterm]]
}

# Zones of the macro band
# A cluster never joins sinks in two channels of the band, or in a channel
# and the open region east of the last bank, since its net would cross a
# macro. Once a zone's sinks form one cluster at some level, its buffer
# stands among them and counts at the next level as standing at the
# channel's mouth, so that the parent buffer goes below the band.
set band_banks [lmap entry [lsort -dictionary -index 0 [lmap inst [insts_of $hitmap_macro] {list [$inst getName] $inst}]] {lindex $entry 1}]
set ::band_y0 [[[lindex $band_banks 0] getBBox] yMin]
set ::band_x1 [[[lindex $band_banks end] getBBox] xMax]
set ::zone_edges {}
foreach {bank_even bank_odd} $band_banks {
    lappend ::zone_edges [list [[$bank_even getBBox] xMax] [[$bank_odd getBBox] xMin]]
}
set ::mouth_y [expr {$::band_y0 - round(30.0 * $dbu)}]
# The strip east of the two-port macro, behind its back, is a zone of its
# own too: a leaf net of the macro's pin branch joined two MBIST compare
# registers there with seven registers at the macro's pin edge, 212 um
# apart across the macro, and its route around the macro's end gave those
# two clock pins 190 ps of slew at the typical corner in the full run of
# db4f87b (limit 150 ps). A cluster buffer there counts at the next level
# as standing 30 um below the macro.
set segment_box [[lindex [insts_of $segment_macro] 0] getBBox]
set ::behind_x0 [$segment_box xMax]
set ::behind_y0 [$segment_box yMin]
set ::behind_y1 [$segment_box yMax]
set ::below_segment_y [expr {$::behind_y0 - round(30.0 * $dbu)}]
proc point_zone {x y} {
    if {$y <= $::band_y0} {
        if {$x > $::behind_x0 && $y >= $::behind_y0 && $y <= $::behind_y1} {
            return "behind"
        }
        return ""
    }
    set zone 0
    foreach edges $::zone_edges {
        lassign $edges x0 x1
        if {$x >= $x0 && $x <= $x1} {
            return $zone
        }
        incr zone
    }
    return [expr {$x > $::band_x1 ? "east" : "other"}]
}

# Buffer sizes and the load each drives with 0.1 ns output slew at the slow
# corner (Liberty rise_transition at 0.1 ns input slew), in pF. A cluster's
# buffer is the smallest that drives its load, so that every cluster net
# runs at about the same slew and delay whatever the size of the cluster.
set ::buffer_loads {
    sg13g2_buf_2 0.024
    sg13g2_buf_4 0.048
    sg13g2_buf_8 0.095
    sg13g2_buf_16 0.190
}

# Clock wire of setRC.tcl, in pF per dbu
set ::wire_load [expr {0.000145 / $dbu}]

proc pin_load {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::pin_loads($key)]} {
        set ::pin_loads($key) [get_property [lindex [get_lib_pins "*/$key"] 0] capacitance]
    }
    return $::pin_loads($key)
}

# Pin load and spanning tree wire of a net from the cluster's centre
# An item may stand at a channel's mouth, so the wire runs to its pin.
proc cluster_load {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 0}]] / double($count)}]
    set y [expr {[tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 1}]] / double($count)}]
    set load 0.0
    set distance {}
    set items [lmap item $items {concat [pin_point [lindex $item 2]] [lrange $item 2 end]}]
    foreach item $items {
        set load [expr {$load + [pin_load [lindex $item 2]]}]
        lappend distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    }
    set wire 0.0
    while {[llength $items] > 0} {
        set nearest 0
        for {set index 1} {$index < [llength $items]} {incr index} {
            if {[lindex $distance $index] < [lindex $distance $nearest]} {
                set nearest $index
            }
        }
        set wire [expr {$wire + [lindex $distance $nearest]}]
        lassign [lindex $items $nearest] x y
        set items [lreplace $items $nearest $nearest]
        set distance [lreplace $distance $nearest $nearest]
        set index 0
        foreach item $items {
            set step [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$step < [lindex $distance $index]} {
                lset distance $index $step
            }
            incr index
        }
    }
    return [expr {$load + $wire * $::wire_load}]
}

proc buffer_for {load} {
    foreach {master limit} $::buffer_loads {
        if {$load <= $limit} {
            return $master
        }
    }
    return $master
}

# Clusters of at most size items, none wider than span (dbu) nor loading
# its buffer beyond load (pF), each within one zone
proc bisect {items size span {load 1e9}} {
    set by_zone [dict create]
    foreach item $items {
        dict lappend by_zone [point_zone [lindex $item 0] [lindex $item 1]] $item
    }
    if {[dict size $by_zone] > 1} {
        set clusters {}
        dict for {zone part} $by_zone {
            lappend clusters {*}[bisect $part $size $span $load]
        }
        return $clusters
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $size && max($width, $height) <= $span
        && [cluster_load $items] <= $load)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set parts [expr {int(ceil([llength $sorted] / double($size)))}]
    set half [expr {max(1, round([llength $sorted] * ($parts / 2) / double($parts)))}]
    if {$parts == 1} {
        set half [expr {[llength $sorted] / 2}]
    }
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span $load] \
        [bisect [lrange $sorted $half end] $size $span $load]]
}

# One buffer for each cluster, at its centre; returns the buffers' inputs
set ::tree_cells {}
proc drive_clusters {items size span load prefix} {
    set block [ord::get_db_block]
    set next {}
    set clusters [bisect $items $size $span $load]

    # Sinks too far apart for any buffer's load would stand alone level
    # after level, so such a level gives up the load limit.
    if {[llength $clusters] == [llength $items] && [llength $items] > 1} {
        set clusters [bisect $items $size $span]
    }
    set zone_clusters [dict create]
    foreach cluster $clusters {
        dict incr zone_clusters [point_zone {*}[lrange [lindex $cluster 0] 0 1]]
    }
    foreach cluster $clusters {
        set x [expr {round([tcl::mathop::+ 0 {*}[lmap item $cluster {lindex $item 0}]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ 0 {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
        set name "${prefix}_[llength $::tree_cells]"
        set master [buffer_for [cluster_load $cluster]]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        foreach item $cluster {
            [lindex $item 2] disconnect
            [lindex $item 2] connect $net
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ::tree_cells $inst
        set zone [point_zone {*}[lrange [lindex $cluster 0] 0 1]]
        if {$zone eq "behind" && [dict get $zone_clusters $zone] == 1} {
            lappend next [list $x $::below_segment_y [$inst findITerm A]]
        } elseif {$zone ne "" && $zone ne "behind" && [dict get $zone_clusters $zone] == 1} {
            lappend next [list $x $::mouth_y [$inst findITerm A]]
        } else {
            lappend next [list $x $y [$inst findITerm A]]
        }
    }
    return $next
}

# Cluster limits by level above the registers: width in um, sinks and the
# load of the largest buffer allowed
# Leaf clusters are bounded by the load of a buf_8 rather than by a small
# width, since the gated registers lie spread over a few hundred um and a
# narrow limit left most leaf buffers driving three or four of them. The
# top levels branch in four.
set level_limits {
    {250 8 sg13g2_buf_8}
    {500 8 sg13g2_buf_16}
    {900 6 sg13g2_buf_16}
    {100000 4 sg13g2_buf_16}
}
proc level_limit {level} {
    global level_limits dbu
    lassign [lindex $level_limits [expr {min($level, [llength $level_limits] - 1)}]] span size master
    return [list [expr {round($span * $dbu)}] $size [dict get $::buffer_loads $master]]
}

# Subtree over items up to at most 8 of them; returns them and the depth
proc subtree {items prefix} {
    set depth 0
    while {1} {
        lassign [level_limit $depth] span size load
        if {[llength [bisect $items 8 $span $load]] == 1} {
            return [list $items $depth]
        }
        set items [drive_clusters $items $size $span $load $prefix]
        incr depth
    }
}

set core_net [[[pad_of_port clk_core] findITerm p2c] getNet]

# Sinks of the core clock: registers, clock gates and the rest
set plain {}
set gates {}
set others {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match "sg13g2_slgcp_*" [$master getName]]} {
        lappend gates [$iterm getInst]
    } elseif {[$master isSequential]} {
        lappend plain $iterm
    } else {
        lappend others $iterm
    }
}

# Registers at the SRAM pins
# Startpoints of each macro's inputs and endpoints of its outputs on the
# plain core net, which the gated ones are not.
set plain_names [dict create]
foreach iterm $plain {
    dict set plain_names [string map {\\ ""} [[$iterm getInst] getName]] $iterm
}
set channel_of [dict create]
set channel 0
foreach entry $macro_pins {
    lassign $entry iterm net_name
    if {$net_name ne [$core_net getName] || [[$iterm getMTerm] getName] ne "A_CLK"} {
        continue
    }
    set macro [[$iterm getInst] getName]
    set inputs [get_pins -quiet "$macro/A_DIN* $macro/A_BIST_DIN* $macro/A_ADDR* $macro/A_BIST_ADDR* $macro/A_BM* $macro/A_BIST_BM* $macro/A_WEN $macro/A_MEN $macro/A_REN $macro/A_BIST_WEN $macro/A_BIST_MEN $macro/A_BIST_REN"]
    set outputs [get_pins -quiet "$macro/A_DOUT*"]
    set names {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        lappend names [string map {\\ ""} [file dirname [get_full_name $pin]]]
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        lappend names [string map {\\ ""} [file dirname [get_full_name $pin]]]
    }
    set pin_registers_of($macro) [lsort -unique $names]
    set count 0
    foreach name [lsort -unique $names] {
        if {[dict exists $plain_names $name] && ![dict exists $channel_of $name]} {
            dict set channel_of $name $channel
            incr count
        }
    }
    set channel_macro($channel) $macro
    puts "cts: $macro, $count pin registers on one local branch"
    incr channel
}

foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}

# Link and test clock trees
# The core clock's sinks are off its net by now, so the tree builder sees
# only the link and test clocks. The kit's fanout limit of 8 holds on clock
# nets too, so clusters have at most 8 sinks and the root is buffered every
# 100 um. Left to itself the builder took a buf_16 for every cluster of
# registers within 50 um, where a buf_4 drives them at under 0.1 ns.
set east_mux_inst ""
foreach inst [$block getInsts] {
    if {[string match "*u_link_east_clock_mux.u_cell" [$inst getName]]} {
        set east_mux_inst $inst
    }
}
set east_mux_placed [$east_mux_inst getLocation]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 -distance_between_buffers 100 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -repair_clock_nets -apply_ndr none

# Gated subtrees, each gate moved to the centre of what it drives
# The gate cell is weak, so it drives one buffer beside it, which drives the
# subtree. The pair stands for two levels of the plain tree at any depth of
# subtree. Counting three levels for a gate without a subtree put the 128
# tag gates about 0.3 ns ahead of the plain registers, and one level for
# the others put them as much behind, which the balance below then made up
# with some 550 delay cells.
set entries {}
set branch_entries {}
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set items {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [item_of $iterm]
        }
    }
    lassign [subtree $items clkgated] top depth
    set top [drive_clusters $top 8 [expr {1 << 30}] 1e9 clkgated]
    foreach item $top {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $output
    }
    if {[$gate getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set points [lmap item $top {[[lindex $item 2] getInst] getLocation}]
        set x [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        $gate setLocation $x $y
    }
    set clock_pin [$gate findITerm CLK]
    dict lappend entries [expr {$depth + 2}] [item_of $clock_pin]
    lappend branch_entries [list $clock_pin [$gate getName]]
}

# The link clock muxes' test inputs stand where a leaf buffer would.
foreach iterm $others {
    dict lappend entries 1 [item_of $iterm]
}

# Local branches of the SRAM pin registers and of the reset synchronizer
set registers {}
array set channel_items {}
set sync_items {}
foreach iterm $plain {
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    if {[dict exists $channel_of $name]} {
        lappend channel_items([dict get $channel_of $name]) [item_of $iterm]
    } elseif {[string match "*u_core_reset_sync.*" $name]} {
        lappend sync_items [item_of $iterm]
    } else {
        lappend registers [item_of $iterm]
    }
}
foreach index [lsort -integer [array names channel_items]] {
    lassign [subtree $channel_items($index) clkpins] top depth
    set top [drive_clusters $top 8 [expr {1 << 30}] 1e9 clkpins]

    # The branch's root stands among its loads, not at the channel's mouth,
    # where it drove both halves of the channel from one end and clocked
    # the far half about 0.3 ns after the near one.
    set root [[lindex $top 0 2] getInst]
    set loads {}
    foreach iterm [[[$root findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [item_of $iterm]
        }
    }
    set x [expr {round([tcl::mathop::+ 0 {*}[lmap item $loads {lindex $item 0}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ 0 {*}[lmap item $loads {lindex $item 1}]] / double([llength $loads]))}]
    $root setLocation $x $y
    $root swapMaster [$db findMaster [buffer_for [cluster_load $loads]]]
    set entry [list $x $y [lindex $top 0 2]]
    dict lappend entries [expr {$depth + 1}] $entry
    lappend branch_entries [list [lindex $entry 2] $channel_macro($index)]
}

# The core reset synchronizer is clocked about 0.1 ns ahead of the mean of
# the registers. Sign-off's port skew limit is 0.5 ns: at a lead of 0.35 ns
# (0.41 ns at this stage) the full run of a4244c1 signed off 0.57 ns on the
# routed tree, 0.15 ns more than this stage's estimate. rst_n's removal
# there counts from the clk_core pin; with the crossing's bound of the
# other domain's budget plus one period (design review D6) the delay cells
# ahead of it keep over 1.2 ns of that bound at this lead. Its buffer enters
# the plain tree two levels early.
set sync_lead 0.1
if {[llength $sync_items] > 0} {
    set top [drive_clusters $sync_items 8 [expr {1 << 30}] 1e9 clksync]
    dict lappend entries 3 [lindex $top 0]
    lappend branch_entries [list [lindex [lindex $top 0] 2] reset]
}

# Plain tree, level by level
set level 0
set items $registers
while {1} {
    if {[dict exists $entries $level]} {
        lappend items {*}[dict get $entries $level]
        dict unset entries $level
    }
    lassign [level_limit $level] span size load
    if {[dict size $entries] == 0 && [llength [bisect $items $size $span $load]] == 1} {
        break
    }
    set items [drive_clusters $items $size $span $load clkcore]
    incr level
}

# Trunk from the pad, a buffer every 700 um
set box [[[pad_of_port clk_core] findITerm p2c] getBBox]
set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
set x1 [expr {[tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 0}]] / [llength $items]}]
set y1 [expr {[tcl::mathop::+ 0 {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
set trunk_cells [lrepeat [expr {max(1, int(ceil($length / 700.0)))}] sg13g2_buf_16]
set trunk [hang_branch $core_net [lmap item $items {lindex $item 2}] $trunk_cells clktrunk]
puts [format "cts: clk_core tree of %d levels, %d buffers, %d clock gates and %d local SRAM branches, trunk of %d buffers over %.0f um" \
    $level [llength $::tree_cells] [llength $gates] [array size channel_items] [llength $trunk] $length]

# SRAM clock branch
# Port A of every macro takes clk_core from the pad's own net, through a
# buffer at the pad and one every 600 um after it, while the registers at
# its pins sit on a local branch at the foot of the balanced tree. The offset between the two must
# be at least 1.1 ns at the slow corner. It covers the macros' input hold
# (1.03 to 1.09 ns for rising data at A_DIN and A_BIST_DIN) with the 5%
# derates, so that no input needs a delay cell, and it adds to the read's
# slack. Write setup keeps about 5 ns. The macros are split into groups of
# at most 8 by position, each group behind one buffer at the pad. A
# branch to a macro of the band turns east or west 30 um below the band's
# foot and goes up its macro's channel: turned inside the band, its last
# buffer stood in the band's middle and its last net crossed the band's
# macros to the pins (in the full run of 2499b91 bank 1's was routed
# 1,783 um for 611 um, and its clock pins missed their slew limit, 0.756
# ns against 0.476 ns at the typical corner).
set sram_groups [dict create]
foreach entry $macro_pins {
    lassign $entry iterm net_name
    if {$net_name eq [$core_net getName]} {
        dict lappend sram_groups [[$iterm getInst] getName] $iterm
    }
}
set sram_cells {}
set sram_macros [lsort -command {apply {{a b} {
    expr {[lindex [[[ord::get_db_block] findInst $a] getLocation] 0] - [lindex [[[ord::get_db_block] findInst $b] getLocation] 0]}
}}} [dict keys $sram_groups]]
set group_count [expr {int(ceil([llength $sram_macros] / 8.0))}]
set group_size [expr {int(ceil([llength $sram_macros] / double(max(1, $group_count))))}]
for {set group 0} {$group < $group_count} {incr group} {
    set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clksram_root_$group]
    set root_net [odb::dbNet_create $block clksram_root_${group}_net]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $core_net
    [$root findITerm X] connect $root_net
    lassign [pin_point [$core_net getFirstOutput]] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    lappend sram_cells $root
    foreach macro [lrange $sram_macros [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]] {
        set pins [dict get $sram_groups $macro]
        lassign [pin_point [lindex $pins 0]] x1 y1
        set length [expr {(abs($x1 - $x) + abs($y1 - $y)) / double($dbu)}]
        set cells [lrepeat [expr {int(ceil($length / 600.0)) - 1}] sg13g2_buf_16]
        lappend sram_cells {*}[hang_branch $root_net $pins $cells clksram_[llength $sram_cells] 1 $::mouth_y]
    }
}
puts "cts: [dict size $sram_groups] SRAM clock branches from the clk_core pad, [llength $sram_cells] buffers"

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

# SRAM port B pins onto the link register tree
# Each pin set of a macro gets its own buffer, of the same type as the
# nearest leaf buffer of its former net and driven from that buffer's
# input, so that the read port is clocked with the registers at its pins.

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
    if {$net_name eq [$core_net getName]} {
        continue
    }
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
# Each clock gate and each local branch is moved up the plain tree while
# its registers come later than the plain registers' mean at the slow
# corner, and gets a buffer ahead of it while they come earlier. The SRAM
# pin branches aim at their macros' offset instead, where that is later,
# and the reset synchronizer at its lead.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Register clock pins below a pin of the tree
proc registers_below {iterm} {
    set found {}
    set queue [list [$iterm getInst]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_slgcp_*" $master]} {
            set output [expr {[string match "sg13g2_buf_*" $master] ? "X" : "GCLK"}]
            foreach load [[[$inst findITerm $output] getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend queue [$load getInst]
                }
            }
        } elseif {[[$inst getMaster] isSequential]} {
            lappend found {*}[get_pins -quiet "[$inst getName]/CLK"]
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set branch_pins {}
foreach entry $branch_entries {
    lassign $entry iterm name
    lappend branch_pins [registers_below $iterm]
}
set branch_set [dict create]
foreach pins $branch_pins {
    foreach pin $pins {
        dict set branch_set [get_full_name $pin] 1
    }
}
set plain_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![dict exists $branch_set [get_full_name $pin]] && ![string match "*u_macro/*" [get_full_name $pin]]} {
        lappend plain_pins $pin
    }
}

dict for {macro pins} $sram_groups {
    set sram_pins_of($macro) [lmap iterm $pins {get_pins "$macro/[[$iterm getMTerm] getName]"}]
}

# Clock gates whose registers include an SRAM's pin registers keep that
# macro's offset too. On the second floorplan (full run of f05a4a9) the
# local branches met 1.25 ns and the gated pin registers came 0.3 ns
# earlier, which left banks 0 to 3 at 0.99 to 1.09 ns.
set pin_macro [dict create]
dict for {macro pins} $sram_groups {
    foreach register $pin_registers_of($macro) {
        foreach pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $register]/CLK"] {
            dict set pin_macro [get_full_name $pin] $macro
        }
    }
}
set gated_sram_pins {}
set gated_sram_macros {}
foreach entry $branch_entries pins $branch_pins {
    set name [lindex $entry 1]
    set found {}
    set found_macro ""
    if {![info exists sram_pins_of($name)]} {
        foreach pin $pins {
            set full [get_full_name $pin]
            if {[dict exists $pin_macro $full]} {
                lappend found $pin
                set found_macro [dict get $pin_macro $full]
            }
        }
    }
    lappend gated_sram_pins $found
    lappend gated_sram_macros $found_macro
}
puts "cts: [llength [lsearch -all -not $gated_sram_macros {}]] clock gates hold SRAM pin registers"

set balance_margin 0.1
set offset_target 1.25
set raised 0
set delayed 0
for {set round 0} {$round < 6} {incr round} {
    set target [mean_arrival $plain_pins]
    set overall [mean_arrival [concat $plain_pins {*}$branch_pins]]
    set moves 0
    foreach entry $branch_entries pins $branch_pins gated_pins $gated_sram_pins gated_macro $gated_sram_macros {
        lassign $entry iterm name
        set arrival [mean_arrival $pins]
        set goal $target
        set short 0
        if {$name eq "reset"} {
            set goal [expr {$overall - $sync_lead}]
        }
        set offset_pins {}
        if {[info exists sram_pins_of($name)]} {
            set offset_macro $name
            set offset_pins $pins
        } elseif {$gated_macro ne ""} {
            set offset_macro $gated_macro
            set offset_pins $gated_pins
        }
        if {[llength $offset_pins] > 0} {
            set macro_clock [tcl::mathfunc::max {*}[lmap pin $sram_pins_of($offset_macro) {get_property $pin arrival_max_rise}]]
            set earliest [tcl::mathfunc::min {*}[lmap pin $offset_pins {get_property $pin arrival_max_rise}]]
            set goal [expr {max($goal, $arrival + $offset_target - ($earliest - $macro_clock))}]
            set short [expr {$earliest - $macro_clock < $offset_target}]
        }
        set net [$iterm getNet]
        set driver [[$net getFirstOutput] getInst]
        if {$arrival > $goal + $balance_margin} {
            # The nearest net up to two levels higher with room takes it.
            set upper $net
            for {set step 0} {$step < 2} {incr step} {
                set upper_driver [[$upper getFirstOutput] getInst]
                if {![string match "clkcore_*" [$upper_driver getName]]} {
                    break
                }
                set upper [[$upper_driver findITerm A] getNet]
                if {[string match "clkcore_*" [[[$upper getFirstOutput] getInst] getName]] && [input_loads $upper] < 8} {
                    $iterm disconnect
                    $iterm connect $upper
                    incr raised
                    incr moves
                    break
                }
            }
        } elseif {$arrival < $goal - $balance_margin || $short} {
            lassign [pin_point $iterm] x y
            set name "clkdelay_[llength $::tree_cells]"
            set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
            set output [odb::dbNet_create $block "${name}_net"]
            $output setSigType CLOCK
            $iterm disconnect
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $output
            $iterm connect $output
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend ::tree_cells $inst
            incr delayed
            incr moves
        }
    }
    estimate_parasitics -placement
    if {$moves == 0} {
        break
    }
}
puts [format "cts: %d branches raised, %d buffers ahead of branches, plain registers' mean %.3f ns" \
    $raised $delayed [mean_arrival $plain_pins]]
set spread {}
foreach entry $branch_entries pins $branch_pins {
    lappend spread [list [format %.3f [expr {[mean_arrival $pins] - [mean_arrival $plain_pins]}]] [lindex $entry 1]]
}
set spread [lsort -real -index 0 $spread]
puts "cts: branches against the plain registers' mean, earliest [lindex $spread 0], latest [lrange $spread end-2 end]"
foreach entry $branch_entries pins $branch_pins {
    lassign $entry iterm name
    if {$name eq "reset"} {
        puts [format "cts: reset synchronizer at %.3f ns, registers' mean %.3f ns" [mean_arrival $pins] \
            [mean_arrival [concat $plain_pins {*}$branch_pins]]]
    }
    if {[info exists sram_pins_of($name)]} {
        set macro_clock [tcl::mathfunc::max {*}[lmap pin $sram_pins_of($name) {get_property $pin arrival_max_rise}]]
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
        set gated $earliest
        foreach register $pin_registers_of($name) {
            foreach pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $register]/CLK"] {
                set gated [expr {min($gated, [get_property $pin arrival_max_rise])}]
            }
        }
        puts [format "cts: %s clock %.3f ns, local branch from %.3f ns, offset %.3f ns, %.3f ns with the gated pin registers" \
            $name $macro_clock $earliest [expr {$earliest - $macro_clock}] [expr {$gated - $macro_clock}]]
    }
}

# East link mux output
# The tree builder hangs the east link tree on the mux output over a wire
# of about 0.17 pF, which the mux (an sg13g2_mux2_1, the cell by which the
# test constraints name the link muxes) drove at 1.09 ns of slew and 0.99 ns
# of delay at the slow corner, and the first buffer behind it took 0.38 ns
# more on that slew (sign-off of the full run of faa34f8). Those 131 of
# clk_link's 436 registers then stood 1.1 ns after the clock's mean, which
# pulled the mean 0.4 ns away from the west branch's port registers (port
# skew) and, in the scan modes, put them behind clk_core's. A buf_16 beside
# the mux output takes all its loads. The tree builder also moves the mux:
# it put it inside the two-port macro's outline, and legalization then took
# the mux to the macro's west side and the buffer to its east side, 165 um
# apart, so that the mux still drove 107.7 fF at 0.66 ns (sign-off of the
# full run of 76e945e). So the mux goes back to the free sites nearest the
# place that global placement gave it, the buffer stands on the sites just
# east of it, towards the east tree, and both are held there (FIRM)
# through every later legalization.
proc free_run_near {x y width exclude} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set window [expr {round(150 * $dbu)}]
    set near {}
    foreach inst [$block getInsts] {
        if {$inst in $exclude || ![$inst isPlaced]} {
            continue
        }
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] > $x - 2 * $window && [$inst_box xMin] < $x + 2 * $window
            && [$inst_box yMax] > $y - 2 * $window && [$inst_box yMin] < $y + 2 * $window} {
            lappend near [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
        }
    }
    set best ""
    set best_distance 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $y) > $window || [$box xMax] < $x - $window || [$box xMin] > $x + $window} {
            continue
        }
        set site [[$row getSite] getWidth]
        set taken {}
        foreach inst_box $near {
            lassign $inst_box x0 y0 x1 y1
            if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
                lappend taken [list $x0 $x1]
            }
        }
        set edge [$box xMin]
        foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
            lassign $span start end
            # The free stretch from edge to start, the run as near x as it goes
            set first [expr {[$box xMin] + $site * int(ceil(($edge - [$box xMin]) / double($site)))}]
            set last [expr {[$box xMin] + $site * int(floor(($start - $width - [$box xMin]) / double($site)))}]
            if {$last >= $first} {
                set target [expr {[$box xMin] + $site * round(($x - [$box xMin]) / double($site))}]
                set run_x [expr {min(max($target, $first), $last)}]
                set distance [expr {abs($run_x - $x) + abs([$box yMin] - $y)}]
                if {abs($run_x - $x) <= $window && ($best eq "" || $distance < $best_distance)} {
                    set best [list $run_x [$box yMin] [$row getOrient]]
                    set best_distance $distance
                }
            }
            set edge [expr {max($edge, $end)}]
        }
    }
    if {$best eq ""} {
        error "cts: no free sites within 150 um of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    return $best
}

estimate_parasitics -placement
set east_mux [get_cells *.u_link_east_clock_mux.u_cell]
set link_pins [all_registers -clock clk_link -clock_pins]
set link_mean_before [mean_arrival $link_pins]
set east_buffer [buffer_other_loads [sta::sta_to_db_pin [get_pins "[get_full_name $east_mux]/X"]] {} sg13g2_buf_16 clkeastmux]
set mux_width [[$east_mux_inst getMaster] getWidth]
lassign [free_run_near {*}$east_mux_placed [expr {$mux_width + [[$east_buffer getMaster] getWidth]}] \
    [list $east_mux_inst $east_buffer]] run_x run_y run_orient
foreach inst [list $east_mux_inst $east_buffer] x [list $run_x [expr {$run_x + $mux_width}]] {
    $inst setOrient $run_orient
    $inst setLocation $x $run_y
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
puts [format "cts: east link mux at (%.2f, %.2f) um, clock at its A0 %.3f ns, X %.3f ns, buffer %s X %.3f ns;\
    clk_link registers' mean %.3f ns before, %.3f ns after" \
    [expr {$run_x / double($dbu)}] [expr {$run_y / double($dbu)}] \
    [get_property [get_pins "[get_full_name $east_mux]/A0"] arrival_max_rise] \
    [get_property [get_pins "[get_full_name $east_mux]/X"] arrival_max_rise] [$east_buffer getName] \
    [get_property [get_pins "[$east_buffer getName]/X"] arrival_max_rise] \
    $link_mean_before [mean_arrival $link_pins]]

# East link synchronizer near the link clock's mean
# rst_n's budget on clk_link counts from the hit_clk pin, and sign-off holds
# port registers within 0.5 ns of the clock's mean arrival. Most clk_link
# registers sit on the short west branch, and the balanced east branch
# reaches its registers about 1 ns after the mean at the slow corner, so
# the synchronizer takes its clock through a buffer of its own from the
# last point of the east tree that is still within 0.15 ns of the mean.
# The buffer stands at that point's driver, so that the tree's own net
# gains no wire.
set link_mean [mean_arrival [all_registers -clock clk_link -clock_pins]]
set east_sync [get_pins -of_objects [get_cells *.u_link_east_reset_sync.stage*] -filter "lib_pin_name == CLK"]
set net [[sta::sta_to_db_pin [lindex $east_sync 0]] getNet]
while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
        break
    }
    if {[get_property [get_pins "[$driver getName]/X"] arrival_max_rise] <= $link_mean + 0.15} {
        break
    }
    set net [[$driver findITerm A] getNet]
}
set sync_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clklinksync]
set sync_net [odb::dbNet_create $block clklinksync_net]
$sync_net setSigType CLOCK
[$sync_buffer findITerm A] connect $net
[$sync_buffer findITerm X] connect $sync_net
foreach pin $east_sync {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $sync_net
}
$sync_buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
$sync_buffer setPlacementStatus PLACED
estimate_parasitics -placement
puts [format "cts: east link synchronizer at %.3f ns on %s, link registers' mean %.3f ns" \
    [get_property [lindex $east_sync 0] arrival_max_rise] [$net getName] $link_mean]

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