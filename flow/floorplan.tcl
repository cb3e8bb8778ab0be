# Die, pad ring, notch and macro stack of lichen_chip

source flow/setup.tcl
source flow/lib.tcl

read_kit slow
read_verilog [file join $build_dir 1_synth.v]
link_design $design
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master isBlock] && [$master getName] ne $analog_master} {
        set macro_area [expr {$macro_area + $area}]
    }
}

# Die side
# The outline was set at RTL freeze: 52% of the core outside the notch holds
# the macros and the scan-inserted cells grown by 30% for repair, the clock
# trees, hold, spares, ties and diodes. The die stays at that side, and the
# utilization check judges the final cells against it.
set utilization_limit 0.52
set cell_growth 1.30
set die_goal 2600.0
set needed_area [expr {$cell_area * $cell_growth + $macro_area}]
set core_from_area [expr {sqrt($needed_area / ($utilization_limit * 15.0 / 16.0))}]

# Die side from the pad ring
set seal_offset 70.0
set bondpad_size 70.0
set pad_height 180.0
set pad_width 80.0
set io_offset [expr {$seal_offset + $bondpad_size}]
set pad_gap 1.0
set ring_space 40.0
set core_margin [expr {$io_offset + $pad_height + $ring_space}]

# Pad order, west and east from south to north, south and north from west to east
# The overflow pad takes the west end of the south edge, the nearest slot to
# the hit_clk pad whose clock launches it, and tdo sits beside tck.
set pad_plan(west) {
    hit_data[0] hit_data[1] hit_data[2] hit_data[3] hit_data[4] hit_data[5] hit_clk
    hit_valid hit_data[6] hit_data[7] hit_data[8] hit_data[9] hit_data[10]
    hit_data[11] hit_data[12] hit_data[13] hit_data[14] hit_data[15] VDD VSS IOVDD IOVSS
}
set pad_plan(east) {
    seg_data[0] seg_data[1] seg_data[2] seg_data[3] VSS seg_data[4] seg_data[5]
    seg_data[6] seg_data[7] VDD seg_valid seg_clk seg_data[8] seg_data[9]
    seg_data[10] seg_data[11] IOVSS seg_data[12] seg_data[13] IOVDD seg_data[14] seg_data[15]
}
set pad_plan(south) {
    overflow trst_n VDD VSS tms tdo tck clk_core tdi rst_n VSS VDD IOVDD test_mode IOVSS
}
set pad_plan(north_core) {IOVSS VDD VSS VDD VSS IOVDD}
set pad_plan(north_analog) {ana_bias_0 ana_bias_1 ana_vref ana_temp}

set most_pads 0
foreach edge {west east south} {
    set most_pads [expr {max($most_pads, [llength $pad_plan($edge)])}]
}
set edge_span [expr {$most_pads * ($pad_width + $pad_gap) + $pad_gap}]
set die_from_pads [expr {$edge_span + 2 * ($io_offset + $pad_height)}]

# The analog block's view fixes the notch, and the notch is a quarter of the
# core width, so the core is never narrower than four blocks.
set analog_view [[first_inst_of $analog_master] getMaster]
set core_from_notch [expr {4.0 * [$analog_view getWidth] / $dbu}]

set die_side [expr {max(max($core_from_area, $core_from_notch) + 2 * $core_margin, $die_from_pads)}]
puts [format "floorplan: at %.0f%% growth the cells need a die of %.1f um, set at %.0f um" \
    [expr {($cell_growth - 1.0) * 100}] $die_side $die_goal]
set die_side $die_goal

