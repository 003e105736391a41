source [file join [file dirname [info script]] load.tcl]
load_previous 3_scan_swap
load_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density -random_seed $place_seed
save_stage 4_1_global_place

source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage 4_2_scan_stitch

# a buffer at every port, so that no port meets logic directly
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_ports -inputs -outputs
buffer_inputs_by_hand $port_buffer
check_port_buffers place

estimate_parasitics -placement
repair_design

# conb_1 abutting some cells breaks a spacing rule of the kit
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

save_stage 4_place
