s/^module nlc_bridge (/module nlc_bridge_mutant (/
s/request_rise && !not_ready;/request_rise \&\& 1'b1;/
