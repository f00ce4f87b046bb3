# Counter clear ECO settings

# New cells and nets take this prefix. The scan outputs are driven only in
# the routed netlist, so the comparison leaves them out.
CC_PREFIX := counter_clear
CC_INSERTED_PORTS := scan_out*

# The RTL comparison unmatches the wires that a change reaches round by
# round; three rounds reach the ingress FIFO here.
ECO_DIFF_ROUNDS := 6

# Nets whose wires pass within this distance of a pin of a rerouted net are
# held as obstructions while the router works; farther ones are out of its
# reach.
ECO_HOLD_MARGIN_UM := 10
