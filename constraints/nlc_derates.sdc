# 5% on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has only a typical view, so its instances take 10%
set sram_macros [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
set_timing_derate -early 0.90 -cell_delay $sram_macros
set_timing_derate -late 1.10 -cell_delay $sram_macros
