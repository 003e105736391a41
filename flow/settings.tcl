# outline
# the specification's 48%, fixed at RTL freeze (commit 76fb6f1) from 357,021 um2 of cells after the
# scan swap
set utilization 0.48
set aspect_ratio 1.6
set core_margin_x 10.12
set core_margin_y 10.88
set frozen_core_width 1191.4
set frozen_core_height 1906.72

# macro slots and channels
set macro_master sky130_sram_1kbyte_1rw1r_32x256_8
set side_strip_width 9.0
set macro_halo 5.0
# free height of the south strip, channels ab, bc and cd, and the north strip, by share
set height_weights {south 0.4 ab 0.8 bc 1.2 cd 1.0 north 0.6}
set macro_top_grid 6.9
set macro_top_offset 0.8
set macro_side_offset 0.92

# channel mouths
set mouth_depth 60.0
set band_mouth_depth 150.0
set band_mouth_density 30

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
set strap4_pitch 165.6
set strap4_offset 27.6
set strap5_width 3.2
set strap5_pitch 50.0
set strap5_offset 25.0

# placement
set min_routing_layer met1
set max_routing_layer met4
set crossing_layers met3-met4
set place_density 0.60
set place_seed 1
set port_buffer sky130_fd_sc_hd__buf_4

# scan
set dsp_chains 7
set hclk_chains 1
set scan_band 20.0

# clock tree; the slew aim and the limit at register pins are at the slow corner, and keep clock pins
# under 150 ps at the typical one after routing, which adds about a fifth to the estimate
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_max_skew 0.25
set cts_max_slew 0.17
set cts_max_sink_slew 0.19
set cts_buffer_distance 300
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_4
# designed upper levels of dsp_clk: taps in eight band segments and the halves of the other spaces, a
# spine with a node at each space, stages of at most 560 um (0.17 ns of slew at ss), and the stage
# delay at ss as 0.213 ns plus 0.245 ns a millimetre of wire (clkbuf_16 into clkbuf_16)
set clock_tree_buffer sky130_fd_sc_hd__clkbuf_16
set clock_band_segments 8
set clock_gate_copy_min 4
# leaves take the smallest buffer whose load limit, in pF, gives 0.17 ns of slew at ss, with register
# clock pins at 1.8 fF and routed clock wire, on met3 and met4 with vias down to the pins, at
# 0.24 fF a micron
set clock_leaf_sizes {0.031 sky130_fd_sc_hd__clkbuf_4 0.054 sky130_fd_sc_hd__clkbuf_8 0.093 sky130_fd_sc_hd__clkbuf_16}
set clock_sink_pin_cap 0.0018
set clock_wire_cap 0.00024
set clock_gate_cluster_size 72
set clock_leaf_registers 24
set clock_leaf_span 120.0
set clock_tap_loads 16
# clock pins of gates and drivers
set clock_tap_pin_cap 0.0043
set clock_tap_span 200.0
set clock_cluster_span 250.0
set clock_balance_pad sky130_fd_sc_hd__clkbuf_4
set clock_balance_pad_delay 0.19
set clock_driver_buffer sky130_fd_sc_hd__clkbuf_8
set clock_cluster_leaves 4
set clock_stage_length 560.0
set clock_stage_delay {0.25 0.30}
set clock_pad_delay 0.214
set clock_branch_offset 12.0
set clock_branch_taps 4
set clock_branch_span 400.0
set clock_branch_delay 0.35
set clock_pad_margin 0.3
set clock_balance_quantile 0.8
set clock_spread_limit 0.5
# sign-off's extraction reads clock-pin slew about 1% above the router's, so the clock report holds
# the specification's 150 ps less 5 ps
set clock_slew_limit 0.145

# timing repair
# setup is repaired to 0.2 ns past zero because routing adds wire that the estimates do not see
set setup_margin 0.2
set hold_margin 0.1
# slew and load are repaired inside their limits, because sign-off's extraction reads up to 0.54 ns
# where the router's reads 0.5, and 4% more load on long nets
set slew_margin 20
set cap_margin 10
# on routed wires sign-off read 0.546 ns on a net of 893 um where the router's extraction read
# 0.474 ns, so repair after routing works to a limit 16% inside the constraints' 0.5 ns
set routed_max_transition 0.42
# clock pins at 0.2 ns at the slow corner read about 135 ps at the typical one
set routed_clock_transition 0.2

