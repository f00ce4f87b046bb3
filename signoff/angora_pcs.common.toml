# Angora-PCS sign-off settings that the released layout and its ECOs share:
# modes, port budgets, the macro, crossings, scan and the power grid's sources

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
# resets, strap and test pins, loads on the scan outputs, which are
# asynchronous outside shift, and every port in shift

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func_hi", "func_lo"]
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
from = ["u_ingress_fifo.write_gray*", "u_ingress_fifo.read_gray*", "u_credit_fifo.write_gray*", "u_credit_fifo.read_gray*"]
gated_by = ["u_fab_clean_sync.q_reg", "u_sch_clean_sync.q_reg", "fab_clean_reg", "fab_reset_delay[3]_reg", "echo_low_seen_reg"]
reason = "Gray pointers of both FIFOs, each into the other side's two-flop synchronizer, which is cleared with the FIFO side that holds it"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.storage*", "u_credit_fifo.storage*"]
reason = "FIFO words, written before their pointer advances and read only while the synchronized pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["fab_clean_reg", "u_rate_ctrl.fab_clean_last_reg", "u_rate_ctrl.sched_open_reg"]
reason = "reset handshake flags and the ingress open flag, levels that hold for many cycles of either clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_sch_reset_sync.stage[3]_reg"]
reason = "synchronized clk_sch reset, into clk_fab as the scheduler clean flag and into each PHY clock as the select of the strap mux ahead of the select synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.open_a_reg", "u_clock_switch.open_b_reg"]
reason = "clock switch enables, into the other source's busy synchronizer and the clk_sch status synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_ctrl.select_lo_reg"]
gated_by = ["u_sch_reset_sync.stage[3]_reg", "strap_rate_lo"]
reason = "rate select into each PHY clock's handshake, replaced by the strap while the clk_sch reset holds"

[[crossing]]
scheme = "synchroniser"
from = ["dfi_init_complete", "dfi_phyupd_req"]
reason = "PHY status, which changes while the clocks move"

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
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# power
# The chip's grid is taken as M8 straps in VDD and VSS pairs 50 um apart, at
# about a quarter and three quarters of the block's height. Each strap joins
# every M7 strap of its net that it crosses.

[power]
workload = "test=workload_hi"
sources.VDD = [
  ["M7", 3.848, 27.0], ["M7", 14.648, 27.0], ["M7", 25.448, 27.0], ["M7", 36.248, 27.0],
  ["M7", 47.048, 27.0], ["M7", 57.848, 27.0], ["M7", 68.648, 27.0], ["M7", 79.448, 27.0],
  ["M7", 90.248, 27.0], ["M7", 101.048, 27.0], ["M7", 111.848, 27.0], ["M7", 122.648, 27.0],
  ["M7", 133.448, 27.0], ["M7", 144.248, 27.0], ["M7", 155.048, 27.0], ["M7", 165.848, 27.0],
  ["M7", 176.648, 27.0], ["M7", 187.448, 27.0], ["M7", 198.248, 27.0], ["M7", 209.048, 27.0],
  ["M7", 3.848, 77.0], ["M7", 14.648, 77.0], ["M7", 25.448, 77.0], ["M7", 36.248, 77.0],
  ["M7", 47.048, 77.0], ["M7", 57.848, 77.0], ["M7", 68.648, 77.0], ["M7", 79.448, 77.0],
  ["M7", 90.248, 77.0], ["M7", 101.048, 77.0], ["M7", 111.848, 77.0], ["M7", 122.648, 77.0],
  ["M7", 133.448, 77.0], ["M7", 144.248, 77.0], ["M7", 155.048, 77.0], ["M7", 165.848, 77.0],
  ["M7", 176.648, 77.0], ["M7", 187.448, 77.0], ["M7", 198.248, 77.0], ["M7", 209.048, 77.0]
]
sources.VSS = [
  ["M7", 3.08, 30.0], ["M7", 13.88, 30.0], ["M7", 24.68, 30.0], ["M7", 35.48, 30.0],
  ["M7", 46.28, 30.0], ["M7", 57.08, 30.0], ["M7", 67.88, 30.0], ["M7", 78.68, 30.0],
  ["M7", 89.48, 30.0], ["M7", 100.28, 30.0], ["M7", 111.08, 30.0], ["M7", 121.88, 30.0],
  ["M7", 132.68, 30.0], ["M7", 143.48, 30.0], ["M7", 154.28, 30.0], ["M7", 165.08, 30.0],
  ["M7", 175.88, 30.0], ["M7", 186.68, 30.0], ["M7", 197.48, 30.0], ["M7", 208.28, 30.0],
  ["M7", 3.08, 80.0], ["M7", 13.88, 80.0], ["M7", 24.68, 80.0], ["M7", 35.48, 80.0],
  ["M7", 46.28, 80.0], ["M7", 57.08, 80.0], ["M7", 67.88, 80.0], ["M7", 78.68, 80.0],
  ["M7", 89.48, 80.0], ["M7", 100.28, 80.0], ["M7", 111.08, 80.0], ["M7", 121.88, 80.0],
  ["M7", 132.68, 80.0], ["M7", 143.48, 80.0], ["M7", 154.28, 80.0], ["M7", 165.08, 80.0],
  ["M7", 175.88, 80.0], ["M7", 186.68, 80.0], ["M7", 197.48, 80.0], ["M7", 208.28, 80.0]
]
