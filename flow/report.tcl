source [file join [file dirname [info script]] load.tcl]
load_previous 4_place
load_constraints
read_sdc constraints/nlc_func_mode.sdc

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# worst setup and hold slack of each clock, functional mode at the slow corner
set summary [open $report_dir/summary.txt w]
foreach clock {dsp_clk hclk} {
    foreach delay {max min} check {setup hold} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1]
        if {[llength $paths] == 0} {
            error "no $check path in group $clock"
        }
        puts $summary [format "slack %s %s %.3f" $clock $check [get_property [lindex $paths 0] slack]]
    }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# regions of the floorplan from the macro slots
set core [$block getCoreArea]
set rows {}
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
        lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
    }
}
set rows [lsort -unique -real -index 0 $rows]
set columns [lsort -unique -real -index 0 $columns]
if {[llength $rows] != 4 || [llength $columns] != 2} {
    error "expected four macro rows and two columns, found [llength $rows] and [llength $columns]"
}
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]
set west_edge [lindex $columns 0 0]
set band_left [lindex $columns 0 1]
set band_right [lindex $columns 1 0]
set east_edge [lindex $columns 1 1]
set regions [list \
    south_strip [list $left $bottom $right [lindex $rows 0 0]] \
    channel_ab [list $left [lindex $rows 0 1] $right [lindex $rows 1 0]] \
    channel_bc [list $left [lindex $rows 1 1] $right [lindex $rows 2 0]] \
    channel_cd [list $left [lindex $rows 2 1] $right [lindex $rows 3 0]] \
    north_strip [list $left [lindex $rows 3 1] $right $top] \
    west_strip [list $left $bottom $west_edge $top] \
    east_strip [list $east_edge $bottom $right $top] \
    band [list $band_left $bottom $band_right $top] \
    north_pins [list $band_left [lindex $rows 3 1] $band_right $top] \
    ]

proc overlap {a b} {
    set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

set bins {}
set region_cells {}

proc add_area {variable key area} {
    upvar $variable sums
    if {[dict exists $sums $key]} {
        set area [expr {[dict get $sums $key] + $area}]
    }
    dict set sums $key $area
}

# cell area goes to the region and the 50 um bin that hold the cell's centre
set bin 50.0
set macro_boxes {}
set placed_cells 0
set tap_cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        continue
    }
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr tap_cells
    } else {
        incr placed_cells
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
    add_area bins "[expr {int(($x - $left) / $bin)}] [expr {int(($y - $bottom) / $bin)}]" $area
    foreach {name rect} $regions {
        if {$x >= [lindex $rect 0] && $x < [lindex $rect 2] && $y >= [lindex $rect 1] && $y < [lindex $rect 3]} {
            add_area region_cells $name $area
        }
    }
}

# global route for congestion; overflow is read from the router's report, gcell by gcell
set congestion_file $report_dir/congestion.rpt
file delete -force $congestion_file
tee -file $report_dir/global_route.txt {global_route -allow_congestion -congestion_report_file build/flow/reports/congestion.rpt}
set overflow_boxes {}
if {[file exists $congestion_file]} {
    set handle [open $congestion_file]
    set text [read $handle]
    close $handle
    foreach {all capacity usage overflow x1 y1 x2 y2 layer} [regexp -all -inline \
        {capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        lappend overflow_boxes [list $x1 $y1 $x2 $y2 $overflow $layer]
    }
    set entries [regexp -all {violation type:} $text]
    if {$entries != [llength $overflow_boxes]} {
        error "congestion report has $entries entries, of which [llength $overflow_boxes] were read"
    }
}

puts $summary "region area_um2 free_um2 cell_um2 density overflow"
foreach {name rect} $regions {
    set area [overlap $rect $rect]
    set macro_area 0.0
    foreach box $macro_boxes {
        set macro_area [expr {$macro_area + [overlap $rect $box]}]
    }
    set cell_area [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] : 0.0}]
    set overflow 0
    foreach box $overflow_boxes {
        if {[overlap $rect [lrange $box 0 3]] > 0} {
            incr overflow [lindex $box 4]
        }
    }
    set free [expr {$area - $macro_area}]
    puts $summary [format "region %s %.0f %.0f %.0f %.3f %d" $name $area $free $cell_area \
        [expr {$free > 0 ? $cell_area / $free : 0}] $overflow]
}

# density map, for the picture and for hot spots
set map [open $report_dir/density_map.csv w]
puts $map "x_um,y_um,density"
dict for {key used} $bins {
    lassign $key column row
    set x [expr {$left + $column * $bin}]
    set y [expr {$bottom + $row * $bin}]
    set rect [list $x $y [expr {min($x + $bin, $right)}] [expr {min($y + $bin, $top)}]]
    set free [overlap $rect $rect]
    foreach box $macro_boxes {
        set free [expr {$free - [overlap $rect $box]}]
    }
    if {$free >= 1.0} {
        puts $map [format "%.1f,%.1f,%.3f" $x $y [expr {$used / $free}]]
    }
}
close $map

puts $summary "overflow_total [expr {[llength $overflow_boxes] ? [tcl::mathop::+ {*}[lmap box $overflow_boxes {lindex $box 4}]] : 0}]"
puts $summary "placed_cells $placed_cells"
puts $summary "tap_cells $tap_cells"
close $summary

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 1 -format end > $report_dir/setup_after_global_route.txt
