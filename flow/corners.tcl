source [file join [file dirname [info script]] settings.tcl]

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_dir $::env(MACRO_DIR)
set flow_dir $::env(FLOW_DIR)

# setup at the slow corner, hold at the fast one; the SRAM has only its typical view, which serves
# every corner under the derates of the constraints
if {![info exists timing_corners]} {
    set timing_corners {ss ff}
}
array set corner_library {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    read_liberty -corner $corner $cell_lib/lib/$corner_library($corner)
    read_liberty -corner $corner $macro_dir/${macro_master}_TT_1p8V_25C.lib
}

proc load_previous {stage} {
    read_db $::flow_dir/$stage.odb
}

proc load_constraints {} {
    foreach sdc $::env(FLOW_SDC) {
        read_sdc $sdc
    }

    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met4

    # estimates follow the rules that the router's extraction derives from the layers, because the
    # single-layer values above gave 25 to 50% less capacitance than extraction of the routed design
    set rules $::flow_dir/extraction.rules
    if {![file exists $rules]} {
        write_extraction_rules $rules
    }
    set_extraction_rules_file $rules
}

proc save_stage {stage} {
    write_db $::flow_dir/$stage.odb
    write_def $::flow_dir/$stage.def
}

# tri-states, latches, low-power and probe cells stay out of repair
set_dont_use {
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__ebufn* sky130_fd_sc_hd__einv*
    sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__macro_sparecell
}

# cells added by a stage join the block supplies as the grid's cells do
proc connect_supplies {} {
    add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
    add_global_connection -net vccd1 -pin_pattern {^VPB$}
    add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
    add_global_connection -net vssd1 -pin_pattern {^VNB$}
    global_connect
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
