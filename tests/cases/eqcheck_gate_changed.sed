# the first two-input nand of the netlist becomes a nor, which has the same pins
0,/ sky130_fd_sc_hd__nand2_1 /s// sky130_fd_sc_hd__nor2_1 /
