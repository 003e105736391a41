source [file join [file dirname [info script]] corners.tcl]
load_previous 7_route

# fill in any gap that antenna repair or the router's own cells opened after the decap step
filler_placement $fill_cells
connect_supplies
check_placement

# the final database passes the antenna rules and keeps a buffer at every port
set violations [check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt]
if {$violations > 0} {
    error "finish: $violations nets break an antenna rule"
}
source [file join [file dirname [info script]] port_buffers.tcl]
check_port_buffers finish

save_stage 8_finish
write_verilog $flow_dir/nlc_routed.v
write_verilog -include_pwr_gnd $flow_dir/nlc_routed_power.v
