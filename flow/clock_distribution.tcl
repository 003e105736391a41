# the dsp_clk distribution from the pin down to the registers, built from the floorplan and the
# placed sinks

set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set tree_master [[ord::get_db] findMaster $clock_tree_buffer]

proc um {value} {
    return [expr {$value / double($::units)}]
}

# band and spaces between the macro rows
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_centre [expr {($core_x0 + $core_x1) / 2}]
set band_x0 $core_x0
set band_x1 $core_x1
set row_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] < $core_centre} {
        set band_x0 [expr {max($band_x0, [um [$box xMax]])}]
    } else {
        set band_x1 [expr {min($band_x1, [um [$box xMin]])}]
        lappend row_edges [list [um [$box yMin]] [um [$box yMax]]]
    }
}
set row_edges [lsort -real -index 0 $row_edges]
set band_centre [expr {($band_x0 + $band_x1) / 2}]

# the horizontal spaces from south to north, each as its lower and upper edge
set space_names {south ab bc cd north}
set spaces {}
set lower $core_y0
foreach edges $row_edges {
    lappend spaces [list $lower [lindex $edges 0]]
    set lower [lindex $edges 1]
}
lappend spaces [list $lower $core_y1]
if {[llength $spaces] != [llength $space_names]} {
    error "clock distribution: [llength $spaces] spaces between the macro rows, not [llength $space_names]"
}
set band_height [expr {($core_y1 - $core_y0) / $clock_band_segments}]
puts [format "clock distribution: band %.1f to %.1f um, %d segments of %.1f um" $band_x0 $band_x1 \
    $clock_band_segments $band_height]

proc region_of {x y} {
    if {$x >= $::band_x0 && $x <= $::band_x1} {
        set segment [expr {int(($y - $::core_y0) / $::band_height)}]
        return band_[expr {min(max($segment, 0), $::clock_band_segments - 1)}]
    }
    set side [expr {$x < $::band_centre ? "west" : "east"}]
    set best ""
    set best_distance 0
    foreach name $::space_names space $::spaces {
        lassign $space y0 y1
        set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return ${best}_$side
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [um $x] [um $y]]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    set left [expr {round($x * $::units - [$master getWidth] / 2.0)}]
    set bottom [expr {round($y * $::units - [$master getHeight] / 2.0)}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc centre {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# estimated load in pF of a net to sinks as {iterm x y}: their pins and a Steiner length of wire
proc sink_load {sinks {pin_cap ""}} {
    if {$pin_cap eq ""} {
        set pin_cap $::clock_sink_pin_cap
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $sinks]
    set wire [expr {0.8 * sqrt($count * $width * $height) + 0.5 * ($width + $height)}]
    return [expr {$count * $pin_cap + $wire * $::clock_wire_cap}]
}

# sinks as {iterm x y}, halved at the median across their longer side until each part holds at most
# size sinks within a span (width plus height) of at most span and a load of at most load
proc split_sinks {sinks size {span 1e9} {load 1e9}} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 1
            || ([llength $sinks] <= $size && $width + $height <= $span && [sink_load $sinks] <= $load)} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span $load] \
        [split_sinks [lrange $sorted $half end] $size $span $load]]
}

# sinks halved further until a gate or driver drives at most clock_cluster_leaves leaves within a
# span of clock_cluster_span, since registers that join the nearest cluster from a region of their
# own can stretch it across a macro row (run B9: gate copies with 600 to 700 um of wire to their
# leaves, at 0.6 to 0.74 ns of slew)
proc split_by_leaves {sinks} {
    set leaves [llength [split_sinks $sinks $::clock_leaf_registers $::clock_leaf_span [lindex $::clock_leaf_sizes end-1]]]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($leaves <= $::clock_cluster_leaves && $width + $height <= $::clock_cluster_span) || [llength $sinks] <= 1} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_leaves [lrange $sorted 0 [expr {$half - 1}]]] \
        [split_by_leaves [lrange $sorted $half end]]]
}

proc cluster_sinks {sinks} {
    set clusters {}
    foreach cluster [split_sinks $sinks $::clock_gate_cluster_size $::clock_cluster_span] {
        lappend clusters {*}[split_by_leaves $cluster]
    }
    return $clusters
}

# sinks on dsp_clk: clock gates and ungated registers
set clock_net [$block findNet dsp_clk]
set gates {}
set ungated {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        lappend gates [$iterm getInst]
    } else {
        lappend ungated $iterm
    }
}

