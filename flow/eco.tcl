source [file join [file dirname [info script]] corners.tcl]
load_previous 8_finish

set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set report_dir $::env(REPORT_DIR)
keep_crossing_nets_high eco
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# nets whose pins changed or moved lose their wires and are routed again
proc route_touched {touched_nets} {
    dict for {name net} $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    connect_supplies
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
        -droute_time_limit $::route_time_limit -output_drc $::report_dir/eco_drc.rpt
}

# an edit needs room: fill cells hold no wire, so all of them go and come back afterwards, and the
# decap cells around the edited cells go too, since a decap placed after routing may break spacing to
# the wires. Only the edited cells and the logic beside them in their rows move; every other cell is
# locked, and the nets of the cells that moved are routed again
proc legalize_edits {edited} {
    set block [ord::get_db_block]
    set reach [dbu $::eco_fill_reach]
    set neighbour [dbu $::eco_neighbour_reach]
    set boxes {}
    foreach inst $edited {
        lappend boxes [$inst getBBox]
    }
    set cleared 0
    set movable [dict create]
    foreach other [$block getInsts] {
        set master [[$other getMaster] getName]
        if {[string match {*__fill_*} $master]} {
            odb::dbInst_destroy $other
            incr cleared
            continue
        }
        set other_box [$other getBBox]
        set is_decap [string match {*__decap_*} $master]
        foreach box $boxes {
            set near_y [expr {abs([$other_box yMin] - [$box yMin])}]
            set left [expr {[$box xMin] - ($is_decap ? $reach : $neighbour)}]
            set right [expr {[$box xMax] + ($is_decap ? $reach : $neighbour)}]
            if {[$other_box xMax] < $left || [$other_box xMin] > $right} {
                continue
            }
            if {$is_decap && $near_y <= $reach} {
                odb::dbInst_destroy $other
                incr cleared
                break
            }
            if {!$is_decap && $near_y == 0 && [$other getPlacementStatus] eq "PLACED"
                && ![[$other getMaster] isBlock] && ![regexp {__(tapvpwrvgnd|diode)_} $master]} {
                dict set movable [$other getName] $other
                break
            }
        }
    }
    foreach inst $edited {
        dict set movable [$inst getName] $inst
    }
    set before [dict create]
    dict for {name inst} $movable {
        dict set before $name [$inst getLocation]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::eco_max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched [dict create]
    set moved 0
    dict for {name inst} $movable {
        if {[$inst getLocation] eq [dict get $before $name] && $inst ni $edited} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    filler_placement $::fill_cells
    puts "eco: [llength $edited] cells edited, $moved cells moved, $cleared fill and decap cells taken out and the gaps filled again"
    return $touched
}

# a tree net whose clock pins are slower on the extracted wires than the typical corner's limit allows
# gets the next larger driver. Inner nets of the tree are taken only well past that, because a faster
# driver there also moves the clock of every register below it. A larger leaf driver moves its
# siblings' registers later, so the rounds go on until no net or register is left
array set larger_clock_buffer {
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
# the tree builder's copies of a clock gate keep the gate's size, and a copy that drives far-off
# buffers takes the next larger gate of the same function and pins
array set larger_clock_buffer {
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}
# a leaf net whose driver is already the largest clock buffer is slow on all its pins when part of
# its wire runs far off: the clock pins farther from the driver than eco_split_distance, if some are
# nearer, go to a copy of the driver beside it, on the same input net, so that each copy drives part
# of the wire and the registers keep their clock arrival
proc far_sinks {driver net} {
    set driver_location [$driver getLocation]
    set far {}
    set near 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {__s?e?df} [[$inst getMaster] getName]]} {
            return {}
        }
        set location [$inst getLocation]
        set distance [expr {abs([lindex $location 0] - [lindex $driver_location 0]) \
            + abs([lindex $location 1] - [lindex $driver_location 1])}]
        if {$distance > [dbu $::eco_split_distance]} {
            lappend far $iterm
        } else {
            incr near
        }
    }
    if {$near == 0} {
        return {}
    }
    return $far
}
for {set clock_round 1} {$clock_round <= $eco_clock_rounds} {incr clock_round} {
    hook_extract_routed $::flow_dir/extraction.rules
    set slow_leaves [dict create]
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} {
            continue
        }
        set driver ""
        set inner 0
        set slew 0.0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            if {![regexp {__s?e?df} [[$inst getMaster] getName]]} {
                set inner 1
            }
            set pin_slew [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]] slew_max_rise]
            if {$pin_slew ne "" && $pin_slew > $slew} {
                set slew $pin_slew
            }
        }
        set limit [expr {$inner ? $eco_inner_clock_slew : $eco_clock_slew}]
        if {$driver ne "" && $slew > $limit} {
            dict set slow_leaves [$driver getName] [list $driver $net $slew slew]
        }
    }

    # a register clocked later than the mean by most of the spread that the clock report allows gets a
    # faster clock path: the buffer nearest to it on that path that has a larger size is resized. With
    # both corners loaded, the late arrivals are those of the slow corner under the late derate, which
    # is taken out again to compare with the clock report's midpoint
    set arrivals [dict create]
    set clock_iterms [dict create]
    foreach pin [all_registers -clock dsp_clk -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {$late ne "" && $late < 1e20} {
            dict set arrivals [get_full_name $pin] [expr {$late / $clock_late_derate}]
            dict set clock_iterms [get_full_name $pin] [sta::sta_to_db_pin $pin]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    dict for {pin_name arrival} $arrivals {
        if {$arrival - $mean <= $eco_late_clock} {
            continue
        }
        # the database's names escape brackets where static timing's do not, and not every register
        # names its clock pin CLK, so the net is taken from the pin itself
        set net [[dict get $clock_iterms $pin_name] getNet]
        for {set level 0} {$level < 4} {incr level} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match *__clkbuf_* [[$driver getMaster] getName]]} {
                break
            }
            if {[info exists larger_clock_buffer([[$driver getMaster] getName])]} {
                if {![dict exists $slow_leaves [$driver getName]]} {
                    dict set slow_leaves [$driver getName] [list $driver $net [expr {$arrival - $mean}] late]
                    puts [format "eco: %s is clocked %.3f ns after the mean of %.3f ns" $pin_name [expr {$arrival - $mean}] $mean]
                }
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }

    set resized {}
    set split {}
    dict for {name entry} $slow_leaves {
        lassign $entry inst net slew kind
        set master [[$inst getMaster] getName]
        if {![info exists larger_clock_buffer($master)]} {
            set far [far_sinks $inst $net]
            if {$kind eq "slew" && [llength $far] > 0} {
                lappend split [list $inst $net $far]
                puts [format "eco: %s drives %s (%.3f ns) with the largest clock buffer, so a copy beside it takes %d far clock pins" \
                    $name [$net getName] $slew [llength $far]]
                continue
            }
            puts [format "eco: %s drives %s (%.3f ns) but has no larger clock buffer than %s" $name [$net getName] $slew $master]
            continue
        }
        lappend resized [list $inst $larger_clock_buffer($master)]
        puts [format "eco: %s %s to %s for %s (%.3f ns)" $name $master $larger_clock_buffer($master) [$net getName] $slew]
    }

    if {[llength $resized] == 0 && [llength $split] == 0} {
        break
    }
    global_route -start_incremental
    set edited {}
    foreach entry $resized {
        lassign $entry inst target
        if {![$inst swapMaster [[ord::get_db] findMaster $target]]} {
            error "eco: [$inst getName] did not take $target"
        }
        lappend edited $inst
    }
    set split_nets [dict create]
    foreach entry $split {
        lassign $entry inst net far
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$clock_round"]
        set copy_net [odb::dbNet_create $block "[$net getName]_copy$clock_round"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm X] connect $copy_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setOrient [$inst getOrient]
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        dict set split_nets [$net getName] $net
        lappend edited $copy
    }
    route_touched [dict merge [legalize_edits $edited] $split_nets]
}

# signal nets that still break the slew limit run round a macro column, from one channel's outer end
# to the next one's, since the macros leave only the narrow strips at their outer edges. Repair on the
# extracted routes puts repeaters where those wires went, in more rounds than the routing stage takes,
# because each round may change only a few cells in the crowded channels
set_max_transition -data_path $routed_max_transition [all_clocks]
set_max_transition -clock_path $routed_clock_transition [all_clocks]
hook_repair_on_routes -setup_margin $setup_margin -hold_margin $hold_margin -rounds $eco_repair_rounds -more_rounds \
    -extract_args [list -ext_model_file $::flow_dir/extraction.rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args [list -droute_time_limit $route_time_limit -output_drc $report_dir/eco_drc.rpt]
load_constraints
set_propagated_clock [all_clocks]


# the n-implant cut of and2_0 has an arm 0.16 um inside its edge, which leaves a slot under npc.2's
# 0.27 um beside a neighbour whose cut rises at the shared edge; and2_1 has the same outline and pins
# and a plain cut, so no cell moves and the fill stays as it is
set eco_swaps {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

global_route -start_incremental
set touched_nets [dict create]
set swapped 0
foreach {from to} $eco_swaps {
    set target [[ord::get_db] findMaster $to]
    if {$target eq "NULL"} {
        error "eco: no master $to"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $from} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched_nets [$net getName] $net
            }
        }
        if {![$inst swapMaster $target]} {
            error "eco: [$inst getName] did not take $to"
        }
        puts "eco: [$inst getName] $from to $to"
        incr swapped
    }
}
if {$swapped == 0} {
    error "eco: no instance of [join [dict keys $eco_swaps] {, }] found"
}