# Core snapped to sites and rows
set site_width 0.48
set row_height 3.78
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {floor(($die_side - $core_margin - $core_x0) / $site_width) * $site_width}]
set core_height [expr {floor(($die_side - $core_margin - $core_y0) / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core from area %.1f um, from the notch %.1f um, die from pads %.1f um" \
    $cell_area $macro_area $core_from_area $core_from_notch $die_from_pads]
puts [format "floorplan: die %.1f um, core %.2f x %.2f um" $die_side $core_width $core_height]

# Notch for the analog block
# A square of a quarter of the core width, or of the block's own size if
# that is larger
set analog [first_inst_of $analog_master]
set analog_width [expr {double([$analog_view getWidth]) / $dbu}]
set analog_height [expr {double([$analog_view getHeight]) / $dbu}]
set notch_side [expr {round(max($core_width / 4.0, $analog_width, $analog_height) * 1000) / 1000.0}]
set notch_x0 [expr {$core_x1 - $notch_side}]
set notch_y0 [expr {$core_y1 - $notch_side}]

# The rows form an L that stops short of the notch by a keep-out on the
# site and row grid, because the straps end some microns before it and a
# rail there would float. Beside the notch the keep-out reaches to the macro
# band's halo, which ends short of the ring stripe along the notch's west
# edge, so that the stripe never lies over a macro.
set halo 10.0
set ring_stripe_clearance 45.0
set band_x1 [expr {$notch_x0 - $ring_stripe_clearance}]
set keep_out_x [expr {$core_x0 + floor(($band_x1 + $halo - $core_x0) / $site_width) * $site_width}]
set keep_out_y [expr {$core_y0 + floor(($notch_y0 - $halo - $core_y0) / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side 0 $die_side $die_side 0 $die_side] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $keep_out_y \
        $keep_out_x $keep_out_y $keep_out_x $core_y1 $core_x0 $core_y1]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# The block's north edge lies on the core's, where its analog pins are
# reached from the pads, and its west edge on the notch's, so that the
# supply stubs to its west-edge pins end on the notch's outline. Any room
# that the notch has beyond the block lies east and south of it.
place_inst $analog $notch_x0 [expr {$core_y1 - $analog_height}] R0
create_blockage -region [list $notch_x0 $notch_y0 $core_x1 $core_y1]

# Supply connections of cells, macros and pads
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS!$} -ground
add_global_connection -net $power_net -pin_pattern {^vdd$} -power
add_global_connection -net $ground_net -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $io_offset

set ring_start [expr {$io_offset + $pad_height}]
set ring_end [expr {$die_side - $io_offset - $pad_height}]
place_pad_group IO_WEST $pad_plan(west) $ring_start $ring_end
place_pad_group IO_EAST $pad_plan(east) $ring_start $ring_end
place_pad_group IO_SOUTH $pad_plan(south) $ring_start $ring_end
place_pad_group IO_NORTH $pad_plan(north_core) $ring_start [expr {$notch_x0 - $ring_space}]

# Analog pads sit straight above their pins on the block.
foreach port $pad_plan(north_analog) {
    set pad [pad_of_port $port]
    set pin_x [analog_pin_x $pad]
    place_pad -row IO_NORTH -location [expr {$pin_x - $pad_width / 2.0}] [$pad getName]
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] \
    [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# Macro band
# The hit-map macros are turned a quarter and stand as eight columns along
# the north edge of the core, from a routing margin at its west edge to the
# notch's keep-out. Banks 2L and 2L+1 face each other across the channel of
# layer L, and the columns of neighbouring layers stand back to back. Every
# channel opens at its south end onto the search region below the band.
set west_margin 20.0
set back_gap 4.0

set banks {}
foreach inst [insts_of $hitmap_macro] {
    lappend banks [list [$inst getName] $inst]
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 8} {
    error "expected 8 hit-map macros, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set column_width [expr {double([$bank_master getHeight]) / $dbu}]
set column_height [expr {double([$bank_master getWidth]) / $dbu}]
set band_x0 [expr {$core_x0 + $west_margin}]
set channel [expr {($band_x1 - $band_x0 - 8 * $column_width - 3 * $back_gap) / 4.0}]
if {$channel < 4 * $halo} {
    error [format "the macro band leaves channels of %.1f um" $channel]
}
set band_y0 [expr {$core_y1 - $column_height}]

# R90 puts a macro's pin edge to the east, with bit 0 of each bus at the
# band's foot. MXR90, R90 mirrored, puts it to the west in the same order,
# so that the two banks of a layer have each bit at one height. (R270,
# which fp1 to fp19 used, puts bit 0 at the top, so the hit-map word's bit
# k went to two heights in the channel and so did the read words that the
# window extraction joins.)
set x $band_x0
foreach {bank_even bank_odd} $banks {
    place_inst $bank_even [snap $x] [snap $band_y0] R90
    set x [expr {$x + $column_width + $channel}]
    place_inst $bank_odd [snap $x] [snap $band_y0] MXR90
    set x [expr {$x + $column_width + $back_gap}]
}

# Two-port macro
# It stands in the east of the core below the notch, with both ports' pins
# toward the write stage in the west and its back to the segment pads, and
# leaves a strip for seg_tx between it and the pads.
set segment_east_gap 60.0
set segment_sram [first_inst_of $segment_macro]
set segment_master [$segment_sram getMaster]
set segment_width [expr {double([$segment_master getHeight]) / $dbu}]
set segment_height [expr {double([$segment_master getWidth]) / $dbu}]
set segment_x [expr {$core_x1 - $segment_east_gap - $segment_width}]
set segment_y [expr {$notch_y0 - $halo - $segment_height}]
place_inst $segment_sram [snap $segment_x] [snap $segment_y] R270

puts [format "floorplan: band of %.1f um from y %.1f, channels %.1f um, two-port macro at x %.1f y %.1f" \
    [expr {$band_x1 - $band_x0}] $band_y0 $channel $segment_x $segment_y]

# Rows cut at the macros with the halo as keep-out
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep-outs
# The routing margin west of the band takes the wires of the hit pads that
# sit beside it, and no cells.
create_blockage -region [list $core_x0 [expr {$band_y0 - $halo}] $band_x0 $core_y1]

# Nothing of the core grid enters the notch or the strips between it and the
# pad ring, where the analog pins and the east pads' wires run.
set pad_inner [expr {$die_side - $io_offset - $pad_height}]
foreach layer {TopMetal1 TopMetal2} {
    create_obstruction $layer $notch_x0 $notch_y0 $pad_inner $pad_inner
}
# The lower metals are blocked up to 5 um below the core edge, where the
# block's pins on its north edge are reached from outside the core, and
# 1 um beyond the notch's west and south edges: a wire on a track at the
# edge itself reached 0.1 um into the notch (net10403 at its south-west
# corner in the full run of f05a4a9).
set notch_wire_margin 1.0
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    create_obstruction $layer [expr {$notch_x0 - $notch_wire_margin}] [expr {$notch_y0 - $notch_wire_margin}] \
        $core_x1 [expr {$core_y1 - 5.0}]
}
# That 5 um strip is open only where the block's north pins are reached:
# 10 um either side of each pin. Elsewhere it is blocked to the core edge,
# since in the full run of 753f5e7 the routed repair's route of net8641
# ran round the core's north-east corner outside the core and through the
# strip east of the block (own notch check: 10 wire shapes in the notch).
set pin_windows {}
foreach iterm [$analog getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$iterm getBBox]
    if {[$box yMax] / double($dbu) < $core_y1 - 5.0} {
        continue
    }
    lappend pin_windows [list [expr {[$box xMin] / double($dbu) - 10.0}] [expr {[$box xMax] / double($dbu) + 10.0}]]
}
if {[llength $pin_windows] == 0} {
    error "no pin of the analog block on its north edge"
}
set strip_x [expr {$notch_x0 - $notch_wire_margin}]
set strip_pieces 0
foreach window [concat [lsort -real -index 0 $pin_windows] [list [list $core_x1 $core_x1]]] {
    lassign $window x0 x1
    if {$x0 > $strip_x} {
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            create_obstruction $layer $strip_x [expr {$core_y1 - 5.0}] $x0 $core_y1
        }
        incr strip_pieces
    }
    set strip_x [expr {max($strip_x, $x1)}]
}
puts "floorplan: the notch's top strip open at [llength $pin_windows] pins of the block, blocked in $strip_pieces pieces"

write_floorplan_settings [file join $build_dir floorplan.settings] {
    die_side core_x0 core_y0 core_x1 core_y1 notch_x0 notch_y0 halo
    utilization_limit west_margin channel band_y0 segment_east_gap back_gap routing_layers
}

write_db [file join $build_dir 2_floorplan.odb]
