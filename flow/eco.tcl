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
proc free_site {x y width reach} {
    set block [ord::get_db_block]
    set best ""
    set best_distance ""
    set occupied [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {abs([$box yMin] - $y) > $reach + 3000 || [$box xMax] < $x - $reach - 50000 || [$box xMin] > $x + $reach + 50000} {
            continue
        }
        if {[regexp {__(fill|decap)_} [[$inst getMaster] getName]]} {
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

# the repair takes back a last round that brings new violations, and can leave a driver over the
# slew limit, mostly a weak and-or-invert cell with a long wire in the crowded band, where neither the
# routed repair's cells nor a larger drive fit (run B10: 4 of 17 in place, and legalizing them in run
# B9 moved cells by up to 1.3 mm). Such a net gets a buffer in the nearest free row stretch beside
# its driver, which takes over all its loads; no other cell moves
# dsp_clk balanced again on the routed wires at ss. The taps' balance pads were chosen on the
# placement's estimate, and one notch word's registers, behind two pads, stood 0.69 ns after the mean
# at ss once routed, while SRAM clock pins stood up to 0.59 ns before it (run B13): a late tap loses
# pads, and an early SRAM pin's driver gets clkbuf_4 pads in the nearest free row stretch
proc clock_tap_of {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 10 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [$driver getName]
        if {[string match clock_tap_* $name] && ![string match *_pad_* $name]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
proc set_kept {inst kept} {
    $inst setDoNotTouch $kept
}
hook_extract_routed $::flow_dir/extraction.rules
set arrivals {}
set tap_arrivals [dict create]
foreach pin [all_registers -clock dsp_clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || $late > 1e10} {
        continue
    }
    lappend arrivals $late
    set tap [clock_tap_of [sta::sta_to_db_pin $pin]]
    if {$tap ne ""} {
        dict lappend tap_arrivals [$tap getName] $late
    }
}
set clock_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set pads_removed 0
dict for {tap_name tap_late} $tap_arrivals {
    set tap [$block findInst $tap_name]
    set late [expr {([tcl::mathop::+ {*}$tap_late] / [llength $tap_late] - $clock_mean) / $clock_late_derate}]
    set pads 0
    while {[$block findInst ${tap_name}_pad_[expr {$pads + 1}]] ne "NULL"} {
        incr pads
    }
    set remove [expr {min($pads, int(floor($late / $eco_balance_pad_delay + 0.5)))}]
    if {$late < $eco_balance_late || $remove < 1} {
        continue
    }
    for {set k 0} {$k < $remove} {incr k} {
        set pad [$block findInst ${tap_name}_pad_[expr {$pads - $k}]]
        set pad_input [[$pad findITerm A] getNet]
        set pad_output [[$pad findITerm X] getNet]
        set kept [$tap isDoNotTouch]
        set_kept $tap 0
        set_kept $pad 0
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $pad_input
        odb::dbInst_destroy $pad
        if {[llength [$pad_output getITerms]] == 0} {
            odb::dbNet_destroy $pad_output
        }
        set_kept $tap $kept
        dict set touched_nets [$pad_input getName] $pad_input
        incr pads_removed
    }
    puts [format "eco: %s's registers stand %.3f ns after the mean at ss, so it loses %d of its %d pads" $tap_name $late $remove $pads]
}
set pad_master [[ord::get_db] findMaster $clock_balance_pad]
set pads_added 0
foreach pin [concat [get_pins -quiet -hierarchical */clk0] [get_pins -quiet -hierarchical */clk1]] {
    set early [expr {($clock_mean - [get_property $pin arrival_max_rise]) / $clock_late_derate}]
    set count [expr {int(floor($early / $eco_balance_pad_delay + 0.5))}]
    if {$early < $eco_balance_late || $count < 1} {
        continue
    }
    # the SRAM pin's leaf, and the driver in front of it
    set leaf_net [[sta::sta_to_db_pin $pin] getNet]
    set leaf ""
    foreach candidate [$leaf_net getITerms] {
        if {[$candidate isOutputSignal]} {
            set leaf [$candidate getInst]
        }
    }
    set driver ""
    foreach candidate [[[$leaf findITerm A] getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
        }
    }
    if {$driver eq "" || ![string match clock_driver_sram_* [$driver getName]]} {
        puts "eco: [get_full_name $pin] has no SRAM clock driver of its own, left as it is"
        continue
    }
    set box [$driver getBBox]
    set placed 0
    for {set k 1} {$k <= $count} {incr k} {
        set site [free_site [$box xMin] [$box yMin] [$pad_master getWidth] [dbu $eco_buffer_reach]]
        if {$site eq ""} {
            break
        }
        lassign $site site_x site_y
        foreach other [$block getInsts] {
            if {![regexp {__(fill|decap)_} [[$other getMaster] getName]]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMax] > $site_x && [$other_box xMin] < $site_x + [$pad_master getWidth]
                    && [$other_box yMin] < $site_y + [$pad_master getHeight] && [$other_box yMax] > $site_y} {
                odb::dbInst_destroy $other
            }
        }
        set pad [odb::dbInst_create $block $pad_master "[$driver getName]_pad_$k"]
        set pad_net [odb::dbNet_create $block "clknet_[$driver getName]_pad_$k"]
        $pad_net setSigType CLOCK
        set input_net [[$driver findITerm A] getNet]
        set kept [$driver isDoNotTouch]
        set_kept $driver 0
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $pad_net
        set_kept $driver $kept
        [$pad findITerm A] connect $input_net
        [$pad findITerm X] connect $pad_net
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == $site_y} {
                $pad setOrient [$row getOrient]
                break
            }
        }
        $pad setLocation $site_x $site_y
        $pad setPlacementStatus PLACED
        dict set touched_nets [$input_net getName] $input_net
        dict set touched_nets [$pad_net getName] $pad_net
        incr placed
        incr pads_added
    }
    puts [format "eco: %s stands %.3f ns before the mean at ss, and its driver gets %d of %d pads" [get_full_name $pin] $early $placed $count]
}
# a gate or driver whose registers stand well before the mean, behind light leaves, gets pads in front
# of its clock input in the same way (run B13: a driver of one leaf and three registers, 0.53 ns early
# at ss once its tap's pads had gone)
set head_arrivals [dict create]
foreach pin [all_registers -clock dsp_clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || $late > 1e10} {
        continue
    }
    set leaf_net [[sta::sta_to_db_pin $pin] getNet]
    set head ""
    foreach candidate [$leaf_net getITerms] {
        if {[$candidate isOutputSignal] && [string match clock_leaf_* [[$candidate getInst] getName]]} {
            set input_net [[[$candidate getInst] findITerm A] getNet]
            foreach upper [$input_net getITerms] {
                if {[$upper isOutputSignal]} {
                    set head [$upper getInst]
                }
            }
        }
    }
    if {$head ne ""} {
        dict lappend head_arrivals [$head getName] $late
    }
}
dict for {head_name head_late} $head_arrivals {
    set head [$block findInst $head_name]
    set early [expr {($clock_mean - [tcl::mathop::+ {*}$head_late] / [llength $head_late]) / $clock_late_derate}]
    set count [expr {int(floor($early / $eco_balance_pad_delay + 0.5))}]
    if {$early < $eco_balance_early_head || $count < 1} {
        continue
    }
    set input_pin [expr {[$head findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set box [$head getBBox]
    set placed 0
    for {set k 1} {$k <= $count} {incr k} {
        set site [free_site [$box xMin] [$box yMin] [$pad_master getWidth] [dbu $eco_buffer_reach]]
        if {$site eq ""} {
            break
        }
        lassign $site site_x site_y
        foreach other [$block getInsts] {
            if {![regexp {__(fill|decap)_} [[$other getMaster] getName]]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMax] > $site_x && [$other_box xMin] < $site_x + [$pad_master getWidth]
                    && [$other_box yMin] < $site_y + [$pad_master getHeight] && [$other_box yMax] > $site_y} {
                odb::dbInst_destroy $other
            }
        }
        set pad [odb::dbInst_create $block $pad_master "${head_name}_balance_pad_$k"]
        set pad_net [odb::dbNet_create $block "clknet_${head_name}_balance_pad_$k"]
        $pad_net setSigType CLOCK
        set input_net [[$head findITerm $input_pin] getNet]
        set kept [$head isDoNotTouch]
        set_kept $head 0
        [$head findITerm $input_pin] disconnect
        [$head findITerm $input_pin] connect $pad_net
        set_kept $head $kept
        [$pad findITerm A] connect $input_net
        [$pad findITerm X] connect $pad_net
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == $site_y} {
                $pad setOrient [$row getOrient]
                break
            }
        }
        $pad setLocation $site_x $site_y
        $pad setPlacementStatus PLACED
        dict set touched_nets [$input_net getName] $input_net
        dict set touched_nets [$pad_net getName] $pad_net
        incr placed
        incr pads_added
    }
    puts [format "eco: %s's registers stand %.3f ns before the mean at ss, and it gets %d of %d pads" $head_name $early $placed $count]
}
if {$pads_removed + $pads_added > 0} {
    check_placement
    filler_placement $fill_cells
}
puts "eco: $pads_removed balance pads taken out, $pads_added put in"

