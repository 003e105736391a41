source [file join [file dirname [info script]] settings.tcl]

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_dir $::env(MACRO_DIR)
set flow_dir $::env(FLOW_DIR)

read_liberty $cell_lib/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $macro_dir/${macro_master}_TT_1p8V_25C.lib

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

# every flip-flop of the library has a scan twin of the same drive, named with a leading s
proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $name -> kind drive]} {
        return ""
    }
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    return $twin
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
