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

# The ECO route tries again when the router finds a pin without access
# (DRT-1231), with the nets of every such pin so far unrouted too. The last
# attempt routes every signal net from its guides, which takes longer than
# the first route and loses the edits' setup gains, so two stops are
# followed by one more targeted attempt before it.
ECO_ROUTE_ATTEMPTS := 4

# The swap stage changes only Vt flavours and same-outline drives, so the
# extraction of the routed ECO layout stays valid. It stops short of the SLVT
# limit of 25% of cells.
ECO_SWAP_SETUP_MARGIN_PS := 2
ECO_SWAP_HOLD_MARGIN_PS := 2
ECO_SWAP_SLVT_PERCENT := 20
