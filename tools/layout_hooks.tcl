# laypnr's own commands, which the layout scripts of flow/ reach only through these procedures, so
# that those scripts keep to OpenROAD's commands. tools.mk names this file in LAYOUT_HOOKS, and
# flow/stages.tcl sources it; another tool that takes OpenROAD's Tcl gives its own file there.

# extraction rules worked out from the technology LEF's layers, written once into the build folder,
# for the estimates of placement and global routing
proc hook_estimate_rules {rules} {
    if {![file exists $rules]} {
        write_extraction_rules $rules
    }
    set_extraction_rules_file $rules
}

# parasitics of the routed metal by those rules, for the timing reports and repairs that follow
proc hook_extract_routed {rules} {
    if {![file exists $rules]} {
        write_extraction_rules $rules
    }
    extract_parasitics -ext_model_file $rules -for_timing
}

# repair of timing and limits on the extracted routes, routed and extracted again each round, with
# rounds that lose undone
proc hook_repair_on_routes {args} {
    repair_routed_timing {*}$args
}

# nets that the global and detailed routers, and the repairs after them, keep to a range of layers;
# nets behind a buffer that a repair adds take the range over
proc hook_keep_on_layers {layers net_names} {
    if {[llength $net_names] == 0} {
        error "hook_keep_on_layers: no nets given"
    }
    set_net_routing -layers $layers $net_names
}