# a buffer of the distribution's upper levels whose wire runs across a whole space (a pad driving the
# branch buffers of the band and both channel halves) reads over the slew limit once routed (run B10:
# 0.52 ns on 1.3 mm of wire). A copy of it in the nearest free row stretch, on the same input, takes
# the loads on the far side of the longer axis, so that each drives about half the wire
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
        puts [format "eco: %s drives %.3f ns of slew and has no free row stretch for a copy" [$inst getName] $slew]
        continue
    }
    lassign $site site_x site_y
    foreach other [$block getInsts] {
        if {![regexp {__(fill|decap)_} [[$other getMaster] getName]]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMax] > $site_x && [$other_box xMin] < $site_x + [[$inst getMaster] getWidth]
                && [$other_box yMin] < $site_y + [[$inst getMaster] getHeight] && [$other_box yMax] > $site_y} {
            odb::dbInst_destroy $other
        }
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
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $site_y} {
            $copy setOrient [$row getOrient]
            break
        }
    }
    $copy setLocation $site_x $site_y
    $copy setPlacementStatus PLACED
    foreach changed [list $input_net $net $copy_net] {
        dict set touched_nets [$changed getName] $changed
    }
    incr split_clock
    puts [format "eco: %s drives %.3f ns of slew, and %s beside it takes %d of its %d loads" [$inst getName] $slew \
        [$copy getName] [llength $moved] [llength $loads]]
}
if {$split_clock > 0} {
    check_placement
    filler_placement $fill_cells
}

