# outline
# the specification's 48% overflows the global route, as Floorplan, Outline records, so the outline
# is the densest one that routes with no overflow
set utilization 0.38
set aspect_ratio 1.6
set core_margin_x 10.12
set core_margin_y 10.88
set frozen_core_width 0
set frozen_core_height 0

# macro slots and channels
set macro_master sky130_sram_1kbyte_1rw1r_32x256_8
set side_strip_share 0.0926
set macro_halo 5.0
set macro_top_grid 6.9
set macro_top_offset 0.8

# channel mouths
set mouth_depth 60.0

# pins
set side_pin_pitch 2.72
set east_pin_pitch 1.36
set north_pin_pitch 1.84
set side_pin_layer met3
set north_pin_layer met2

# taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set row_min_width 14

# power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 55.2
set strap4_offset 27.6
set strap5_width 3.2
set strap5_pitch 50.0
set strap5_offset 25.0

# placement
set min_routing_layer met1
set max_routing_layer met4
set place_density 0.60
set place_seed 1

# scan
set dsp_chains 7
set hclk_chains 1
set scan_band 20.0

# clock tree; the slew aim at the slow corner keeps clock pins under 150 ps at the typical one
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_max_skew 0.25
set cts_max_slew 0.2
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_4
set clock_spread_limit 0.5
set clock_slew_limit 0.150

# timing repair
# setup is repaired to 0.2 ns past zero because routing adds wire that the estimates do not see
set setup_margin 0.2
set hold_margin 0.1

# routing; met5 carries only the supply straps
set route_layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
set route_overflow_limit 0
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_time_limit 2400

# fill
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
