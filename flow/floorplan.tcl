source [file join [file dirname [info script]] load.tcl]

read_lef $cell_lib/techlef/sky130_fd_sc_hd__nom.tlef
# the kit's cell LEF gives the diode's pin a gate area besides its diffusion, so a diode lowers the
# antenna ratio it is meant to drain and the check passes nets that sign-off fails; the run-time copy
# leaves the diode with its diffusion area alone, as sign-off's view of the cells does
set handle [open $cell_lib/lef/sky130_fd_sc_hd.lef]
set cell_lef_text [read $handle]
close $handle
set diode_start [string first "MACRO sky130_fd_sc_hd__diode_2" $cell_lef_text]
set diode_end [string first "END sky130_fd_sc_hd__diode_2" $cell_lef_text $diode_start]
if {$diode_start < 0 || $diode_end < 0} {
    error "floorplan: no diode_2 in the cell LEF"
}
set diode_text [string range $cell_lef_text $diode_start $diode_end]
set diode_fixed [regsub -all -line {^\s*ANTENNAGATEAREA .*\n} $diode_text ""]
if {$diode_fixed eq $diode_text} {
    error "floorplan: the diode of the cell LEF has no gate area to remove"
}
set cell_lef $flow_dir/sky130_fd_sc_hd.lef
set handle [open $cell_lef w]
puts -nonewline $handle [string replace $cell_lef_text $diode_start $diode_end $diode_fixed]
close $handle
read_lef $cell_lef
read_lef $macro_dir/$macro_master.lef
read_verilog $::env(SYNTH_DIR)/nlc.v
link_design nlc
load_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# only the macro of the run-time set may stand in the netlist
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $macro_master} {
        error "[$inst getName] is a [$master getName], which the macro set does not hold"
    }
}

# cell area after the scan swap, before taps, tree and repair
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $macros] != 8} {
    error "expected 8 macros of $macro_master, found [llength $macros]"
}

set macro_master_object [$db findMaster $macro_master]
set macro_width [microns [$macro_master_object getWidth]]
set macro_height [microns [$macro_master_object getHeight]]
set macro_area [expr {8 * $macro_width * $macro_height}]

# outline from utilization and aspect ratio, on the site and row grid
set site_width 0.46
set row_height 2.72
set core_area [expr {$macro_area + $cell_area / $utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]
if {$frozen_core_width > 0} {
    set core_width $frozen_core_width
    set core_height $frozen_core_height
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin_x}]
set die_height [expr {$core_top + $core_margin_y}]
puts [format "floorplan: cell area after scan swap %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# routing tracks of the cell library
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# two columns of four rows; the side strips are narrower than a tap row, so they carry only the routes
# to the macros' outer pins, and the rest of the free width is the band. The free height is shared out
# between the channels and the edge strips by the weights of the settings
set side_strip $side_strip_width
set free_height [expr {$core_height - 4 * $macro_height}]
set weight_sum 0.0
foreach {space weight} $height_weights {
    set weight_sum [expr {$weight_sum + $weight}]
}
foreach {space weight} $height_weights {
    set space_height($space) [expr {$free_height * $weight / $weight_sum}]
}
foreach space {south north} {
    if {$space_height($space) < $row_min_width + $macro_halo} {
        error "outline too small for the macro slots: $space strip $space_height($space) um"
    }
}

# the outer edges stand just inside a grid line, where the address pins facing the strips route
set west_line [expr {ceil(($core_left + $side_strip + $macro_side_offset) / $macro_top_grid) * $macro_top_grid}]
set column_x(west) [expr {round(($west_line - $macro_side_offset) / $site_width) * $site_width}]
set east_line [expr {floor(($core_right - $side_strip - $macro_side_offset) / $macro_top_grid) * $macro_top_grid}]
set column_x(east) [expr {round(($east_line + $macro_side_offset - $macro_width) / $site_width) * $site_width}]
set band [expr {$column_x(east) - $column_x(west) - $macro_width}]

# a macro's top edge sits just above a grid line, where its read and write pins route best
set bottom [expr {$core_bottom + $space_height(south)}]
foreach row {A B C D} space {ab bc cd north} {
    set top_line [expr {round(($bottom + $macro_height - $macro_top_offset) / $macro_top_grid) * $macro_top_grid}]
    set row_y($row) [expr {round(($top_line + $macro_top_offset - $macro_height) * 200) / 200.0}]
    set bottom [expr {$bottom + $macro_height + $space_height($space)}]
}
puts [format "floorplan: side strips %.2f and %.2f um, band %.2f um, channels %.2f %.2f %.2f um, edge strips %.2f %.2f um" \
    [expr {$column_x(west) - $core_left}] [expr {$core_right - $column_x(east) - $macro_width}] $band \
    [expr {$row_y(B) - $row_y(A) - $macro_height}] [expr {$row_y(C) - $row_y(B) - $macro_height}] \
    [expr {$row_y(D) - $row_y(C) - $macro_height}] [expr {$row_y(A) - $core_bottom}] \
    [expr {$core_top - $row_y(D) - $macro_height}]]

# R0 faces a macro's read edge (dout1) north and its write edge (din0) south, MX the reverse. The
# two banks of words 0 and 1 face each other across read channel ab, so that the bank multiplexers
# stay beside them. Bank 0 of word 2 faces its read edge south into channel bc, where the canceller
# and the adapter take the word, and its write edge into channel cd: read data, forwarding and bus
# reads of that bank then no longer cross row C, where the east strip was full and the nets went
# round through the band and channel ab (runs/closure_48.rst, R65 to R72). The profile banks face
# their write edges into channel cd, because the detector's write-back is its longest path and a
# bank writing from the north strip missed it by 0.6 ns
set slots {
    D west *profile_mem*bank1*      R0
    D east *coef_mem*bank1_word2*   MX
    C west *profile_mem*bank0*      MX
    C east *coef_mem*bank0_word2*   MX
    B west *coef_mem*bank1_word0*   MX
    B east *coef_mem*bank1_word1*   MX
    A west *coef_mem*bank0_word0*   R0
    A east *coef_mem*bank0_word1*   R0
}
foreach {row column pattern orient} $slots {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "slot $row $column: $pattern matches [llength $found] macros"
    }
    set inst [lindex $found 0]
    $inst setOrient $orient
    $inst setLocation [dbu $column_x($column)] [dbu $row_y($row)]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: row %s %s %s at %.2f %.2f %s" $row $column [$inst getName] $column_x($column) $row_y($row) $orient]
}

