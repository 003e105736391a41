# shift mode holds the scan controls high, which also passes both resets straight from their ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
