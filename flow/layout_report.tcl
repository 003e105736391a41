source [file join [file dirname [info script]] corners.tcl]
load_previous $::env(REPORT_STAGE)

set mode $::env(REPORT_MODE)
set report_dir $::env(REPORT_DIR)
set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4

# parasitics of the routed metal, by the rules that the router's extraction works out from the layers
hook_extract_routed $::flow_dir/extraction.rules

set summary [open $report_dir/routed_$mode.txt w]
# recovery and removal of the resets are in the group asynchronous
foreach clock {dsp_clk hclk asynchronous} {
    foreach corner {ss ff} delay {max min} check {setup hold} {
        set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach path $paths {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set worst [lindex [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -sort_by_slack] 0]
        if {$worst eq ""} {
            error "no $check path of $clock at $corner in $mode mode"
        }
        puts $summary [format "timing %s %s %s %s wns %.3f tns %.3f failing %d" $mode $clock $check $corner \
            [get_property $worst slack] $tns [llength $paths]]
    }
}
# the scan enable and the resets from their ports, where the mode times them
foreach port {scan_en dsp_rst_n hresetn} {
    foreach corner {ss ff} delay {max min} check {setup hold} {
        set worst [lindex [find_timing_paths -from [get_ports $port] -corner $corner -path_delay $delay -sort_by_slack] 0]
        if {$worst eq ""} {
            puts $summary "timing $mode $port $check $corner untimed"
            continue
        }
        puts $summary [format "timing %s %s %s %s slack %.3f at %s" $mode $port $check $corner \
            [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    }
}
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $report_dir/routed_setup_$mode.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $report_dir/routed_hold_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/routed_electrical_$mode.txt

if {$mode eq "func"} {
    set block [ord::get_db_block]

    # cells without fill, decap and taps, as utilization counts them
    set cells 0
    set cell_area 0.0
    set all_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set all_area [expr {$all_area + $area}]
        if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

    set wire_length 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr wire_length [$wire getLength]
        }
    }

    # router violations of the last detailed route, and antennas by the technology LEF's rules
    set drc_file $report_dir/route_drc.rpt
    if {![file exists $drc_file]} {
        error "no report of the router's violations at $drc_file"
    }
    set handle [open $drc_file]
    set router_violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    tee -variable antenna_messages {check_antennas}
    if {![regexp {Found (\d+) net violations} $antenna_messages -> antenna_nets]} {
        error "check_antennas gave no count: $antenna_messages"
    }

    puts $summary "router_violations $router_violations"
    puts $summary "antenna_nets $antenna_nets"
    puts $summary "cells $cells"
    puts $summary [format "cell_area_um2 %.0f" $cell_area]
    puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
    puts $summary [format "row_fill_pct %.1f" [expr {100.0 * $all_area / ($core_area - $macro_area)}]]
    puts $summary [format "wire_length_um %.0f" [microns $wire_length]]
}
close $summary