set slew_buffer_master [[ord::get_db] findMaster $eco_slew_buffer]
if {$slew_buffer_master eq "NULL"} {
    error "eco: no master $eco_slew_buffer"
}
hook_extract_routed $::flow_dir/extraction.rules
set slow_drivers {}
foreach pin [get_pins -hierarchical -filter "direction==output"] {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        continue
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew <= $routed_max_transition} {
        continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [regexp {clkbuf|clkp|dly|clkinv} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    regexp {/([^/]+)$} [get_full_name $pin] -> pin_name
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin_name"
    }
    lappend slow_drivers [list $inst $iterm $slew]
}
set buffered {}
foreach entry $slow_drivers {
    lassign $entry inst iterm slew
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
        puts [format "eco: %s drives %.3f ns of slew on a net with a port or of another kind, left as it is" [$inst getName] $slew]
        continue
    }
    set box [$inst getBBox]
    set site [free_site [$box xMax] [$box yMin] [$slew_buffer_master getWidth] [dbu $eco_buffer_reach]]
    if {$site eq ""} {
        puts [format "eco: %s drives %.3f ns of slew and has no free row stretch for a buffer within %.0f um" [$inst getName] $slew $eco_buffer_reach]
        continue
    }
    lassign $site site_x site_y
    foreach other [$block getInsts] {
        if {![regexp {__(fill|decap)_} [[$other getMaster] getName]]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMax] > $site_x && [$other_box xMin] < $site_x + [$slew_buffer_master getWidth]
                && [$other_box yMin] < $site_y + [$slew_buffer_master getHeight] && [$other_box yMax] > $site_y} {
            odb::dbInst_destroy $other
        }
    }
    set index [llength $buffered]
    set buffer [odb::dbInst_create $block $slew_buffer_master "eco_slew_buffer_$index"]
    set buffer_net [odb::dbNet_create $block "eco_slew_net_$index"]
    foreach load [$net getITerms] {
        if {$load ne $iterm} {
            $load disconnect
            $load connect $buffer_net
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $site_y} {
            $buffer setOrient [$row getOrient]
            break
        }
    }
    $buffer setLocation $site_x $site_y
    $buffer setPlacementStatus PLACED
    dict set touched_nets [$net getName] $net
    dict set touched_nets [$buffer_net getName] $buffer_net
    lappend buffered $buffer
    puts [format "eco: %s drives %.3f ns of slew, and %s beside it takes its loads" [$inst getName] $slew [$buffer getName]]
}
if {[llength $buffered] > 0} {
    check_placement
    filler_placement $fill_cells
}

# the new masters' pin shapes differ, so the nets on them are routed again
puts "eco: $swapped instances swapped, [llength $buffered] slow drivers buffered, [dict size $touched_nets] nets to route again"
route_touched $touched_nets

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

# setup at ss and hold at ff on extracted wires, none below zero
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
