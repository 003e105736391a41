# names a port that the design lacks, so the gate's constraint check must fail
set_input_delay 1.0 -clock dsp_clk [get_ports fb_sampel[*]]
