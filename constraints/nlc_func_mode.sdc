# functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# scan_in reaches only scan data pins, which scan_en low deselects, but their setup check in the
# cell library has no condition, so case analysis leaves it timed. make eqcheck proves the placed
# netlist equal to the RTL, which never reads scan_in, with scan_en held at 0 and scan_in left free,
# and the testbench moves scan_in in every functional run. Hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]
