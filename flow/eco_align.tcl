source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ECO_START)

set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
keep_crossing_nets_high eco_align
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the patch: copied gates, new registers with their places in the chains, and changed registers
source $::env(ECO_PATCH)

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_align: no net $name"
    }
    return $net
}

proc master_named {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco_align: no master $name"
    }
    return $master
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_align: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Slew and load on extracted wires at the slow corner, with a margin against the router's
# extraction. A net that the ECO touched and that breaks a limit is mended: a new cell that drives
# it takes the next drive of its function, and a cell of the start keeps its own loads while the
# new ones move behind a buffer beside it, and a new driver at its largest drive hands its farther
# loads to a buffer among them, once. Start nets that many copied gates read went four times over
# the slew limit without this, and their slow edges carried on to cells downstream.
# The mending runs in rounds on the placement's estimate (eco_electrical_rounds) and then on the
# extracted routes (eco_routed_electrical_rounds). On the whole copied cones of runs E13 to E22
# (runs/eco_align.rst) it did not converge, and the rounds on the routes left router or antenna
# violations; on the patch gates of run E27 eight rounds on the estimate left a handful of pins, so
# those rounds run and the ones on the routes do not
set eco_slew_margin 0.2
set eco_cap_margin 0.1
set eco_electrical_rounds 8
set eco_routed_electrical_rounds 1
set eco_far_loads_um 100.0
set eco_buffer_reach_um 10.0
set load_buffers 0

# the pins within the margin of their slew or load limit at ss, from the timing tool's table; with
# a dict of the start's values, only pins over the limit or worse than in the start by more than
# eco_electrical_step count
set eco_electrical_step 0.02
proc electrical_misses {{start {}}} {
    global eco_slew_margin eco_cap_margin eco_electrical_step
    set misses {}
    foreach {kind margin} [list max_slew $eco_slew_margin max_capacitance $eco_cap_margin] {
        tee -quiet -variable text [list report_check_types -$kind -corner ss -max_count 5000 -digits 4]
        set rows 0
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\S+/\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
                incr rows
                set pin [string map {\\ ""} $pin]
                set before [expr {[dict exists $start $kind,$pin] ? [dict get $start $kind,$pin] : 0.0}]
                if {$value > $limit || ($value > (1.0 - $margin) * $limit
                    && $value > $before + $eco_electrical_step * ($kind eq "max_slew" ? 1.0 : 10.0))} {
                    lappend misses [list $pin $kind $value $limit]
                }
            }
        }
        if {$rows == 0} {
            error "eco_align: no row read from the $kind report"
        }
    }
    return $misses
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the next larger drive of a cell's function, or an empty string
proc larger_master {master} {
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> function drive]} {
        return ""
    }
    foreach size {2 4 8 12 16} {
        if {$size > $drive} {
            set larger [[ord::get_db] findMaster ${function}_$size]
            if {$larger ne "NULL"} {
                return $larger
            }
        }
    }
    return ""
}

# the touched nets of the misses, and of those the ones to mend now. A slow edge carries on through
# the gates that it reaches, so only nets whose driver is a register or reads no touched net that
# misses too are mended in a round; the rest wait for the next
proc electrical_front {misses} {
    global block touched start_insts
    set nets [dict create]
    set untouched 0
    foreach miss $misses {
        lassign $miss pin kind value limit
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco_align: no cell of pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_align: no net on pin $pin"
        }
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[dict exists $touched [$net getName]] || [string match {eco13_*} [$net getName]]
            || ![dict exists $start_insts [$inst getName]]} {
            dict set nets [$net getName] $net
        } else {
            incr untouched
        }
    }
    set front [dict create]
    foreach {name net} $nets {
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set upstream 0
        if {[[$driver getInst] findITerm CLK] eq "NULL"} {
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $nets [[$iterm getNet] getName]]
                    && ![dict exists $::stuck_nets [[$iterm getNet] getName]]} {
                    set upstream 1
                }
            }
        }
        if {!$upstream && ![dict exists $::stuck_nets $name]} {
            dict set front $name $net
        }
    }
    return [list [dict size $nets] $untouched $front]
}

