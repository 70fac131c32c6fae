# Functional mode constraints

# Test mode and scan shift are off in functional use.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The scan inputs reach only scan multiplexers, which scan_en holds on their functional input.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/oce_endpoint.sdc
