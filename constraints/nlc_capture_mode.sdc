source /opt/signoff/sdc.tcl

# capture pulses the functional clocks with scan_mode high and scan_en low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# as in functional mode, scan_in reaches only scan data pins, which scan_en low deselects. make
# eqcheck proves the placed netlist equal to the RTL with scan_en held at 0 and scan_in and
# scan_mode left free, and the scan testbench's capture cycles move scan_in. Hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]

# scan_mode passes dsp_rst_n past its synchronizer to every dsp register, so the tester drives it
# as a control of dsp_clk with the scan controls' budget, and recovery and removal are timed
set dsp_outside [at_mean_arrival dsp_clk]
set_input_delay {*}$dsp_outside -max 4.0 [get_ports dsp_rst_n]
set_input_delay {*}$dsp_outside -min 0.0 [get_ports dsp_rst_n]
