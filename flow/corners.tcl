source [file join [file dirname [info script]] settings.tcl]

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro_dir $::env(MACRO_DIR)
set flow_dir $::env(FLOW_DIR)

# setup at the slow corner, hold at the fast one; the SRAM has only its typical view, which serves
# every corner under the derates of the constraints
if {![info exists timing_corners]} {
    set timing_corners {ss ff}
}
array set corner_library {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    read_liberty -corner $corner $cell_lib/lib/$corner_library($corner)
    read_liberty -corner $corner $macro_dir/${macro_master}_TT_1p8V_25C.lib
}

source [file join [file dirname [info script]] stages.tcl]