# each net of the front mended: a new driver takes its next drive, and a driver of the start keeps
# its own loads while the new ones move, once, behind a buffer beside it. Returns the cells changed
# and the nets whose pins changed
proc mend_electrical {front} {
    global block start_insts touched added added_names buffered_nets split_nets stuck_nets load_buffers eco_far_loads_um \
        eco_buffer_reach_um driven_nets
    set changed {}
    set wired [dict create]
    foreach {name net} $front {
        set cell [[driver_of $net] getInst]
        if {![dict exists $start_insts [$cell getName]]} {
            set larger [larger_master [$cell getMaster]]
            regexp {_([0-9]+)$} [[$cell getMaster] getName] -> drive
            set largest [expr {[string match {*__buf_*} [[$cell getMaster] getName]] ? 8 : 4}]
            if {$larger ne "" && $drive < $largest} {
                lassign [$cell getLocation] x y
                free_stretch $cell
                $cell swapMaster $larger
                place_in_row $cell $x $y
                lappend changed $cell
                foreach iterm [$cell getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                        dict set wired [[$iterm getNet] getName] [$iterm getNet]
                    }
                }
                continue
            }

            # a new driver at its largest drive keeps its nearer loads, and the farther half moves
            # behind a buffer among them; of fewer than four loads, all move behind a buffer midway.
            # Once for a net, since halving again strung buffers in a row
            # a net that misses still after the split gets a buffer of drive 8 beside its driver,
            # which takes all its loads, since the wire ahead of the loads is then what is slow
            if {[dict exists $split_nets [$net getName]]} {
                if {[dict exists $driven_nets [$net getName]]} {
                    puts "eco_align: [$net getName] misses still after its loads were split and given a buffer"
                    dict set stuck_nets [$net getName] 1
                    continue
                }
                lassign [$cell getLocation] x y
                incr load_buffers
                set buffer [odb::dbInst_create $block [master_named sky130_fd_sc_hd__buf_8] "eco13_load_buffer_$load_buffers"]
                set buffered [odb::dbNet_create $block "eco13_load_net_$load_buffers"]
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && ![string match {*__diode_*} [[[$iterm getInst] getMaster] getName]]} {
                        $iterm disconnect
                        $iterm connect $buffered
                    }
                }
                connect_pin $buffer A $net
                connect_pin $buffer X $buffered
                place_in_row $buffer $x $y
                lappend added $buffer
                dict set added_names [$buffer getName] 1
                lappend changed $buffer
                foreach split [list $net $buffered] {
                    dict set split_nets [$split getName] 1
                    dict set driven_nets [$split getName] 1
                    dict set touched [$split getName] $split
                    dict set wired [$split getName] $split
                }
                continue
            }
            lassign [$cell getLocation] x y
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![string match {*__diode_*} [[[$iterm getInst] getMaster] getName]]} {
                    lassign [[$iterm getInst] getLocation] load_x load_y
                    lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm $load_x $load_y]
                }
            }
            if {[llength $loads] == 0} {
                dict set stuck_nets [$net getName] 1
                continue
            }
            set loads [lsort -integer -index 0 $loads]
            set far_loads [expr {[llength $loads] < 4 ? $loads : [lrange $loads [expr {[llength $loads] / 2}] end]}]
            set sum_x 0
            set sum_y 0
            foreach load $far_loads {
                incr sum_x [lindex $load 2]
                incr sum_y [lindex $load 3]
            }
            if {[llength $loads] < 4} {
                set sum_x [expr {($sum_x + $x * [llength $far_loads]) / 2}]
                set sum_y [expr {($sum_y + $y * [llength $far_loads]) / 2}]
            }
            incr load_buffers
            set buffer [odb::dbInst_create $block [master_named sky130_fd_sc_hd__buf_4] "eco13_load_buffer_$load_buffers"]
            set buffered [odb::dbNet_create $block "eco13_load_net_$load_buffers"]
            connect_pin $buffer A $net
            connect_pin $buffer X $buffered
            foreach load $far_loads {
                set iterm [lindex $load 1]
                $iterm disconnect
                $iterm connect $buffered
            }
            place_in_row $buffer [expr {$sum_x / [llength $far_loads]}] [expr {$sum_y / [llength $far_loads]}]
            lappend added $buffer
            dict set added_names [$buffer getName] 1
            lappend changed $buffer
            dict set split_nets [$net getName] 1
            dict set split_nets [$buffered getName] 1
            dict set touched [$net getName] $net
            dict set touched [$buffered getName] $buffered
            dict set wired [$net getName] $net
            dict set wired [$buffered getName] $buffered
            continue
        }
        if {[dict exists $buffered_nets [$net getName]]} {
            puts "eco_align: [$net getName] misses still with its new loads behind a buffer"
            dict set stuck_nets [$net getName] 1
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $start_insts [[$iterm getInst] getName]]
                && ![string match {*__diode_*} [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 0} {
            puts "eco_align: [$cell getName] drives [$net getName] at its largest drive, with no new loads"
            dict set stuck_nets [$net getName] 1
            continue
        }
        lassign [$cell getLocation] x y
        set far 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
        }
        incr load_buffers
        set sizes [expr {$far > [dbu $eco_far_loads_um] ? {8 4 2} : {4 2}}]
        set buffer [odb::dbInst_create $block [master_named sky130_fd_sc_hd__buf_[lindex $sizes 0]] "eco13_load_buffer_$load_buffers"]
        set buffered [odb::dbNet_create $block "eco13_load_net_$load_buffers"]
        connect_pin $buffer A $net
        connect_pin $buffer X $buffered
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffered
        }
        # the strongest buffer that finds room near the driver, since a long wire ahead of the buffer
        # is what slowed the net
        foreach size $sizes {
            if {$size != [lindex $sizes 0]} {
                free_stretch $buffer
                $buffer swapMaster [master_named sky130_fd_sc_hd__buf_$size]
            }
            if {[place_in_row $buffer $x $y] <= [dbu $eco_buffer_reach_um]} {
                break
            }
        }
        lappend added $buffer
        dict set added_names [$buffer getName] 1
        lappend changed $buffer
        dict set buffered_nets [$net getName] 1
        dict set buffered_nets [$buffered getName] 1
        dict set touched [$net getName] $net
        dict set touched [$buffered getName] $buffered
        dict set wired [$net getName] $net
        dict set wired [$buffered getName] $buffered
    }
    return [list $changed $wired]
}
set buffered_nets [dict create]
set split_nets [dict create]
set driven_nets [dict create]
set stuck_nets [dict create]