# channel and strip edges for the pins and blockages below
set channel_bottom(ab) [expr {$row_y(A) + $macro_height}]
set channel_bottom(bc) [expr {$row_y(B) + $macro_height}]
set channel_bottom(cd) [expr {$row_y(C) + $macro_height}]
set channel_top(ab) $row_y(B)
set channel_top(bc) $row_y(C)
set channel_top(cd) $row_y(D)

# rows are cut around the macros, and pieces too short for a tap are dropped
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# logic is kept out of the channel mouths, where every route into a channel passes. The blockages
# are soft, so taps and legalized cells may still stand there, and the band-side ones also limit the
# density that global placement gives those mouths
foreach name {ab bc cd} {
    set bottom [dbu $channel_bottom($name)]
    set top [dbu $channel_top($name)]
    set outer_west [odb::dbBlockage_create $block [dbu $core_left] $bottom [dbu [expr {$column_x(west) + $mouth_depth}]] $top]
    set outer_east [odb::dbBlockage_create $block [dbu [expr {$column_x(east) + $macro_width - $mouth_depth}]] $bottom [dbu $core_right] $top]
    foreach blockage [list $outer_west $outer_east] {
        $blockage setSoft
    }
    set band_west [odb::dbBlockage_create $block [dbu [expr {$column_x(west) + $macro_width - $band_mouth_depth}]] $bottom \
        [dbu [expr {$column_x(west) + $macro_width}]] $top]
    set band_east [odb::dbBlockage_create $block [dbu $column_x(east)] $bottom \
        [dbu [expr {$column_x(east) + $band_mouth_depth}]] $top]
    foreach blockage [list $band_west $band_east] {
        $blockage setSoft
        $blockage setMaxDensity $band_mouth_density
    }
}

# the north strip meets the band at two corners, where its routes to the macros' outer pins pass,
# so its band-side ends are held to the same density
set north_bottom [expr {$row_y(D) + $macro_height}]
foreach left [list [expr {$column_x(west) + $macro_width - $band_mouth_depth}] $column_x(east)] {
    set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $north_bottom] [dbu [expr {$left + $band_mouth_depth}]] \
        [dbu $core_top]]
    $blockage setSoft
    $blockage setMaxDensity $band_mouth_density
}

set band_left [expr {$column_x(west) + $macro_width + $macro_halo}]
set band_right [expr {$column_x(east) - $macro_halo}]

# pin order along each edge, buses most significant bit first
proc bus {name msb} {
    set bits {}
    for {set bit $msb} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_edge {pins layer fixed_x fixed_y start step} {
    set position $start
    foreach pin $pins {
        if {$fixed_x ne ""} {
            place_pin -pin_name $pin -layer $layer -location [list $fixed_x $position] -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list $position $fixed_y] -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

# west: filter-bank samples at the mouth of channel bc, north to south
set west_pins [concat fb_valid [bus fb_index 8] [bus fb_sample 13]]
set west_span [expr {([llength $west_pins] - 1) * $side_pin_pitch}]
set west_start [expr {($channel_bottom(bc) + $channel_top(bc) + $west_span) / 2.0}]
place_edge $west_pins $side_pin_layer 0 "" $west_start -$side_pin_pitch

# east: equalizer samples, equalizer error and mask stream at the mouth of channel bc, north to south
set east_pins [concat eq_valid [bus eq_index 8] [bus eq_sample 13] \
    err_valid [bus err_index 8] [bus err_value 13] tm_valid [bus tm_index 8] tm_drop]
set east_span [expr {([llength $east_pins] - 1) * $east_pin_pitch}]
set east_start [expr {($channel_bottom(bc) + $channel_top(bc) + $east_span) / 2.0}]
place_edge $east_pins $side_pin_layer $die_width "" $east_start -$east_pin_pitch

# north: clocks, resets, scan and the bus above the band, west to east
set north_pins [concat dsp_clk dsp_rst_n scan_mode scan_en [bus scan_in 7] [bus scan_out 7] \
    hclk hresetn hsel [bus htrans 1] hwrite [bus hsize 2] hready [bus haddr 11] [bus hwdata 31] \
    [bus hrdata 31] hreadyout hresp irq]
set north_pitch [expr {min($north_pin_pitch, floor(($band_right - $band_left) / [llength $north_pins] / 0.46) * 0.46)}]
if {$north_pitch < 0.92} {
    error "the band is too narrow for [llength $north_pins] north pins"
}
set north_span [expr {([llength $north_pins] - 1) * $north_pitch}]
set band_middle [expr {($band_left + $band_right) / 2.0}]
place_edge $north_pins $north_pin_layer "" $die_height [expr {$band_middle - $north_span / 2.0}] $north_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin: $unplaced"
}

save_stage 1_floorplan
