# Angora-PCS

Angora-PCS is the HBM3 command scheduler for one memory channel of a training
accelerator. Requests of 64 bytes arrive from the network-on-chip at the west
edge, wait in 32 per-bank queues, and leave at the east edge as HBM3 row and
column commands on a DFI-style port, two row slots and two column slots in
every scheduler cycle, with a tag per column command for the data-path slice.
It is one flat block in ASAP7 for 800 MHz (`func_hi`) and 600 MHz (`func_lo`)
on one layout, with full scan (`scan_shift`) and eight `fakeregfile_32x46`
descriptor stores.

![Layout of release 1.2.1](runs/layout_1_2.png)

The layout of release 1.2.1, drawn from its database by `make image_layout`.
Its cells and wires are release 1.2's, so the picture is the same.
The registers are tinted by unit as in the placement picture, and the rest
of the logic is grey, because synthesis keeps only the register names. The
descriptor stores sit flush with the north and south edges inside their
keep-outs, with the wider channel on the west side where their pins are.
The M7 straps of the power grid run north to south. The clk_sch trunk runs
from the PHY clock pins at the middle of the east edge through the clock
switch to the root buffer at the centre, and the first three levels of the
tree fan out from there.

**The sign-off command gives SIGNOFF PASS on release 1.2.1's layout, also
with `--release`, and `make signoff`, reusing every built stage, is OPEN on
the rate-switch phase alone. The design is not signed off against every
target, because that phase is missed (below), and release 1.2.1 was not
built from a clean checkout in one invocation.**

Release 1.2.1 has release 1.2's RTL, which mends four faults of release
1.1.1 (record *Four RTL faults of release 1.1.1*), and release 1.2's layout
through the ECO route, after which two swap stages change only Vt
flavours: three cells on func_hi setup paths, the ingress FIFO's read
pointer flop among them, and twelve cells that only shift paths use (record
*Release 1.2.1*). It was built in the working checkout on release 1.2's
build folder, whose stages match the stage files of commit 86e04d8 (`make
check_stamps`), so only the two swap stages ran again. Every figure of
release 1.2.1 below comes from that build.

The flow at this commit no longer builds release 1.2.1's layout. From
commit 176c836 on, the clock tree stage turns six levels of the clk_sch
tree into clock inverters, and the ECO edit sessions read the extraction
before the constraints, as sign-off does. Its build, release 1.3, is
unfinished (record *Release 1.3 build (unfinished)*): `make signoff` from a
clean checkout ran through detailed routing and the ECO edits, and was
stopped in the ECO route for time. A second build of the same flow, whose
ECO was routed by hand as the stage's new targeted attempt routes it,
passed every sign-off check that had ended (23, slack among them: setup
+6.9 ps, hold +5.1 ps) when its run was stopped; it is not a release. To
rebuild release 1.2.1, check out 86e04d8.

One target is open. On release 1.2.1's routed netlist the rate switch's
shortest clk_sch phase is under 625 ps (597 ps at a flop at the slow
corner, 616 ps at the fast one, as in release 1.2), because every cell on
the clk_sch path delays the falling edge 2 to 5 ps more than the rising
one. It stays listed in `signoff/pending`, 1 ps under release 1.1.1's
figure (598 and 617 ps). On release 1.3's routed stage, before its ECO, the
inverting tree gives 618 ps at a flop and 617 ps at the switch output at
the slow corner and 621 ps at the fast one in the gate-level runs, still
under 625 ps.

## Targets and results

Release 1.2.1's figures come from its build, whose stages match the stage
files of commit 86e04d8 (record *Release 1.2.1*): "sign-off" is `signoff run
signoff/angora_pcs.toml --record` on its final layout at 6492d62, and the
own checks and gate-level runs are those of `make signoff` on the same
layout at c912d41, with its run's extraction. Release 1.2's come from its
build (record *Release 1.2*). "CI" is `make ci` from a clean checkout.