# the nearest free stretch of a row for a cell of the given width, within reach of a point, where
# only fill and decap cells stand; those give way, and no other cell moves. Legalizing the delay cells
# among their row neighbours moved six cells in the north strip, whose nets the router then took
# round by up to 450 um (run B10: an a221oi_1 at 4.58 ns, setup -5.26 ns)
proc free_site {x y width reach {ignore ""}} {
    set block [ord::get_db_block]
    set best ""
    set best_distance ""
    set occupied [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {abs([$box yMin] - $y) > $reach + 3000 || [$box xMax] < $x - $reach - 50000 || [$box xMin] > $x + $reach + 50000} {
            continue
        }
        if {[regexp {__(fill|decap)_} [[$inst getMaster] getName]] || $inst eq $ignore} {
            continue
        }
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y - $y) > $reach} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set spans [expr {[dict exists $occupied $row_y] ? [lsort -integer -index 0 [dict get $occupied $row_y]] : {}}]
        set start [$row_box xMin]
        foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
            lassign $span span_min span_max
            set gap_end [expr {min($span_min, [$row_box xMax])}]
            if {$gap_end - $start >= $width} {
                # the site nearest to x inside the gap
                set left [expr {max($start, min($x, $gap_end - $width))}]
                set left [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
                if {$left + $width <= $gap_end} {
                    set distance [expr {abs($left - $x) + abs($row_y - $y)}]
                    if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
                        set best [list $left $row_y]
                        set best_distance $distance
                    }
                }
            }
            set start [expr {max($start, $span_max)}]
        }
    }
    return $best
}

# scan_mode passes dsp_rst_n straight to the dsp registers in capture, where the tester releases it on
# a dsp_clk edge, while the synchronizer's own registers still take it from the port buffer. Those two
# get delay cells in front of their reset pins, so that their removal check holds in capture too
set reset_sync_pins {}
foreach inst [$block getInsts] {
    if {[string match {u_dsp_reset_sync.stage*} [$inst getName]]} {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL"} {
            error "eco: [$inst getName] has no RESET_B"
        }
        lappend reset_sync_pins $pin
    }
}
if {[llength $reset_sync_pins] != 2} {
    error "eco: [llength $reset_sync_pins] reset synchronizer registers found, not 2"
}
# the repair may have given the two registers buffers of their own on the reset, so each reset net
# that reaches them gets its own chain
set delay_cells {}
set chains [dict create]
foreach pin $reset_sync_pins {
    dict lappend chains [[$pin getNet] getName] $pin
}
set index 0
dict for {reset_name pins} $chains {
    set reset_net [$block findNet $reset_name]
    dict set touched_nets $reset_name $reset_net
    lassign [[[lindex $pins 0] getInst] getLocation] reset_x reset_y
    set driven $reset_net
    foreach master_name $reset_sync_delay_cells {
        incr index
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "reset_sync_delay_$index"]
        set net [odb::dbNet_create $block "reset_sync_delay_net_$index"]
        [$cell findITerm A] connect $driven
        [$cell findITerm X] connect $net
        set site [free_site $reset_x $reset_y [[$cell getMaster] getWidth] [dbu $eco_delay_cell_reach]]
        if {$site eq ""} {
            error "eco: no free row stretch within $eco_delay_cell_reach um of the reset synchronizer for [$cell getName]"
        }
        set cell_box_width [[$cell getMaster] getWidth]
        set cell_box_height [[$cell getMaster] getHeight]
        lassign $site site_x site_y
        foreach other [$block getInsts] {
            if {![regexp {__(fill|decap)_} [[$other getMaster] getName]]} {
                continue
            }
            set box [$other getBBox]
            if {[$box xMax] > $site_x && [$box xMin] < $site_x + $cell_box_width && [$box yMin] < $site_y + $cell_box_height
                    && [$box yMax] > $site_y} {
                odb::dbInst_destroy $other
            }
        }
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == $site_y} {
                $cell setOrient [$row getOrient]
                break
            }
        }
        $cell setLocation $site_x $site_y
        $cell setPlacementStatus PLACED
        lappend delay_cells $cell
        dict set touched_nets [$net getName] $net
        set driven $net
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $driven
    }
}
puts "eco: [llength $delay_cells] delay cells in front of the reset synchronizer"
check_placement
filler_placement $fill_cells
puts "eco: [llength $delay_cells] delay cells placed in free row stretches, no other cell moved"

# a cell goes into a free row stretch: the fill and decap cells under it give way, and it takes the
# row's orientation
proc place_at_site {inst site} {
    set block [ord::get_db_block]
    lassign $site site_x site_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach other [$block getInsts] {
        if {![regexp {__(fill|decap)_} [[$other getMaster] getName]]} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMax] > $site_x && [$box xMin] < $site_x + $width && [$box yMin] < $site_y + $height
                && [$box yMax] > $site_y} {
            odb::dbInst_destroy $other
        }
    }
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $site_y} {
            $inst setOrient [$row getOrient]
            break
        }
    }
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_input {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return $input
}

proc add_touched {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched_nets [$net getName] $net
        }
    }
}

# the next size of a cell's function whose drive brings its slew from the present figure to the
# target, or the largest there is; sizes are read from the masters' names, _0 being half of _1
proc larger_size {master_name slew target} {
    if {![regexp {^(.*)_(\d+)$} $master_name -> base size]} {
        return ""
    }
    set present [expr {$size == 0 ? 0.5 : double($size)}]
    set wanted [expr {$present * $slew / $target}]
    set best ""
    set largest ""
    foreach candidate {1 2 3 4 6 8 12 16} {
        if {$candidate <= $present} {
            continue
        }
        set master [[ord::get_db] findMaster ${base}_$candidate]
        if {$master eq "NULL"} {
            continue
        }
        set largest $master
        if {$best eq "" && $candidate >= $wanted} {
            set best $master
        }
    }
    return [expr {$best ne "" ? $best : $largest}]
}

# a clock inverter with no room for a larger size takes the plain inverter of its own width, whose
# fall transition at ss is half as long at equal rise (run B17: two repair clkinv_4 in full corners
# of the north and south strips drove 570 um of wire at up to 0.504 ns in sign-off)
set eco_footprint_steps {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__inv_6 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__inv_12}

proc footprint_steps {master_name} {
    if {![dict exists $::eco_footprint_steps $master_name]} {
        return {}
    }
    set master [[ord::get_db] findMaster [dict get $::eco_footprint_steps $master_name]]
    if {$master eq "NULL"} {
        error "eco: no master [dict get $::eco_footprint_steps $master_name]"
    }
    return [list $master]
}

# the sizes of a cell's function above its own, from the given one down to the next one
proc larger_steps {master_name wanted} {
    if {$wanted eq "" || ![regexp {^(.*)_(\d+)$} $master_name -> base size]} {
        return {}
    }
    regexp {_(\d+)$} [$wanted getName] -> wanted_size
    set steps {}
    foreach candidate {16 12 8 6 4 3 2 1} {
        if {$candidate > $wanted_size || $candidate <= $size} {
            continue
        }
        set master [[ord::get_db] findMaster ${base}_$candidate]
        if {$master ne "NULL"} {
            lappend steps $master
        }
    }
    return $steps
}

# room for a wider outline in a cell's own row: its neighbours on one side, up to eco_shift_cells of
# them, slide along the row into the nearest gaps, so that none moves farther than the growth and no
# cell changes row. Taps, diodes, fixed cells and cells of more than one row do not move. Returns the
# cell's new x and the moves {cell x}, or nothing
proc shift_room {inst width} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set y [$box yMin]
    set height [$box dy]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set grow [expr {$width - ($x1 - $x0)}]
    set row_min ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1} {
            set row_min [$row_box xMin]
            set row_max [$row_box xMax]
        }
    }
    if {$row_min eq ""} {
        return ""
    }
    set span 250000
    set left {}
    set right {}
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] >= $y + $height || [$other_box yMax] <= $y
                || [$other_box xMax] < $x0 - $span || [$other_box xMin] > $x1 + $span} {
            continue
        }
        set master [$other getMaster]
        if {[regexp {__(fill|decap)_} [$master getName]]} {
            continue
        }
        set fixed [expr {[$master isBlock] || [$other getPlacementStatus] ne "PLACED" || [$other_box yMin] != $y
            || [$other_box dy] != $height || [regexp {__(tapvpwrvgnd|diode)_} [$master getName]]}]
        set entry [list $other [$other_box xMin] [$other_box xMax] $fixed]
        if {[$other_box xMin] >= $x1} {
            lappend right $entry
        } elseif {[$other_box xMax] <= $x0} {
            lappend left $entry
        } else {
            return ""
        }
    }
    # the neighbours on the right slide right
    set position [expr {$x0 + $width}]
    set moves {}
    set count 0
    set found 0
    foreach entry [lsort -integer -index 1 $right] {
        lassign $entry other other_min other_max fixed
        if {$other_min >= $position} {
            set found 1
            break
        }
        if {$fixed || [incr count] > $::eco_shift_cells} {
            set found -1
            break
        }
        lappend moves [list $other $position]
        set position [expr {$position + $other_max - $other_min}]
    }
    # rows end short of the macros' halos, so the last cell must stay inside the row
    if {$found >= 0 && $position <= $row_max} {
        return [list $x0 $moves]
    }
    # else the neighbours on the left slide left, and the cell keeps its right edge
    set position [expr {$x1 - $width}]
    set moves {}
    set count 0
    foreach entry [lsort -integer -decreasing -index 2 $left] {
        lassign $entry other other_min other_max fixed
        if {$other_max <= $position} {
            break
        }
        if {$fixed || [incr count] > $::eco_shift_cells} {
            return ""
        }
        set position [expr {$position - ($other_max - $other_min)}]
        lappend moves [list $other $position]
    }
    if {$position >= $row_min} {
        return [list [expr {$x1 - $width}] $moves]
    }
    return ""
}

