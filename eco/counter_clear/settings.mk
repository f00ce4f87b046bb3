# Counter clear ECO settings
# New cells and nets take this prefix. The scan outputs are driven only in
# the routed netlist, so the comparison leaves them out.
CC_PREFIX := counter_clear
CC_INSERTED_PORTS := scan_out*
ECO_DIFF_ROUNDS := 6