| Target | Specification | Release 1.2.1 | Release 1.2 | Run |
|---|---|---|---|---|
| Sustained throughput, 800 MHz, on row hits that visit the 32 banks in turn, as a linear address stream does | 51.2 GB/s | 51.2 GB/s | 51.2 GB/s | bench `test=workload_hi` |
| Sustained throughput, 600 MHz, on row hits that visit the 32 banks in turn, as a linear address stream does | 38.4 GB/s | 38.4 GB/s | 38.4 GB/s | bench `test=workload_lo` |
| Latency, idle bank, worst clk_fab phase | at most 10 clk_sch cycles | 8 (RTL); 8 on the routed netlist at both corners | 8 (RTL); 8 on the routed netlist at both corners | bench and gate_sim |
| Bench, mutants, coverage | all runs pass; 26 of 30 and 14 of 20; 90% | 12 of 12; 29 of 30 and 19 of 20 in the recorded run and in `make signoff`, 20 of 20 in the `--release` run (the control survivor is proved equivalent); 99.6% of lines, 99.2% of branches | 12 of 12; 29 of 30 and 19 of 20; 99.6% of lines, 99.2% of branches | sign-off |
| Setup, slow corner, 5% OCV | met in every mode | +2.5 ps func_hi, +2.5 ps func_lo, +345.3 ps scan_shift | -6.3 ps func_hi (3 endpoints), +2.5 ps func_lo | sign-off |
| Hold, slow, typical and fast corners | met in every mode | +5.6 ps func_hi and func_lo, +0.45 ps scan_shift (fast corner; +8.0 ps typical, +15.1 ps slow) | -2.9 ps scan_shift at the fast corner (6 endpoints), +5.6 ps func_hi and func_lo | sign-off |
| clk_sch insertion and skew | at most 350 and 80 ps | 340 and 32 ps (func_hi), 338 and 32 ps (func_lo) | 340 and 32 ps (func_hi), 338 and 32 ps (func_lo) | check_clock |
| clk_fab insertion and skew | at most 350 and 80 ps | 129 and 17 ps | 129 and 17 ps | check_clock |
| Clock-pin slew, typical corner | at most 60 ps | 43.3 ps | 43.3 ps | sign-off |
| SLVT share | at most 25% of cells | 8.9% (6,764 of 76,278) | 8.9% (6,790 of 76,278) | check_slvt |
| Static IR drop | at most 3% per rail | 2.67% (18.7 mV) at 46.6 mW | 2.67% (18.7 mV) at 46.6 mW | sign-off |
| Outline, starting utilization | 2:1, 53%, frozen | die 213.84 x 106.92 um (22,864 um2), 52.83% | die 213.84 x 106.92 um (22,864 um2), 52.83% | floorplan check |
| Scan chains | at most 300 flops | 48 chains, longest 260; flush and pattern pass on the routed netlist | 48 chains, longest 260; flush and pattern pass on the routed netlist | check_scan |
| Reset capture (own check) | no flop takes a reset's asynchronous assertion into D unless that reset clears it | passes on the synthesized netlist (6,906 flops take rst_sch_n and 3 take rst_fab_n, all cleared) | passes on the synthesized netlist | check_reset |
| Four-state start-up (own check) | no control output unknown after reset | passes, from each reset pin's release, PHY controls at their reset values | passes | four_state |
| Rate switch on the routed netlist | no clk_sch phase under 625 ps, commands match | commands match (270, 181, 93 and 29 compared at the slow corner), resets, handshake and the `counter_clear` run pass at both corners; shortest low phase 597 ps at a flop, 616 ps at the switch output at the slow corner, 616 ps at the fast one (open) | commands, resets, handshake and the `counter_clear` run pass at both corners; shortest low phase 597 ps at a flop, 616 ps at the switch output at the slow corner, 616 ps at the fast one (open) | gate_sim |
| DRC, LVS, routing, slew | no error beyond a stock block's | routing, DRC and LVS pass, 0 router violations; slew passes | the same | sign-off |
| Netlist against RTL | matches | equiv and rtl pass | equiv and rtl pass | sign-off |
| ECO stages against the routed layout | logic, pins and outline kept | frozen passes against the routed stage | frozen passes | sign-off |
| Cells after synthesis | ceiling 100,000 | 74,930 (76,278 routed) | 74,930 (76,278 routed) | sign-off |
| Hand-off models against the block's port slack (own check) | never better, at most 3 ps worse | passes in every mode at both corners: 0.007 to 1.089 ps worse, never better (`make handoff`) | fails in scan_shift (up to 8,668 ps worse at `strap_rate_lo` and `dfi_frequency`) | hand-off |
| CI time | aim 20 minutes | 1,251 s (8bb2277; 1,471 s at c912d41 beside `make signoff`) | 1,317 s (007517d, beside a detailed route) | CI |