# the next smaller size of a cell's function, by the masters' names, or nothing; never a size 0,
# since and2_0's implant breaks npc.2 beside some neighbours (the swaps above)
proc smaller_size {master_name} {
    if {![regexp {^(.*)_(\d+)$} $master_name -> base size]} {
        return ""
    }
    foreach candidate {12 8 6 4 3 2 1} {
        if {$candidate >= $size} {
            continue
        }
        set master [[ord::get_db] findMaster ${base}_$candidate]
        if {$master ne "NULL"} {
            return $master
        }
    }
    return ""
}

# a cell that may take a smaller size to make room: no clock cell, delay cell or cell that the ECO
# stage or the distribution placed, and nothing kept from edits. Registers may, since the trial keeps
# their output's slew and setup, and their clock pin's load hardly changes with size (run Y1: the
# only cell in a full south-strip segment with a smaller size was a register's drive 4)
proc downsizable {inst} {
    set master_name [[$inst getMaster] getName]
    expr {![$inst isDoNotTouch] && ![dict exists $::clock_network [$inst getName]]
        && ![regexp {__(sdlclkp|dlclkp|dly|conb|tapvpwrvgnd|diode|fill|decap)} $master_name]
        && ![regexp {^(eco_|clock_|clone_|reset_sync|input|output)} [$inst getName]]}
}

# a trial of the smaller size on the extracted wires: kept when each output stays under
# eco_downsize_slew and over eco_downsize_setup of setup slack, else undone
proc try_smaller {inst smaller} {
    set old_master [$inst getMaster]
    if {![$inst swapMaster $smaller]} {
        return 0
    }
    foreach pin [get_pins -of_objects [get_cells [get_full_name [get_cells [$inst getName]]]] -filter "direction==output"] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set slack [get_property $pin slack_max]
        if {$slew > $::eco_downsize_slew || ([string is double -strict $slack] && $slack < $::eco_downsize_setup)} {
            $inst swapMaster $old_master
            return 0
        }
    }
    return 1
}

# room for a cell of the given width within reach of a point, where no row stretch is free (run X6:
# four slow drivers in the north strip with no gap between the taps on either side of them): among
# the row segments between fixed cells (taps, macros) within reach, nearest first, one whose gaps,
# with the savings of its logic cells taking their next smaller size, hold the width. Those cells
# are downsized one by one while each output stays under eco_downsize_slew and over
# eco_downsize_setup, a trial that fails being undone, and the cells at the segment's end nearer the
# point slide along the row to open the gap there. The cell given as exclude (the one that moves
# into the gap) counts as room. Returns the site, or nothing with every trial undone
proc room_in_segments {x y width reach exclude} {
    set block [ord::get_db_block]
    set reach_dbu [dbu $reach]
    set height [[$exclude getMaster] getHeight]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {abs([$row_box yMin] - $y) <= $reach_dbu && [$row_box xMax] > $x - $reach_dbu - 60000 && [$row_box xMin] < $x + $reach_dbu + 60000} {
            lappend rows [list [$row_box yMin] [$row_box xMin] [$row_box xMax]]
        }
    }
    # the cells of those rows near the point, by row
    set by_row [dict create]
    foreach other [$block getInsts] {
        set box [$other getBBox]
        if {[$box yMax] <= $y - $reach_dbu || [$box yMin] >= $y + $reach_dbu + $height
                || [$box xMax] < $x - $reach_dbu - 60000 || [$box xMin] > $x + $reach_dbu + 60000 || $other eq $exclude} {
            continue
        }
        set master_name [[$other getMaster] getName]
        if {[regexp {__(fill|decap)_} $master_name]} {
            continue
        }
        foreach row $rows {
            lassign $row row_y row_min row_max
            if {[$box yMin] < $row_y + $height && [$box yMax] > $row_y} {
                dict lappend by_row $row_y $other
            }
        }
    }
    # segments between fixed cells, with their free width and the savings that downsizing could give
    set segments {}
    foreach row $rows {
        lassign $row row_y row_min row_max
        set cells [expr {[dict exists $by_row $row_y] ? [dict get $by_row $row_y] : {}}]
        set fixed_spans {}
        set movable {}
        foreach other $cells {
            set box [$other getBBox]
            set master_name [[$other getMaster] getName]
            if {[[$other getMaster] isBlock] || [$other getPlacementStatus] ne "PLACED" || [$box yMin] != $row_y
                    || [$box dy] != $height || [regexp {__(tapvpwrvgnd|diode)_} $master_name]} {
                lappend fixed_spans [list [$box xMin] [$box xMax]]
            } else {
                lappend movable $other
            }
        }
        set start $row_min
        foreach span [concat [lsort -integer -index 0 $fixed_spans] [list [list $row_max $row_max]]] {
            lassign $span span_min span_max
            set segment_min [expr {max($start, $row_min)}]
            set segment_max [expr {min($span_min, $row_max)}]
            set start [expr {max($start, $span_max)}]
            if {$segment_max - $segment_min < $width} {
                continue
            }
            set near_x [expr {max($segment_min, min($x, $segment_max))}]
            set distance [expr {abs($near_x - $x) + abs($row_y - $y)}]
            if {$distance > $reach_dbu} {
                continue
            }
            set inside {}
            set used 0
            set savings 0
            foreach other $movable {
                set box [$other getBBox]
                if {[$box xMin] >= $segment_min && [$box xMax] <= $segment_max} {
                    lappend inside $other
                    incr used [$box dx]
                    set smaller [smaller_size [[$other getMaster] getName]]
                    if {$smaller ne "" && [downsizable $other]} {
                        incr savings [expr {max(0, [[$other getMaster] getWidth] - [$smaller getWidth])}]
                    }
                }
            }
            set free [expr {$segment_max - $segment_min - $used}]
            if {$free + $savings >= $width} {
                lappend segments [list $distance $row_y $segment_min $segment_max $free $inside]
            }
        }
    }
    foreach segment [lsort -integer -index 0 $segments] {
        lassign $segment distance row_y segment_min segment_max free inside
        set shrunk {}
        if {$free < $width} {
            # nearest to the point first
            set trial {}
            foreach other $inside {
                set box [$other getBBox]
                lappend trial [list $other [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]]
            }
            foreach entry [lsort -integer -index 1 $trial] {
                set other [lindex $entry 0]
                set old_master [$other getMaster]
                set smaller [smaller_size [$old_master getName]]
                if {$smaller eq "" || ![downsizable $other] || [$smaller getWidth] >= [$old_master getWidth]} {
                    continue
                }
                if {![try_smaller $other $smaller]} {
                    continue
                }
                lappend shrunk [list $other $old_master]
                set free [expr {$free + [$old_master getWidth] - [$smaller getWidth]}]
                if {$free >= $width} {
                    break
                }
            }
            if {$free < $width} {
                foreach done $shrunk {
                    lassign $done cell master
                    $cell swapMaster $master
                }
                continue
            }
        }
        # the gap opens at the end of the segment nearer the point; the cells there slide away from it
        set ordered {}
        foreach other $inside {
            lappend ordered [list $other [[$other getBBox] xMin] [[$other getBBox] xMax]]
        }
        set moves {}
        if {$x >= ($segment_min + $segment_max) / 2} {
            set gap [expr {$segment_max - $width}]
            set position $gap
            foreach entry [lsort -integer -decreasing -index 2 $ordered] {
                lassign $entry other other_min other_max
                if {$other_max <= $position} {
                    break
                }
                set position [expr {$position - ($other_max - $other_min)}]
                lappend moves [list $other $position]
            }
        } else {
            set gap $segment_min
            set position [expr {$segment_min + $width}]
            foreach entry [lsort -integer -index 1 $ordered] {
                lassign $entry other other_min other_max
                if {$other_min >= $position} {
                    break
                }
                lappend moves [list $other $position]
                set position [expr {$position + $other_max - $other_min}]
            }
        }
        foreach move $moves {
            lassign $move other new_x
            place_at_site $other [list $new_x $row_y]
            add_touched $other
        }
        foreach done $shrunk {
            lassign $done cell master
            add_touched $cell
            puts "eco: [$cell getName] goes from [$master getName] to [[$cell getMaster] getName] to make room for [$exclude getName]"
        }
        if {[llength $moves] > 0} {
            puts "eco: [llength $moves] cells slid along their row to make room for [$exclude getName]"
        }
        return [list $gap $row_y]
    }
    return ""
}

