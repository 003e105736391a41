set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cell_lib/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_lib/lef/sky130_fd_sc_hd.lef
read_lef $::env(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(FLOW_DIR)/$::env(FINAL_STAGE).def

save_image -width 900 $::env(REPORT_DIR)/routed.png
