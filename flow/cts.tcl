source [file join [file dirname [info script]] corners.tcl]
load_previous 4_place
load_constraints

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# the SRAM clock pins leave the clock net, so that the tree builder does not give them an early
# tree of their own; they join the register tree below once it stands
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "dsp_clk"} {
            error "[$inst getName]/$pin is not on dsp_clk"
        }
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins held off the tree"

# the upper levels of dsp_clk stand where the floorplan puts them, and the tree builder builds only
# the clusters below the taps and the gate copies, and the hclk tree
source [file join [file dirname [info script]] clock_distribution.tcl]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_dont_touch $clock_upper_cells
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
clock_tree_synthesis -clk_nets hclk -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -no_inverters -max_skew $cts_max_skew -max_slew $cts_max_slew -max_sink_slew $cts_max_sink_slew \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_dont_touch $clock_upper_cells
balance_taps
set_dont_touch $clock_upper_cells

# a leaf net of the register tree drives register clock pins and is driven by a tree buffer that
# a chain of buffers alone joins to dsp_clk, so no clock gate stands between
proc ungated_from {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] eq $port} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {__clkbuf_|__buf_} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
        continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0} {
        continue
    }
    if {![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    if {[ungated_from $net dsp_clk]} {
        lappend leaves [list $net [[$driver getInst] getLocation]]
    }
}
if {[llength $leaves] == 0} {
    error "cts: no ungated leaf net of dsp_clk"
}

# each SRAM clock pin gets a leaf buffer of its own beside the pin, fed from the net that feeds the
# nearest register leaf, so it sits at the depth and latency of the registers around it
set count 0
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net location
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    foreach candidate [$best getITerms] {
        if {[$candidate isOutputSignal]} {
            set parent [[[$candidate getInst] findITerm A] getNet]
        }
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set outside [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + [dbu $macro_halo] : [$box yMin] - [dbu $macro_halo] - [dbu 2.72]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$count"]
    $buffer setLocation $x $outside
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $iterm connect $net
    puts [format "cts: %s/%s behind %s on %s" [$inst getName] [[$iterm getMTerm] getName] \
        [$buffer getName] [$parent getName]]
    incr count
}

# port delays follow the tree from here on
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_cts
