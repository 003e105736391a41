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
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $swapped instances swapped, [dict size $touched_nets] nets to route again"

connect_supplies
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_time_limit $route_time_limit -output_drc $report_dir/eco_drc.rpt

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
            error "eco: $check of $clock at $corner fails after the ECO"
        }
    }
}

save_stage 9_eco
write_verilog $flow_dir/nlc_routed.v
write_verilog -include_pwr_gnd $flow_dir/nlc_routed_power.v
