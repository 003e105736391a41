source [file join [file dirname [info script]] settings.tcl]

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_dir $::env(MACRO_DIR)
set flow_dir $::env(FLOW_DIR)

read_liberty $cell_lib/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $macro_dir/${macro_master}_TT_1p8V_25C.lib

source [file join [file dirname [info script]] stages.tcl]