# a cell takes a larger master where the wider outline finds a free row stretch within
# eco_resize_reach of where it stands, its own place included, or else where its row neighbours can
# slide aside; no other cell moves
proc resize_in_room {inst master {allow_downsizing 0}} {
    set box [$inst getBBox]
    set site [free_site [$box xMin] [$box yMin] [$master getWidth] [dbu $::eco_resize_reach] $inst]
    set moves {}
    if {$site eq ""} {
        set room [shift_room $inst [$master getWidth]]
        if {$room ne ""} {
            lassign $room new_x moves
            set site [list $new_x [$box yMin]]
        } elseif {$allow_downsizing} {
            # the other cells' room is made before the swap, since the trials time the cell as it is
            set site [room_in_segments [$box xMin] [$box yMin] [$master getWidth] $::eco_move_reach $inst]
        }
        if {$site eq ""} {
            return 0
        }
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
        $inst setDoNotTouch $kept
        return 0
    }
    foreach move $moves {
        lassign $move other x
        place_at_site $other [list $x [$box yMin]]
        add_touched $other
    }
    place_at_site $inst $site
    $inst setDoNotTouch $kept
    add_touched $inst
    if {[llength $moves] > 0} {
        puts "eco: [llength $moves] cells beside [$inst getName] slid along their row to make room"
    }
    return 1
}

# the cells on the clock paths of all registers and SRAM clock pins, from the pin up to the root, and
# among them the buffers that the repairs put there, by the names that the repairs give
set repair_buffer_names {^(wire|load_slew|rebuffer|max_cap|max_length|split|buffer)[0-9]+$}
set clock_network [dict create]
set clock_path_buffers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || [dict exists $clock_network [$driver getName]]} {
            break
        }
        dict set clock_network [$driver getName] $driver
        set master [[$driver getMaster] getName]
        set input [clock_input $driver]
        if {[regexp {__(buf|clkbuf)_} $master] && [regexp $::repair_buffer_names [$driver getName]]
                && $input ne "NULL" && [llength [[$input getNet] getBTerms]] == 0} {
            dict set clock_path_buffers [$driver getName] $driver
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
}

# the routing stage's repair took two gated clock nets, whose gates' outputs are signal nets to it,
# for long signal wires and buffered them: on run B14 a buf_6 behind u_adapter's stage gate put its
# 70 registers 0.48 ns after the mean at ss. Such a buffer is taken out, and its loads go back on
# the gate's net
dict for {name buffer} $clock_path_buffers {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm X] getNet]
    set loads 0
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $buffer} {
            continue
        }
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $kept
        incr loads
    }
    $input_net setSigType CLOCK
    odb::dbInst_destroy $buffer
    dict unset touched_nets [$output_net getName]
    odb::dbNet_destroy $output_net
    dict unset clock_network $name
    dict set touched_nets [$input_net getName] $input_net
    puts "eco: $name, a buffer on a clock path, taken out, and its $loads loads moved to [$input_net getName]"
}