## What is closed and what is open

Closed: the RTL at full size, frozen at commit 32e3c48 (record *RTL
freeze*) and changed since only by the counter clear and the mends of four
faults (records *Counter clear ECO* and *Four RTL faults of release
1.1.1*); the testbench and reference model with every run passing and the
mutant and coverage bars met; the Murphi models (`make model`, outside CI);
constraints for the three modes; the flow from synthesis through a planned
clock tree, repair in func_hi and scan_shift, global route with repair,
detailed route, the ECO stages on the routed database, filler and GDS, with
content stamps on every stage; the project's own checks (clock insertion
and skew, SLVT share, scan shift, reset capture, four-state simulation,
starting utilization, clk_sch duty, and the rate switch and latency on the
routed netlist at both corners), each seen to fail on a bad input
(tests/cases/); the hand-off views (`make handoff`) and the integration
notes (doc/integration.rst), with each Liberty model compared with the
block's own port timing (`make handoff_compare`); two clean builds of
release 1.0.2 agree byte for byte at every stage and in the GDS apart from
its dates. Release 1.2.1, the layout of the mended RTL, passes the
sign-off command, also with `--release`.

Open:

- gate_sim, in `signoff/pending`: every cell on the clk_sch path delays
  the falling edge 2 to 5 ps more than the rising one, so with the PLL's
  50% clocks the shortest low phase at a flop of release 1.2.1 is under
  625 ps (597 ps at the slow corner and 616 ps at the fast one, 1 ps under
  release 1.1.1), in steady running as well as across the switch. Commands,
  resets, handshake, latency and the counter clear run pass in the same
  runs. The flow now builds the tree with six inverting levels, which
  gives 618 ps at a flop at the slow corner and 621 ps at the fast one on
  release 1.3's routed stage before its ECO; what
  is left is the switch ahead of the tree and the leaf stage (*Angora-PCS
  specification*, Clock trees).
- A packet offered at the first clk_fab edge after a reset pin falls, with
  `fab_req_ready` already low at the port, can still be written whole into
  the ingress FIFO, and under a clk_fab reset alone dispatch can issue it as
  an old-epoch request like the packets before it, although the front end
  never saw the transfer (*Angora-PCS interface*, Resets). The bench allows
  it at that edge only.
- `make check_reset` judges the rule as written: a flop that the reset
  clears by a next state that is constant while it is held passes, so a
  multi-bit register that the reset clears can still settle bit by bit at
  the asserting edge, and is cleared at the next. It takes every clock as
  running while a reset is held, though clk_sch stops through its own, and
  it was run on synthesized netlists only.
- `test=config` fails at bench seeds 3 and 4 (the sign-off runs use seed
  1) with `tRTP broken: PRE PC0 BG0 BA0 66 nCK after the earlier command,
  100 needed`, in the case that writes tRTP to 100 nCK, on release 1.1.1's
  bench as well. The interface lets an interval that spans a timing write
  meet the smaller of the old and new values, and the reference model
  appears to hold the earlier read's interval to the new value; this was
  not confirmed. A longer scratch run of random `BYPASS_LIMIT` writes with
  rate switches (not committed) also gave reference-model errors `REFpb ...
  no refresh owed` after a later rate switch, not followed up.
