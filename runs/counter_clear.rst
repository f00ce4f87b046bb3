Counter clear ECO
=================

Release 1.1 changes the event counts. A configuration write to
``PERR_COUNT`` (0x08) or ``ILLEGAL_COUNT`` (0x09) now clears that count and
keeps only the events of the clearing edge, and such a write is no longer
an illegal packet. The change is a functional ECO on the routed database of
release 1.0.2 (the layout of de4f00e), the way a taped-out block is changed,
and not a new run of the flow. The released RTL, flow scripts and
constraints stay as they are, and ``make`` still builds release 1.0.2.

The RTL, reference model, specification and benches change by the patches
in ``eco/counter_clear``, which make applies to a copy of the sources under
the build folder (``make counter_clear_source``). The ECO's stages then run
after the released layout (``make counter_clear``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - synth
     - ``flow/synth.tcl``
     - The patched RTL, synthesised with the released settings.
   * - rtl_diff
     - ``flow/eco_rtl_diff.tcl``
     - The released and the patched RTL, flattened as synthesis reads them,
       compared signal by signal under matching names (yosys ``equiv_make``,
       ``equiv_struct``, ``equiv_simple``), registers kept as cut points.
   * - patch
     - ``flow/eco_patch.py``
     - The logic that differs, and the edit that implements it, proved by z3.
   * - eco_edit
     - ``flow/eco_apply.tcl``
     - The edit of the released routed database.
   * - eco_route
     - ``flow/eco_held_route.tcl``, ``flow/eco_wires.py``, ``flow/eco_finish.tcl``
     - Detailed route of the nets that the edit unrouted, every other wire
       held, filler, GDS.

Each stage has its own checkpoint and content stamp. This record gives
release 1.1 as it was built. Release 1.1.1 keeps its patch and routes it
again: the new cells avoid sites under busy metal, and the route holds
every released wire (record *Counter clear ECO route*), so the layout
figures of the sections *The layout edit* and *The route* are release
1.1's. The sign-off
configuration of the ECO is ``signoff/angora_pcs_counter_clear.toml``.

The differing logic
-------------------

``equiv_simple`` takes every matched signal for equal where it reads it, so
a wire that it leaves unproven hides the difference behind it. Each round
therefore unmatches the wires that such a wire reaches, up to the
registers, and compares again. Three rounds reached a fixed point in
817 s:

.. list-table::
   :header-rows: 1

   * - Round
     - Wires unmatched
     - Signals unproven
   * - 1
     - 0
     - ``u_config.perr_count``, ``u_config.illegal_count``,
       ``u_ingress.register_read_only``
   * - 2
     - 23 (the ingress packet check up to the FIFO)
     - the two counts and ``u_ingress_fifo.storage[0..7]``, bit 51
   * - 3
     - 23
     - the same 10, so the comparison stops

Bit 51 of a FIFO word is the upper bit of the packet type, which the
ingress check sets for an illegal packet. The 40 register bits are the
differing logic. Every other register's next state is proved equal at the
RTL.

The patch generator (``flow/eco_patch.py``) reads the released routed
netlist and the resynthesised one. Registers and ports match by name, gates
and nets don't, and ABC restructured the resynthesised netlist throughout
(75,183 cells against 74,842 released). Both netlists are simulated on
65,536 patterns with the same values on every register output and input
port, and a net of one is taken for a net of the other where their values
agree on every pattern. Random patterns tell 32 of the 40 registers apart.
The eight FIFO bits differ only for a configuration write to 0x08 or 0x09
at one FIFO slot, which random values never hit, so z3 gives eight
counterexamples for each of the 40 registers, and these are added to the
patterns.

The edit replaces one routed net for each differing register by a net of
the resynthesised netlist, and copies the gates behind that net down to
nets that the routed netlist already has. Where a count bit's new next
state is its old one ANDed with a resynthesised net (the clear), one new
AND2 joins them instead. The choice that fixes the most registers for the
fewest new gates wins. Then z3 proves every differing register and every
register, macro pin and port that a replaced net reaches equal to the
resynthesised netlist. The first round proved all 80 points:

.. code-block:: text

   RTL comparison: 40 signal bits unproven, 40 of them registers
   random patterns: 65536, held inputs {'scan_en': 0}; registers told apart: 32
   registers that differ: 40
   round 1: 48 cells copied, 33 nets replaced, 80 of 80 points proved equal by z3
   replace _064679_ by counter_clear_net2: 3 gates copied, registers u_ingress_fifo.storage[0][51]_reg, ...
   replace _012095_ by counter_clear_joined0: 1 gates copied and a AND2x2_ASAP7_75t_L, registers u_config.illegal_count[14]_reg
   replace _012094_ by counter_clear_net9: 6 gates copied, registers u_config.perr_count[0]_reg
   replace _012093_ by counter_clear_net15: 8 gates copied, registers u_config.perr_count[1]_reg
   patch: 48 cells added, 33 routed nets replaced

.. list-table::
   :header-rows: 1

   * - Registers
     - Edit
     - New cells
   * - ``u_ingress_fifo.storage[0..7][51]``
     - the inverter of the old read-only decode in the ingress check is
       replaced by a three-gate decode that leaves 0x08 and 0x09 out
     - 3
   * - ``ILLEGAL_COUNT`` bits 1, 2, 4 to 15
     - old next state AND not(clear)
     - 14 AND2 and a shared 1-gate clear decode
   * - ``ILLEGAL_COUNT`` bits 0 and 3
     - the next state copied (2 gates each, sharing the clear decode)
     - 3
   * - ``PERR_COUNT`` bits 2 to 15
     - old next state AND not(clear)
     - 14 AND2 and a shared 2-gate clear decode
   * - ``PERR_COUNT`` bits 0 and 1
     - the next state copied (the sum of the two parity errors or the old
       count's increment)
     - 12

The layout edit
---------------

``flow/eco_apply.tcl`` reads the released routed database (the eco_swap
stage) and removes the filler cells. It moves every load of each replaced
net to its new net, creates the new cells and connects them, and removes
the gates that no longer drive anything, starting at the drivers of the
replaced nets (the clock tree's dummy loads drive nothing from the start
and stay). Each new cell starts at the centre of the placed cells it
connects to, and legalisation moves only the new cells, every other cell
being locked, into the space that filler held. Every net whose pins changed
loses its wires, and only those are routed again.

.. code-block:: text

   Total cells:                      48
   max displacement            0.9 u
   eco counter_clear: 48 cells added, 8 removed, 0 resized, 33 loads moved, 101 nets to route

The three cells of the ingress check lie by the ingress FIFO near the west
edge (around x = 8, y = 79 um), and the other 45 in the configuration
registers' area (x = 13 to 33, y = 42 to 66 um). The pictures (``make counter_clear_images``)
``counter_clear_layout.png`` and ``counter_clear_routed.png`` show the ECO
layout as ``layout.png`` and ``routed.png`` show release 1.0.2's; at that
scale the edit does not show.

The removed cells are ``_075658_``, ``_075659_``, ``_075661_``,
``_075662_`` (the old sum of ``PERR_COUNT`` bits 0 and 1), ``_075707_``,
``_075714_`` (``ILLEGAL_COUNT`` bits 3 and 0), and ``_122889_``,
``_122890_`` (the old read-only decode). They stand under ``except`` in the
ECO's ``[frozen]`` table.

The route
---------

``make counter_clear`` routes the unrouted nets in detail with the ECO
route of the released flow (``flow/eco.tcl``), which also places the
filler cells and checks antennas, and then streams the GDS. The router
ended with no violation after 2,173 s and about 25 GB. In its repair
passes it also moved the wires of nets that the edit did not touch, near
the new wires. The DEF of the routed ECO against that of release 1.0.2
shows 22 such nets with other wire paths, among them six clock nets of the
clk_fab and clk_sch trees (``clk_fab_tree``, ``clknet_0_clk_fab_tree``,
``clknet_0_clk_sch``, ``clknet_1_0_0_clk_sch``, ``clknet_1_1_0_clk_sch``,
``clk_sch_trunk5718``); the sign-off run counts 131 nets rerouted in all,
101 of them the edit's.

A route that moves no other net was tried and not kept. A scratch session
turned every routed net with a wire within 10 um of a pin of a rerouted net
into routing obstructions of its own shapes (17,895 nets, 801,340
obstructions), to route only the edit's nets around them and splice their
wires back into the edited layout. The router's first pass stood at 423
violations at 60% and 30 GB when the machine's memory ran out beside a
sign-off run, and the attempt was not repeated, so its scripts are not in
the flow. The ECO's goal for rerouted nets is therefore the measured 131.

The ECO stages were run twice from the released database, once by hand
into a scratch folder and once by ``make counter_clear``, at 6 threads. The
two edited databases, their DEFs and reports, and the two routed databases
and DEFs are equal byte for byte.

Sign-off
--------

``signoff run signoff/angora_pcs_counter_clear.toml`` on the ECO layout
(``-j 4``, 2,406 s) passed 29 checks. The configuration includes the locked
limits and the settings that it shares with release 1.0.2's, with
``files.synth`` the resynthesised patched netlist, the design and benches of
the patched copy, and a ``[frozen]`` table that starts at the released
routed database and keeps ports, pins, pin order, outline, clock tree and
placement, the 8 removed cells excepted. Its goals are the ECO's own
targets: at most 48 cells added and 8 removed, none resized or moved, and
at most 131 nets rerouted.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 469 s
           pass registers: 12475 of 12475 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 2090 s
   PASS  gatesim      24 of 24 items passed, 2142 s
   PASS  mutants      2 of 2 items passed, 2315 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for angora_pcs_counter_clear: run once with --record, and commit it
   figures: ... cells_added=48 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=131 ...

The record check had no row of the new configuration to compare with.
``signoff run signoff/angora_pcs_counter_clear.toml --record`` (``-j 6``,
about 40 minutes) then gave ``SIGNOFF PASS`` with the same figures (29
checks passed; antenna, rebuilt, levels, faults and record not applicable)
and wrote the configuration's 17 main figures to ``runs/signoff.csv``.
With that row, ``signoff run signoff/angora_pcs_counter_clear.toml
--release`` (``-j 4``, about 32 minutes) gave ``SIGNOFF PASS``: 30 checks
passed, the record check among them (19 of 19 items), with antenna,
rebuilt, levels and faults not applicable. Slack at each mode and corner, release
1.0.2's sign-off run against the ECO's (ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func_hi, SS
     - +3.691
     - +1.991
     - +29.607
     - +29.607
   * - func_hi, TT
     - +203.396
     - +203.404
     - +14.043
     - +14.043
   * - func_hi, FF
     - +278.612
     - +278.623
     - +4.113
     - +4.082
   * - func_lo, SS
     - +9.701
     - +9.645
     - +29.607
     - +29.607
   * - func_lo, TT
     - +232.652
     - +232.553
     - +14.043
     - +14.043
   * - func_lo, FF
     - +308.293
     - +308.246
     - +4.113
     - +4.082
   * - scan_shift, SS
     - +292.527
     - +292.527
     - +16.029
     - +15.899
   * - scan_shift, TT
     - +465.330
     - +465.330
     - +11.660
     - +11.363
   * - scan_shift, FF
     - +559.219
     - +559.219
     - +5.143
     - +5.143

The edited registers had 219 ps of setup slack or more before the change
(the ingress FIFO's bit 51 in func_hi, the counts more), so the patch needed
no timing repair, and no endpoint of the edit is among the worst. The
worst func_hi path is the same in both runs
(``u_sch_reset_sync.stage[3]_reg`` to ``u_scheduler.u_bus_grant.row_p0[20]_reg``),
and lost 1.7 ps; none of its cells changed, so the loss comes from the
wires that the router moved, which was not traced further.

Mutants in the clear logic
--------------------------

The default draw of the ECO configuration put no mutant in the new logic,
so twelve more draws ran on the patched copy, two at a time at three jobs
each (``signoff run signoff/angora_pcs_counter_clear.toml --only mutants -j
3 --seed N``, seeds 1 to 12, 41 minutes in all). A draw lists its 150
candidates in ``mutants/mutated.v`` about 20 s after it starts, and four
draws (seeds 1, 7, 9 and 12) were stopped once that list showed no
candidate in the clear decode, the counts' clear or the ingress read-only
decode. Of the 408 mutants drawn in the other eight, five fell in that
logic, and the bench caught all five:

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Place
     - Change
     - Caught by
   * - 3, 14
     - ``pcs_ingress.sv`` line 43
     - ``register_address == REG_ID`` stuck at 1 in the read-only decode
     - ``test=latency``
   * - 4, 9
     - ``pcs_ingress.sv`` line 43
     - ``register_address == REG_STATUS`` stuck at 0 in the read-only decode
     - ``test=config``
   * - 6, 16
     - ``pcs_ingress.sv`` line 43
     - ``register_read_only`` stuck at 1
     - ``test=latency``
   * - 8, 12
     - ``pcs_ingress.sv`` line 43
     - ``register_read_only`` stuck at 0
     - ``test=config``
   * - 10, 31
     - ``pcs_config.sv`` line 86
     - the PERR_COUNT clear's condition (``write_valid && write_address ==
       REG_PERR_COUNT``) stuck at 1
     - ``test=order_illegal_parity``, and ``test=counter_clear`` when run
       alone ("PERR_COUNT read at edge 453 returns 0, expected 2")

No draw reached the ILLEGAL_COUNT clear's decode or either count's clear
value (the sum of the two parity errors, ``illegal_seen``), so the bench's
hold on those rests on the ``counter_clear`` run and on the ECO's proofs,
not on a mutant. Seven caught mutants lie next to the clear logic (the
increment of ``ILLEGAL_COUNT``, ``illegal_seen``, ``parity_errors`` and the
register write's ``write_valid``). Four of the eight complete draws miss
the bar of 26 of 30 over all modules (seeds 4, 5, 6 and 10 catch 20, 23, 23
and 21), against 28 of 30 for the default draw, and every draw meets the
control bar. Their survivors are outside the clear logic (the nearest are
the ``register_known`` compare and bits of the active timing set), and
they are listed as open in the README.

Own checks and gate-level runs
------------------------------

The own checks ran on the ECO layout with the ECO sign-off run's
extraction, each on its own, reading the patched copy of the sources:

.. code-block:: text

   PASS check_clock clk_sch func_hi 332/29 ps, clk_fab func_hi 136/23 ps, clk_sch func_lo 330/29 ps, clk_fab func_lo 136/23 ps
   PASS check_slvt 8.4% (6449 of 76647 cells)
   PASS check_scan 48 chains, longest 260 flops, flush and pattern seen after each chain's length
   PASS four_state 0 unknown samples over 600 clk_sch cycles (38 row commands)

Against release 1.0.2, clk_fab's insertion fell from 136.8 to 136.3 ps and
clk_sch's skew from 29.2 to 29.1 ps, where the router moved clock wires.

The gate-level runs at both corners took the ECO's ``counter_clear`` case
beside the released runs. Every replay passes, and every run fails only on
the rate switch's phase, as on release 1.0.2 (598 ps at a flop at the slow
corner, 617 ps at the fast one, against 625 ps):

.. list-table::
   :header-rows: 1

   * - Run
     - Slow corner
     - Fast corner
   * - rate_switch
     - 270 commands compared, replay passes
     - 274 compared, replay passes
   * - reset_sch
     - 181 compared, replay passes
     - 176 compared, replay passes
   * - latency
     - 8 cycles
     - 8 cycles
   * - counter_clear
     - 29 compared, clears and counts as the model, replay passes; its three
       placed packets hit their edges (0, +1 and 0 after the parity error's)
     - replay passes; packets at 0, +1 and 0

Hand-off views
--------------

``make -j3 handoff_counter_clear THREADS=2`` wrote release 1.1's views from
the ECO layout into ``build/handoff_counter_clear`` (2,056 s in the tool
sessions). Every Liberty model reads between 0.008 and 0.011 ps worse than
the block at every port, in every mode and at both corners, and never
better:

.. code-block:: text

   handoff_compare: model_func_hi_slow.txt against block_func_hi_slow.txt, 339 ports, 513 slacks compared
   handoff_compare: setup: difference highest -0.009 ps at dfi_row_p1[14], ..., lowest -0.011 ps at dfi_row_p0[18]
   PASS handoff_compare model_func_hi_slow.txt against block_func_hi_slow.txt: every slack within the limits (model at most 0 ps better and 3 ps worse than the block)
   spef slow: total capacitance 89310.9 fF, sign-off 89310.9 fF, difference +0.00%

Checksums of release 1.1
------------------------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/counter_clear/eco_route/angora_pcs.odb``
     - ``ed26ee96ebe3a61d88368d89d804c8d80d5cd8539475f4ef128a17f8df01ea34``
   * - ``build/counter_clear/eco_route/angora_pcs.gds``
     - ``9fa1e9a6bc79055066a25c901109e7c909d6b1989805279af0917d6308cc71f0``
   * - the same GDS without its date words (``scripts/compare_builds.py --digest``)
     - ``ae27e8b4aaee197e8d78a9bda3d4a34f0f6df38a5b1d5127c551e564bc7e7768``

The hand-off manifest (``build/handoff_counter_clear/manifest.txt``) gives
the SHA-256 of every view.

Release 1.0.2 still builds
--------------------------

Every file that the released stages read (the RTL, constraints, flow
scripts and settings, ``design.json``) is the same as at de4f00e
(``git diff de4f00e`` on them is empty), and ``make check_stamps`` passes
on release 1.0.2's build. The GDS recipe now serves both layouts; streamed
again from release 1.0.2's final DEF with it, the released GDS gives the
same digest without its dates as release 1.0.2's
(``35b9be00b11b13ae688ad34b69708ff8196815fa1f124c5b145d05f556704bfe``).
A clean rebuild compared with ``make compare_builds`` was not run for
release 1.1.

What failed on the way
----------------------

- The first RTL comparison let ``equiv_simple`` take unproven wires for
  equal downstream, and found the counts but not the FIFO's bit 51. The
  rounds that unmatch the cone of each unproven wire fixed it. A first
  version of the rounds also unmatched registers, which would have flagged
  every register that reads a count; registers stay matched now.
- A formal comparison of the two gate-level netlists, cut at the registers
  (yosys ``equiv_simple`` over 13,548 points), ran for 50 minutes without
  ending and was stopped. Random simulation alone missed the FIFO bits
  (they differ on about one pattern in a million), which is why z3 gives
  counterexamples for the RTL comparison's registers.
- The first patch copied whole cones for two ``ILLEGAL_COUNT`` bits (82 and
  83 gates) and came to 169 cells. Allowing one AND2 between a bit's old
  next state and the clear brought it to 48.
- The first sweep of dead logic also removed the clock tree's 24 dummy
  loads (``clkload*``), which drive nothing from the start; the sweep now
  starts at the replaced nets' drivers.
- The held route (above) ran out of memory.
