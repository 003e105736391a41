source [file join [file dirname [info script]] corners.tcl]
load_previous 4_place
load_constraints

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# the SRAM clock pins leave the clock net, and the distribution gives each a leaf of its own
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "dsp_clk"} {
            error "[$inst getName]/$pin is not on dsp_clk"
        }
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins held off the tree"

# the upper levels of dsp_clk stand where the floorplan puts them, and the tree builder builds only
# the clusters below the taps and the gate copies, and the hclk tree
source [file join [file dirname [info script]] clock_distribution.tcl]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_dont_touch $clock_upper_cells
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
clock_tree_synthesis -clk_nets hclk -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -no_inverters -max_skew $cts_max_skew -max_slew $cts_max_slew -max_sink_slew $cts_max_sink_slew \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_dont_touch $clock_upper_cells
balance_taps
set_dont_touch $clock_upper_cells

# port delays follow the tree from here on
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_cts