- Other mutant draws (seeds 2 to 11) of release 1.1.1's configuration missed
  the bar of 26 of 30 in four of eight complete draws. New bench cases
  brought three of them over it; seed 4 stayed at 21 of 30, and 44
  survivors of those draws stay listed (record *Mutant survivors of other
  draws*). Those draws were not repeated on release 1.2's RTL. One mutant of
  the default draw survives, equivalent to the design at the ports
  (*Angora-PCS specification*, Verification); 29 of 30 is over the bar.
  In the control draw, `refresh_flush` stuck at 1 in pseudo-channel 0's
  flush count survives when sign-off's proof of it runs out of time (19 of
  20 in release 1.2.1's recorded run and in `make signoff`, 20 of 20 in
  its `--release` run), and a proof by k-induction shows it equivalent at
  the ports (*Angora-PCS specification*, Verification).
- The descriptor store's Liberty view is typical only, so every macro path
  and the IR drop figure that includes its power are estimates.
- The hand-off views have not been read into a chip-level run. The models
  are fitted with the BUFx4 driver of the block's constraints at every
  input, and the figures for other drivers at the reset and strap pins in
  doc/integration.rst were measured on release 1.0.2 and not repeated. The
  models' checks from `strap_rate_lo` to its internal registers read up to
  16 ps better than the block's, which the port comparison can't show,
  because the strap's path to `dfi_frequency` sets the port's slack. The
  port-only SDC's `-to` output bound would count a non-zero output budget
  twice; only `scan_out` takes that branch, with a budget of 0.
- Release 1.2.1 was built on release 1.2's build folder, which came from an
  empty folder in the working checkout, and only its two swap stages ran
  again. Release 1.3, the flow of 176c836 from a clean checkout in one
  invocation of `make signoff`, was stopped in its ECO route after 3 h 34
  min, so no release since 1.0.2 has been built from a clean checkout to
  the end. A second build of release 1.3 in the working checkout gave the
  same DEF through global routing and was stopped there; no second build
  of release 1.2.1 was made.
- The ECO route stops with DRT-1231 (a pin without an access point) on a
  scan flop's SE pin that no edit touched, on the same pin in release 1.2
  and release 1.3 (`u_scheduler.g_bank[16].u_queue.entry_row[28]_reg/SE`).
  Each such stop costs about 20 minutes, and the stage's last attempt
  routes every signal net, which took 1 h 40 min in release 1.2 and lost
  setup slack. With the nets of both pins that stopped release 1.2 unrouted
  from the start, release 1.3's ECO routed clean in 3,091 s, and the stage
  now makes a targeted third attempt before routing every net. Why the
  router finds no access point there, where pin access reports none
  missing, was not found.

## Releases

