# Vitoria-BARY top, functional mode

set ::top_mode func

# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
