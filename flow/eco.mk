# ECO settings on the routed database

# Clock pins are judged against 60 ps at the typical corner. A clock net is
# split when a sink reads more than that at the slow corner, which is slower.
ECO_CLOCK_SLEW_PS := 60

# The sessions time with the routed extraction, but the nets of resized cells
# are routed again afterwards. A full reroute of every net once cost the worst
# func_hi path 9.5 ps after a session that had left it 5.9 ps above zero, so
# setup is repaired with 10 ps to spare.
ECO_SETUP_MARGIN_PS := 10
ECO_HOLD_MARGIN_PS := 5

# Held routes, each with the last one's markers as obstructions or, where a
# marker came back, its held net routed as well. The router's rule check
# looks this far (database units) around the cells of the routed nets.
ECO_HELD_ATTEMPTS := 4
ECO_SITE_MARGIN := 20000

# The swap stage changes only Vt flavours and same-outline drives, so the
# extraction of the routed ECO layout stays valid. It stops short of the SLVT
# limit of 25% of cells.
ECO_SWAP_SETUP_MARGIN_PS := 2
ECO_SWAP_HOLD_MARGIN_PS := 2
ECO_SWAP_SLVT_PERCENT := 20
