set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)

# a timing view loads its own corner alone, because with several loaded every view takes the slow
# corner's clock-to-output
if {$view in {ss tt ff}} {
    set timing_corners [list $view]
} else {
    set timing_corners {ss}
}
source [file join [file dirname [info script]] corners.tcl]
read_db $flow_dir/9_eco.odb

set design [[ord::get_db_block] getName]

# the port budgets follow the routed tree, so the constraints are read as behind a built tree
proc read_mode_constraints {files keep_drivers} {
    set ::clock_tree_built 1
    set session_dir $::views_dir/sessions/$::view
    file mkdir $session_dir
    foreach sdc $files {
        set source [open $sdc]
        set text [read $source]
        close $source
        if {!$keep_drivers} {
            set text [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}] "\n"]
        }
        set copy $session_dir/[file tail $sdc]
        set target [open $copy w]
        puts -nonewline $target $text
        close $target
        read_sdc $copy
    }
    set_propagated_clock [all_clocks]
}

switch $view {
    abstract {
        # the block is closed to the top's wires on every layer, and the top joins the met5 straps
        # at the block's edges
        write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
        write_verilog $views_dir/$design.v
        write_verilog -include_pwr_gnd $views_dir/${design}_power.v
    }

    func -
    shift {
        read_mode_constraints $::env(VIEWS_SDC) 1
        write_sdc -map_hpins $views_dir/${design}_$view.sdc
    }

    ss -
    tt -
    ff {
        # kit rules per corner: maximum wire for the slow corner, minimum for the fast one
        array set corner_rules {ss max tt nom ff min}
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner_rules($view).calibre
        set corner_name [file rootname [string map {sky130_fd_sc_hd__ ""} $corner_library($view)]]

        extract_parasitics -ext_model_file $rules
        write_spef $views_dir/${design}_$corner_name.spef
        read_spef -corner $view $views_dir/${design}_$corner_name.spef

        # the driving cells of the port constraints would be counted into every arc of the model
        read_mode_constraints $::env(VIEWS_SDC) 0
        write_timing_model -corner $view -library_name ${design}_$corner_name -cell_name $design \
            $views_dir/${design}_$corner_name.lib
    }

    default {
        error "views: no view named $view"
    }
}