# a buffer of the distribution's upper levels whose wire runs across a whole space (a pad driving the
# branch buffers of the band and both channel halves) reads over the slew limit once routed (run B10:
# 0.52 ns on 1.3 mm of wire). A copy of it in the nearest free row stretch, on the same input, takes
# the loads on the far side of the longer axis, so that each drives about half the wire. This comes
# before the balancing, since a copy makes the registers below it earlier (run B14: 0.2 ns under
# clock_upper_13, whose copy came after the balancing)
hook_extract_routed $::flow_dir/extraction.rules
set split_clock 0
# the list is taken first, since fill cells that give way are destroyed during the loop
set upper_buffers {}
foreach inst [$block getInsts] {
    if {[string match clock_upper_* [$inst getName]]} {
        lappend upper_buffers $inst
    }
}
foreach inst $upper_buffers {
    set output [$inst findITerm X]
    set net [$output getNet]
    set pin [get_pins [get_full_name [get_cells [$inst getName]]]/X]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $eco_clock_split_slew} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] < 2} {
        continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    lassign [$inst getLocation] inst_x inst_y
    # the copy takes the half whose centre lies further from the buffer
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set position [expr {$axis == 1 ? $inst_x : $inst_y}]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] / double([llength $high])}]
    set moved [expr {abs($low_mean - $position) > abs($high_mean - $position) ? $low : $high}]
    set box [$inst getBBox]
    set site [free_site [$box xMin] [$box yMin] [[$inst getMaster] getWidth] [dbu $eco_buffer_reach]]
    if {$site eq ""} {
        # farther off, the copy stands towards the loads that it takes
        set moved_x [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / double([llength $moved]))}]
        set moved_y [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / double([llength $moved]))}]
        set toward_x [expr {round([$box xMin] + ($moved_x - [$box xMin]) * 0.25)}]
        set toward_y [expr {round([$box yMin] + ($moved_y - [$box yMin]) * 0.25)}]
        set site [free_site $toward_x $toward_y [[$inst getMaster] getWidth] [dbu $eco_clock_copy_reach]]
    }
    if {$site eq ""} {
        puts [format "eco: %s drives %.3f ns of slew and has no free row stretch for a copy" [$inst getName] $slew]
        continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    set copy_net [odb::dbNet_create $block "clknet_[$inst getName]_split"]
    $copy_net setSigType CLOCK
    set input_net [[$inst findITerm A] getNet]
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    # the distribution's cells are kept from the repairs, and are edited here on purpose
    foreach load $moved {
        set iterm [lindex $load 0]
        set load_inst [$iterm getInst]
        set kept [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $copy_net
        $load_inst setDoNotTouch $kept
    }
    place_at_site $copy $site
    $copy setDoNotTouch [$inst isDoNotTouch]
    foreach changed [list $input_net $net $copy_net] {
        dict set touched_nets [$changed getName] $changed
    }
    incr split_clock
    lassign $site site_x site_y
    puts [format "eco: %s drives %.3f ns of slew, and %s %.0f um from it takes %d of its %d loads" [$inst getName] $slew \
        [$copy getName] [expr {(abs($site_x - [$box xMin]) + abs($site_y - [$box yMin])) / 1000.0}] [llength $moved] [llength $loads]]
}
check_placement
filler_placement $fill_cells
puts "eco: $swapped instances swapped, [dict size $clock_path_buffers] clock path buffers taken out, $split_clock upper clock buffers copied, [dict size $touched_nets] nets to route again"
route_touched $touched_nets
set touched_nets [dict create]

# dsp_clk balanced again on the routed wires at ss. The taps' balance pads were chosen on the
# placement's estimate, and one notch word's registers, behind two pads, stood 0.69 ns after the mean
# at ss once routed, while SRAM clock pins stood up to 0.59 ns before it (run B13): a late tap loses
# pads or, with none left, takes the next larger buffer; a late leaf takes the next larger buffer;
# an early SRAM pin's driver, and a gate or driver whose registers stand early, get clkbuf_4 pads in
# the nearest free row stretch. The rounds are routed and extracted in turn
proc clock_tap_of {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 10 && $net ne "NULL"} {incr level} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set name [$driver getName]
        if {[string match clock_tap_* $name] && ![string match *_pad_* $name]} {
            return $driver
        }
        set input [clock_input $driver]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
array set next_clock_buffer {
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
array set smaller_clock_buffer {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
}
# pads make the paths that start at the cells behind them later: the count is held to what the
# worst setup slack at their outputs allows beyond eco_pad_setup_margin (run X11: pads behind a
# driver of the profile memory's registers left a path to a notch gate 0.26 ns short at ss)
proc pads_allowed {instances count} {
    set worst 1e9
    foreach inst $instances {
        foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    set allowed [expr {int(floor(($worst - $::eco_pad_setup_margin) / $::eco_balance_pad_delay))}]
    return [list [expr {max(0, min($count, $allowed))}] $worst]
}

# pads in front of a cell's clock input, each in the nearest free row stretch
proc add_pads {head input_pin count prefix} {
    set block [ord::get_db_block]
    set pad_master [[ord::get_db] findMaster $::clock_balance_pad]
    set box [$head getBBox]
    set placed 0
    for {set k 1} {$k <= $count} {incr k} {
        set pad [odb::dbInst_create $block $pad_master "${prefix}_$k"]
        set site [free_site [$box xMin] [$box yMin] [$pad_master getWidth] [dbu $::eco_buffer_reach]]
        if {$site eq ""} {
            # the north strip has no free stretch within reach (run X7: the reset synchronizer's
            # driver, 0.385 ns before the mean at ss, got none)
            set site [room_in_segments [$box xMin] [$box yMin] [$pad_master getWidth] $::eco_move_reach $pad]
        }
        if {$site eq ""} {
            odb::dbInst_destroy $pad
            break
        }
        set pad_net [odb::dbNet_create $block "clknet_${prefix}_$k"]
        $pad_net setSigType CLOCK
        set input_net [[$head findITerm $input_pin] getNet]
        set kept [$head isDoNotTouch]
        $head setDoNotTouch 0
        [$head findITerm $input_pin] disconnect
        [$head findITerm $input_pin] connect $pad_net
        $head setDoNotTouch $kept
        [$pad findITerm A] connect $input_net
        [$pad findITerm X] connect $pad_net
        place_at_site $pad $site
        dict set ::touched_nets [$input_net getName] $input_net
        dict set ::touched_nets [$pad_net getName] $pad_net
        incr placed
    }
    return $placed
}
for {set balance_round 1} {$balance_round <= $eco_balance_rounds} {incr balance_round} {
    global_route -start_incremental
    hook_extract_routed $::flow_dir/extraction.rules
    set arrivals {}
    set tap_arrivals [dict create]
    set leaf_arrivals [dict create]
    set head_arrivals [dict create]
    set head_registers [dict create]
    foreach pin [all_registers -clock dsp_clk -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late] || $late > 1e10} {
            continue
        }
        lappend arrivals $late
        set iterm [sta::sta_to_db_pin $pin]
        set tap [clock_tap_of $iterm]
        if {$tap ne ""} {
            dict lappend tap_arrivals [$tap getName] $late
        }
        set leaf [net_driver [$iterm getNet]]
        if {$leaf ne "" && [string match clock_leaf_* [$leaf getName]]} {
            dict lappend leaf_arrivals [$leaf getName] $late
            set head [net_driver [[$leaf findITerm A] getNet]]
            if {$head ne ""} {
                dict lappend head_arrivals [$head getName] $late
                dict lappend head_registers [$head getName] [get_property $pin instance]
            }
        }
    }
    set clock_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set edits 0
    set resized_taps {}
    set late_taps {}
    dict for {tap_name tap_late} $tap_arrivals {
        set tap [$block findInst $tap_name]
        set late [expr {([tcl::mathop::+ {*}$tap_late] / [llength $tap_late] - $clock_mean) / $clock_late_derate}]
        if {$late < $eco_balance_late} {
            continue
        }
        set pads 0
        while {[$block findInst ${tap_name}_pad_[expr {$pads + 1}]] ne "NULL"} {
            incr pads
        }
        set remove [expr {min($pads, int(floor($late / $eco_balance_pad_delay + 0.5)))}]
        if {$remove < 1 && $pads == 0 && $late >= $eco_balance_late_head} {
            lappend late_taps [list $tap_name $late]
            continue
        }
        if {$remove < 1} {
            set master [[$tap getMaster] getName]
            if {$pads == 0 && [info exists next_clock_buffer($master)]} {
                set larger [[ord::get_db] findMaster $next_clock_buffer($master)]
                if {[resize_in_room $tap $larger]} {
                    incr edits
                    lappend resized_taps $tap_name
                    puts [format "eco: %s's registers stand %.3f ns after the mean at ss, and with no pads it takes %s" \
                        $tap_name $late $next_clock_buffer($master)]
                }
            }
            continue
        }
        for {set k 0} {$k < $remove} {incr k} {
            set pad [$block findInst ${tap_name}_pad_[expr {$pads - $k}]]
            set pad_input [[$pad findITerm A] getNet]
            set pad_output [[$pad findITerm X] getNet]
            # every load of the pad goes to its input: the tap, and any gate that an earlier round
            # put on the pad's net (run X3 left one such gate without a driver)
            foreach load [$pad_output getITerms] {
                set load_inst [$load getInst]
                if {$load_inst eq $pad} {
                    continue
                }
                set kept [$load_inst isDoNotTouch]
                $load_inst setDoNotTouch 0
                $load disconnect
                $load connect $pad_input
                $load_inst setDoNotTouch $kept
            }
            odb::dbInst_destroy $pad
            dict unset touched_nets [$pad_output getName]
            odb::dbNet_destroy $pad_output
            dict set touched_nets [$pad_input getName] $pad_input
            incr edits
        }
        puts [format "eco: %s's registers stand %.3f ns after the mean at ss, so it loses %d of its %d pads" $tap_name $late $remove $pads]
    }
    # a gate or driver whose registers stand well after the mean, or a tap with no pads left, takes its
    # clock from the input of the buffer in front of it, one stage higher (run X1: a stage gate's 30
    # registers 0.46 ns after the mean at ss behind a clkbuf_4 tap of 0.38 ns, whose other gate was on
    # time), where the skipped stage does not leave it more than eco_promote_early before the mean.
    # Each takes wire and load onto the higher net, so a net whose driver reads over
    # eco_promote_slew takes none, and a net takes at most eco_promote_per_net a round (run X3: five
    # gates on one upper net raised its slew from 0.15 to 0.33 ns and its stage by 0.2 ns)
    set promoted {}
    set promotions [dict create]
    set candidates {}
    dict for {head_name head_late} $head_arrivals {
        lappend candidates [list $head_name [expr {([tcl::mathop::+ {*}$head_late] / [llength $head_late] - $clock_mean) / $clock_late_derate}]]
    }
    foreach entry $late_taps {
        lappend candidates $entry
    }
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
        lassign $entry head_name late
        if {$late < $eco_balance_late_head} {
            continue
        }
        set head [$block findInst $head_name]
        set input_pin [expr {[$head findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set input_net [[$head findITerm $input_pin] getNet]
        set upper [net_driver $input_net]
        if {$upper eq "" || ![regexp {__clkbuf_} [[$upper getMaster] getName]]} {
            continue
        }
        set upper_net [[$upper findITerm A] getNet]
        set top [net_driver $upper_net]
        if {$top eq ""} {
            continue
        }
        set top_pin [get_pins [get_full_name [get_cells [$top getName]]]/[expr {[$top findITerm X] ne "NULL" ? "X" : "GCLK"}]]
        set upper_name [get_full_name [get_cells [$upper getName]]]
        set stage [expr {([get_property [get_pins $upper_name/X] arrival_max_rise] - [get_property [get_pins $upper_name/A] arrival_max_rise]) / $clock_late_derate}]
        set top_slew [get_property $top_pin slew_max_rise]
        set taken [expr {[dict exists $promotions [$upper_net getName]] ? [dict get $promotions [$upper_net getName]] : 0}]
        # a clock gate's enable is timed to its clock, which comes earlier by the stage
        set enable_slack 1e9
        foreach enable {GATE SCE} {
            if {[$head findITerm $enable] ne "NULL"} {
                set slack [get_property [get_pins [get_full_name [get_cells [$head getName]]]/$enable] slack_max]
                if {[string is double -strict $slack]} {
                    set enable_slack [expr {min($enable_slack, $slack)}]
                }
            }
        }
        if {$enable_slack < $stage + $eco_promote_setup} {
            puts [format "eco: %s's registers stand %.3f ns after the mean at ss, but its enable has %.3f ns of setup slack for a stage of %.3f ns" \
                $head_name $late $enable_slack $stage]
            continue
        }
        if {$late - $stage < -$eco_promote_early || $top_slew > $eco_promote_slew || $taken >= $eco_promote_per_net} {
            puts [format "eco: %s's registers stand %.3f ns after the mean at ss; one stage higher (%.3f ns, %s at %.3f ns of slew with %d taken) is not open" \
                $head_name $late $stage [$top getName] $top_slew $taken]
            continue
        }
        dict set promotions [$upper_net getName] [expr {$taken + 1}]
        set kept [$head isDoNotTouch]
        $head setDoNotTouch 0
        [$head findITerm $input_pin] disconnect
        [$head findITerm $input_pin] connect $upper_net
        $head setDoNotTouch $kept
        dict set touched_nets [$input_net getName] $input_net
        dict set touched_nets [$upper_net getName] $upper_net
        lappend promoted $head_name
        incr edits
        puts [format "eco: %s's registers stand %.3f ns after the mean at ss, and it takes its clock from %s's input, %.3f ns earlier" \
            $head_name $late [$upper getName] $stage]
    }
    # a leaf's output slew at ss against the load on its net, fitted by a line for each size over this
    # round's leaves, and the wire's share of a leaf net's load per um, both from the extracted wires:
    # a merge may not bring the sibling over eco_clock_slew (run Y2: a clkbuf_8 that took a leaf 132 um
    # off drove ten registers at 0.231 ns, and 149 ps at tt against the clock report's 145)
    set fit_points [dict create]
    set load_per_um {}
    dict for {leaf_name leaf_late} $leaf_arrivals {
        set leaf [$block findInst $leaf_name]
        set output [[$leaf findITerm X] getNet]
        set output_pin [get_pins [get_full_name [get_cells $leaf_name]]/X]
        set slew [get_property $output_pin slew_max_rise]
        set load [get_property [get_nets -of_objects $output_pin] capacitance]
        dict lappend fit_points [[$leaf getMaster] getName] [list $load $slew]
        set wire [$output getWire]
        if {$wire ne "NULL"} {
            lappend load_per_um [list [expr {[llength [$output getITerms]] - 1}] [expr {[$wire getLength] / 1000.0}] $load]
        }
    }
    set slew_fit [dict create]
    dict for {fit_master points} $fit_points {
        set count [llength $points]
        if {$count < 5} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set sum_xx 0.0
        set sum_xy 0.0
        foreach point $points {
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set sum_xx [expr {$sum_xx + $x * $x}]
            set sum_xy [expr {$sum_xy + $x * $y}]
        }
        set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
        if {$spread <= 0} {
            continue
        }
        set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / $spread}]
        dict set slew_fit $fit_master [list [expr {($sum_y - $slope * $sum_x) / $count}] $slope]
    }
    # the wire's load per um, fitted with the pins' load per sink over the leaf nets (load = pins times
    # fanout plus wire times length), since the longer leaf nets also have more sinks
    set wire_load 0.0
    if {[llength $load_per_um] >= 5} {
        set ff 0.0
        set fl 0.0
        set ll 0.0
        set fc 0.0
        set lc 0.0
        foreach point $load_per_um {
            lassign $point f l c
            set ff [expr {$ff + $f * $f}]
            set fl [expr {$fl + $f * $l}]
            set ll [expr {$ll + $l * $l}]
            set fc [expr {$fc + $f * $c}]
            set lc [expr {$lc + $l * $c}]
        }
        set determinant [expr {$ff * $ll - $fl * $fl}]
        if {$determinant > 0} {
            set wire_load [expr {max(0.0, ($ff * $lc - $fl * $fc) / $determinant)}]
        }
    }
    if {$wire_load == 0.0} {
        error "eco: no fit of the leaf nets' load against their length"
    }
    set merged_into {}
    dict for {leaf_name leaf_late} $leaf_arrivals {
        set leaf [$block findInst $leaf_name]
        if {$leaf eq "NULL" || $leaf_name in $merged_into} {
            continue
        }
        set late [expr {([tcl::mathop::+ {*}$leaf_late] / [llength $leaf_late] - $clock_mean) / $clock_late_derate}]
        set master [[$leaf getMaster] getName]
        if {$late < $eco_balance_late_leaf} {
            continue
        }
        set head [net_driver [[$leaf findITerm A] getNet]]
        if {$head ne "" && [$head getName] in $promoted} {
            continue
        }
        if {[info exists next_clock_buffer($master)]} {
            set larger [[ord::get_db] findMaster $next_clock_buffer($master)]
            if {[resize_in_room $leaf $larger]} {
                incr edits
                puts [format "eco: %s's registers stand %.3f ns after the mean at ss, and it takes %s" $leaf_name $late $next_clock_buffer($master)]
                continue
            }
        }
        if {$late < $eco_merge_late || $head eq ""} {
            continue
        }
        # the nearest sibling leaf of at least this size, earlier by the gain, with room in its fanout
        set leaf_output [[$leaf findITerm X] getNet]
        set leaf_input [[$leaf findITerm A] getNet]
        set sinks {}
        foreach iterm [$leaf_output getITerms] {
            if {[$iterm getInst] ne $leaf} {
                lappend sinks $iterm
            }
        }
        regexp {_(\d+)$} $master -> leaf_size
        set box [$leaf getBBox]
        set best ""
        set best_distance ""
        foreach iterm [$leaf_input getITerms] {
            set sibling [$iterm getInst]
            set sibling_name [$sibling getName]
            if {$sibling eq $leaf || [$iterm isOutputSignal] || ![string match clock_leaf_* $sibling_name]
                    || ![dict exists $leaf_arrivals $sibling_name] || [$sibling findITerm X] eq "NULL"} {
                continue
            }
            set sibling_arrivals [dict get $leaf_arrivals $sibling_name]
            set sibling_late [expr {([tcl::mathop::+ {*}$sibling_arrivals] / [llength $sibling_arrivals] - $clock_mean) / $clock_late_derate}]
            if {![regexp {__clkbuf_(\d+)$} [[$sibling getMaster] getName] -> sibling_size] || $sibling_size < $leaf_size
                    || $late - $sibling_late < $eco_merge_gain} {
                continue
            }
            set sibling_fanout [expr {[llength [[[$sibling findITerm X] getNet] getITerms]] - 1}]
            set sibling_box [$sibling getBBox]
            set distance [expr {abs([$sibling_box xMin] - [$box xMin]) + abs([$sibling_box yMin] - [$box yMin])}]
            if {$sibling_fanout + [llength $sinks] > $eco_merge_fanout || $distance > [dbu $eco_merge_reach]
                    || ![dict exists $slew_fit [[$sibling getMaster] getName]]} {
                continue
            }
            lassign [dict get $slew_fit [[$sibling getMaster] getName]] intercept slope
            set merged_load [expr {[get_property [get_nets -of_objects [get_pins [get_full_name [get_cells $sibling_name]]/X]] capacitance]
                + [get_property [get_nets -of_objects [get_pins [get_full_name [get_cells $leaf_name]]/X]] capacitance]
                + $distance / 1000.0 * $wire_load}]
            set merged_slew [expr {$intercept + $slope * $merged_load}]
            if {$merged_slew > $eco_clock_slew} {
                continue
            }
            if {$best eq "" || $distance < $best_distance} {
                set best $sibling
                set best_distance $distance
                set best_late $sibling_late
            }
        }
        if {$best eq ""} {
            puts [format "eco: %s's registers stand %.3f ns after the mean at ss, with no room for a larger size and no sibling to take them" $leaf_name $late]
            continue
        }
        set best_output [[$best findITerm X] getNet]
        foreach sink $sinks {
            set sink_inst [$sink getInst]
            set kept [$sink_inst isDoNotTouch]
            $sink_inst setDoNotTouch 0
            $sink disconnect
            $sink connect $best_output
            $sink_inst setDoNotTouch $kept
        }
        $leaf setDoNotTouch 0
        odb::dbInst_destroy $leaf
        dict unset touched_nets [$leaf_output getName]
        odb::dbNet_destroy $leaf_output
        dict set touched_nets [$leaf_input getName] $leaf_input
        dict set touched_nets [$best_output getName] $best_output
        lappend merged_into [$best getName]
        incr edits
        puts [format "eco: %s's registers stand %.3f ns after the mean at ss, with no room for a larger size, and go to %s (%.3f ns after, %.0f um off)" \
            $leaf_name $late [$best getName] $best_late [expr {$best_distance / 1000.0}]]
    }
    foreach pin [concat [get_pins -quiet -hierarchical */clk0] [get_pins -quiet -hierarchical */clk1]] {
        set early [expr {($clock_mean - [get_property $pin arrival_max_rise]) / $clock_late_derate}]
        set count [expr {int(floor($early / $eco_balance_pad_delay + 0.5))}]
        if {$early < $eco_balance_late || $count < 1} {
            continue
        }
        # the SRAM pin's leaf, and the driver in front of it
        set leaf [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        set driver [net_driver [[$leaf findITerm A] getNet]]
        if {$driver eq "" || ![string match clock_driver_sram_* [$driver getName]]} {
            puts "eco: [get_full_name $pin] has no SRAM clock driver of its own, left as it is"
            continue
        }
        lassign [pads_allowed [list [get_property $pin instance]] $count] allowed worst
        set placed [expr {$allowed > 0 ? [add_pads $driver A $allowed "[$driver getName]_pad_r$balance_round"] : 0}]
        incr edits $placed
        puts [format "eco: %s stands %.3f ns before the mean at ss, and its driver gets %d of %d pads (setup slack %.3f ns from the macro)" \
            [get_full_name $pin] $early $placed $count $worst]
    }
    # a gate or driver whose registers stand well before the mean, behind light leaves, gets pads in
    # front of its clock input in the same way (run B13: a driver of one leaf and three registers,
    # 0.53 ns early at ss once its tap's pads had gone)
    dict for {head_name head_late} $head_arrivals {
        set head [$block findInst $head_name]
        set early [expr {($clock_mean - [tcl::mathop::+ {*}$head_late] / [llength $head_late]) / $clock_late_derate}]
        set count [expr {int(floor($early / $eco_balance_pad_delay + 0.5))}]
        if {$early < $eco_balance_early_head || $count < 1} {
            continue
        }
        set input_pin [expr {[$head findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        lassign [pads_allowed [dict get $head_registers $head_name] $count] allowed worst
        set placed [expr {$allowed > 0 ? [add_pads $head $input_pin $allowed "${head_name}_balance_pad_r$balance_round"] : 0}]
        incr edits $placed
        # where setup leaves no room for a pad, a driver and its leaves take the next smaller clock
        # buffer, a delay of a few tens of picoseconds that needs no room (run X12: a driver's 33
        # registers 0.414 ns before the mean at ss with 0.506 ns of setup slack behind them)
        if {$placed == 0 && $worst >= $eco_pad_setup_margin + $eco_downsize_clock_slack && [$head findITerm X] ne "NULL"} {
            set shrunk {}
            set leaves {}
            foreach iterm [[[$head findITerm X] getNet] getITerms] {
                set leaf [$iterm getInst]
                if {![$iterm isOutputSignal] && [string match clock_leaf_* [$leaf getName]]} {
                    lappend leaves $leaf
                }
            }
            foreach cell [concat [list $head] $leaves] {
                set master [[$cell getMaster] getName]
                if {[info exists smaller_clock_buffer($master)]} {
                    set kept [$cell isDoNotTouch]
                    $cell setDoNotTouch 0
                    if {[$cell swapMaster [[ord::get_db] findMaster $smaller_clock_buffer($master)]]} {
                        lappend shrunk [$cell getName]
                        add_touched $cell
                    }
                    $cell setDoNotTouch $kept
                }
            }
            if {[llength $shrunk] > 0} {
                incr edits [llength $shrunk]
                puts [format "eco: %s's registers stand %.3f ns before the mean at ss with %.3f ns of setup slack behind them, and %s take the next smaller clock buffer" \
                    $head_name $early $worst [join $shrunk {, }]]
            }
        }
        puts [format "eco: %s's registers stand %.3f ns before the mean at ss, and it gets %d of %d pads (setup slack %.3f ns from them)" \
            $head_name $early $placed $count $worst]
    }
    puts [format "eco: balance round %d on a register mean of %.3f ns at ss: %d edits" $balance_round [expr {$clock_mean / $clock_late_derate}] $edits]
    if {$edits == 0} {
        global_route -end_incremental
        break
    }
    check_placement
    filler_placement $fill_cells
    route_touched $touched_nets
    set touched_nets [dict create]
}

# the repair takes back a last round that brings new violations, and can leave a driver over the
# slew limit, mostly a weak and-or-invert cell with a long wire in the crowded band, where neither the
# routed repair's cells nor a legalized larger drive fit (run B10: 4 of 17 in place, and legalizing
# them in run B9 moved cells by up to 1.3 mm). Such a driver takes a larger size where the wider cell
# finds room beside it; else a buffer in the nearest free row stretch beside it takes over all its
# loads (a buffer 50 um from an o31ai_1 raised its slew from 0.57 to 1.24 ns in run B14, so the size
# comes first). No other cell moves. The rounds are routed and extracted in turn, since the new wires
# change their neighbours' load
# a net's routed length against the half perimeter of its pins' cells: incremental routing in the
# crowded north strip took two nets of B15 round by three to four times that (an inv_2 at 0.87 ns of
# slew on 486 um of wire for 142 um between its pins), and routed alone again they took 152 and 111 um
proc detour {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    expr {[$wire getLength] > $::eco_detour_ratio * $span + [dbu $::eco_detour_margin]}
}

# the mean place of a net's loads
proc loads_centre {net driver_iterm} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver_iterm} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# the output pins over the routed slew limit, on the extracted wires, as {instance pin slew load}
proc slow_drivers {} {
    set block [ord::get_db_block]
    set found {}
    foreach pin [get_pins -hierarchical -filter "direction==output"] {
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            continue
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew <= $::routed_max_transition} {
            continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $::clock_network [$inst getName]]
                || [regexp {^(clock_|clone_)} [$inst getName]]} {
            continue
        }
        regexp {/([^/]+)$} [get_full_name $pin] -> pin_name
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin_name"
        }
        lappend found [list $inst $iterm $slew [get_property [get_nets -of_objects $pin] capacitance]]
    }
    return $found
}

set slew_buffer_master [[ord::get_db] findMaster $eco_slew_buffer]
if {$slew_buffer_master eq "NULL"} {
    error "eco: no master $eco_slew_buffer"
}
set buffered 0
set upsized 0
set pulled 0
set rerouted 0
set relocated 0
source [file join [file dirname [info script]] port_buffers.tcl]
for {set slew_round 1} {$slew_round <= $eco_slew_rounds} {incr slew_round} {
    global_route -start_incremental
    hook_extract_routed $::flow_dir/extraction.rules
    set slow_drivers [slow_drivers]
    set edits 0
    foreach entry $slow_drivers {
        lassign $entry inst iterm slew load
        set net [$iterm getNet]
        set master_name [[$inst getMaster] getName]
        if {$net ne "NULL" && [detour $net]} {
            dict set touched_nets [$net getName] $net
            incr rerouted
            incr edits
            puts [format "eco: %s drives %.3f ns of slew on %.0f um of wire, far round its pins, which is routed again" \
                [$inst getName] $slew [expr {[[$net getWire] getLength] / 1000.0}]]
            continue
        }
        set larger [larger_size $master_name $slew $eco_resize_target]
        # where the wanted size finds no room, each smaller step up is tried in turn, since any larger
        # drive brings the slew down (run Y1: a buf_4 at 0.63 ns in the full south strip, with room
        # for two sites, found none for a buf_12)
        set resized ""
        foreach candidate [concat [larger_steps $master_name $larger] [footprint_steps $master_name]] {
            if {[resize_in_room $inst $candidate 1]} {
                set resized $candidate
                break
            }
        }
        if {$resized ne ""} {
            incr upsized
            incr edits
            puts [format "eco: %s drives %.3f ns of slew, and takes %s in its room" [$inst getName] $slew [$resized getName]]
            continue
        }
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
            puts [format "eco: %s drives %.3f ns of slew on a net with a port or of another kind, left as it is" [$inst getName] $slew]
            continue
        }
        # a weak driver whose one load is a buffer far off (the repairs' buffers stand where they
        # found room, up to 250 um away on run X8): the buffer comes beside the driver, so that the
        # driver sees only its input and the buffer drives the wire
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                lappend loads $other
            }
        }
        if {[llength $loads] == 1} {
            set load_inst [[lindex $loads 0] getInst]
            set load_box [$load_inst getBBox]
            set box [$inst getBBox]
            set apart [expr {abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin])}]
            if {[buffer_master [$load_inst getMaster]] && [$load_inst getPlacementStatus] eq "PLACED"
                    && ![$load_inst isDoNotTouch] && ![dict exists $clock_network [$load_inst getName]]
                    && $apart > [dbu $eco_pull_distance] && $apart <= [dbu $eco_pull_reach]} {
                set site [free_site [$box xMax] [$box yMin] [[$load_inst getMaster] getWidth] [dbu $eco_resize_reach] $load_inst]
                if {$site eq ""} {
                    set site [room_in_segments [$box xMax] [$box yMin] [[$load_inst getMaster] getWidth] $eco_move_reach $load_inst]
                }
                if {$site ne ""} {
                    place_at_site $load_inst $site
                    add_touched $load_inst
                    incr edits
                    incr pulled
                    puts [format "eco: %s drives %.3f ns of slew to %s %.0f um off, which comes beside it" [$inst getName] $slew \
                        [$load_inst getName] [expr {$apart / 1000.0}]]
                    continue
                }
            }
        }
        # a buffer that stands farther from its loads than the cell that drives it (a repair's
        # clkbuf_8 of B15 stood 128 um north of its driver with one load 888 um off, 0.55 ns of slew,
        # in a strip with no room for a larger size) goes beside that driver, in a larger size where
        # one is wanted, if the free stretch there is nearer to the loads by eco_relocate_gain
        if {[regexp {__(buf|clkbuf)_[0-9]+$} $master_name] && [$inst findITerm A] ne "NULL" && $net ne "NULL"
                && [llength [$net getBTerms]] == 0 && ![$inst isDoNotTouch]} {
            set source [net_driver [[$inst findITerm A] getNet]]
            set centre [loads_centre $net $iterm]
            if {$source ne "" && ![[$source getMaster] isBlock] && $centre ne ""} {
                lassign $centre load_x load_y
                set box [$inst getBBox]
                set source_box [$source getBBox]
                set here [expr {abs([$box xMin] - $load_x) + abs([$box yMin] - $load_y)}]
                set there [expr {abs([$source_box xMin] - $load_x) + abs([$source_box yMin] - $load_y)}]
                set target [expr {$larger ne "" ? $larger : [$inst getMaster]}]
                set site ""
                if {$there < $here - [dbu $eco_relocate_gain]} {
                    set site [free_site [$source_box xMin] [$source_box yMin] [$target getWidth] [dbu $eco_buffer_reach] $inst]
                }
                if {$site ne ""} {
                    lassign $site site_x site_y
                    set moved_to [expr {abs($site_x - $load_x) + abs($site_y - $load_y)}]
                    if {$moved_to < $here - [dbu $eco_relocate_gain] && ($target eq [$inst getMaster] || [$inst swapMaster $target])} {
                        add_touched $inst
                        place_at_site $inst $site
                        add_touched $inst
                        incr relocated
                        incr edits
                        puts [format "eco: %s drives %.3f ns of slew from %.0f um off its loads, and goes beside its driver %s as %s, %.0f um off them" \
                            [$inst getName] $slew [expr {$here / 1000.0}] [$source getName] [$target getName] [expr {$moved_to / 1000.0}]]
                        continue
                    }
                }
            }
        }
        if {[regexp {__(buf|inv|clkbuf|clkinv|bufinv)_([0-9]+)$} $master_name -> kind drive] && $drive >= 4} {
            puts [format "eco: %s drives %.3f ns of slew as a %s, which a buffer of its own strength would only delay, and has no room for a larger size" \
                [$inst getName] $slew $master_name]
            continue
        }
        set driver_slack [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $driver_slack] && $driver_slack < $eco_slew_buffer_setup} {
            puts [format "eco: %s drives %.3f ns of slew with %.3f ns of setup slack, too little for a buffer's delay" [$inst getName] $slew $driver_slack]
            continue
        }
        if {$load < $eco_buffer_min_load} {
            puts [format "eco: %s drives %.3f ns of slew into %.1f fF, which a buffer's input and wire would match, and has no room for a larger size" \
                [$inst getName] $slew [expr {$load * 1000.0}]]
            continue
        }
        set box [$inst getBBox]
        set buffer [odb::dbInst_create $block $slew_buffer_master "eco_slew_buffer_$buffered"]
        set site [free_site [$box xMax] [$box yMin] [$slew_buffer_master getWidth] [dbu $eco_buffer_reach]]
        if {$site eq ""} {
            set site [room_in_segments [$box xMax] [$box yMin] [$slew_buffer_master getWidth] $eco_move_reach $buffer]
        }
        if {$site eq ""} {
            odb::dbInst_destroy $buffer
            puts [format "eco: %s drives %.3f ns of slew and has room neither for a larger size nor for a buffer" [$inst getName] $slew]
            continue
        }
        set buffer_net [odb::dbNet_create $block "eco_slew_net_$buffered"]
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                $load disconnect
                $load connect $buffer_net
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        place_at_site $buffer $site
        dict set touched_nets [$net getName] $net
        dict set touched_nets [$buffer_net getName] $buffer_net
        incr buffered
        incr edits
        puts [format "eco: %s drives %.3f ns of slew, and %s beside it takes its loads" [$inst getName] $slew [$buffer getName]]
    }
    puts "eco: slew round $slew_round: [llength $slow_drivers] drivers over $routed_max_transition ns, $edits edited"
    if {$edits == 0} {
        global_route -end_incremental
        break
    }
    check_placement
    filler_placement $fill_cells
    route_touched $touched_nets
    set touched_nets [dict create]
}
# the last round's wires are routed together too, and may go round again: each pass routes only the
# nets over the slew limit that run far round their pins, until none is left
for {set pass 1} {$pass <= $eco_detour_passes} {incr pass} {
    global_route -start_incremental
    hook_extract_routed $::flow_dir/extraction.rules
    set detoured 0
    foreach entry [slow_drivers] {
        lassign $entry inst iterm slew load
        set net [$iterm getNet]
        if {$net ne "NULL" && [detour $net]} {
            dict set touched_nets [$net getName] $net
            incr detoured
            puts [format "eco: %s drives %.3f ns of slew on %.0f um of wire, far round its pins, which is routed again alone" \
                [$inst getName] $slew [expr {[[$net getWire] getLength] / 1000.0}]]
        }
    }
    puts "eco: detour pass $pass: $detoured nets routed again"
    if {$detoured == 0} {
        global_route -end_incremental
        break
    }
    incr rerouted $detoured
    route_touched $touched_nets
    set touched_nets [dict create]
}
puts "eco: $upsized slow drivers took a larger size, $relocated went beside their driver, $pulled had their buffer brought beside them, $buffered got a buffer and $rerouted nets were routed again"

