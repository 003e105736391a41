set timing $::env(VIEW_TIMING)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set report_path $::env(VIEW_REPORT)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

read_liberty $cell_lib/sky130_fd_sc_hd__$corner.lib

set handle [open $views_dir/nlc.v]
set netlist [read $handle]
close $handle

# the model is timed as the top would see it, as one cell in a wrapper with the block's ports
if {$timing eq "model"} {
    read_liberty $views_dir/nlc_${mode}_$corner.lib
    if {![regexp {module nlc\s*\(([^)]*)\);} $netlist -> port_list]} {
        error "view timing: no module nlc in $views_dir/nlc.v"
    }
    set ports [lmap name [split $port_list ,] {string trim $name}]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;$} $netlist]
    set connections [lmap name $ports {string cat "." $name "(" $name ")"}]
    set wrapper [file rootname $report_path]_wrapper.v
    set handle [open $wrapper w]
    puts $handle "module nlc_wrapper ([join $ports {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  nlc u_nlc ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design nlc_wrapper
} else {
    read_liberty $::env(MACRO_DIR)/${sram_master}_TT_1p8V_25C.lib
    read_verilog $views_dir/nlc.v
    link_design nlc
    read_spef $views_dir/nlc_$corner.spef
}

# the messages of a command, which still stops the session on an error
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} error]
    set messages [sta::redirect_string_end]
    if {$failed} {
        error "view timing: $command: $error"
    }
    return $messages
}

set report [open $report_path w]
puts $report "timing $timing $mode $corner"

# every warning of the constraints is reported, since the top reads the same files
foreach sdc $::env(VIEW_SDC) {
    foreach line [split [captured [list read_sdc $sdc]] "\n"] {
        if {[string trim $line] ne ""} {
            puts $report "warning [file tail $sdc]: $line"
        }
    }
}
set_propagated_clock [all_clocks]

foreach line [split [captured {check_setup -verbose}] "\n"] {
    if {[regexp {^Warning} $line]} {
        puts $report "setup $line"
    }
}

if {$timing eq "constraints"} {
    puts $report [format "worst setup %.3f hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $report "end"
    close $report
    exit
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# worst setup and hold slack of each signal port, with the kind and the far end of that path
proc worst_paths {port direction} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
    }
    set worst {}
    foreach path $paths {
        set side [$path min_max]
        set slack [get_property $path slack]
        if {[dict exists $worst $side] && [lindex [dict get $worst $side] 0] <= $slack} {
            continue
        }
        if {$direction eq "input"} {
            set far [get_property $path endpoint]
        } else {
            set far [get_property $path startpoint]
        }
        set kind [expr {[$path is_path_delay] ? "delay" : "check"}]
        set arrival [sta::time_sta_ui [$path data_arrival_time]]
        set required [sta::time_sta_ui [$path data_required_time]]
        set far_cell [get_cells -quiet -of_objects $far]
        set master [expr {[llength $far_cell] ? [get_property $far_cell ref_name] : "port"}]
        dict set worst $side [list $slack $arrival $required $kind $master [get_full_name $far]]
    }
    return $worst
}

foreach object [get_ports *] {
    set port [get_full_name $object]
    if {$port in $clock_ports} {
        continue
    }
    set direction [get_property $object direction]
    set worst [worst_paths $object $direction]
    if {![dict size $worst]} {
        puts $report "port $port $direction none"
    }
    foreach side {max min} {
        if {[dict exists $worst $side]} {
            lassign [dict get $worst $side] slack arrival required kind master far
            puts $report [format "port %s %s %s %.4f %.4f %.4f %s %s %s" $port $direction $side $slack $arrival $required \
                $kind $master $far]
        }
    }
}

puts $report "end"
close $report
