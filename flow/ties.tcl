# Tie cells
# Synthesis maps every constant onto one tie-high and one tie-low cell, and
# the tie-high net reached 2,330 pins across the die (the SRAMs' mask and
# delay pins among them), which detailed routing could not converge on. A
# tie cell for every load then put 1,243 ties along the macros' pin edges,
# 1,152 of them at the mask pins (A_BM, A_BIST_BM, B_BM, B_BIST_BM). So the
# constant pins of one macro share a tie cell, at most tie_fanout pins that
# lie within tie_reach um of each other along the pin edge. Standard-cell
# loads are not placed yet and keep a tie of their own, which placement puts
# beside them.

set tie_fanout 8
set tie_reach 50.0

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc share_macro_ties {tie_master tie_pin} {
    global tie_fanout tie_reach
    set block [ord::get_db_block]
    set reach [expr {round($tie_reach * [$block getDbUnitsPerMicron])}]

    # Ties with one macro pin as their load, by macro
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} {
            continue
        }
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $tie_pin]]
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        set macro [$load getInst]
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        lassign [pin_centre $load] x y
        dict lappend macros [$macro getName] [list $x $y $inst $load]
    }

    # Pins in order along the macro's pin edge, taken in groups from the first
    # pin onwards. The tie of the middle pin stays and the others go.
    set before 0
    set after 0
    dict for {macro pins} $macros {
        set xs [lmap pin $pins {lindex $pin 0}]
        set ys [lmap pin $pins {lindex $pin 1}]
        set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set pins [lsort -integer -index $along $pins]
        incr before [llength $pins]

        set index 0
        while {$index < [llength $pins]} {
            lassign [lindex $pins $index] x0 y0
            set last $index
            while {$last + 1 < [llength $pins] && $last + 1 - $index < $tie_fanout} {
                lassign [lindex $pins [expr {$last + 1}]] x y
                if {abs($x - $x0) + abs($y - $y0) > $reach} {
                    break
                }
                incr last
            }
            set group [lrange $pins $index $last]
            set keeper [lindex $group [expr {[llength $group] / 2}]]
            set shared [[[lindex $keeper 2] findITerm $tie_pin] getNet]
            foreach pin $group {
                lassign $pin x y tie load
                if {$tie eq [lindex $keeper 2]} {
                    continue
                }
                set old [$load getNet]
                $load disconnect
                $load connect $shared
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
            incr after
            set index [expr {$last + 1}]
        }
    }
    puts "ties: $before $tie_master cells at macro pins shared down to $after"
}

proc tie_constants {} {
    global tie_high tie_low
    foreach tie [list $tie_high $tie_low] {
        lassign $tie tie_master tie_pin
        repair_tie_fanout -separation 2 [get_lib_pins */$tie_master/$tie_pin]
        share_macro_ties $tie_master $tie_pin
    }
}
