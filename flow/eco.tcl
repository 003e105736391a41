source [file join [file dirname [info script]] corners.tcl]
load_previous 8_finish

set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set report_dir $::env(REPORT_DIR)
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

# a tree net whose clock pins are slower on the extracted wires than the typical corner's limit allows
# gets the next larger driver. Inner nets of the tree are taken only well past that, because a faster
# driver there also moves the clock of every register below it. A larger leaf driver moves its
# siblings' registers later, so the rounds go on until no net or register is left
array set larger_clock_buffer {
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
for {set clock_round 1} {$clock_round <= $eco_clock_rounds} {incr clock_round} {
    extract_parasitics -ext_model_file $::flow_dir/extraction.rules -for_timing
    global_route -start_incremental
    set touched_nets [dict create]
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
            dict set slow_leaves [$driver getName] [list $driver $net $slew]
        }
    }

    # a register clocked later than the mean by most of the spread that the clock report allows gets a
    # faster clock path: the buffer nearest to it on that path that has a larger size is resized. With
    # both corners loaded, the late arrivals are those of the slow corner under the late derate, which
    # is taken out again to compare with the clock report's midpoint
    set arrivals [dict create]
    foreach pin [all_registers -clock dsp_clk -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {$late ne "" && $late < 1e20} {
            dict set arrivals [get_full_name $pin] [expr {$late / $clock_late_derate}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    dict for {pin_name arrival} $arrivals {
        if {$arrival - $mean <= $eco_late_clock} {
            continue
        }
        set register [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        set net [[$register findITerm CLK] getNet]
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
                    dict set slow_leaves [$driver getName] [list $driver $net [expr {$arrival - $mean}]]
                    puts [format "eco: %s is clocked %.3f ns after the mean of %.3f ns" $pin_name [expr {$arrival - $mean}] $mean]
                }
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }

    set resized {}
    dict for {name entry} $slow_leaves {
        lassign $entry inst net slew
        set master [[$inst getMaster] getName]
        if {![info exists larger_clock_buffer($master)]} {
            puts [format "eco: %s drives %s (%.3f ns) but has no larger clock buffer than %s" $name [$net getName] $slew $master]
            continue
        }
        lappend resized [list $inst $larger_clock_buffer($master)]
        puts [format "eco: %s %s to %s for %s (%.3f ns)" $name $master $larger_clock_buffer($master) [$net getName] $slew]
    }

    if {[llength $resized] > 0} {
        # a larger cell needs the room of the fill beside it. Fill cells hold no wire, so all of them go
        # and come back after legalization. Decap cells go only around the resized buffers, since a decap
        # placed after routing may break spacing to the wires
        set reach [dbu $eco_fill_reach]
        set cleared 0
        foreach other [$block getInsts] {
            set other_master [[$other getMaster] getName]
            if {[string match {*__fill_*} $other_master]} {
                odb::dbInst_destroy $other
                incr cleared
                continue
            }
            if {![string match {*__decap_*} $other_master]} {
                continue
            }
            set other_box [$other getBBox]
            foreach entry $resized {
                set box [[lindex $entry 0] getBBox]
                if {abs([$other_box yMin] - [$box yMin]) <= $reach && [$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach} {
                    odb::dbInst_destroy $other
                    incr cleared
                    break
                }
            }
        }
        # the resized buffers and the logic cells beside them in their rows may move; every other cell
        # is locked, and the nets of the cells that moved are routed again
        set neighbour [dbu $eco_neighbour_reach]
        set movable {}
        foreach entry $resized {
            set box [[lindex $entry 0] getBBox]
            foreach other [$block getInsts] {
                set other_master [$other getMaster]
                if {[$other_master isBlock] || [$other getPlacementStatus] ne "PLACED"
                    || [regexp {__(tapvpwrvgnd|decap|fill|diode)_} [$other_master getName]]} {
                    continue
                }
                set other_box [$other getBBox]
                if {[$other_box yMin] == [$box yMin] && [$other_box xMax] >= [$box xMin] - $neighbour
                    && [$other_box xMin] <= [$box xMax] + $neighbour} {
                    dict set movable [$other getName] $other
                }
            }
        }
        foreach entry $resized {
            lassign $entry inst target
            if {![$inst swapMaster [[ord::get_db] findMaster $target]]} {
                error "eco: [$inst getName] did not take $target"
            }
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
        detailed_placement -max_displacement $eco_max_displacement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set moved 0
        dict for {name inst} $movable {
            if {[$inst getLocation] eq [dict get $before $name] && [lsearch -index 0 $resized $inst] < 0} {
                continue
            }
            incr moved
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched_nets [$net getName] $net
                }
            }
        }
        filler_placement $fill_cells
        puts "eco: [llength $resized] clock buffers resized, $moved cells moved, $cleared fill and decap cells taken out and the gaps filled again"
    }
    if {[llength $resized] == 0} {
        global_route -end_incremental
        break
    }
    route_touched $touched_nets
}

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



# the new masters' pin shapes differ, so the nets on them are routed again
puts "eco: $swapped instances swapped, [dict size $touched_nets] nets to route again"
route_touched $touched_nets

# antennas on the new wires
set violations [check_antennas -report_file $report_dir/antenna.rpt]
for {set round 1} {$violations > 0 && $round <= $antenna_rounds} {incr round} {
    puts "eco: antenna round $round on $violations nets"
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_time_limit $route_time_limit -bridge_antennas -output_drc $report_dir/eco_drc.rpt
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
extract_parasitics -ext_model_file $::flow_dir/extraction.rules -for_timing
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
