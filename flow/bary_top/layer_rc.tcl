# Layer parasitics

source $::env(TOP_FLOW_DIR)/../bary_tile/layer_rc.tcl

# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis of the supply straps there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
