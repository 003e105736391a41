source [file join [file dirname [info script]] corners.tcl]
load_previous 6_global_route

set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# repair on the routes works inside the constraints' slew limit, as the settings explain
set_max_transition -data_path $routed_max_transition [all_clocks]
set_max_transition -clock_path $routed_clock_transition [all_clocks]

set report_dir $::env(REPORT_DIR)
keep_crossing_nets_high route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# decap cells go in before the wires, because added later they can break spacing to them; the
# narrowest fill cells close the gaps that no decap cell fits
filler_placement -prefix DECAP_ [concat $decap_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}]
connect_supplies

# the guides are made again from the placement that passed the overflow limit of the stage before
global_route -allow_congestion -congestion_report_file $report_dir/congestion_detailed.rpt

# a route that stops converging ends at the time limit with its violations reported
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_time_limit $route_time_limit -output_drc $report_dir/route_drc.rpt

# timing and limits repaired on the extracted routes; each round is routed and extracted again
set rules $::flow_dir/extraction.rules
hook_repair_on_routes -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args [list -droute_time_limit $route_time_limit -output_drc $report_dir/route_drc.rpt]

# antennas on the final wires, repaired and routed again until none is left
set violations [check_antennas -report_file $report_dir/antenna.rpt]
for {set round 1} {$violations > 0 && $round <= $antenna_rounds} {incr round} {
    puts "route: antenna round $round on $violations nets"
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement
    connect_supplies
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_time_limit $route_time_limit -output_drc $report_dir/route_drc.rpt
    set violations [check_antennas -report_file $report_dir/antenna.rpt]
}
if {$violations > 0} {
    error "route: $violations nets still break an antenna rule after $antenna_rounds rounds"
}
save_stage 7_route