# register clock pins read about 0.65 times their slow-corner slew at the typical corner, so the ECO
# stage gives a larger driver to leaves slower than this at the slow corner
set eco_clock_slew 0.20
set eco_inner_clock_slew 0.30
set eco_late_clock 0.34
set clock_late_derate 1.05
set eco_clock_rounds 0
# clock pins farther than this from the largest leaf buffer that drives them too slowly go to a copy
# of that buffer
set eco_split_distance 150.0
set eco_fill_reach 40.0
# the reset synchronizer's delay cells go to the nearest free row stretch within this, since the north
# strip round the synchronizer is full (run B10)
set eco_delay_cell_reach 200.0
set eco_max_displacement {200 40}
set eco_neighbour_reach 15.0
set eco_repair_rounds 8
# the buffer that takes the loads of a driver still over the slew limit after the routed repair
set eco_slew_buffer sky130_fd_sc_hd__buf_6
# how far from the driver such a buffer, or the copy of a slow dsp_clk buffer, may stand; at 40 um only
# four of 17 drivers and no clock buffer found room on B10's routed database, at 100 um six and two
set eco_buffer_reach 100.0
# an upper buffer of dsp_clk slower than this at ss on the router's extraction gets a copy for half
# its loads: on run B14 sign-off's extraction read 0.522 and 0.505 ns where the router's read 0.465
# and 0.436 ns, 12 to 16% more, against the limit of 0.5 ns
set eco_clock_split_slew 0.42
# where no row stretch is free within eco_buffer_reach, the copy may stand this far off, towards its
# loads (run B14: no room within 100 um of the south spine's end)
set eco_clock_copy_reach 300.0
# a larger size of a slow driver, or of a late clock buffer, goes into a free row stretch this close
# to where the cell stands, its own place included, and is chosen to bring the slew to the target
set eco_resize_reach 10.0
set eco_resize_target 0.3
# four rounds, since each round's rerouting leaves a few new nets over the limit (run Y1)
set eco_slew_rounds 4
# a net over the slew limit whose routed length exceeds this ratio of its pins' half perimeter, plus
# the margin, is routed again (run B15: 486 um for 142, and 251 um for 99, each over 0.5 ns at
# sign-off); after the last slew round up to this many passes route such nets alone
set eco_detour_ratio 1.8
set eco_detour_margin 40.0
set eco_detour_passes 2
# a slow buffer moves beside its driver when that brings it this much nearer to its loads
set eco_relocate_gain 50.0
# where no stretch is free, up to this many neighbours on one side slide along the row
set eco_shift_cells 6
# and where a row has no gap, logic cells within this reach may take a smaller size while their
# outputs stay under this slew and over this setup slack
set eco_downsize_reach 30.0
# a slow driver that finds no room in its own row may move this far to a row segment where room is
# made (run X9: within 40 um the south strip's adders left none for a nand2_4)
set eco_move_reach 80.0
# a weak driver's one buffer load farther than this, and not farther than the reach (run X9 pulled
# one 439 um), comes beside it
set eco_pull_distance 15.0
set eco_pull_reach 100.0
set eco_downsize_slew 0.38
set eco_downsize_setup 0.3
# a slow driver whose net holds less than this is weak, not overloaded, and gets no buffer (run B14:
# a buf_6 50 um from an o31ai_1 raised its slew from 0.57 to 1.24 ns on 22 fF)
set eco_buffer_min_load 0.03
# nor does a driver with less setup slack than this at its output (run X11: two buffers on one net
# of a 10 ns path to a notch gate)
set eco_slew_buffer_setup 0.5
# registers of a tap, or an SRAM clock pin, this far from the register mean at ss on the routed wires
# lose or gain balance pads of about this delay each at ss (runs B12, B13)
set eco_balance_late 0.2
set eco_balance_pad_delay 0.27
# a gate or driver whose registers stand this far before the mean gets pads too; pads there also
# raise the mean towards the late groups that no pad can be taken from (run X6: the subtree of
# clock_upper_3 0.3 to 0.43 ns after the mean at ss, with no pads on its taps)
set eco_balance_early_head 0.2
# pads keep this much setup slack on the paths that start behind them; with room for no pad, a
# driver and its leaves take a smaller clock buffer where this much more is left
set eco_pad_setup_margin 0.3
set eco_downsize_clock_slack 0.1
# a clkbuf_4 or clkbuf_8 leaf whose registers stand this far after the mean takes the next size
set eco_balance_late_leaf 0.25
# such a leaf with no room for the next size, this far after the mean, hands its registers to a
# sibling leaf of at least its size on the same driver, within the reach and earlier by the gain, and
# goes (run B15: a clkbuf_4 of a notch word's gate copy, with no room in the north strip, left two
# registers 0.395 ns after the mean at ss while its two clkbuf_16 siblings stood 0.35 and 0.36 after)
set eco_merge_late 0.3
set eco_merge_reach 150.0
set eco_merge_gain 0.02
set eco_merge_fanout 12
# a gate or driver whose registers stand this far after the mean takes its clock one stage higher
set eco_balance_late_head 0.35
set eco_promote_early 0.2
set eco_promote_slew 0.25
set eco_promote_per_net 2
# a promoted gate's enable keeps this much setup slack beyond the stage it skips (run X6: an enable
# missed by 0.043 ns at sign-off, where the router's extraction read +0.085 ns; run X8, with 0.2 here,
# missed by 0.023 ns)
set eco_promote_setup 0.4
# the balancing is routed, extracted and done again, since pads chosen on one round's wires leave
# groups outside the clock report's bound (run B14: 161 registers over 0.384 ns after one round)
set eco_balance_rounds 3
# after the balancing, a register input under this hold slack at ff with more setup slack than this at
# ss gets a delay cell in front of it; on run X3 sign-off read -0.008 ns where the router's
# extraction read -0.011 ns, and on B14 and X1 sign-off read more than the router's
set eco_hold_fix_slack 0.03
set eco_hold_fix_setup 1.5
set eco_hold_fix_cell sky130_fd_sc_hd__dlygate4sd3_1
# in capture the synchronizer's two registers, late on the tree, missed removal from dsp_rst_n by
# 1.07 ns at ss; two delay cells give them about 1.9 ns more at ss and 0.7 ns at ff
set reset_sync_delay_cells {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd3_1}

# routing; met5 carries only the supply straps
set route_layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
# clock nets stay on met3 and met4, whose resistance the tree's estimates assume; on met1 and met2
# the long upper nets of the gated trees broke the slew limit once routed
set clock_min_routing_layer met3
set route_overflow_limit 0
set route_full_iterations 100
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 4
set route_time_limit 2400

# fill
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