# the start's own pins near their limits, so that a round judges what the ECO made worse
hook_extract_routed $::flow_dir/extraction.rules
set start_electrical [dict create]
foreach miss [electrical_misses] {
    lassign $miss pin kind value limit
    dict set start_electrical $kind,$pin $value
}
estimate_parasitics -placement
set start_estimated [dict create]
foreach miss [electrical_misses] {
    lassign $miss pin kind value limit
    dict set start_estimated $kind,$pin $value
}
puts "eco_align: [dict size $start_electrical] pins of the start lie within the margin of their slew or load limit on extracted wires, [dict size $start_estimated] on the placement's estimate"

set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getLocation]
}


# fill holds no wire, so it goes now and comes back around the new cells
set fill_removed 0
set fill_names {}
foreach inst [$block getInsts] {
    if {[string match {*__fill_*} [[$inst getMaster] getName]]} {
        lappend fill_names [$inst getName]
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}

global_route -start_incremental
set touched [dict create]
set added {}
set added_names [dict create]

# loads of the nets that take another function, as they stand before the edits
set moved_loads {}
foreach entry $eco_rewired {
    lassign $entry old_name new_name
    set loads {}
    foreach iterm [[net_named $old_name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength [[net_named $old_name] getBTerms]] > 0 || [llength $loads] == 0} {
        error "eco_align: net $old_name drives a port or nothing, so its loads cannot move"
    }
    lappend moved_loads [list $old_name $new_name $loads]
}

foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco_align: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# copied gates, each first placed where its connections lie
foreach entry $eco_cells {
    lassign $entry name master_name x y pins
    set inst [odb::dbInst_create $block [master_named $master_name] $name]
    foreach {pin net_name} $pins {
        set net [net_named $net_name]
        connect_pin $inst $pin $net
        dict set touched $net_name $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict set added_names [$inst getName] 1
}

set eco_scan_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set scan_links 0
set scan_delays {}
set scan_links_of [dict create]

# new registers are scan registers, clocked, reset and scan-enabled as the register they follow in
# the chain, so that they join its tree leaf and its segment of the chain
foreach entry $eco_registers {
    lassign $entry name master_name reference_name successor_name scan_net_name pins
    set twin [scan_twin [master_named $master_name]]
    set inst [odb::dbInst_create $block $twin $name]
    set reference [$block findInst $reference_name]
    set successor [$block findInst $successor_name]
    if {$reference eq "NULL" || $successor eq "NULL"} {
        error "eco_align: no register $reference_name or $successor_name"
    }
    foreach pin {CLK RESET_B SET_B SCE} {
        set reference_pin [$reference findITerm $pin]
        if {[$inst findITerm $pin] eq "NULL"} {
            continue
        }
        if {$reference_pin eq "NULL" || [$reference_pin getNet] eq "NULL"} {
            error "eco_align: $reference_name has no net on $pin for $name"
        }
        set net [$reference_pin getNet]
        connect_pin $inst $pin $net
        dict set touched [$net getName] $net
    }
    foreach {pin net_name} $pins {
        set net [net_named $net_name]
        connect_pin $inst $pin $net
        dict set touched $net_name $net
    }
    set scan_pin [$successor findITerm SCD]
    set scan_net [$scan_pin getNet]
    if {[$scan_net getName] ne $scan_net_name} {
        error "eco_align: $successor_name takes its scan data from [$scan_net getName], not $scan_net_name"
    }
    connect_pin $inst SCD $scan_net
    set output [[$inst findITerm Q] getNet]

    # the link to the next register is a register's Q beside its neighbour, so it gets a delay cell
    # for hold in shift
    incr scan_links
    set delay [odb::dbInst_create $block [master_named $eco_scan_delay_cell] "eco13_scan_delay_$scan_links"]
    set delayed [odb::dbNet_create $block "eco13_scan_net_$scan_links"]
    connect_pin $delay A $output
    connect_pin $delay X $delayed
    connect_pin $successor SCD $delayed
    $delay setLocation {*}[$successor getLocation]
    $delay setPlacementStatus PLACED
    lappend scan_delays $delay
    dict set scan_links_of $name [list $reference $successor $scan_net $delay $delayed]
    dict set touched [$scan_net getName] $scan_net
    dict set touched [$output getName] $output
    dict set touched [$delayed getName] $delayed
    lassign [$reference getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict set added_names [$inst getName] 1
}

foreach delay $scan_delays {
    lappend added $delay
    dict set added_names [$delay getName] 1
}

# changed registers take their new data; the nets they leave may be dead
set candidates {}
foreach entry $eco_changed {
    lassign $entry name pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_align: no register $name"
    }
    foreach {pin net_name} $pins {
        set old [[$inst findITerm $pin] getNet]
        set net [net_named $net_name]
        connect_pin $inst $pin $net
        dict set touched $net_name $net
        dict set touched [$old getName] $old
        lappend candidates $old
    }
}

# the loads of those nets move to the nets of their new function
foreach entry $moved_loads {
    lassign $entry old_name new_name loads
    set old [net_named $old_name]
    set net [net_named $new_name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    dict set touched $old_name $old
    dict set touched $new_name $net
    lappend candidates $old
}
puts "eco_align: the loads of [llength $moved_loads] nets moved to nets of their new function"

# gates that drive nothing any more go, with the diodes on their nets, back to the registers
set removed {}
while {[llength $candidates] > 0} {
    set net [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[catch {$net getName}]} {
        continue
    }
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match {*__diode_*} [$master getName]]} {
            lappend diodes [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq ""} {
        continue
    }
    set driver_master [$driver getMaster]
    if {[$driver_master isBlock] || [regexp {__(s?e?df|dl|sdlclkp|conb)} [$driver_master getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
            lappend candidates $input
            dict set touched [$input getName] $input
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach diode $diodes {
        lappend removed [$diode getName]
        odb::dbInst_destroy $diode
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco_align: [llength $added] cells added, [llength $removed] removed, $fill_removed fill cells taken out"

# only the new cells move: every cell of the start is locked while they are legalized
proc legalize_new {start_insts} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_insts [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::eco_max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# nets of the cells that the start lacks, and nets whose pins changed, lose their wires
proc clear_wires {touched start_insts} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_insts [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach {name net} $touched {
        if {[catch {$net getWire} wire]} {
            continue
        }
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Each new cell takes the free stretch of row nearest to its place. Cells of the start are obstacles,
# but for decap cells, which give way where a new cell lands. The legalizer alone
# moved cells 300 um and more, because the start has few gaps as wide as a scan register
set eco_search_rows 80
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set occupied [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match {*__decap_*} $master_name] || [dict exists $added_names [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}
dict for {y intervals} $occupied {
    dict set occupied $y [lsort -integer -index 0 $intervals]
}

# the nearest start of a stretch of width in row y to x, or an empty list
proc row_gap {y x width} {
    upvar #0 occupied occupied rows rows site_width site_width
    if {![dict exists $rows $y]} {
        return {}
    }
    set intervals [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set best {}
    foreach segment [dict get $rows $y] {
        lassign $segment row_min row_max
        set left $row_min
        foreach interval [concat $intervals [list [list $row_max $row_max]]] {
            lassign $interval busy_min busy_max
            if {$busy_max <= $row_min} {
                continue
            }
            set busy_min [expr {min($busy_min, $row_max)}]
            if {$busy_min - $left >= $width} {
                set candidate [expr {min(max($x, $left), $busy_min - $width)}]
                set candidate [expr {$row_min + (($candidate - $row_min + $site_width - 1) / $site_width) * $site_width}]
                if {$candidate + $width > $busy_min} {
                    set candidate [expr {$candidate - $site_width}]
                }
                if {$candidate >= $left && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
                    set best $candidate
                }
            }
            set left [expr {max($left, $busy_max)}]
            if {$left >= $row_max} {
                break
            }
        }
    }
    return $best
}

# the free stretch of row nearest to x and y for the cell, which is placed there and takes it
proc place_in_row {inst x y} {
    upvar #0 occupied occupied rows rows row_height row_height eco_search_rows eco_search_rows
    set width [[$inst getMaster] getWidth]
    set row_y [expr {$y - ($y % $row_height)}]
    set best {}
    for {set step 0} {$step <= $eco_search_rows} {incr step} {
        foreach candidate_y [lsort -unique [list [expr {$row_y - $step * $row_height}] [expr {$row_y + $step * $row_height}]]] {
            set candidate_x [row_gap $candidate_y $x $width]
            if {$candidate_x eq ""} {
                continue
            }
            set cost [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $candidate_x $candidate_y]
            }
        }
        if {$best ne "" && [lindex $best 0] <= ($step + 1) * $row_height} {
            break
        }
    }
    if {$best eq ""} {
        error "eco_align: no free stretch within $eco_search_rows rows of [$inst getName]"
    }
    lassign $best cost place_x place_y
    foreach segment [dict get $rows $place_y] {
        if {$place_x >= [lindex $segment 0] && $place_x < [lindex $segment 1]} {
            $inst setOrient [lindex $segment 2]
        }
    }
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    dict lappend occupied $place_y [list $place_x [expr {$place_x + $width}]]
    dict set occupied $place_y [lsort -integer -index 0 [dict get $occupied $place_y]]
    return $cost
}

# the stretch that a placed new cell holds is free again
proc free_stretch {inst} {
    upvar #0 occupied occupied
    set box [$inst getBBox]
    set y [$box yMin]
    set kept {}
    foreach interval [dict get $occupied $y] {
        if {$interval ne [list [$box xMin] [$box xMax]]} {
            lappend kept $interval
        }
    }
    dict set occupied $y $kept
}

# decap cells under the given cells go
proc clear_decaps {cells} {
    upvar #0 decaps_removed decaps_removed
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {*__decap_*} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach cell $cells {
            set cell_box [$cell getBBox]
            if {[$box xMax] > [$cell_box xMin] && [$box xMin] < [$cell_box xMax]
                && [$box yMax] > [$cell_box yMin] && [$box yMin] < [$cell_box yMax]} {
                lappend decaps_removed [$inst getName]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
}

# new registers go first, beside the registers they follow, then the copied gates from their sources
# on. A gate that reads new gates moves by the mean of the distances that those were moved from their
# places, so that a chain of gates stays together where the room around its first place is taken;
# the places themselves already lie between each gate's sources and loads
set order {}
foreach inst $added {
    if {![string match {eco13_*} [$inst getName]]} {
        lappend order $inst
    }
}
foreach inst $added {
    if {[string match {eco13_*} [$inst getName]]} {
        lappend order $inst
    }
}
set placed_new [dict create]
set decaps_removed {}
set far 0
foreach inst $order {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    lassign [list $x $y] intended_x intended_y
    set shifts {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [dict exists $placed_new [[$other getInst] getName]]} {
                lappend shifts [dict get $placed_new [[$other getInst] getName]]
            }
        }
    }
    # a gate that drives cells of the start, as a patch gate does, keeps its place beside them, and
    # what it reads comes to it
    set start_loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal] && [dict exists $start_insts [[$other getInst] getName]]} {
                    incr start_loads
                }
            }
        }
    }
    if {[llength $shifts] > 0 && $start_loads == 0} {
        set x [expr {$x + round([tcl::mathop::+ {*}[lmap shift $shifts {lindex $shift 0}]] / double([llength $shifts]))}]
        set y [expr {$y + round([tcl::mathop::+ {*}[lmap shift $shifts {lindex $shift 1}]] / double([llength $shifts]))}]
    }
    if {[place_in_row $inst $x $y] > [dbu 20.0]} {
        incr far
    }
    lassign [$inst getLocation] placed_x placed_y
    dict set placed_new [$inst getName] [list [expr {$placed_x - $intended_x}] [expr {$placed_y - $intended_y}]]
}

# A new register that found room only away from the register it follows in the chain moves in the
# chain to follow the nearest scan register of the start on the same clock, reset and scan enable, and
# takes that one's reset and scan enable nets, so that its scan links stay short
set eco_scan_reach 20.0

# the net at the root of a tree of buffers and inverters, and whether it arrives inverted
proc net_root {net} {
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[[$driver getInst] getMaster] getName] -> kind]} {
            return [list [$net getName] $inverted]
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list [$net getName] $inverted]
        }
        if {[string match *inv $kind]} {
            set inverted [expr {!$inverted}]
        }
        set net [$input getNet]
    }
}

# the net that reaches the scan input of the register after a register, through buffers and delay
# cells, and that register; an empty list where there is not exactly one
proc scan_successor {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    set found {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $load $net]
            } elseif {[regexp {__(buf|bufbuf|clkbuf|dlygate[0-9a-z]*|dlymetal[0-9a-z]*|clkdlybuf[0-9a-z]*)_[0-9]+$} \
                           [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : {}}]
}

proc pin_root {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [net_root [$iterm getNet]]
}

# the clock net at the root of a register's tree, through buffers and clock gates
set clock_roots [dict create]
proc clock_domain {inst} {
    global clock_roots
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    set start [$net getName]
    if {[dict exists $clock_roots $start]} {
        return [dict get $clock_roots $start]
    }
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {__(clkbuf|buf)_[0-9]+$} $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[regexp {__s?dlclkp_[0-9]+$} $master]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            break
        }
    }
    dict set clock_roots $start [$net getName]
    return [$net getName]
}

