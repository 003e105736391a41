source /opt/signoff/sdc.tcl

set fb_inputs [get_ports {fb_valid fb_index[*] fb_sample[*]}]
set err_inputs [get_ports {err_valid err_index[*] err_value[*]}]
set eq_outputs [get_ports {eq_valid eq_index[*] eq_sample[*]}]
set tm_outputs [get_ports {tm_valid tm_index[*] tm_drop}]

# board side
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [concat $fb_inputs $err_inputs [get_ports {dsp_clk dsp_rst_n}]]
set_load 0.020 [concat $eq_outputs $tm_outputs]

# filter bank
set dsp_outside [at_mean_arrival dsp_clk]
set_input_delay {*}$dsp_outside -max 5.8 $fb_inputs
set_input_delay {*}$dsp_outside -min 0.0 $fb_inputs

# equalizer error
set_input_delay {*}$dsp_outside -max 6.4 $err_inputs
set_input_delay {*}$dsp_outside -min 0.0 $err_inputs

# equalizer samples
set_output_delay {*}$dsp_outside -max 5.1 $eq_outputs
set_output_delay {*}$dsp_outside -min 0.0 $eq_outputs

# mask stream
set_output_delay {*}$dsp_outside -max 5.1 $tm_outputs
set_output_delay {*}$dsp_outside -min 0.0 $tm_outputs