# the balancing moves registers' clocks by up to a few tenths of a nanosecond after the routed repair
# had mended hold: on run X1 the registers that capture err_value, two pads later, missed hold at ff
# by 0.11 ns from the port, whose budget counts from the register mean. The constraints are read
# again on the balanced tree, as sign-off reads them, and after the last of the other edits (on run
# X3 the slew edits, which came later, took one such input from 0.0 to -0.011 ns) a register input
# still under eco_hold_fix_slack at ff with more than eco_hold_fix_setup of setup slack gets a
# delay cell of its own in front of it, in the nearest free row stretch
load_constraints
set_propagated_clock [all_clocks]
global_route -start_incremental
hook_extract_routed $::flow_dir/extraction.rules
set hold_master [[ord::get_db] findMaster $eco_hold_fix_cell]
if {$hold_master eq "NULL"} {
    error "eco: no master $eco_hold_fix_cell"
}
set hold_fixed 0
set hold_left 0
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
        continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || $hold >= $eco_hold_fix_slack} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![string is double -strict $setup] || $setup < $eco_hold_fix_setup || $net eq "NULL"} {
        puts [format "eco: %s misses hold by %.3f ns at ff with %s ns of setup slack, left as it is" [get_full_name $pin] $hold $setup]
        incr hold_left
        continue
    }
    set box [[$iterm getInst] getBBox]
    set site [free_site [$box xMin] [$box yMin] [$hold_master getWidth] [dbu $eco_buffer_reach]]
    if {$site eq ""} {
        puts [format "eco: %s misses hold by %.3f ns at ff and has no free row stretch for a delay cell" [get_full_name $pin] $hold]
        incr hold_left
        continue
    }
    set cell [odb::dbInst_create $block $hold_master "eco_hold_delay_$hold_fixed"]
    set cell_net [odb::dbNet_create $block "eco_hold_net_$hold_fixed"]
    $iterm disconnect
    $iterm connect $cell_net
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $cell_net
    place_at_site $cell $site
    dict set touched_nets [$net getName] $net
    dict set touched_nets [$cell_net getName] $cell_net
    incr hold_fixed
    puts [format "eco: %s stands at %.3f ns of hold at ff with %.3f ns of setup, and gets %s" [get_full_name $pin] $hold $setup [$cell getName]]
}
puts "eco: $hold_fixed register inputs got a hold delay cell, $hold_left left"
if {$hold_fixed > 0} {
    check_placement
    filler_placement $fill_cells
    route_touched $touched_nets
    set touched_nets [dict create]
} else {
    global_route -end_incremental
}


