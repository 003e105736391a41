# shift mode holds scan_mode high, which also passes both resets straight from their ports
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, so that its fall before a capture and its rise after it are timed
# from the port to every scan flop and clock gate at the test period, against its 4.0 ns budget
