include = ["signoff/angora_pcs.limits.toml", "signoff/angora_pcs.common.toml"]
design = "design.json"
patience = 3

# The ECO sessions take their parasitics from a run with layout = "route".
[vars]
layout = "eco_shift_swap"

[files]
synth = "build/synth/angora_pcs.v"
odb = "build/$layout/angora_pcs.odb"
gds = "build/$layout/angora_pcs.gds"

# The ECO stage only resizes and buffers the routed layout.
[frozen]
start = "build/route/angora_pcs.odb"
keep = ["logic", "pins", "pin_order", "outline"]