| Release | Commit | Build | `make signoff` | `signoff run --release` | Setup func_hi / func_lo, hold (ps) | Rate-switch phase |
|---|---|---|---|---|---|---|
| 1.3 (unfinished) | 176c836 | clean checkout, empty build folder, one invocation | stopped in the ECO route after 12,830 s | not run | -2.2 func_hi after detailed route, +11.0 after eco_func (flow's figures) | 618 ps (slow), 621 ps (fast) on the routed stage before the ECO |
| 1.2.1 | 86e04d8 (stages of release 1.2 up to its ECO route, swap stages of 644a3a8 and 86e04d8, the same layout) | release 1.2's build folder, the two swap stages, `signoff run --record`, then `make signoff` reusing every stage | 3,648 s with every stage built, OPEN (gate_sim) | 3,544 s, SIGNOFF PASS | +2.5 / +2.5, hold +0.45 (scan_shift) | 597 ps |
| 1.2 | 3d21bf6 (stages of d8bb62e, swap stage of 3d21bf6) | working checkout, empty build folder, `make gds` (the swap stage run three times), then the sign-off run and the own checks one by one | not run as one invocation | not run (the sign-off run fails on slack) | -6.3 / met, hold -2.9 (scan_shift) | 597 ps |
| 1.1.1 | c2f45c4 (the same patch, routed again) | release 1.0.2's build folder, ECO stages by `make counter_clear`, then the ECO sign-off run with `--record`, own checks and hand-off | not run | not run (OPEN: nets_rerouted 110 against 109) | +3.8 / +9.7, +4.1 | 598 ps |
| 1.1 | 520dfee (ECO scripts of 09103f3 on the layout of de4f00e, hand-off scripts of 323d1b2) | release 1.0.2's build folder, ECO stages run one by one, then `make signoff` reusing them | 4,413 s with every stage built, OPEN (gate_sim, counter_clear_gate_sim) | about 32 min, SIGNOFF PASS (ECO configuration) | +2.0 / +9.6, +4.1 | 598 ps |
| 1.0.2 | de4f00e (hand-off 337e53b) | clean checkout, empty build folder, one invocation | 11,064 s, OPEN (gate_sim) | 976 s, SIGNOFF PASS | +3.7 / +9.7, +4.1 | 598 ps |
| 1.0.1 | 5e8c995 | clean checkout, empty build folder, two invocations | 14,366 s, OPEN (gate_sim) | 1,225 s, SIGNOFF PASS | +3.7 / +9.7, +4.1 | 598 ps |
| 1.0 | 4683fee | clean checkout, build folder reused from earlier runs | 1,608 s (flow reused), PASS (the gate-level runs were outside it) | about 21 min, SIGNOFF PASS | +2.3 / +6.4, +4.2 | 598 ps (by hand) |
| clean rebuild of 33a46e0 | 33a46e0 | clean checkout, empty build folder | 19,504 s, FAIL (setup -3.6 ps) | not run | -3.6 / not given, +4.0 | not run |

Release 1.2.1 keeps release 1.2's layout through its ECO route and swaps
Vt flavours after it, in the swap stage with scan flops as candidates and
in a new stage for shift hold (record *Release 1.2.1*). Release 1.2 is a
new run of the flow from mended RTL, at 8 threads, with
the floorplan, constraints and flow scripts of release 1.0.2 but for the
swap stage's trials (record *Release 1.2*). Release 1.1.1 keeps release 1.1's patch and edit, with the
new cells on sites with free tracks, and routes it with every other wire
held, then swaps one cell's Vt (record *Counter clear ECO route*). Release
1.1 keeps release 1.0.2's layout and changes it only by the counter clear
ECO (record *Counter clear ECO*). Release 1.0.2 keeps release 1.0.1's RTL,
constraints and ECO stages, and runs the mirroring step of postcts and
shift_hold in a session of its own, which made two clean builds equal
(record *Repeatable builds*). The record *Release 1.0.2* gives each earlier
run. All times are from machines of one kind (15 cores, 47 GiB), and they
depend on what runs beside a build.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `angora_pcs` |
| models/ | simulation model of `fakeregfile_32x46` with the LEF's pins |
| tb/, model/ | the self-checking testbench and its reference model, the four-state and scan shift benches; Murphi models in model/murphi |
| tests/cases/ | inputs of the project's own checks, the bad inputs among them |
| constraints/ | `func_hi.sdc`, `func_lo.sdc`, `scan_shift.sdc` and their shared parts |
| flow/, Makefile | Yosys and OpenROAD scripts, one per stage, settings in flow/config.mk |
| eco/counter_clear/ | the counter clear ECO of releases 1.1 and 1.1.1, outside the build and CI since its patches are in the sources: patches of the RTL, reference model, documents and benches, and its settings; its stages (flow/counter_clear.mk, flow/eco_held_route.sh, flow/eco_wires.py and the other flow/eco_* scripts that it names) run at commit 75af94b, whose Makefile includes them |
| scripts/ | the floorplan and scan check, the project's own checks (scripts/checks.mk), CI and sign-off runs |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table and run records |

## Use

The tools are the installed Yosys (with read_slang), OpenROAD, KLayout,
Icarus Verilog, Verilator and `signoff`, which is the project's sign-off; only
its SIGNOFF PASS is signed off. The test command, run by CI, is

    make ci

It runs `signoff run signoff/angora_pcs.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (`make place
timing image`), failing on an unconstrained endpoint, an SDC pattern that
matches nothing, an illegal macro or an unconnected supply, then `signoff run
--early` on the placed database and `scripts/check_floorplan.tcl`, which also
holds the starting utilization to 52 to 54% of the frozen outline, and
`make check_reset` on the synthesized netlist (record *CI run*).

`make signoff` builds the layout to GDS (stages synth, floorplan, pdn, place,
cts, postcts, shift_hold, grt, route, then the ECO stages eco_func, eco_shift,
eco, eco_swap and eco_shift_swap, then gds), runs the whole `signoff run` and then the project's own
checks: `make check_clock` (clk_sch and clk_fab insertion and skew on the
routed database with the sign-off run's extracted parasitics), `make
check_slvt`, `make check_scan` (a flush and a pattern through every chain of
the routed netlist), `make check_reset` (no flop of the synthesized netlist
takes a reset's asynchronous assertion into D unless that reset clears it),
`make four_state` (Icarus, no unknown control output after the release of
the reset pin behind it, and the PHY controls at their reset values), the
floorplan check and `make gate_sim` at the slow and fast corners (the rate
switch, clk_sch resets, the latency bound and the counter clear run on the
routed netlist with SDF from the sign-off extraction, Icarus), all on the database
of the flow's last stage (`FINAL_STAGE`). Every part is reported as PASS,
OPEN or FAIL with its figures, and the gate-level runs by criterion
(commands, resets, handshake, latency and phase). A part that fails is OPEN
only when its key stands in `signoff/pending`, and gate_sim only when the
phase is all that fails. The last line names the open and the failed parts,
and `make signoff` exits non-zero unless every part passes. The ECO stages
time the routed layout with the sign-off command's own extraction of it
(`signoff run -D layout=route --only parasitics`), read before the
constraints as in sign-off, since the port budgets take their reference
register when the constraints are read, fix clock-pin slew, slew,
setup and hold mode by mode, route only the nets that the edits touched,
and then swap Vt flavours on the routed ECO layout with its own extraction,
scan flops included, until no func_hi path is within 2 ps, and cells that
only shift paths use to slower flavours until no scan_shift hold path at the
fast corner is within 2 ps (records *ECO on the routed database* and
*Release 1.2.1*).
From an empty build folder it took 11,064 s in one invocation for release
1.0.2, on a 15-core machine with 47 GiB at the default 6 threads (stage
times in *Release 1.0.2*). A detailed route needs about 25 GB, so two
builds can't route at once on such a machine. Each stage's checkpoint
depends on a stamp of its inputs' contents, so a restored build folder is
reused. The flow runs at 8 threads (`THREADS`; release 1.0.2 ran at 6), and two clean builds at
one thread count give the same database at every stage and the same GDS apart from its dates (`make compare_builds OTHER=folder`
compares two build folders stage by stage and the GDS without its dates).
`make handoff` reads the build's database as it
stands and first checks that every stage was built from this checkout
(`make check_stamps`), then writes every view and compares each Liberty
model's port slack with the block's own in sign-off timing: never better,
at most 3 ps worse (`make handoff_compare`; `make handoff_compare_bad`
shows it failing on an arc edited either way).

Outside `make signoff`: `make gate_sim ODB=... CORNER=slow|fast SPEF=...`
for one corner (`GATE_CPUS=2-3` pins it to those cores),
`scripts/check_duty.tcl` (clk_sch high and low phases by
static timing, tests/cases/duty), `make handoff` (the integrator's views into
build/handoff, doc/integration.rst), `make handoff_drivers`
(the models with other drivers at the reset and strap pins), `make gds`, `make image_routed`, `make
image_layout`, `make
timing_postcts`, `make tcl SCRIPT=...` and `make model` (Murphi, needs the
Debian package rumur).
