set dsp_period [get_property [get_clocks dsp_clk] period]

# dsp_rst_n is asynchronous and released through the reset synchronizer, so its paths are
# bounded by one dsp_clk period and left out of hold; the zero input delay only names its clock
set_input_delay 0.0 -clock dsp_clk [get_ports dsp_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports dsp_rst_n] $dsp_period
set_false_path -hold -from [get_ports dsp_rst_n]
