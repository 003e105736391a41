set timing_corners [list $::env(CLOCK_CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(CLOCK_DATABASE)

set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# a routed database is judged on its extracted wires, a placed one on estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    hook_extract_routed $::flow_dir/extraction.rules
} else {
    estimate_parasitics -placement
}

set corner $::env(CLOCK_CORNER)
set report [open $::env(CLOCK_REPORT) w]
set failures 0

proc verdict {name passed detail} {
    set line "clock [expr {$passed ? "PASS" : "FAIL"}] $::corner $name: $detail"
    puts $line
    puts $::report $line
    if {!$passed} {
        incr ::failures
    }
}

# latency of a clock pin's rising edge, midway between its early and late arrival
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e20} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

foreach clock {dsp_clk hclk} {
    set period [get_property [get_clocks $clock] period]

    # every register must lie within the tighter of 3% of the period and 500 ps of the mean,
    # which bounds the port registers and leaves the rest of the tree no looser
    set bound [expr {min(0.03 * $period, $clock_spread_limit)}]

    set latencies {}
    set unclocked 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} {
            continue
        }
        set value [latency $pin]
        if {$value eq ""} {
            incr unclocked
            continue
        }
        dict set latencies [get_full_name $pin] $value
    }
    set count [dict size $latencies]
    verdict ${clock}_registers [expr {$count > 0 && $unclocked == 0}] "$count registers timed, $unclocked without a clock arrival"
    if {$count == 0} {
        continue
    }

    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set worst_pin ""
    set worst_offset 0.0
    dict for {pin value} $latencies {
        if {abs($value - $mean) > $worst_offset} {
            set worst_offset [expr {abs($value - $mean)}]
            set worst_pin $pin
        }
    }
    puts $report [format "latency %s %s mean %.3f min %.3f max %.3f skew %.3f ns" \
        $clock $corner $mean $earliest $latest [expr {$latest - $earliest}]]
    verdict ${clock}_spread [expr {$worst_offset <= $bound}] \
        [format "worst register %.3f ns from the mean of %.3f ns (%s), bound %.3f ns" $worst_offset $mean $worst_pin $bound]

    # the SRAM clock pins are timed as registers of the data path, so they share the bound
    if {$clock eq "dsp_clk"} {
        set macro_worst 0.0
        set macro_pins 0
        foreach inst [get_cells -filter "ref_name == $macro_master"] {
            foreach name {clk0 clk1} {
                set pin [get_pins -of_objects $inst -filter "name == $name"]
                set value [latency $pin]
                incr macro_pins
                if {$value eq ""} {
                    set macro_worst 1e9
                    continue
                }
                set offset [expr {$value - $mean}]
                puts $report [format "macro %s %.3f ns, %+.3f ns from the mean" [get_full_name $pin] $value $offset]
                set macro_worst [expr {max($macro_worst, abs($offset))}]
            }
        }
        verdict sram_clock_pins [expr {$macro_pins == 16 && $macro_worst <= $bound}] \
            [format "%d SRAM clock pins, worst %.3f ns from the register mean, bound %.3f ns" $macro_pins $macro_worst $bound]
    }

    # clock-pin slew is held at the typical corner
    if {$corner eq "tt"} {
        set worst_slew 0.0
        set slew_pin ""
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set slew [get_property $pin slew_max_rise]
            if {$slew ne "" && $slew > $worst_slew} {
                set worst_slew $slew
                set slew_pin [get_full_name $pin]
            }
        }
        verdict ${clock}_slew [expr {$worst_slew <= $clock_slew_limit}] \
            [format "worst clock-pin slew %.0f ps at %s, bound %.0f ps" [expr {$worst_slew * 1000}] $slew_pin [expr {$clock_slew_limit * 1000}]]
    }
}

# every pin of the clock nets, gates and tree buffers included, within the constraints' slew limit
tee -variable slew_text {report_check_types -max_slew -violators}
set over {}
foreach line [split $slew_text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend over [format "%s %.3f ns" $name $slew]
    }
}
verdict tree_slew [expr {[llength $over] == 0}] \
    "[llength $over] clock-net pins over the slew limit[expr {[llength $over] ? ": [join [lrange $over 0 4] {, }]" : ""}]"

puts $report "clock [expr {$failures ? "FAIL" : "PASS"}] $corner, $failures failed"
close $report
puts "clock [expr {$failures ? "FAIL" : "PASS"}] $corner, $failures failed"
if {$failures} {
    exit 1
}
