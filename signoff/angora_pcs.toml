include = "signoff/angora_pcs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/angora_pcs.v"
odb = "build/route/angora_pcs.odb"
gds = "build/route/angora_pcs.gds"

# modes, main first

[[mode]]
name = "func_hi"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Port budgets that the specification leaves to the block: drivers on clocks,
# resets, strap and test pins, the scan outputs, and every port in shift

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func_hi", "func_lo"]
output_ns = [0.0, 0.4]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
load_ff = 5

[[timing.port]]
name = "dfi_*"
modes = ["scan_shift"]
load_ff = 10

[[timing.port]]
name = "dp_*"
modes = ["scan_shift"]
load_ff = 10

# descriptor store, kit views in place

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# clock domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.*", "u_credit_fifo.*"]
to = ["u_ingress_fifo.u_*_pointer_sync.meta*", "u_credit_fifo.u_*_pointer_sync.meta*"]
gated_by = ["fab_clean_sch_reg", "fab_clean_reg"]
reason = "Gray pointers of both FIFOs, each into the other side's two-flop synchronizer, cleared with the FIFO side that holds it"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.storage*", "u_credit_fifo.storage*"]
reason = "FIFO words, written before their pointer advances and read only while the synchronized pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["rst_sch_sync_n_reg", "fab_clean_reg", "fab_echo_reg", "sched_open_reg"]
to = ["u_sch_clean_sync.meta_reg", "u_fab_clean_sync.meta_reg", "u_fab_echo_sync.meta_reg", "u_sched_open_sync.meta_reg"]
reason = "reset handshake flags and the open flag, levels that hold for many cycles of either clock"

[[crossing]]
scheme = "synchroniser"
from = ["open_a_reg", "open_b_reg"]
reason = "clock switch enables, into the other source's busy synchronizer and the clk_sch status synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["select_lo_reg"]
to = ["u_clock_switch.select_a_meta_reg", "u_clock_switch.select_b_meta_reg"]
gated_by = ["rst_sch_sync_n_reg"]
reason = "rate select into each PHY clock's handshake; the strap stands in for it while the clk_sch reset holds"

[[crossing]]
scheme = "reset"
from = ["rst_sch_sync_n_reg"]
to = ["u_clock_switch.select_a_meta_reg", "u_clock_switch.select_b_meta_reg"]
reason = "the synchronized clk_sch reset hands the switch's select from the strap to the rate select, which equals the strap when the reset ends"

[[crossing]]
scheme = "synchroniser"
from = ["dfi_init_complete", "dfi_phyupd_req"]
reason = "PHY status, which changes while the clocks move; also timed as synchronous inputs"

[[crossing]]
scheme = "static"
from = ["strap_rate_lo"]
reason = "die strap, fixed before any reset is released"

# resets: functional modes, then shift

[[crossing]]
scheme = "reset"
from = ["rst_fab_n", "rst_sch_n"]
modes = ["func_hi", "func_lo"]
reason = "asynchronous reset pins, each into its reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_fab_n", "rst_sch_n"]
modes = ["scan_shift"]
reason = "the reset synchronizers stay off the chains, and shift does not depend on them"

# structure

[[allow]]
what = "constant_output"
names = ["fab_crd_data[0]", "fab_crd_data[1]", "fab_crd_data[2]"]
reason = "reserved bits of the credit word, which read as zero"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"

# power

[power]
workload = "test=workload_hi"
