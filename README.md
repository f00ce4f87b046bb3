# Angora-PCS

Angora-PCS is the HBM3 command scheduler for one memory channel of a training
accelerator. Requests of 64 bytes arrive from the network-on-chip at the west
edge, wait in 32 per-bank queues, and leave at the east edge as HBM3 row and
column commands on a DFI-style port, two row slots and two column slots in
every scheduler cycle, with a tag per column command for the data-path slice.
It is one flat block in ASAP7, closed at 800 MHz (`func_hi`) and 600 MHz
(`func_lo`) on one layout, with full scan (`scan_shift`) and eight
`fakeregfile_32x46` descriptor stores.

![Placed layout](runs/place_ci.png)

The placed layout of the CI run below: the west strip (blue), pseudo-channel 0's
bank queues and timers in the north half (green), pseudo-channel 1's in the
south half (purple), arbiters and bus grant (red), issue at the east edge, and
the descriptor stores flush with the north and south edges with their pin
channels facing west.

The design is **not signed off**. It has been taken through placement; clock
tree, routing, GDS and the whole sign-off run have not been made yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained row-hit throughput, 800 MHz | 51.2 GB/s | 51.20 GB/s | bench `test=workload_hi`, c35926e |
| Sustained row-hit throughput, 600 MHz | 38.4 GB/s | 38.40 GB/s | bench `test=workload_lo`, c35926e |
| Latency, idle bank, worst clk_fab phase | at most 10 clk_sch cycles | 8 cycles | bench `test=latency`, c35926e |
| Bench runs | all pass | 11 of 11 pass | `signoff --only lock,design,bench`, c35926e |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30 (open), 17 of 20 | `make ci`, c35926e |
| Placed setup WNS, func_hi, slow corner | within 5% of 1250 ps (-62 ps) | +59.8 ps, TNS 0 (ideal 350 ps tree latency) | `make ci`, c35926e |
| Placed setup WNS, func_lo, slow corner | within 5% of 1667 ps (-83 ps) | +76.8 ps, TNS 0 (ideal 350 ps tree latency) | `make ci`, c35926e |
| Cells (synthesis, QUEUE_DEPTH 6) | about 50,000 planned, 100,000 ceiling | 74,986 (open: over plan) | `make ci`, c35926e |
| SLVT share | at most 25% of cells | 14.5% | `make ci`, c35926e |
| Utilization at first placement | 53% | 52.8% of a 22,175.6 um2 core | `make ci`, c35926e |
| Outline | 2:1, long axis west to east | die 213.84 x 106.92 um | `make ci`, c35926e |
| Scan chains | at most 300 flops | 48 chains, longest 260 flops | `make ci`, c35926e |
| Clock insertion and skew, IR drop, DRC, LVS, routed timing | see the specification | not run | none |

## What is closed and what is open

Closed: the RTL at full size (every unit of the specification, 32 bank queues
and timers, 8 macros, `QUEUE_DEPTH` 6), the testbench with its reference model
(all runs pass, three figures at their targets), the Murphi models (`make
model`, outside CI), constraints for the three modes, and the flow through
placement with scan flops stitched, clock gates in the netlist and the
floorplan, macro, pin and power-grid placement of the specification.

Open, each listed in `signoff/pending` or `tb/pending` where a check fails:

- Mutants: 23 of 30 caught over all modules against 26 (pending row in
  `signoff/pending`); the survivors need directed bench runs.
- Placed timing rests on an ideal 350 ps clk_sch latency; hold at the fast
  corner misses by up to 330 ps on the east status inputs until the tree and
  hold repair exist.
- Cell count: 74,986 cells at depth 6 against the planned 50,000. Depths 4 and
  5 come nearer but miss the throughput target (*Queue depth sizing* in runs/).
- Not yet built: clock tree, routing, fill, GDS, the hand-off views and
  `make signoff`; the project's own scripts for clock insertion and skew, the
  scan shift simulation on the final netlist, the four-state Icarus simulation
  and the routed-netlist rate switch. Hold at the fast corner is not repaired
  before the clock tree (the east status inputs need about 330 ps of hold
  delay, as the specification expects).
- Coverage runs in CI only from RTL freeze on, which has not been declared.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `angora_pcs` |
| models/ | simulation model of `fakeregfile_32x46` with the LEF's pins |
| tb/, model/ | the self-checking testbench and its reference model; Murphi models in model/murphi |
| constraints/ | `func_hi.sdc`, `func_lo.sdc`, `scan_shift.sdc` and their shared parts |
| flow/, Makefile | Yosys and OpenROAD scripts, one per stage, settings in flow/config.mk |
| scripts/ | the floorplan and scan check on the placed design |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface and design review |
| runs/ | run table and run records |

## Use

The tools are the installed Yosys (with read_slang), OpenROAD, Verilator and
`signoff`, which is the project's sign-off; only its SIGNOFF PASS is signed
off. The test command, run by CI, is

    make ci

It runs `signoff run signoff/angora_pcs.toml --only lock,design,bench,mutants`,
the flow through placement (`make place timing image`), failing on an
unconstrained endpoint, an SDC pattern that matches nothing, an illegal macro
or an unconnected supply, then `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl`. Other targets: `make synth`, `make floorplan`,
`make pdn`, `make place`, `make timing`, `make model` (Murphi, needs the
Debian package rumur). `QUEUE_DEPTH=N` on make's command line synthesizes
another depth.
