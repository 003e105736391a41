source [file join [file dirname [info script]] corners.tcl]
load_previous 7_route

# fill in any gap that antenna repair or the router's own cells opened after the decap step
filler_placement $fill_cells
connect_supplies
check_placement

save_stage 8_finish
write_verilog $flow_dir/nlc_routed.v
write_verilog -include_pwr_gnd $flow_dir/nlc_routed_power.v