set scan_hosts_taken [dict create]
foreach {name link} $scan_links_of {
    lassign $link reference successor scan_net delay delayed
    dict set scan_hosts_taken [$reference getName] 1
}
set relinked 0
foreach {name link} $scan_links_of {
    lassign $link reference successor scan_net delay delayed
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign [$reference getLocation] reference_x reference_y
    if {abs($x - $reference_x) + abs($y - $reference_y) <= [dbu $eco_scan_reach]} {
        continue
    }
    set domain [clock_domain $reference]
    set reset [pin_root $reference RESET_B]
    set enable [pin_root $reference SCE]
    set best ""
    foreach host [$block getInsts] {
        if {![dict exists $start_insts [$host getName]] || [dict exists $scan_hosts_taken [$host getName]]
            || [$host findITerm SCD] eq "NULL" || [$host findITerm Q] eq "NULL"} {
            continue
        }
        lassign [$host getLocation] host_x host_y
        set distance [expr {abs($host_x - $x) + abs($host_y - $y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} {
            continue
        }
        if {[clock_domain $host] ne $domain || [pin_root $host RESET_B] ne $reset || [pin_root $host SCE] ne $enable} {
            continue
        }
        set next [scan_successor $host]
        if {$next eq "" || ![dict exists $start_insts [[lindex $next 0] getName]]} {
            continue
        }
        set best [list $distance $host {*}$next]
    }
    if {$best eq "" || [lindex $best 0] >= abs($x - $reference_x) + abs($y - $reference_y)} {
        continue
    }
    lassign $best distance host host_successor host_net
    dict set scan_hosts_taken [$host getName] 1

    # the old link closes, and the new register goes in after its host
    connect_pin $successor SCD $scan_net
    connect_pin $inst SCD $host_net
    connect_pin $host_successor SCD $delayed
    foreach pin {RESET_B SCE} {
        if {[$inst findITerm $pin] ne "NULL"} {
            set old [[$inst findITerm $pin] getNet]
            set net [[$host findITerm $pin] getNet]
            connect_pin $inst $pin $net
            dict set touched [$old getName] $old
            dict set touched [$net getName] $net
        }
    }
    foreach net [list $scan_net $host_net $delayed] {
        dict set touched [$net getName] $net
    }
    free_stretch $delay
    place_in_row $delay {*}[$host_successor getLocation]
    incr relinked
}
puts "eco_align: $relinked new registers moved in the scan chain to follow a register of the start beside them"

# A new register that found room only away from the register it follows takes its clock from the
# leaf of the same tree that clocks the nearest flip-flop of the start, because a leaf wire stretched
# that far broke the clock-pin slew, while the leaves of clock gates lie earlier in the tree
set leaf_sinks {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![regexp {__s?e?df} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^clknet_leaf_[0-9]+(_.*)$} [[$clock_pin getNet] getName] -> tail]} {
        lappend leaf_sinks [concat [$inst getLocation] [list $tail [$clock_pin getNet]]]
    }
}
set reclocked 0
foreach inst $added {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    set leaf [$clock_pin getNet]
    if {![regexp {^clknet_leaf_[0-9]+(_.*)$} [$leaf getName] -> tail]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach sink $leaf_sinks {
        lassign $sink sink_x sink_y sink_tail net
        if {$sink_tail ne $tail} {
            continue
        }
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set net [lindex $best 1]
    if {$net ne $leaf} {
        connect_pin $inst CLK $net
        dict set touched [$leaf getName] $leaf
        dict set touched [$net getName] $net
        incr reclocked
    }
}
puts "eco_align: $reclocked new registers moved to a nearer leaf of their clock tree"

# the new registers of one leaf that lie together get a copy of its buffer beside them, on the same
# input net, so that the leaf's own wire and slew stay as they were. A copy for each register loaded
# the nets above the leaves enough to move other registers' clocks outside the spread
set eco_clock_reach 40.0
set clock_groups [dict create]
foreach inst $added {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [string match clknet_leaf_* [[$clock_pin getNet] getName]]} {
        set leaf [[$clock_pin getNet] getName]
        lassign [$inst getLocation] x y
        set group ""
        dict for {key members} $clock_groups {
            lassign $key group_leaf group_x group_y
            if {$group_leaf eq $leaf && abs($group_x - $x) + abs($group_y - $y) <= [dbu $eco_clock_reach]} {
                set group $key
                break
            }
        }
        if {$group eq ""} {
            set group [list $leaf $x $y]
        }
        dict lappend clock_groups $group $inst
    }
}
set clock_copies 0
dict for {key registers} $clock_groups {
    set leaf [lindex $key 0]
    set driver ""
    foreach iterm [[net_named $leaf] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "eco_align: leaf $leaf has no buffer to copy"
    }
    incr clock_copies
    set copy [odb::dbInst_create $block [$driver getMaster] "eco13_clock_buffer_$clock_copies"]
    set copy_net [odb::dbNet_create $block "eco13_clock_net_$clock_copies"]
    $copy_net setSigType CLOCK
    connect_pin $copy A [[$driver findITerm A] getNet]
    connect_pin $copy X $copy_net
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        connect_pin $register CLK $copy_net
        lassign [$register getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    place_in_row $copy $x $y
    lappend added $copy
    dict set added_names [$copy getName] 1
    set parent [[$driver findITerm A] getNet]
    dict set touched [$parent getName] $parent
    dict set touched eco13_clock_net_$clock_copies $copy_net
}
puts "eco_align: $clock_copies leaf buffers copied beside the new registers"

# slew and load on the placed cells' estimate, mended before the route
for {set round 1} {$round <= $eco_electrical_rounds} {incr round} {
    estimate_parasitics -placement
    set misses [electrical_misses $start_estimated]
    lassign [electrical_front $misses] touched_misses untouched front
    puts "eco_align: placed electrical round $round, [llength $misses] pins within the margin, on $touched_misses touched nets of which [dict size $front] are mended now; $untouched on nets of the start alone"
    if {[dict size $front] == 0} {
        break
    }
    lassign [mend_electrical $front] changed wired
    puts "eco_align: placed electrical round $round, [llength $changed] cells given a larger drive or added as buffers"
    if {[llength $changed] == 0} {
        break
    }
}

clear_decaps $added
puts "eco_align: new cells placed in free rows, $far of them over 20 um from their places"
legalize_new $start_insts
puts "eco_align: [llength $decaps_removed] decap cells taken out beside the new cells"
clear_wires $touched $start_insts
connect_supplies
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_time_limit $route_time_limit -output_drc $report_dir/eco_align_drc.rpt

# the same on extracted wires after the route, each round routed again
for {set round 1} {$round <= $eco_routed_electrical_rounds} {incr round} {
    hook_extract_routed $::flow_dir/extraction.rules
    set misses [electrical_misses $start_electrical]
    lassign [electrical_front $misses] touched_misses untouched front
    puts "eco_align: routed electrical round $round, [llength $misses] pins within the margin, on $touched_misses touched nets of which [dict size $front] are mended now; $untouched on nets of the start alone"
    if {[dict size $front] == 0} {
        break
    }
    global_route -start_incremental
    lassign [mend_electrical $front] changed wired
    puts "eco_align: routed electrical round $round, [llength $changed] cells given a larger drive or added as buffers"
    if {[llength $changed] == 0} {
        global_route -end_incremental
        break
    }
    clear_decaps $changed
    legalize_new $start_insts
    dict for {name net} $wired {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    connect_supplies
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_time_limit $route_time_limit -output_drc $report_dir/eco_align_drc.rpt
}
hook_extract_routed $::flow_dir/extraction.rules
report_check_types -max_slew -max_capacitance -corner ss -violators > $report_dir/eco_align_electrical.txt

# Copied gates on paths that still miss setup take the next drive of their function, up to 4, each
# placed again in the free stretch nearest to it, and their nets are routed again. Only gates driven
# by a copied gate grow, because a larger input slowed the weak gates of the start that drive some
set eco_size_rounds 3
for {set round 1} {$round <= $eco_size_rounds} {incr round} {
    hook_extract_routed $::flow_dir/extraction.rules
    set slow [dict create]
    foreach clock {dsp_clk hclk} {
        foreach path [find_timing_paths -path_group $clock -corner ss -path_delay max -slack_max 0.0 \
            -group_path_count 200 -endpoint_path_count 5] {
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set name [file dirname [get_full_name $pin]]
                if {[string match {eco13_*} $name] && [string match {eco13_*} $previous]} {
                    dict set slow $name 1
                }
                set previous $name
            }
        }
    }
    set resized {}
    global_route -start_incremental
    foreach name [dict keys $slow] {
        set inst [$block findInst $name]
        if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> function drive]} {
            continue
        }
        set larger ""
        foreach size {2 4} {
            if {$size > $drive && [$db findMaster ${function}_$size] ne "NULL"} {
                set larger [$db findMaster ${function}_$size]
                break
            }
        }
        if {$larger eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        free_stretch $inst
        $inst swapMaster $larger
        place_in_row $inst $x $y
        lappend resized $inst
    }
    puts "eco_align: sizing round $round, [dict size $slow] copied gates on failing paths, [llength $resized] given a larger drive"
    if {[llength $resized] == 0} {
        global_route -end_incremental
        break
    }
    clear_decaps $resized
    set resized_nets [dict create]
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set resized_nets [$net getName] $net
            }
        }
    }
    legalize_new $start_insts
    dict for {name net} $resized_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    connect_supplies
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_time_limit $route_time_limit -output_drc $report_dir/eco_align_drc.rpt
}

