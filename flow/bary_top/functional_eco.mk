# Functional ECO of release 1.1 on the signed-off top

# Setup margin of the repair on placed wires, ahead of routing
export TOP_ECO_PLACED_SETUP_MARGIN = 10
