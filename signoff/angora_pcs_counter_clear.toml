# Sign-off of release 1.1: the counter clear ECO on release 1.0.2's routed
# layout. The design and its benches are the patched copy that make writes
# under the build folder (make counter_clear_source).
include = ["signoff/angora_pcs.limits.toml", "signoff/angora_pcs.common.toml"]
design = "build/counter_clear/source/design.json"
patience = 3

[files]
synth = "build/counter_clear/synth/angora_pcs.v"
odb = "build/counter_clear/eco_route/angora_pcs.odb"
gds = "build/counter_clear/eco_route/angora_pcs.gds"

# The ECO starts from the released routed database and adds logic only in
# the space that filler cells held.
[frozen]
start = "build/eco_swap/angora_pcs.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
