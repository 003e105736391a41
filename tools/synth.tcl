set cell_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set out $env(SYNTH_OUT)

set_thread_count $env(SYNTH_THREADS)

# the slow corner sets the time unit, so the SRAM view comes last
read_liberty $cell_lib/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $env(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# wires from the technology, not the library's wire load model
read_lef $cell_lib/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_lib/lef/sky130_fd_sc_hd.lef
read_lef $env(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# scan twins are put in after the floorplan; tri-states, latches and low-power cells are not used
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__ebufn* sky130_fd_sc_hd__einv*
    sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__macro_sparecell
}
unset_dont_use sky130_fd_sc_hd__sdlclkp*

# registers keep their names and are never merged, so the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top nlc {*}$env(SYNTH_RTL)

foreach sdc $env(SYNTH_SDC) {
    read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $sdc
}

# adder trees and carry networks follow the clock, so the given period maps them for delay
synthesize -effort medium -goal balanced -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.txt
write_netlist $out/nlc.v