# nets that the antenna report lists with a violated ratio
proc antenna_nets {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    set net ""
    foreach line [split $text \n] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            set net $name
        } elseif {[string match *VIOLATED* $line] && $net ne "" && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

# antennas on the new wires get diodes, in the room of the fill, which comes back after each round.
# The decap cells beside the gates of a violating net give way too, since the diodes found no room
# beside a clock gate's enable pin among them; and a net that still violates after a round is routed
# again from its guides
set violations [check_antennas -report_file $report_dir/antenna.rpt]
for {set round 1} {$violations > 0 && $round <= $antenna_rounds} {incr round} {
    set nets [antenna_nets $report_dir/antenna.rpt]
    if {[llength $nets] == 0} {
        error "eco: the antenna report names no violating net of the $violations counted"
    }
    puts "eco: antenna round $round on $violations nets: [join $nets {, }]"
    set reach [dbu $eco_fill_reach]
    set boxes {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: antenna net $name is not in the design"
        }
        foreach iterm [$net getITerms] {
            lappend boxes [[$iterm getInst] getBBox]
        }
    }
    set cleared 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match {*__fill_*} $master]} {
            odb::dbInst_destroy $inst
            continue
        }
        if {![string match {*__decap_*} $master]} {
            continue
        }
        set box [$inst getBBox]
        foreach pin_box $boxes {
            if {abs([$box xMin] - [$pin_box xMin]) <= $reach && abs([$box yMin] - [$pin_box yMin]) <= $reach} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    puts "eco: $cleared decap cells beside the violating nets' pins taken out"
    if {$round > 1} {
        global_route -start_incremental
        foreach name $nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement
    filler_placement $fill_cells
    connect_supplies
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_time_limit $route_time_limit -output_drc $report_dir/eco_drc.rpt
    set violations [check_antennas -report_file $report_dir/antenna.rpt]
}
if {$violations > 0} {
    error "eco: $violations nets still break an antenna rule after $antenna_rounds rounds"
}

# the whole design is checked again, since the new wires may break a rule beside them; the report
# takes the place of the routing stage's as that of the last route
detailed_route -check_only -output_drc $report_dir/route_drc.rpt
if {![file exists $report_dir/route_drc.rpt]} {
    error "eco: the router wrote no report of its violations"
}
set handle [open $report_dir/route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$router_violations > 0} {
    error "eco: $router_violations router violations after the ECO, listed in $report_dir/route_drc.rpt"
}

check_placement
source [file join [file dirname [info script]] port_buffers.tcl]
check_port_buffers eco
source [file join [file dirname [info script]] net_drivers.tcl]
check_net_drivers eco

# setup at ss and hold at ff on extracted wires, none below zero, with the constraints read on the
# final tree as sign-off reads them (their port budgets count from the register mean)
load_constraints
set_propagated_clock [all_clocks]
hook_extract_routed $::flow_dir/extraction.rules
foreach clock {dsp_clk hclk} {
    foreach corner {ss ff} delay {max min} check {setup hold} {
        set worst [lindex [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -sort_by_slack] 0]
        if {$worst eq ""} {
            error "eco: no $check path of $clock at $corner"
        }
        set slack [get_property $worst slack]
        puts [format "eco: %s %s at %s worst slack %.3f" $clock $check $corner $slack]
        if {$slack < 0.0} {
            report_checks -path_group $clock -corner $corner -path_delay $delay -group_path_count 5 \
                -format full_clock_expanded > $report_dir/eco_failed_${clock}_$check.txt
            error "eco: $check of $clock at $corner fails after the ECO, paths in $report_dir/eco_failed_${clock}_$check.txt"
        }
    }
}

save_stage 9_eco
write_verilog $flow_dir/nlc_routed.v
write_verilog -include_pwr_gnd $flow_dir/nlc_routed_power.v
