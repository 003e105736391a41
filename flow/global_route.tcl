source [file join [file dirname [info script]] corners.tcl]
load_previous 5_cts

set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# capacity held back on each layer for what detailed routing needs beside the global routes
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set congestion_file $report_dir/congestion_route.rpt
keep_crossing_nets_high "global route"
global_route -allow_congestion -congestion_report_file $congestion_file

# timing on the global routes, repaired as an incremental route
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# when the last route stores no congestion markers, the router writes the markers of an earlier
# route into the report and says so (GRT-1279), so that report is not read then
file delete $congestion_file
tee -variable route_messages [list global_route -end_incremental -congestion_report_file $congestion_file]

# antennas on the global routes; the SRAM view states the gate area of its inputs
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
connect_supplies

# overflow, read from the router's report gcell by gcell
proc route_overflow {congestion_file route_messages} {
    set overflow 0
    set entries 0
    set earlier_markers [regexp {GRT-1279} $route_messages]
    if {!$earlier_markers && ![file exists $congestion_file] && [regexp {GRT-0115} $route_messages]} {
        error "global route: the route ended with congestion but wrote no report"
    }
    if {!$earlier_markers && [file exists $congestion_file]} {
        set handle [open $congestion_file]
        set text [read $handle]
        close $handle
        set entries [regexp -all {violation type:} $text]
        set values [regexp -all -inline {congestion:(\d+)} $text]
        if {[llength $values] != 2 * $entries} {
            error "congestion report has $entries entries, of which [expr {[llength $values] / 2}] were read"
        }
        foreach {all value} $values {
            incr overflow $value
        }
    }
    return [list $overflow $entries]
}
lassign [route_overflow $congestion_file $route_messages] overflow entries

# the incremental route after repair can leave a few gcells over; a whole route of every net, with
# the repaired netlist placed, cleared such a rest
if {$overflow > $route_overflow_limit} {
    puts "global route: overflow $overflow on $entries gcells after repair, routing every net again"
    file delete $congestion_file
    tee -variable route_messages [list global_route -allow_congestion -congestion_iterations $route_full_iterations \
        -congestion_report_file $congestion_file]
    lassign [route_overflow $congestion_file $route_messages] overflow entries
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement
    connect_supplies
}

estimate_parasitics -global_routing
set summary [open $report_dir/global_route.txt w]
puts $summary "overflow $overflow"
puts $summary "congested_gcells $entries"
foreach corner {ss ff} delay {max min} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    puts $summary [format "worst_slack %s %s %.3f" $corner $delay [get_property $path slack]]
}
close $summary
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $report_dir/setup_global_route.txt
report_checks -path_delay min -corner ff -group_path_count 5 > $report_dir/hold_global_route.txt
puts "global route: overflow $overflow on $entries gcells"

if {$overflow > $route_overflow_limit} {
    error "global route: overflow $overflow is above $route_overflow_limit, so detailed routing would not close"
}
save_stage 6_global_route
