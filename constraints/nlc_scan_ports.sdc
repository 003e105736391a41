source /opt/signoff/sdc.tcl

set scan_controls [get_ports {scan_en scan_mode}]
set dsp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_scan_inputs [get_ports {scan_in[7]}]
set hclk_scan_outputs [get_ports {scan_out[7]}]

# tester side
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [concat $scan_controls $dsp_scan_inputs $hclk_scan_inputs]
set_load 0.020 [concat $dsp_scan_outputs $hclk_scan_outputs]

# chains 0 to 6 hold dsp_clk registers and chain 7 hclk registers
set dsp_outside [at_mean_arrival dsp_clk]
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$dsp_outside -max 10.0 $dsp_scan_inputs
set_input_delay {*}$dsp_outside -min 0.0 $dsp_scan_inputs
set_output_delay {*}$dsp_outside -max 10.0 $dsp_scan_outputs
set_output_delay {*}$dsp_outside -min 0.0 $dsp_scan_outputs
set_input_delay {*}$hclk_outside -max 10.0 $hclk_scan_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_scan_inputs
set_output_delay {*}$hclk_outside -max 10.0 $hclk_scan_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_scan_outputs

# scan_en and scan_mode reach every register of both clocks, so their budget leaves most of
# a functional period to the buffer tree behind them
set_input_delay {*}$dsp_outside -max 4.0 $scan_controls
set_input_delay {*}$dsp_outside -min 0.0 $scan_controls
set_input_delay {*}$hclk_outside -max 4.0 -add_delay $scan_controls
set_input_delay {*}$hclk_outside -min 0.0 -add_delay $scan_controls
