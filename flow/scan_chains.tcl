# Scan chains stitched by location after global placement
# In test mode hit_data[k] is scan input k, seg_data[k] scan output k and
# hit_valid the scan enable. Chain k takes the k-th horizontal band of scan
# flops from south to north, from west to east, so that it runs from its
# input pad on the west edge to its output pad on the east edge.

set block [ord::get_db_block]
set chain_count 16

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
if {[llength $scan_flops] < $chain_count} {
    error "scan: only [llength $scan_flops] scan flops"
}

proc pad_net {port pin_name} {
    set net [[[pad_of_port $port] findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
        error "scan: pad of $port has no net on $pin_name"
    }
    return $net
}

proc output_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
        $iterm connect $net
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan enable and scan outputs
# The RTL holds the enable's test mux, which also drives the clock gates'
# test enable, and a test mux ahead of each seg_data pad whose second input
# waits for the end of a chain.
set scan_enable_net ""
set scan_out_mux [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $scan_enable_net eq ""} {
        set scan_enable_net [[$inst findITerm SCE] getNet]
    }
    # Tie cells made for the mux's constant input carry its name too.
    if {[regexp {g_scan_out\\?\[(\d+)\\?\]\.u_scan_out_mux} $name -> chain]
        && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        dict set scan_out_mux $chain $inst
    }
}
if {$scan_enable_net eq "" || $scan_enable_net eq "NULL"} {
    error "scan: no clock gate shows the scan enable"
}
if {[dict size $scan_out_mux] != $chain_count} {
    error "scan: [dict size $scan_out_mux] scan output muxes for $chain_count chains"
}

# Chains
# Within its band a chain takes the flops of the west link branch first,
# then the core tree, then the east link branch, each from west to east.
# In the scan modes these branches are not balanced against each other, so
# a chain changes branch at most twice and needs at most two lockup latches.
# Tcl's lsort keeps the west-to-east order within a branch.
set branch_rank [dict create west 0 clk_core 1 east 2]
# The flops of a macro channel join the northernmost chains after the
# flops below the band, channel by channel from west to east, each channel
# up its west half and down its east half. A chain then enters and leaves
# every channel at its foot and never links two channels across the macros
# between them. channel_boxes comes from the placement stage.
set channel_foot [expr {round(($floorplan(band_y0) - $channel_reach) * $dbu)}]
set channel_order 100000000
set by_y {}
foreach inst $scan_flops {
    lassign [location $inst] x y
    foreach box [lrange $channel_boxes 0 3] index {0 1 2 3} {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0} {
            set serpentine [expr {$x < ($x0 + $x1) / 2 ? $y : 2 * $y1 - $y}]
            set x [expr {$channel_order * (1 + $index) + $serpentine}]
            set y $channel_foot
            break
        }
    }
    lappend by_y [list $y $x $inst]
}
set by_y [lsort -integer -index 0 $by_y]
set total [llength $by_y]
set lengths {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band {}
    foreach entry [lsort -integer -index 1 [lrange $by_y $first $last]] {
        set branch [clock_branch [[lindex $entry 2] findITerm CLK]]
        set rank [expr {[dict exists $branch_rank $branch] ? [dict get $branch_rank $branch] : 1}]
        lappend band [linsert $entry 0 $rank]
    }
    set band [lmap entry [lsort -integer -index 0 $band] {lrange $entry 1 end}]

    set previous [pad_net "hit_data\[$chain\]" p2c]
    foreach entry $band {
        set inst [lindex $entry 2]
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable_net
        set previous [output_net $inst Q]
    }
    lappend lengths [llength $band]

    set chain_end [[dict get $scan_out_mux $chain] findITerm A1]
    set tied [$chain_end getNet]
    $chain_end disconnect
    $chain_end connect $previous

    # The tie cell that held the mux's input goes with its net.
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
}

puts "scan: $chain_count chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end] flops, enable [$scan_enable_net getName]"