# a copy of each gate in every region with enough of its registers
array set region_sinks {}
set copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    array unset groups
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set location [pin_location $iterm]
        lappend groups([region_of {*}$location]) [list $iterm {*}$location]
    }
    # each region's registers in clusters of at most clock_gate_cluster_size, halved across their
    # longer side; registers of a region with fewer than clock_gate_copy_min join the nearest cluster,
    # and then every cluster is halved until it needs at most clock_cluster_leaves leaves
    set clusters {}
    set leftover {}
    foreach region [array names groups] {
        if {[llength $groups($region)] < $clock_gate_copy_min} {
            lappend leftover {*}$groups($region)
            continue
        }
        foreach cluster [split_sinks $groups($region) $clock_gate_cluster_size $clock_cluster_span] {
            lappend clusters [list $region $cluster]
        }
    }
    if {[llength $clusters] == 0} {
        set clusters [list [list "" $leftover]]
        set leftover {}
    }
    foreach member $leftover {
        lassign $member iterm x y
        set best 0
        set best_distance ""
        set index 0
        foreach entry $clusters {
            lassign [centre [lmap sink [lindex $entry 1] {lrange $sink 1 2}]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lset clusters $best 1 [concat [lindex $clusters $best 1] [list $member]]
    }
    set parts {}
    foreach entry $clusters {
        lassign $entry region members
        foreach part [split_by_leaves $members] {
            lappend parts [list $region $part]
        }
    }
    set clusters [lsort -integer -decreasing -index 2 [lmap cluster $parts {
        list {*}$cluster [llength [lindex $cluster 1]]
    }]]

    # the original serves the largest cluster, and each further cluster gets a copy on a net of its own
    set servers {}
    set index 0
    foreach entry $clusters {
        lassign $entry region members size
        set position [centre [lmap member $members {lrange $member 1 2}]]
        if {$region eq ""} {
            set region [region_of {*}$position]
        }
        if {$index == 0} {
            set server $gate
            set server_net $gated_net
        } else {
            set flat [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
            set server [odb::dbInst_create $block [$gate getMaster] "clone_${index}_$flat"]
            set server_net [new_clock_net "clknet_clone_${index}_$flat"]
            foreach pin {GATE SCE} {
                set source [[$gate findITerm $pin] getNet]
                if {$source ne "NULL"} {
                    [$server findITerm $pin] connect $source
                }
            }
            [$server findITerm GCLK] connect $server_net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $server_net
            }
            incr copies
        }
        place_at $server {*}$position
        lappend servers [list $server $server_net {*}$position]
        lappend region_sinks($region) [list [$server findITerm CLK] {*}$position]
        incr index
    }

}
puts "clock distribution: [llength $gates] clock gates, $copies copies"

# ungated registers in clusters behind a driver of their own, so that they sit at the depth of the
# gated ones
array unset ungated_groups
foreach iterm $ungated {
    set location [pin_location $iterm]
    lappend ungated_groups([region_of {*}$location]) [list $iterm {*}$location]
}
set driver_master [[ord::get_db] findMaster $clock_driver_buffer]
set drivers 0
foreach region [lsort [array names ungated_groups]] {
    foreach cluster [cluster_sinks $ungated_groups($region)] {
        set position [centre [lmap member $cluster {lrange $member 1 2}]]
        set driver [odb::dbInst_create $block $driver_master "clock_driver_${region}_$drivers"]
        set driver_net [new_clock_net "clknet_driver_${region}_$drivers"]
        [$driver findITerm X] connect $driver_net
        foreach member $cluster {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $driver_net
        }
        place_at $driver {*}$position
        lappend region_sinks($region) [list [$driver findITerm A] {*}$position]
        incr drivers
    }
}
puts "clock distribution: [llength $ungated] ungated registers behind $drivers drivers"

# each SRAM clock pin gets a driver and a leaf buffer of its own beside the pin, outside the macro's
# keep-out, so that the macro is clocked at the depth of the registers around it
set sram_count 0
foreach iterm $macro_clock_pins {
    lassign [pin_location $iterm] x y
    set box [[$iterm getInst] getBBox]
    set middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set outside [expr {$y > $middle ? [um [$box yMax]] + $macro_halo + 1.36 : [um [$box yMin]] - $macro_halo - 1.36}]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$sram_count"]
    set leaf_net [new_clock_net "sram_clock_$sram_count"]
    [$leaf findITerm X] connect $leaf_net
    $iterm connect $leaf_net
    place_at $leaf $x $outside
    set region [region_of $x $outside]
    set driver [odb::dbInst_create $block $driver_master "clock_driver_sram_$sram_count"]
    set driver_net [new_clock_net "clknet_driver_sram_$sram_count"]
    [$driver findITerm X] connect $driver_net
    [$leaf findITerm A] connect $driver_net
    place_at $driver $x $outside
    lappend region_sinks($region) [list [$driver findITerm A] $x $outside]
    puts [format "clock distribution: %s/%s behind %s in %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$leaf getName] $region]
    incr sram_count
}

# taps at the centre of their loads, each with at most clock_tap_loads of a region's loads and sized
# by their load as the leaves are
set taps {}
foreach region [lsort [array names region_sinks]] {
    set index 0
    foreach members [split_sinks $region_sinks($region) $clock_tap_loads $clock_tap_span] {
        set position [centre [lmap member $members {lrange $member 1 2}]]
        set load [sink_load $members $clock_tap_pin_cap]
        foreach {limit master} $clock_leaf_sizes {
            if {$load <= $limit} {
                break
            }
        }
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_tap_${region}_$index"]
        set tap_net [new_clock_net "clknet_tap_${region}_$index"]
        [$tap findITerm X] connect $tap_net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $tap_net
        }
        place_at $tap {*}$position
        lappend taps [list $tap {*}$position]
        puts [format "clock distribution: tap %-14s at %7.1f %7.1f um, %3d loads" ${region}_$index {*}$position [llength $members]]
        incr index
    }
}

# the spine runs from a buffer beside the pin down the band's centre line, with a node at the height
# of each space below the north strip, and each space's zone takes the taps nearest its height
set upper_buffers {}
set upper_count 0

proc new_buffer {x y} {
    set inst [odb::dbInst_create $::block $::tree_master "clock_upper_$::upper_count"]
    incr ::upper_count
    place_at $inst $x $y
    lappend ::upper_buffers $inst
    return $inst
}

proc drive {driver loads} {
    set net [new_clock_net "clknet_[$driver getName]"]
    [$driver findITerm X] connect $net
    foreach load $loads {
        [$load findITerm A] connect $net
    }
}

proc stage_delay {length} {
    lassign $::clock_stage_delay intercept slope
    return [expr {$intercept + $slope * $length / 1000.0}]
}

set pin_box [lindex [[lindex [[$block findBTerm dsp_clk] getBPins] 0] getBoxes] 0]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [expr {min([um [$pin_box yMin]], $core_y1) - 5.0}]

# zones from north to south, each at the centre height of its space
set levels {}
foreach name [lreverse $space_names] space [lreverse $spaces] {
    lappend levels [list $name [expr {([lindex $space 0] + [lindex $space 1]) / 2}]]
}
array set zone_taps {}
foreach tap $taps {
    lassign $tap inst x y
    set best ""
    foreach level $levels {
        set distance [expr {abs([lindex $level 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $level 0]
            set best_distance $distance
        }
    }
    lappend zone_taps($best) $tap
}

# spine nodes, the pin buffer serving the north zone; arrival counts from the pin buffer's input
set spine {}
set previous_x $pin_x
set previous_y $pin_y
set arrival 0.0
foreach level $levels {
    lassign $level name y
    if {$name eq [lindex $levels 0 0]} {
        set node [new_buffer $pin_x $pin_y]
        [$node findITerm A] connect $clock_net
    } else {
        set length [expr {abs($band_centre - $previous_x) + abs($y - $previous_y)}]
        if {$length > $clock_stage_length} {
            error "clock distribution: spine stage of [format %.0f $length] um to zone $name is longer than $clock_stage_length um"
        }
        set node [new_buffer $band_centre $y]
        drive [lindex $spine end 1] [list $node]
        set arrival [expr {$arrival + [stage_delay $length]}]
        set previous_x $band_centre
        set previous_y $y
    }
    lappend spine [list $name $node $arrival $previous_x $y]
}

# the southernmost zone hangs on the end of the spine; every other zone waits behind a chain of pads
# beside its spine node, whose last pad drives branch buffers among the taps, each for at most
# clock_branch_taps taps; the pads make up the spine's later arrival further south less the branch
set latest [lindex $spine end 2]
set spine_loads {}
foreach entry $spine {
    lassign $entry name node arrival x y
    set index [lsearch -index 0 $spine $name]
    set last [expr {$index + 1 == [llength $spine]}]
    set zone [expr {[info exists zone_taps($name)] ? $zone_taps($name) : {}}]
    set loads {}
    set pads 0
    if {$last} {
        lappend loads {*}[lmap tap $zone {lindex $tap 0}]
    } elseif {[llength $zone] > 0} {
        set pads [expr {max(1, int(floor(($latest - $arrival - $clock_branch_delay - $clock_pad_margin) / $clock_pad_delay)))}]
        set driver ""
        for {set pad 1} {$pad <= $pads} {incr pad} {
            set buffer [new_buffer [expr {$x + $clock_branch_offset * $pad}] $y]
            if {$driver ne ""} {
                drive $buffer [list $driver]
            } else {
                set first_pad $buffer
            }
            set driver $buffer
        }
        set branches {}
        foreach group [split_sinks $zone $clock_branch_taps $clock_branch_span] {
            set branch [new_buffer {*}[centre [lmap tap $group {lrange $tap 1 2}]]]
            drive $branch [lmap tap $group {lindex $tap 0}]
            lappend branches $branch
        }
        drive $first_pad $branches
        lappend loads $driver
    }
    if {!$last} {
        lappend loads [lindex $spine [expr {$index + 1}] 1]
    }
    lappend spine_loads [list $node $loads]
    puts [format "clock distribution: zone %-5s spine node at %6.1f %7.1f um, %.2f ns after the pin buffer, %d pads, %d taps" \
        $name $x $y $arrival $pads [llength $zone]]
}
foreach entry $spine_loads {
    lassign $entry node loads
    set net [[$node findITerm X] getNet]
    if {$net eq "NULL"} {
        drive $node $loads
    } else {
        foreach load $loads {
            if {[[$load findITerm A] getNet] eq "NULL"} {
                [$load findITerm A] connect $net
            }
        }
    }
}
puts "clock distribution: [llength $taps] taps, [llength $upper_buffers] spine and pad buffers"

# a leaf buffer at the centre of the registers of each gate and driver, sized by their load
set cluster_outputs {}
foreach inst [$block getInsts] {
    if {[string match clock_driver_sram_* [$inst getName]]} {
        continue
    } elseif {[string match clock_driver_* [$inst getName]]} {
        lappend cluster_outputs [$inst findITerm X]
    } elseif {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend cluster_outputs [$inst findITerm GCLK]
    }
}
set leaf_count 0
foreach output $cluster_outputs {
    set net [$output getNet]
    set members {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend members [list $iterm {*}[pin_location $iterm]]
        }
    }
    foreach cluster [split_sinks $members $clock_leaf_registers $clock_leaf_span [lindex $clock_leaf_sizes end-1]] {
        set load [sink_load $cluster]
        foreach {limit master} $clock_leaf_sizes {
            if {$load <= $limit} {
                break
            }
        }
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_leaf_$leaf_count"]
        set leaf_net [new_clock_net "clknet_leaf_$leaf_count"]
        [$leaf findITerm X] connect $leaf_net
        foreach member $cluster {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        [$leaf findITerm A] connect $net
        place_at $leaf {*}[centre [lmap member $cluster {lrange $member 1 2}]]
        incr leaf_count
    }
}
puts "clock distribution: $leaf_count leaf buffers"
set clock_upper_cells [concat [lmap tap $taps {[lindex $tap 0] getName}] [lmap buffer $upper_buffers {$buffer getName}]]

# after the tree: taps whose registers are clocked early wait behind pad buffers for a tap near the
# latest (the quantile of the settings), from the arrivals on the placement's estimate
proc register_arrivals {net} {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        if {[get_property $pin is_register_clock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
            continue
        }
        foreach output [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction==output"] {
            set next [get_nets -quiet -of_objects $output]
            if {[llength $next]} {
                lappend arrivals {*}[register_arrivals $next]
            }
        }
    }
    return $arrivals
}

proc balance_taps {} {
    set means {}
    foreach tap $::taps {
        set inst [lindex $tap 0]
        set arrivals [register_arrivals [get_nets [[[$inst findITerm X] getNet] getName]]]
        if {[llength $arrivals] == 0} {
            continue
        }
        lappend means [list $inst [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
    }
    set sorted [lsort -real [lmap entry $means {lindex $entry 1}]]
    set latest [lindex $sorted [expr {int(floor($::clock_balance_quantile * ([llength $sorted] - 1)))}]]
    set pad_master [[ord::get_db] findMaster $::clock_balance_pad]
    set added 0
    foreach entry $means {
        lassign $entry inst mean count
        set pads [expr {max(0, int(round(($latest - $mean) / $::clock_balance_pad_delay)))}]
        puts [format "clock balance: %-22s %4d registers at %.3f ns, %d pads" [$inst getName] $count $mean $pads]
        set input [$inst findITerm A]
        set net [$input getNet]
        lassign [$inst getLocation] x y
        for {set pad 1} {$pad <= $pads} {incr pad} {
            set buffer [odb::dbInst_create $::block $pad_master "[$inst getName]_pad_$pad"]
            $buffer setLocation [expr {$x - round($pad * $::clock_branch_offset * $::units)}] $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [new_clock_net "clknet_[$inst getName]_pad_$pad"]
            [$buffer findITerm X] connect $net
            incr added
        }
        $input disconnect
        $input connect $net
    }
    puts [format "clock balance: taps brought to %.3f ns, %d pads added" $latest $added]
}
