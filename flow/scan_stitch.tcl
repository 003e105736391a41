set block [ord::get_db_block]

# the clock port behind a register, through clock gates, buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {sdlclkp|dlclkp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the driving instance of a net, seen through buffers
proc source_inst {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc is_scan_flop {inst} {
    regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]
}

set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
        set root($inst) [clock_root [[$inst findITerm CLK] getNet]]
    }
}

# a first stage takes its data from a register of the other clock, or loads a constant
# as the reset synchronizer does; a chain that ended on one would add a load to it
foreach inst $flops {
    set first_stage($inst) 0
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        continue
    }
    set source [source_inst $data]
    if {$source eq ""} {
        continue
    }
    if {[regexp {__conb_} [[$source getMaster] getName]]} {
        set first_stage($inst) 1
    } elseif {[is_scan_flop $source] && $root($source) ne $root($inst)} {
        set first_stage($inst) 1
    }
}

set dsp_flops {}
set hclk_flops {}
foreach inst $flops {
    switch -- $root($inst) {
        dsp_clk { lappend dsp_flops $inst }
        hclk { lappend hclk_flops $inst }
        default { error "[$inst getName] is clocked from '$root($inst)', not from dsp_clk or hclk" }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a slice of registers runs down its west half and back up its east half, in bands, so that
# both ends of the chain lie at the north edge beside the scan pins
proc order_slice {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend keyed [list $inst $x $y]
    }
    set keyed [lsort -real -index 1 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set west [lrange $keyed 0 [expr {$half - 1}]]
    set east [lrange $keyed $half end]
    set ordered {}
    foreach part [list $west $east] direction {down up} {
        set rows {}
        foreach item $part {
            set level [expr {int(floor([lindex $item 2] / $band))}]
            if {$direction eq "down"} {
                set level [expr {-$level}]
            }
            set x [lindex $item 1]
            if {$level % 2} {
                set x [expr {-$x}]
            }
            lappend rows [list [lindex $item 0] $level $x]
        }
        foreach item [lsort -integer -index 1 [lsort -real -index 2 $rows]] {
            lappend ordered [lindex $item 0]
        }
    }
    return $ordered
}

proc split_slices {insts count} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list $inst [lindex [centre $inst] 0]]
    }
    set keyed [lsort -real -index 1 $keyed]
    set slices {}
    set total [llength $keyed]
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * $total / $count}]
        set last [expr {($slice + 1) * $total / $count - 1}]
        lappend slices [lmap item [lrange $keyed $first $last] { lindex $item 0 }]
    }
    return $slices
}

set chains {}
foreach slice [split_slices $dsp_flops $dsp_chains] {
    lappend chains [list dsp_clk [order_slice $slice $scan_band]]
}
foreach slice [split_slices $hclk_flops $hclk_chains] {
    lappend chains [list hclk [order_slice $slice $scan_band]]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# a port's old driver is removed with whatever else fed only it
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        odb::dbNet_destroy $net
        if {$driver eq "" || [is_scan_flop $driver]} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        set net $next
    }
}

set report [open $flow_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock members
    if {[llength $members] == 0} {
        error "scan chain $index has no registers"
    }

    # the last register must not be a synchronizer's first stage
    if {$first_stage([lindex $members end])} {
        set keep -1
        for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
            if {!$first_stage([lindex $members $position])} {
                set keep $position
                break
            }
        }
        if {$keep < 0} {
            error "scan chain $index holds only first stages"
        }
        set moved [lindex $members $keep]
        set members [concat [lreplace $members $keep $keep] [list $moved]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }
    set old_out [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dangling $old_out

    puts $report "chain $index $clock [llength $members]"
    foreach inst $members {
        puts $report "  [$inst getName] $first_stage($inst)"
    }
    puts "scan stitch: chain $index on $clock, [llength $members] registers"
    incr index
}
close $report
