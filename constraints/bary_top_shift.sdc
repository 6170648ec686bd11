# Vitoria-BARY top, scan shift mode

set ::top_mode shift

# The tester holds scan enable high while it shifts the chains at 200 MHz.
set_case_analysis 1 [get_ports scan_en]

# Test mode bypasses both reset synchronizers, so the reset pins reach the flops directly.
set_case_analysis 1 [get_ports test_mode]