# antennas on the new wires get diodes in the free rows, before the fill comes back
set violations [check_antennas -report_file $report_dir/antenna.rpt]
for {set round 1} {$violations > 0 && $round <= $antenna_rounds} {incr round} {
    puts "eco_align: antenna round $round on $violations nets"
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement
    connect_supplies
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_time_limit $route_time_limit -output_drc $report_dir/eco_align_drc.rpt
    set violations [check_antennas -report_file $report_dir/antenna.rpt]
}
if {$violations > 0} {
    error "eco_align: $violations nets still break an antenna rule after $antenna_rounds rounds"
}

# a cell of the start that went, a diode with its dead net or a fill cell, may have left its name to a
# new diode
foreach name [concat $removed $fill_names $decaps_removed] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst rename "eco13_$name"
    }
}

filler_placement $fill_cells
connect_supplies

detailed_route -check_only -output_drc $report_dir/route_drc.rpt
if {![file exists $report_dir/route_drc.rpt]} {
    error "eco_align: the router wrote no report of its violations"
}
set handle [open $report_dir/route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$router_violations > 0} {
    error "eco_align: $router_violations router violations after the ECO, listed in $report_dir/route_drc.rpt"
}
check_placement
source [file join [file dirname [info script]] port_buffers.tcl]
check_port_buffers eco_align

