source /opt/signoff/sdc.tcl

set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]

# fabric side
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [concat $ahb_inputs [get_ports hclk]]
set_load 0.020 $ahb_outputs

# hresetn is released on an hclk edge, so it is timed as an ordinary bus input
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$hclk_outside -max 10.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs

# irq comes from an hclk register and takes the bus outputs' budget
set_output_delay {*}$hclk_outside -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs
