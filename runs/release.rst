Release 1.3 build (unfinished)
==============================

Commit 176c836 changes the flow in two places, for the rate-switch phase
and for the order in which the ECO sessions read their inputs:

* The clock tree stage turns the trunk, the root, the three H-tree levels
  and the cluster level into CKINVDC clock inverters, six inverting levels
  (``clock_duty::apply_inverters`` with the plan ``rebuilt_inverters``, record
  *clk_sch duty on the routed layout*), before detailed placement legalizes
  them. The leaves stay buffers.
* The ECO edit sessions read the sign-off extraction before the
  constraints, as sign-off and the swap stages do, so that the port budgets
  take the reference register that sign-off takes. The clock arrivals of
  ``make check_clock`` and ``scripts/check_duty.tcl`` read them in the same
  order; on release 1.2.1's layout ``make check_clock`` gives the same
  figures as before (clk_sch 340/32 ps and 338/32 ps, clk_fab 129/17 ps).

``make signoff`` ran in one invocation from a clean clone of 176c836 with
an empty build folder. It was stopped after 3 h 34 min, in the second
attempt of the ECO route, because the rest of it (the ECO route, the swap
stages, the sign-off run and the own checks) could not end within the
session. Its stages: synth 309 s, floorplan 46, pdn 89, place 359, cts 113,
postcts 975, shift_hold 290, grt 2,291, route 5,523 (0 violations),
eco_func 378, eco_shift 268. The synthesis, floorplan and power grid
netlists and DEFs equal release 1.2's. A second build in the working
checkout, with release 1.2's stages up to placement (which ``make
check_stamps`` accepts at 176c836), gave the same DEF as the clean build at
cts, postcts, shift_hold and grt, and was stopped there, since two detailed
routes don't fit in memory together.

.. list-table::
   :header-rows: 1

   * - Point of the flow
     - Release 1.3 build
     - Release 1.2
   * - Shortest clk_sch phase, placement estimate after the tree, slow / fast (ps)
     - 621.6 / 622.7
     - 601.0 / 613.4
   * - clk_sch insertion after the tree, slow corner, estimate (ps)
     - 342.6
     - 335.9
   * - func_hi WNS / fast hold after the tree's repair (ps)
     - +12.9 / +3.4
     - +12.2 / +5.5
   * - func_hi WNS / TNS at global route after repair (ps)
     - -3.7 / -4.6
     - -9.0 / -57.9
   * - func_hi WNS / TNS after detailed route, sign-off extraction (ps)
     - -2.2 / -5.9
     - -23.4 / -281.9
   * - func_hi WNS / fast hold after eco_func (ps)
     - +11.0 / +5.2
     - +11.8 / not given
   * - scan_shift fast hold before / after eco_shift (ps)
     - -11.7 / +5.1
     - not comparable (constraints read first)

The placement estimates come from ``scripts/check_duty.tcl`` with the
placement parasitics of the tree stage's database written as SPEF. Release
1.2's figures are read from its build folder's stage reports; its own
record's table gives +10.3 ps for global route after repair, where the
report of that stage gives -9.0 ps. eco_func
added 2 cells, resized 4 and swapped 16 in place (63 nets to route), and
eco_shift added 18 hold buffers (99 nets in all), against release 1.2's 52
nets.

Gate-level runs on the routed stage, before the ECO, with the sign-off
extraction of that stage (``make gate_sim ODB=.../route/angora_pcs.odb``,
outside ``make signoff``): at the slow corner the shortest clk_sch phase is
618 ps at a flop (low; high 625 ps) and 617 ps at the switch output (low;
high 633 ps), against release 1.2.1's 597 and 616 ps, and at the fast
corner 621 ps at a flop (high 621 ps and low 622 ps at the sinks, 625 ps
at the switch output), against 616 ps. Latency is 8 cycles at both
corners, and at the slow corner the replays match the reference model
(270, 181, 93 and 29 commands compared); every error is a phase error. So
the tree now loses about 1 ps at the slow corner, and most of what is left
comes from the switch ahead of it. The replay through the reference model did not run at the fast
corner, because the two corners' sessions were started together and built
the checker in one folder at once; so commands were not compared there.

The ECO route's first attempt stopped after 1,254 s with DRT-1231 on
``u_scheduler.g_bank[16].u_queue.entry_row[28]_reg/SE``, the same pin as
release 1.2's first attempt, although the two ECOs touch other nets and no
new cell lies near it. Release 1.2's second attempt had stopped on
``u_scheduler.g_bank[24].u_queue.order[13]_reg/SE`` with the first pin's
net unrouted, and its third attempt, which routes every signal net, took
5,954 s and lost 27 ps of setup slack. The same ECO of release 1.3 was
routed once more by hand in the second build (``flow/eco_route.tcl`` with
both pins' nets unrouted from the start, as a third targeted attempt would
have them): it ended with 0 violations after 3,091 s, 38 min 49 s of it in
the detailed route, at 26.8 GB at most. Whether the second attempt of the
stage stops on the same pin in release 1.3 was not seen, since the build
was stopped in it. The stage now makes four attempts (``ECO_ROUTE_ATTEMPTS``
in ``flow/eco.mk``), so that two such stops are followed by a targeted
attempt before the last one routes every net.

The second build then ran the stages after the ECO route on that database
(``make eco_shift_swap gds`` at 4d92645, whose stage files equal 176c836's):
with the new extraction, func_hi read -1.7 ps (TNS -4.1 ps) and fast hold
+0.2 ps after the ECO route, eco_swap made 2 Vt swaps (272 s) and left
+6.9 ps, and eco_shift_swap found scan_shift hold at +5.1 ps at the fast
corner and swapped nothing (104 s); 77,039 cells, 6,797 of them SLVT.
``signoff run signoff/angora_pcs.toml -j 8`` on that layout, without
``--record``, had at the time of this record passed 23 checks in 2,613 s
and failed none: lock, size, structure, design, placement, frozen, equiv,
lvs, grid, macros, electrical, parasitics, slack, corners, coverage, bench,
crossings, power, rtl, ir, routing, gatesim and drc. Its slack: setup +6.9
ps in func_hi and func_lo and +336.5 ps in scan_shift at the slow corner;
hold +5.2 ps in func_hi and func_lo and +5.1 ps in scan_shift at the fast
corner. Its remaining checks (clocks, sdc, constrained, exceptions, goals,
mutants and record) were still running, and the record check is expected to
fail, since ``runs/signoff.csv`` holds release 1.2.1's figures. This layout
is not release 1.3: its ECO route was not made by the stage as committed.

Not run on this build: the ECO route to its end, the swap stages, the GDS,
the sign-off run, the own checks and gate-level runs of the final layout,
``signoff run --record`` and ``--release``, and ``make handoff``.

Release 1.2.1
=============

Release 1.2.1 is release 1.2's layout, through its ECO route, with two swap
stages after it that change only Vt flavours, so no cell moves and no wire
changes. The RTL, the constraints and every stage up to ``eco`` are release
1.2's. It was built in the working checkout in a copy of release 1.2's
build folder, whose stages up to ``eco`` ``make check_stamps`` accepts at
86e04d8, so only the two swap stages ran again.

1. ``make eco_shift_swap``: eco_swap 201 s (3 swaps), eco_shift_swap 100 s
   (12 swaps), then ``make gds``.
2. ``signoff run signoff/angora_pcs.toml --record -j 8`` (2,565 s beside
   a held ECO route, below): ``SIGNOFF PASS angora_pcs: 29 passed; not applicable:
   antenna, rebuilt, levels, faults, record``, committed as
   ``runs/signoff.csv`` at 6492d62.
3. ``make signoff`` at c912d41, reusing every built stage (3,648 s):
   ``make signoff: OPEN (gate_sim_slow: shortest clk_sch phase 597 ps
   against 625 ps, gate_sim_fast: shortest clk_sch phase 616 ps against
   625 ps)``. Its sign-off run gives ``SIGNOFF PASS angora_pcs: 30 passed``
   (1,956 s), record included. check_clock PASS (clk_sch 340/32 ps in
   func_hi and 338/32 ps in func_lo, clk_fab 129/17 ps), check_slvt PASS
   (8.9%, 6,764 of 76,278), check_scan PASS (48 chains, longest 260),
   check_reset PASS, the floorplan check PASS (52.83%), four_state PASS.
   The gate-level runs match the reference model at both corners (270, 181,
   93 and 29 commands compared at the slow corner), with resets, handshake,
   latency (8 cycles) and the counter clear passing, and fail on the phase
   alone: 597 ps at a flop and 616 ps at the switch output at the slow
   corner, 616 ps at a descriptor store's clock pin at the fast one. A
   first ``make signoff``, started beside the release run and the
   hand-off, lost its sign-off run to the kernel's memory limit after
   757 s and was stopped; this one ran alone. The shift swap stage, run
   again at 86e04d8 after a change of its comments, gave the same
   database, DEF and netlist byte for byte, and a GDS that differs only in
   its dates (``scripts/compare_builds.py --digest``).
4. ``signoff run signoff/angora_pcs.toml --release --out ... -j 6`` at
   6492d62 (3,544 s, beside the hand-off): ``SIGNOFF PASS angora_pcs: 30
   passed; not applicable: antenna, rebuilt, levels, faults``, record 19 of
   19 against the recorded figures. Its mutants check caught 29 of 30 and
   20 of 20, where the recorded run had 19 of 20 in the control draw: the
   survivor there, ``refresh_flush`` stuck at 1 in pseudo-channel 0's flush
   count, is equivalent at the ports, and sign-off's own proof of it
   finished this time (*Angora-PCS specification*, Verification).
5. ``make -j2 handoff THREADS=2`` with the recorded run's extraction
   (about 40 minutes, 3,742 s in the tool sessions, beside the release
   run): every view written, and each of the six models passes its
   comparison with the block, 0.007 to 1.089 ps worse and never better;
   the hand-off extraction's total capacitance equals sign-off's
   (87,336.8 fF).

Not run: ``make signoff`` from a clean checkout with an empty build folder
in one invocation, which would repeat release 1.2's ECO route of 8,344 s,
and a second build for ``make compare_builds``. CI from a clean clone of
c912d41 passed in 1,471 s, beside ``make signoff``, and from a clean clone of
8bb2277, with its records, in 1,251 s.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.2
     - Release 1.2.1
   * - Setup, func_hi / func_lo / scan_shift, SS (ps)
     - -6.342 / +2.520 / +345.3
     - +2.508 / +2.520 / +345.3
   * - Hold, func_hi and func_lo / scan_shift, FF (ps)
     - +5.552 / -2.903
     - +5.552 / +0.451
   * - Hold, scan_shift, TT and SS (ps)
     - +2.048 and +6.089
     - +8.021 and +15.081
   * - SLVT cells
     - 6,790 of 76,278
     - 6,764 of 76,278
   * - Power, IR drop
     - 46.6 mW, 2.67%
     - 46.6 mW, 2.67%

Setup
-----

Release 1.2's three failing paths start at the ingress FIFO's read
pointer, ``u_ingress_fifo.read_binary[0]_reg``, an LVT scan flop whose
clock-to-output delay of 76 ps was the largest stage of each path. Every
gate after it was SLVT already, and the swap stage left registers alone, so
it had nothing left to try. The stage now takes each path's launching and
capturing scan flops as candidates too, against their SLVT twins, under the
same hold floor at every pin of the cell. The launching flop's swap took the
worst endpoint from -15.1 to +0.4 ps in the stage's timing, and two gates
took the rest past the 2 ps margin: 3 swaps in all, where release 1.2 made
29, and func_hi at +2.5 ps in the stage and in sign-off alike.

Hold in scan_shift
------------------

Each SDC's port budgets (``at_mean_arrival``) reference the register
nearest the mean clock arrival, which is chosen when the SDC is read.
Sign-off reads the extraction first and the ECO sessions read the SDC
first, so the sessions chose another register, whose arrival came 11 ps
later with the extraction. Scan input hold read +8.2 ps in the flow where
sign-off found -2.90 ps (``scan_in[11]`` to
``u_scheduler.g_bank[15].u_timer.count[34]_reg/SI``), and no ECO session saw
the miss. Read in sign-off's order, a session gives -2.90 ps as sign-off
does. The swap stage now reads the extraction first, and a new last stage,
``eco_shift_swap``, times scan_shift at the fast corner alone in that order.
It swaps cells that only shift paths use (every load a scan input, a scan
output or another such cell) to slower twins, RVT among them, which the
flow bars elsewhere. Its 12 swaps, 6 scan input buffers and 6 hold buffers
of the chains to RVT, took the worst hold at the fast corner from -2.9 to
+0.5 ps, and sign-off found +0.451 ps. The edit sessions of release 1.2's
ECO still read the SDC first. Changing them changes the ECO and its route
(below).

Hand-off
--------

The port-only SDC took each output's capture arrival from its worst slack
and its worst arrival separately, which for ``dfi_frequency`` in
scan_shift came from two paths, the strap's bounded path and the clocked
one. That put the capture 8.9 ns early and wrote output delays of 8,934 ps
(slow) and 9,067 ps (fast), so the models read 8,535 and 8,668 ps worse than
the block. The capture arrival now comes from the worst clocked path to the
port, and a bounded input's path to an output gets a bound of its own,
moved with that output's budget. The models still read up to 16 ps better
than the block on the strap's paths to its internal registers, which no
port comparison shows, since the strap-to-``dfi_frequency`` path is about
280 ps tighter and sets the port's slack.

Rate-switch phase
-----------------

Release 1.2.1 keeps release 1.2's clock tree, so its phase is release
1.2's, 597 ps at a flop at the slow corner and 616 ps at the fast one,
1 ps under release 1.1.1's. Static timing (``scripts/check_duty.tcl``,
sign-off extraction) gives 600.4 ps and 613.3 ps on this layout. The
routed-tree inverters of the record *clk_sch duty on the routed layout*,
the root and three H-tree levels turned into CKINVDC cells of their
buffers' outlines, give 610.2 ps and 617.9 ps on it in static timing, with
the buffers' parasitics, but their pins lie elsewhere in the cell, so they
need an ECO route.

That ECO was tried with a route that holds every other wire (the held
route of the record *Counter clear ECO route*), in place of release 1.2's
route, which had stopped twice on pins without access (DRT-1231) and then
routed every net again. It was not finished:

* Without the inverters, on release 1.2's ECO (52 nets), the held route was
  clean after 555 s, and the router's rule check of the spliced database
  over one region the size of the core was killed at 48 GB. Over 32 tiles of
  30 um it took 10.5 minutes at 7 GB and found 43 markers between routed
  and held nets.
* With the inverters, and with the edit sessions reading the extraction
  first, the edit grew to 181 new cells (81 in func_hi, 100 hold buffers in
  scan_shift, whose hold read -21.7 ps at the fast corner before repair)
  and 443 nets. Its held route left 9 shorts after ten iterations, each between a new
  cell's pin and a held M2 wire, because the edit places new cells by
  detailed placement and not on sites with free tracks. With shorts
  forcing the held net into the route, and the other markers as
  obstructions, the first attempt left 115 markers (10 shorts), and the
  second was stopped at 31 violations after five iterations, each attempt
  taking about 45 minutes.

So the phase stays where release 1.2 left it, and the inverters, with new
cells placed on sites with free tracks, are the next step for it.

Release 1.2
===========

Release 1.2 is a new run of the flow from the RTL of commit 1d976ea, which
mends four faults of release 1.1.1 (run record *Four RTL faults of release
1.1.1*) and holds the counter clear patch in its sources. The floorplan,
constraints and flow scripts are release 1.0.2's, apart from the comment of
the reset pins' exception and the swap stage's trials (below), and the flow
runs at 8 threads. It was built on this machine in the working checkout
from an empty build folder, and ``make check_stamps`` passes on it at
3d21bf6. The sign-off command fails it on slack.

1. ``make gds``: synth 358 s, floorplan 63, pdn 96, place 447, cts 153,
   postcts 598, shift_hold 208, grt 1,851, route 5,632 (0 violations),
   eco_func 352, eco_shift 211, eco 8,344 (the ECO route in three attempts,
   below), eco_swap 191 (its third run, below), gds.
2. ``signoff run signoff/angora_pcs.toml -j 8`` on the final layout, in
   3,069 s beside the own checks: ``SIGNOFF FAIL angora_pcs (not signed
   off): 28 passed; failed: slack, record``. Slack fails on func_hi setup
   at SS (-6.342 ps, 3 of 25,300 endpoints) and scan_shift hold at FF
   (-2.903 ps, 6 of 12,970 endpoints); func_lo setup is +2.5 ps and
   func_hi hold +6.0 ps at FF. Record fails because the run was not
   recorded (``runs/signoff.csv`` holds release 1.0.2's figures). Every
   other check passes: equiv, rtl, frozen, routing (0 violations), DRC,
   LVS, IR drop 2.67% (18.7 mV) at 46.6 mW, clock-pin slew 43.3 ps,
   gatesim, bench, coverage, mutants.
3. The own checks on the same layout with that run's extraction, each
   alone: check_clock PASS (clk_sch 340/32 ps in func_hi, 338/32 ps in
   func_lo, clk_fab 129/17 ps), check_slvt PASS (8.9%, 6,790 of 76,278),
   check_scan PASS (48 chains, longest 260), check_reset PASS, floorplan
   check PASS (52.83%), four_state PASS; gate_sim at both corners with
   every replay passing and every error a phase error (shortest low phase
   597 ps at a flop and 616 ps at the switch output at the slow corner,
   616 ps at the fast one; latency 8 cycles; 270, 181, 93 and 29 commands
   compared at the slow corner). ``make -j2 handoff THREADS=2`` (2,271 s)
   wrote every view and FAILs its comparison in scan_shift at both
   corners: 2 slacks per model, up to 8,668 ps worse than the block at
   ``strap_rate_lo`` and ``dfi_frequency``, the combinational path from
   the strap through the east port idle gate that release 1.2 adds. func_hi
   and func_lo pass, 0.007 to 1.089 ps worse than the block, never better.
   The cause in the model writer was not examined.
4. ``signoff run signoff/angora_pcs.toml --only
   lock,design,bench,mutants,coverage`` at 007517d: PASS (bench 18 of 18
   items, coverage 99.6% of lines and 99.2% of branches, mutants 29 of 30
   and 20 of 20), and CI from a clean clone of 007517d with an empty
   environment: PASS in 1,317 s, beside the detailed route.

Not run: ``signoff run --release`` and ``--record``, since the layout fails
on slack; ``make signoff`` as one invocation; a build from a clean checkout;
a second build for ``make compare_builds``. The first sign-off run was
started with ``--record --release`` together, which the command refuses.

.. list-table::
   :header-rows: 1

   * - Point of the flow, func_hi at the slow corner
     - WNS (ps)
     - TNS (ps)
   * - placement (estimate)
     - -5.8
     - -47.2
   * - after the tree and its repair
     - +12.2
     - 0
   * - global route, after repair
     - +10.3
     - 0
   * - detailed route, sign-off extraction
     - -23.4
     - -281.9
   * - eco_func, after repair (estimate)
     - +11.8
     - 0
   * - ECO route (full reroute), its extraction
     - -15.1
     - -284.6
   * - eco_swap, 29 Vt swaps
     - -6.3
     - -12.9
   * - sign-off
     - -6.342
     - -12.9

The ECO route stopped twice with DRT-1231, a scan flop's SE pin without an
access point, on a net that the ECO sessions had not touched
(``u_scheduler.g_bank[16].u_queue.entry_row[28]_reg/SE`` after 1,050 s,
then ``u_scheduler.g_bank[24].u_queue.order[13]_reg/SE`` with the first
pin's net unrouted too). Pin access itself reports no pin without an
access point (``#stdCellPinNoAp = 0``), and the router stops when its
first iteration reaches such a pin and tries to rip up its net, so each
attempt finds one pin and costs about 20 minutes. The third attempt routed
every signal net from its guides, as the stage is written to do, and ended
with 0 violations after 8,344 s in all, but it lost the 27 ps that the
ECO sessions had gained.

The swap stage then tried every same-outline twin of each cell on each
path within 2 ps, with a timing update of about 7 s per trial, and after
20 minutes it had taken the worst path to -7.4 ps; it was stopped.
OpenROAD's ``repair_timing -setup -sequence vt_swap`` in the same session
crashed in ``odb::dbInst::swapMaster`` (a global-route callback), so it is
not in the flow. The stage now tries only the SLVT twins of a cell that is
not SLVT yet, since only a faster flavour can gain: 29 swaps in 140 s,
worst -6.3 ps, with 5 endpoints left within the margin whose cells had no
swap left that kept the worst slack.

The setup misses are three paths from the ingress FIFO's read pointer,
through dispatch's allocation, to bank 30's entry registers (``-6.342 ps,
u_ingress_fifo.read_binary[0]_reg/QN to
u_scheduler.g_bank[30].u_queue.entry_urgent[4]_reg/D``), the path class
that was also worst at placement and that the RTL mends did not touch. The
hold misses are six scan inputs to SI pins in scan_shift at the fast corner
(``-2.903 ps, scan_in[11] to
u_scheduler.g_bank[15].u_timer.count[34]_reg/SI``), which eco_shift had
met before the reroute. Both need another ECO round on the routed
database, and a route of its nets that finds the pins without access
before it starts; neither was done in the time.

.. image:: layout_1_2.png

``runs/layout_1_2.png`` (``make image_layout``) and ``runs/routed_1_2.png``
(``make image_routed``) show release 1.2's final layout.

Release 1.1.1
=============

Release 1.1.1 is release 1.1's counter clear patch routed again with every
other wire held (run record *Counter clear ECO route*), built with the
scripts of commit c2f45c4 in release 1.0.2's build A on this machine. Every
run so far was made in that build folder:

1. ``make counter_clear`` (edit 53 s, route 1,319 s in four attempts, swap
   104 s, the comparison and rule check in the route stage), and the same
   stages once more by hand into other folders, with the same databases.
2. ``signoff run signoff/angora_pcs_counter_clear.toml --record`` (``-j
   8``): SIGNOFF OPEN, 28 checks passed, open on ``nets_rerouted`` (110
   against 109), 17 figures written to ``runs/signoff.csv``.
3. The own checks (clock, SLVT, scan, four-state) and the gate-level runs at
   both corners on the ECO layout, and ``make -j3 handoff_counter_clear
   THREADS=2`` (1,820 s in its tool sessions), every model 0.008 to 0.012
   ps worse than the block and never better.

Not run yet: the build from a clean checkout with an empty build folder in
one invocation (``make signoff``, then ``signoff run --release``, ``make
handoff_counter_clear`` and ``make compare_builds`` against build B of
release 1.0.2), about five hours here with nothing else running. The
release run itself can't pass while ``nets_rerouted`` is open, since the
release bars allow no open item.

Release 1.1
===========

Release 1.1 is the counter clear ECO (run record *Counter clear ECO*) on
the routed layout of release 1.0.2, built with the ECO scripts of commit
09103f3 in release 1.0.2's build A, and signed off at commit 520dfee. Every
run below was made on the same machine as release 1.0.2's, in that build
folder.

1. The ECO stages one by one (``make counter_clear_synth``, the RTL
   comparison, the patch, ``make counter_clear``), the edit and route also
   once by hand into a scratch folder, which gave the same databases.
2. ``signoff run signoff/angora_pcs_counter_clear.toml`` (passed all but the
   record check, for want of a row), then ``--record`` (SIGNOFF PASS, wrote
   ``runs/signoff.csv``), then ``--release`` (SIGNOFF PASS, 30 checks,
   about 32 minutes).
3. ``make handoff_counter_clear`` (2,056 s in its tool sessions), every model
   between 0.008 and 0.011 ps worse than the block and never better.
4. ``make signoff`` in one invocation at 520dfee, with every stage already
   built, in 4,413 s:

.. code-block:: text

   == signoff: PASS
   SIGNOFF PASS angora_pcs: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == counter_clear_signoff: PASS
   SIGNOFF PASS angora_pcs_counter_clear: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == counter_clear_gate_sim_slow: OPEN, shortest clk_sch phase 598 ps against 625 ps
     commands   pass  270 in rate_switch, 181 in reset_sch, 93 in latency, 29 in counter_clear compared, matching the reference model
     clear      pass  counter_clear, no error besides the phase
   make signoff: OPEN (gate_sim_slow: shortest clk_sch phase 598 ps against 625 ps, gate_sim_fast: shortest clk_sch phase 617 ps against 625 ps, counter_clear_gate_sim_slow: shortest clk_sch phase 598 ps against 625 ps, counter_clear_gate_sim_fast: shortest clk_sch phase 617 ps against 625 ps)

.. list-table::
   :header-rows: 1

   * - Part of ``make signoff``
     - Time (s)
     - Result
   * - flow (released layout, built)
     - 1
     - PASS
   * - signoff, released configuration
     - 1,807
     - SIGNOFF PASS
   * - own checks on the released layout (clock, SLVT, scan, floorplan, four-state)
     - 60, 6, 136, 20, 2
     - PASS
   * - gate_sim slow, fast
     - 321, 327
     - OPEN (phase)
   * - counter_clear_flow (ECO layout, built)
     - 3
     - PASS
   * - counter_clear_signoff
     - 985
     - SIGNOFF PASS
   * - own checks on the ECO layout (clock, SLVT, scan, four-state)
     - 60, 6, 142, 2
     - PASS
   * - counter_clear gate_sim slow, fast
     - 267, 268
     - OPEN (phase)

Release 1.1 was not built from a clean checkout with an empty build folder
in one invocation. The released stages of build A equal those of a clean
build of de4f00e byte for byte (below), and no file that they read has
changed since, but the whole chain from an empty folder through the ECO was
not run.

Release 1.0.2
=============

Release 1.0.2 is the layout of commit de4f00e, with the hand-off views of
commit 337e53b. It differs from release 1.0.1 in two things. The
flow now rebuilds its own layout: the mirroring step after each
placement-stage repair runs in a session of its own, which gives the same
database from one checkpoint every time (record *Repeatable builds*). And
the hand-off models are compared with the block's own port timing in each
mode and corner, and their scripts were corrected until every port agrees
within 3 ps (run record *Hand-off views*). The RTL, the constraints and
the limits are those of release 1.0.1.

Every run below was made on one machine of 15 cores (AMD EPYC, virtual)
with 47 GiB of memory and no swap, at the flow's default of 6 threads.

1. ``make signoff`` in one invocation, from a clean checkout of de4f00e with
   an empty build folder (build A). It built every stage, the GDS, ran the
   sign-off command and the own checks. The stages up to global route of a
   second clean build (build B, below) ran beside it, and B's detailed
   route beside its sign-off part.
2. ``signoff run signoff/angora_pcs.toml --release`` on build A in the same
   checkout, then ``--record`` in a run of its own, which wrote
   ``runs/signoff.csv``.
3. ``make handoff`` on build A in the same checkout, then again in a clean
   checkout of 337e53b, whose stage files are those of de4f00e
   (``make check_stamps`` passed), with the hand-off scripts that compare
   each model with the block.
4. A second clean build of de4f00e to GDS (build B), in another clean
   checkout with an empty build folder: ``make grt``, then ``make gds``
   once build A's ECO route had ended, so that no two detailed routes ran
   at once (each needs about 25 GB). ``make compare_builds`` then compared
   the two builds stage by stage.

Stage and part times of build A (s):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - synth, floorplan, pdn, place, cts, postcts, shift_hold, grt
     - 250, 35, 75, 366, 84, 375, 143, 1,254
   * - route
     - 3,808
   * - eco_func, eco_shift, eco, eco_swap
     - 204 (after a 290 s extraction), 128, 1,657 (route, 0 violations), 115 (after a 279 s extraction)
   * - ``make signoff``: flow, sign-off command, own checks, gate-level runs
     - flow 9,063, sign-off command 1,036, check_clock 65, check_slvt 8, check_scan 154, floorplan check 22, gate-level runs 363 (slow) and 351 (fast), four_state 2; 11,064 in all
   * - ``signoff run --release``, ``signoff run --record``
     - 976, 909
   * - ``make handoff`` at de4f00e, at 337e53b
     - 513 (511 in the tool sessions), 591 (1,698 in the sessions, three at a time)

``make signoff`` ended::

   == signoff: PASS
   SIGNOFF PASS angora_pcs: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == gate_sim_slow: OPEN, shortest clk_sch phase 598 ps against 625 ps
   == gate_sim_fast: OPEN, shortest clk_sch phase 617 ps against 625 ps
   make signoff: OPEN (gate_sim_slow: shortest clk_sch phase 598 ps against 625 ps, gate_sim_fast: shortest clk_sch phase 617 ps against 625 ps)

Every other part passed, and each gate-level part failed on the phase
alone (commands, resets, handshake and a latency of 8 cycles pass). The
sign-off figures equal release 1.0.1's but for the wire length of one net
(M2 +0.5 um, M4 -0.5 um, 1 fF of wire capacitance): setup +3.691 ps in
func_hi, +9.701 ps in func_lo, hold +4.113 ps, and the same ECO edits (1
added, 5 resized, 34 swapped in place in func_hi, 7 added in scan_shift,
then one Vt swap).

The release run ended::

   SIGNOFF PASS angora_pcs: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the figures of the sign-off command in ``make signoff``. The sign-off
command refuses ``--release`` and ``--record`` in one run ("CI and releases
compare figures with the record; write it in a run of your own"), so
``runs/signoff.csv`` was written by a third sign-off run on the same build,
``signoff run signoff/angora_pcs.toml --record --out build/signoff_record``
(909 s, ``SIGNOFF PASS angora_pcs: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, the record itself being what it wrote). Against release 1.0's file it moved setup to +3.691 ps, hold to +4.113 ps, power to 46.6016 mW and the wire length to 508,705 um.

``make handoff`` at de4f00e wrote the views of release 1.0.1's scripts, and
its SPEF matched the sign-off extraction (89,246.4 fF at both corners). At
337e53b ``make check_stamps`` found every stage built from that checkout,
and ``make handoff`` wrote the corrected views and passed its comparison in
every mode and corner::

   PASS handoff_compare model_func_hi_slow.txt against block_func_hi_slow.txt: every slack within 3 ps
   PASS handoff_compare model_scan_shift_slow.txt against block_scan_shift_slow.txt: every slack within 3 ps

The largest differences, model minus block, are +1.2 ps (func_hi and
func_lo) and +2.3 ps (scan_shift) at the slow corner, +0.6 and +1.3 ps at
the fast one, as on release 1.0.1's build, and ``make
handoff_compare_bad`` failed at the edited arc alone (-5.25 ps at
``dfi_col_p0[0]``). The views of 337e53b are the release's. Its manifest
gives each view's SHA-256, and for the GDS and the SPEFs also a digest
without their dates::

   angora_pcs.gds 127050028 081cedec3cfec24248376fb14bfe83ab1c667f4ad0c9afc0d2cf6f2d95b0b6c1 35b9be00b11b13ae688ad34b69708ff8196815fa1f124c5b145d05f556704bfe

Build B, a second clean build of de4f00e (``make grt``, then ``make gds``), gave the same database, DEF, netlist and sign-off extractions as build A at every stage, and the same GDS apart from its date words (``make compare_builds``: 42 files compared, 0 differ, ``PASS compare_builds``). Its first detailed route was killed by the kernel's out-of-memory killer 44 minutes in, while build A's release run used about 20 GB beside it (B's processes had the higher OOM score, so A's run went on), and was started again once A's record run had ended. B's times: synth 250, floorplan 32, pdn 74, place 365, cts 86, postcts 375, shift_hold 145, grt 1,251, route 3,455 (second attempt), eco 2,157, eco_swap 170 s. The sign-off command was not run on B.

Checksums (SHA-256) of the last stage in both builds:

.. list-table::
   :header-rows: 1

   * - File
     - Build A
     - Build B
   * - ``eco_swap/angora_pcs.odb``
     - 4e3860f17e915e9afb76ea937c0abea7e29aa2a5a77b62db1915cb4394180e0c
     - the same
   * - ``eco_swap/angora_pcs.def``
     - 1ae9c40c8ff943af67493d69c71375fb5bf4a8e7b48dc58ebafa0f39208c37d7
     - the same
   * - ``eco_swap/angora_pcs.v``
     - 434452f1a48b664b9d5cbc8c0a890e026eedfbb125d3cf8f00517fbe89b37c76
     - the same
   * - ``eco_swap/angora_pcs.gds``
     - 081cedec3cfec24248376fb14bfe83ab1c667f4ad0c9afc0d2cf6f2d95b0b6c1
     - e9fda98e33a1c62bde72a8f206da471c8e57991ad96ee60cd3b18d2a589d284c
   * - GDS without its dates
     - 35b9be00b11b13ae688ad34b69708ff8196815fa1f124c5b145d05f556704bfe
     - the same

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.2
     - Release 1.0.1
     - Release 1.0
   * - Setup func_hi / func_lo / scan_shift, SS (ps)
     - +3.7 / +9.7 / +292.5
     - +3.7 / +9.7 / +292.5
     - +2.3 / +6.4 / +292.1
   * - Hold func_hi / scan_shift, FF (ps)
     - +4.1 / +5.1
     - +4.1 / +5.1
     - +4.2 / +4.8
   * - Cells, SLVT share, static IR drop
     - 76,607, 8.4%, 2.68%
     - 76,607, 8.4%, 2.68%
     - 76,607, 8.4%, 2.68%
   * - Shortest clk_sch phase, slow / fast (ps)
     - 598 / 617
     - 598 / 617 (fast part run again)
     - 598 / 617 (by hand)
   * - Hand-off models against the block, largest difference
     - 1.2 ps func_hi and func_lo, 2.3 ps scan_shift (slow corner)
     - up to 408 ps (compared later, record *Hand-off views*)
     - not compared
   * - Two clean builds agree
     - yes, every stage and the GDS apart from its dates
     - no (mirroring at postcts)
     - no
   * - ``make signoff``
     - 11,064 s in one invocation, OPEN (gate_sim)
     - 14,366 s in two invocations, OPEN (gate_sim)
     - 1,608 s, flow reused, PASS (gate-level runs outside it)

Release 1.0.1's 14,366 s were measured on a machine of the same kind, whose
detailed route took 5,309 s. Build A's took 3,808 s, with nothing running
beside it but the waiting build B, so the times depend on the load beside
a run as much as on the flow.

Release 1.0.1
=============

Release 1.0.1 is commit 5e8c995. It was built from a clean checkout with an
empty build folder on this machine at 6 threads, and every view and every
figure of 1.0.1 below comes from that one build.

1. The flow up to global route ran first as ``make route`` in a clean
   checkout of 33a46e0, whose files for those stages are the same as those
   of 5e8c995, while the new ECO stages were written. Its detailed route was
   killed by the kernel's out-of-memory killer when an ECO trial routed
   beside it (two detailed routes need about 50 GB), and that attempt does
   not count below.
2. ``make signoff`` in the same checkout, moved to 5e8c995 (the release's
   flow), rebuilt the route and ran the ECO stages, the GDS, the sign-off
   command and the own checks. ``make check_stamps`` confirmed beforehand
   that every stage already built came from the new checkout's files (it
   named only the four ECO stages, not yet built). The same check named
   eco_func, eco_shift, eco and eco_swap on release 1.0's build, and every
   stage with ``QUEUE_DEPTH=5`` on the command line.
3. ``signoff run signoff/angora_pcs.toml --release`` on that build.
4. ``make handoff`` on that build.

Stage and part times (s):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - synth, floorplan, pdn, place, cts, postcts, shift_hold, grt
     - 222, 34, 66, 367, 92, 493, 219, 1,231
   * - route
     - 5,309
   * - eco_func, eco_shift, eco, eco_swap
     - 354 (after a 443 s extraction), 229, 2,326 (route, 0 violations), 154 (after a 373 s extraction)
   * - ``make signoff`` after the route: flow, sign-off command, own checks, gate-level runs
     - flow 9,207 (route 5,309 of it), sign-off command 1,182, check_clock 88, check_slvt 9, check_scan 197, floorplan check 26, gate-level runs 507 (slow) and 422 (fast, with the slow SDF, see below), four_state 3; 11,642 in all
   * - whole flow and ``make signoff``, summed
     - 14,366 s
   * - ``signoff run --release``
     - 1,225 s
   * - ``make handoff``
     - 289 (865 in the tool sessions, 4 threads)

``make signoff`` ended::

   == signoff: PASS
   SIGNOFF PASS angora_pcs: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == gate_sim_slow: OPEN, shortest clk_sch phase 598 ps against 625 ps
     commands   pass  270 in rate_switch, 181 in reset_sch, 93 in latency compared, matching the reference model
     resets     pass  reset_sch, no error besides the phase
     handshake  pass  rate_switch, no error besides the phase
     latency    pass  8 cycles against 10
     phase      open  shortest clk_sch phase 598 ps against 625 ps, low at u_scheduler.g_bank[7].u_queue.entry_epoch[4]_reg/CLK (flop on clknet_leaf_246_clk_sch) in rate_switch, switch output 616 ps
   make signoff: OPEN (gate_sim_slow: shortest clk_sch phase 598 ps against 625 ps, gate_sim_fast: shortest clk_sch phase 598 ps against 625 ps)

The two gate-level parts report the same phase, because the fast part
simulated with the slow corner's SDF: ``make signoff`` exported the slow
path of ``GATE_SDF`` to every part, and ``tb/gate.mk`` took it from the
environment (its log says ``SDF build/gate/slow/angora_pcs_slow_sim.sdf``).
The path is now set in ``tb/gate.mk`` (commit 0dcb250), and the
fast part ran again alone on the same build with that fix::

   FAIL rate_switch: simulation 'GATE FAIL' (exit 0), 0 SDF errors, replay 'CHECK PASS'
     rate_switch FIGURE switch_output_low_ns 0.625
     rate_switch FIGURE sink_low_ns 0.617
     rate_switch FIGURE commands_compared 274
   FAIL gate_sim ODB=build/eco_swap/angora_pcs.odb CORNER=fast: rate_switch reset_sch latency

Every error line of the three runs is the phase (617 ps at a flop), the
replays pass, and latency is 8 cycles.

The release run ended::

   SIGNOFF PASS angora_pcs: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the sign-off command in ``make signoff``. ``make
handoff`` then found every stage built from the checkout, wrote every view
and checked it, and its SPEF matched the sign-off extraction (89,246.4 fF at
both corners).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.0
     - Clean rebuild of 33a46e0
   * - Setup func_hi / func_lo / scan_shift, SS (ps)
     - +3.7 / +9.7 / +292.5
     - +2.3 / +6.4 / +292.1
     - -3.6 / not given / not given
   * - Hold func_hi / scan_shift, FF (ps)
     - +4.1 / +5.1
     - +4.2 / +4.8
     - +4.0 (worst)
   * - ECO edits (func_hi; scan_shift)
     - 1 added, 5 resized, 34 swapped in place, 6 pin swaps; 7 added; then 1 Vt swap
     - 1 added, 19 resized; 7 added
     - 2 added, 11 resized; 6 added
   * - Cells, SLVT share
     - 76,607, 8.4%
     - 76,607, 8.4%
     - 76,607, 8.4%
   * - Static IR drop
     - 2.68%
     - 2.68%
     - 2.68%
   * - Shortest clk_sch phase, slow / fast (ps)
     - 598 / 617
     - 598 / 617 (by hand)
     - not run
   * - ``make signoff``
     - 14,366 s, OPEN (gate_sim)
     - 1,608 s, flow reused, PASS (gate-level runs outside it)
     - 19,504 s, FAIL (slack)

Release 1.0's build had been made step by step, with stages reused across
commits, and its ``make signoff`` rebuilt nothing. Its routed layout
differs from release 1.0.1's before the ECO in the wires of one net. The clean rebuild of
33a46e0 got another route from the non-repeating mirroring step (record
*ECO on the routed database*), its ECO made other edits, and the full
reroute of the old ECO stage cost 9.5 ps. Release 1.0.1's ECO keeps the
untouched wires, and its swap stage closes what the reroute still costs.

Release 1.0
===========

Release 1.0 is commit 4683fee: the frozen RTL, the flow with its ECO stage,
and the sign-off record and pending list of the ECO layout. The commits
after it change documents and run records only.

The release run was made from a clean checkout of 4683fee beside the build
folder that holds the ECO layout (the routed layout of 7586885 with the ECO
of e36803f, whose stage scripts 4683fee keeps unchanged):

1. ``make signoff``: every stage was reused from its content stamp (flow
   0 s), ``signoff run`` passed in 1,291 s, and the own checks passed
   (*Sign-off runs*, fourth run). ``make signoff: PASS`` after 1,608 s.
2. ``signoff run signoff/angora_pcs.toml --release`` in the same checkout,
   about 21 minutes::

      SIGNOFF PASS angora_pcs: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the record run's (setup +2.3 ps, hold +4.2 ps, IR drop
2.68%, 46.6 mW), and every figure in the README's table was compared with
it. The one miss that the release carries is the rate switch's phase on the
routed netlist (598 ps against 625 ps), an own check outside ``make
signoff``, listed in ``signoff/pending`` with its cause. CI (``make ci`` from
a clean checkout of 4683fee, with an empty HOME) passed in 1,013 s beside
the sign-off run.
