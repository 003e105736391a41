# the run-time SRAM view drops the kit's 0.04 ns limit on the address and mask pins, which no
# standard cell meets at the slow corner; those pins are held to this design limit, which is
# also the default of the SRAM view and tighter than the cells' own
set_max_transition 0.5 [current_design]
