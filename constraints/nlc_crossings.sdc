set dsp_period [get_property [get_clocks dsp_clk] period]
set hclk_period [get_property [get_clocks hclk] period]

# dsp_clk and hclk are asynchronous; every crossing goes through a two-flop synchronizer or is
# held data that a synchronized handshake qualifies, so each is bounded by one period of the
# capturing clock and left out of hold
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks hclk] $hclk_period
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dsp_clk] $dsp_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dsp_clk]
