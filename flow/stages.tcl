# the place-and-route tool's own commands come through the procedures of the file that LAYOUT_HOOKS
# names, so that these scripts keep to OpenROAD's commands
if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
    error "stages: LAYOUT_HOOKS names no file of layout hooks"
}
source $::env(LAYOUT_HOOKS)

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
    hook_estimate_rules $::flow_dir/extraction.rules
}

# DEF can't hold a blockage that is both soft and partial, so the DEF of a stage leaves the partial
# ones out, and the database keeps them for the stages after
proc save_stage {stage} {
    write_db $::flow_dir/$stage.odb
    set block [ord::get_db_block]
    set partial {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} {
            set box [$blockage getBBox]
            lappend partial [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
            odb::dbBlockage_destroy $blockage
        }
    }
    write_def $::flow_dir/$stage.def
    foreach entry $partial {
        lassign $entry x1 y1 x2 y2 density
        set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
        $blockage setSoft
        $blockage setMaxDensity $density
    }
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

# signal nets whose pins lie on both sides of a macro row have to run past the macro, through the
# band or a side strip, for 400 um and more. They are kept to the layers of crossing_layers, whose
# resistance is a fifth of met1's and met2's, so that the detours that crowded channels force on them
# keep their slew (runs/closure_48.rst)
proc row_crossing_nets {} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend rows [list [$box yMin] [$box yMax]]
        }
    }
    set rows [lsort -unique $rows]
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [string match clknet* [$net getName]]} {
            continue
        }
        set box [$net getTermBBox]
        foreach row $rows {
            if {[$box yMin] < [lindex $row 0] && [$box yMax] > [lindex $row 1]} {
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}

proc keep_crossing_nets_high {stage} {
    if {$::crossing_layers eq ""} {
        return
    }
    set names [row_crossing_nets]
    puts "$stage: [llength $names] nets cross a macro row and keep to $::crossing_layers"
    hook_keep_on_layers $::crossing_layers $names
}
