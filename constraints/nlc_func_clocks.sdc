create_clock -name dsp_clk -period 12.8 [get_ports dsp_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

# setup margin is 3% of each period
set_clock_uncertainty -setup 0.384 [get_clocks dsp_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
