source [file join [file dirname [info script]] load.tcl]
load_previous 4_place

set block [ord::get_db_block]
set failures 0

proc verdict {name passed detail} {
    if {$passed} {
        puts "gate PASS $name: $detail"
    } else {
        puts "gate FAIL $name: $detail"
        incr ::failures
    }
}

# every constraint must match objects; the reader only warns when one matches nothing
proc read_mode_constraints {} {
    foreach sdc $::env(GATE_SDC) {
        read_sdc $sdc
    }
}
tee -variable sdc_messages read_mode_constraints
set unmatched [lsearch -all -inline -regexp [split $sdc_messages "\n"] {not found|matches nothing|no .* matched}]
verdict constraints_match [expr {[llength $unmatched] == 0}] \
    [expr {[llength $unmatched] ? [join $unmatched "; "] : "every name matches in $::env(GATE_MODE) mode"}]
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_messages "\n"] {WARNING|Warning|ERROR|Error}]
verdict constraints_clean [expr {[llength $sdc_warnings] == 0}] \
    [expr {[llength $sdc_warnings] ? [join $sdc_warnings "; "] : "no warning while reading"}]

set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, ports without delays and loops
tee -variable setup_messages {check_setup -verbose}
set setup_lines [lsearch -all -inline -not -regexp [split [string trim $setup_messages] "\n"] {^\s*$}]
verdict check_setup [expr {[llength $setup_lines] == 0}] \
    [expr {[llength $setup_lines] ? [join [lrange $setup_lines 0 19] "; "] : "no unconstrained endpoint, missing delay, unclocked register or loop"}]

# only ports and the inputs of registers and macros are endpoints; open outputs of cells, such as
# unused SRAM read ports, and gates that case analysis holds end no path
set unconstrained {}
foreach path [find_timing_paths -unconstrained -path_delay max -group_path_count 100000 -slack_min 1e29] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
        lappend unconstrained [get_full_name $endpoint]
        continue
    }
    set master [get_property [get_cells -of_objects $endpoint] ref_name]
    if {[get_property $endpoint direction] eq "input" && [regexp {__s?e?df|__dl|sky130_sram} $master]} {
        lappend unconstrained [get_full_name $endpoint]
    }
}
verdict unconstrained_paths [expr {[llength $unconstrained] == 0}] \
    "[llength $unconstrained] endpoints without a timing check [lrange $unconstrained 0 9]"

# macros inside the die, on the manufacturing grid, apart from each other and fixed in place
set die [$block getDieArea]
set grid [dbu 0.005]
set macro_faults {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend macro_faults "$name outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend macro_faults "$name off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend macro_faults "$name overlaps $other"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_count [expr {[llength $macro_boxes] / 2}]
if {$macro_count != 8} {
    lappend macro_faults "$macro_count macros, not 8"
}
verdict legal_macros [expr {[llength $macro_faults] == 0}] \
    [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "8 macros inside the die, on grid, apart and fixed"}]

# every supply pin on a supply net of its kind, and each supply net one connected grid
set supply_faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        } elseif {[$net getSigType] ne $type} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
verdict supply_pins [expr {[llength $supply_faults] == 0}] \
    [expr {[llength $supply_faults] ? "[llength $supply_faults] faults, first [join [lrange $supply_faults 0 4] {; }]" : "every supply pin on vccd1 or vssd1"}]

foreach net {vccd1 vssd1} {
    set grid_passed [expr {![catch {check_power_grid -net $net -error_file $flow_dir/grid_$net.rpt} message]}]
    verdict power_grid_$net $grid_passed [expr {$grid_passed ? "connected" : $message}]
}

# scan: both added pins of every scan register driven
set scan_faults 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            incr scan_faults
        }
    }
}
verdict scan_pins [expr {$scan_faults == 0}] "$scan_faults scan data or enable pins left open"

puts "gate [expr {$failures ? "FAIL" : "PASS"}] $::env(GATE_MODE) mode, $failures failed"
if {$failures} {
    exit 1
}
