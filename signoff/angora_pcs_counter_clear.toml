# Sign-off of release 1.1: the counter clear ECO on release 1.0.2's routed
# layout. The design and its benches are the patched copy that make writes
# under the build folder (make counter_clear_source).
include = ["signoff/angora_pcs.limits.toml", "signoff/angora_pcs.common.toml"]
design = "build/counter_clear/source/design.json"
patience = 3

# The swap stage takes its parasitics from a run with layout = "eco_route".
[vars]
layout = "eco_swap"

[files]
synth = "build/counter_clear/synth/angora_pcs.v"
odb = "build/counter_clear/$layout/angora_pcs.odb"
gds = "build/counter_clear/$layout/angora_pcs.gds"

# The ECO starts from the released routed database and adds logic only in
# the space that filler cells held.
[frozen]
start = "build/eco_swap/angora_pcs.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_075658_", "_075659_", "_075661_", "_075662_", "_075707_", "_075714_", "_122889_", "_122890_"]
reason = "the patch leaves these gates of the old next-state logic of PERR_COUNT bits 0 and 1, ILLEGAL_COUNT bits 0 and 3 and the ingress packet check without a load, and the edit removes them (run record 'Counter clear ECO')"

# The ECO's own targets, from the proved patch (run record 'Counter clear ECO').
# 48 cells: 20 copied from the resynthesised netlist and 28 two-input gates
# that join a count bit's old next state with its clear.
[[goal]]
figure = "cells_added"
max = 48

# Eight gates of the old logic lose every load.
[[goal]]
figure = "cells_removed"
max = 8

# The patch resizes nothing. The swap stage gave load_slew3062 on the worst
# func_hi path its SLVT flavour, which took back the 5.2 ps that the edit's
# three loads on net3697 cost there (run record 'Counter clear ECO route').
# Every cell of the released layout stays where it was.
[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

# The edit's own nets: 101 lose their wires and are routed again (the new
# cells' nets, the nets whose loads moved and the inputs of the removed
# gates), and 8 leave with the removed gates. The route holds every other
# wire, clock trees included, as released.
[[goal]]
figure = "nets_rerouted"
max = 109
