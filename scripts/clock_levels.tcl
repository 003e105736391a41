source [file join [file dirname [info script]] .. flow stages.tcl]
set timing_corners {ss}
source [file join [file dirname [info script]] .. flow corners.tcl]
set database $::env(LEVELS_DATABASE)
read_db $database

set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# stage delays and wire lengths are only meaningful on routed wires
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "clock_levels: $database has no routed wires"
}
hook_extract_routed $::flow_dir/extraction.rules

# rising arrival midway between early and late, so the 5% derate cancels out
proc arrival {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e20} {
        error "clock_levels: no rising arrival of dsp_clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc microns_of {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "clock_levels: clock net [$net getName] has no routed wire"
    }
    microns_of [$wire getLength]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "clock_levels: tree cell [$inst getName] drives no net"
}

proc kind_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {__sdlclkp_} $master]} {
        return [expr {[string match clone_* $name] ? "clone" : "gate"}]
    }
    if {[regexp {__(clk)?buf_|__clkdlybuf} $master]} {
        return [expr {[string match sram_clock_buffer_* $name] ? "sram_buffer" : "buffer"}]
    }
    return ""
}

# walk from the port
set bterm [$block findBTerm dsp_clk]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_levels: no port dsp_clk"
}
set port_net [$bterm getNet]
lassign [$bterm getFirstPinLocation] found port_x port_y

set output [open $::env(LEVELS_OUTPUT) w]
puts $output "# dsp_clk tree levels by scripts/clock_levels.tcl from $database, corner ss, extracted routes"
puts $output "# port dsp_clk fanout wire_um registers macro_pins x_um y_um"
puts $output [join {"# level instance master kind parent fanout wire_um wire_delay_ns stage_ns slew_ns arrival_ns"
    "registers register_arrival_ns macro_pins macro_arrival_ns x_um y_um"}]

# a net with the level, name and figures of the cell that drives it
set queue [list [list $port_net 0 dsp_clk]]
set cells 0
set register_count 0
set macro_count 0
set register_sum 0.0
set macro_sum 0.0
while {[llength $queue] > 0} {
    set entry [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign $entry net level name master kind parent wire_delay stage slew net_arrival x y
    if {$level == 0} {
        set net_arrival 0.0
    }

    set fanout 0
    set registers 0
    set register_arrivals 0.0
    set macro_pins 0
    set macro_arrivals 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set load_master [[$inst getMaster] getName]
        if {[regexp {__diode_} $load_master]} {
            continue
        }
        incr fanout
        set load_kind [kind_of $inst]
        set pin_name [[$iterm getMTerm] getName]
        if {$load_kind ne "" && $pin_name in {A CLK}} {
            set in_arrival [arrival $iterm]
            set out_iterm [output_of $inst]
            set out_arrival [arrival $out_iterm]
            set out_slew [get_property [sta::db_to_sta_pin $out_iterm] slew_max_rise]
            lassign [$inst getLocation] load_x load_y
            lappend queue [list [$out_iterm getNet] [expr {$level + 1}] [$inst getName] $load_master $load_kind $name \
                [expr {$in_arrival - $net_arrival}] [expr {$out_arrival - $in_arrival}] $out_slew $out_arrival \
                [microns_of $load_x] [microns_of $load_y]]
        } elseif {[[$inst getMaster] isBlock] && $pin_name in {clk0 clk1}} {
            incr macro_pins
            set macro_arrivals [expr {$macro_arrivals + [arrival $iterm]}]
        } elseif {$pin_name eq "CLK"} {
            incr registers
            set register_arrivals [expr {$register_arrivals + [arrival $iterm]}]
        } else {
            error "clock_levels: $load_master [$inst getName]/$pin_name on dsp_clk net [$net getName]\
                is neither a tree cell nor a clock pin"
        }
    }
    incr register_count $registers
    incr macro_count $macro_pins
    set register_sum [expr {$register_sum + $register_arrivals}]
    set macro_sum [expr {$macro_sum + $macro_arrivals}]
    set register_mean [expr {$registers > 0 ? [format %.4f [expr {$register_arrivals / $registers}]] : "-"}]
    set macro_mean [expr {$macro_pins > 0 ? [format %.4f [expr {$macro_arrivals / $macro_pins}]] : "-"}]

    if {$level == 0} {
        puts $output [format "port dsp_clk %d %.1f %d %d %.1f %.1f" $fanout [wire_length $net] $registers $macro_pins \
            [microns_of $port_x] [microns_of $port_y]]
        continue
    }
    puts $output [format "%d %s %s %s %s %d %.1f %.4f %.4f %.4f %.4f %d %s %d %s %.1f %.1f" \
        $level $name $master $kind $parent $fanout [wire_length $net] $wire_delay $stage $slew \
        $net_arrival $registers $register_mean $macro_pins $macro_mean $x $y]
    incr cells
}

# every register and SRAM clock pin of dsp_clk must have been reached; the timer's is_macro is false
# for the SRAM, so the database tells the two apart
set expected_registers 0
set expected_macro_pins 0
foreach pin [all_registers -clock dsp_clk -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        incr expected_macro_pins
    } else {
        incr expected_registers
    }
}
if {$register_count != $expected_registers || $macro_count != $expected_macro_pins || $register_count == 0} {
    close $output
    error "clock_levels: the walk reached $register_count registers and $macro_count SRAM clock pins,\
        the timer clocks $expected_registers and $expected_macro_pins by dsp_clk"
}
set register_mean [expr {$register_sum / $register_count}]
set pin_mean [expr {($register_sum + $macro_sum) / ($register_count + $macro_count)}]
set end_format "end cells %d registers %d macro_pins %d mean_register_arrival_ns %.4f mean_with_macro_pins_ns %.4f"
puts $output [format $end_format $cells $register_count $macro_count $register_mean $pin_mean]
close $output
puts [format "clock_levels: %d tree cells, %d registers, %d SRAM clock pins, mean register arrival %.3f ns at ss" \
    $cells $register_count $macro_count $register_mean]