# what moved, what came and what went, against the start
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && [$inst getLocation] ne [dict get $start_insts $name]
        && ![string match {*__fill_*} [[$inst getMaster] getName]]} {
        incr moved
        puts "eco_align: [$inst getName] moved"
    }
}
set handle [open $report_dir/eco_align_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && ![string match {*__fill_*} [[$inst getMaster] getName]]} {
        puts $handle "added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach name $removed {
    puts $handle "removed $name"
}
foreach name $decaps_removed {
    puts $handle "removed $name decap"
}
close $handle
puts "eco_align: $moved cells of the start moved"

# setup at ss and hold at ff on extracted wires. The router's extraction reads the start's own
# scan_in hold paths within a few picoseconds of zero, where sign-off's reads them 0.08 ns above, so
# hold fails here only beyond that tolerance and sign-off's timing decides
set eco_hold_tolerance 0.010
hook_extract_routed $::flow_dir/extraction.rules
set failed {}
foreach clock {dsp_clk hclk} {
    foreach corner {ss ff} delay {max min} check {setup hold} {
        set worst [lindex [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -sort_by_slack] 0]
        if {$worst eq ""} {
            error "eco_align: no $check path of $clock at $corner"
        }
        set slack [get_property $worst slack]
        puts [format "eco_align: %s %s at %s worst slack %.3f" $clock $check $corner $slack]
        if {$slack < ($check eq "hold" ? -$eco_hold_tolerance : 0.0)} {
            report_checks -path_group $clock -corner $corner -path_delay $delay -group_path_count 5 \
                -format full_clock_expanded > $report_dir/eco_align_failed_${clock}_$check.txt
            lappend failed "$check of $clock at $corner"
        }
    }
}

save_stage 10_align
write_verilog $flow_dir/nlc_routed.v
write_verilog -include_pwr_gnd $flow_dir/nlc_routed_power.v
if {[llength $failed] > 0} {
    error "eco_align: [join $failed {, }] fail after the ECO, paths in $report_dir"
}
