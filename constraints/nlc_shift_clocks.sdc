create_clock -name dsp_clk -period 50.0 [get_ports dsp_clk]
create_clock -name hclk -period 50.0 [get_ports hclk]

# setup margin is 3% of the shift period
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
