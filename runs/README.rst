Runs
====

One row per run that decided something, failed ones too. Setup slack is at
the slow corner with 5% OCV and 40 ps uncertainty, the worst of func_hi and
func_lo, and hold is at the fast corner. Before the clock tree, clk_sch has an
ideal 350 ps latency and hold is unrepaired, so the hold column only says how
much the tree and repair must fix. A commit with a ``+`` ran with flow changes
that were committed later. Area is the standard-cell area without taps and
macros. The picture of the CI placement is ``placement.png``. Of the latest
routed layout, ``routed.png`` shows the routing layers M2 to M7
(``make image_routed``) and ``layout.png`` the units, macros, power straps
and clock trunk (``make image_layout``). ``signoff.csv`` is written by ``signoff
run signoff/angora_pcs.toml --record`` and holds the main figures of the
sign-off run on release 1.2.1's layout, for the record check. Both
pictures show the layout of release 1.0.2, and ``layout_1_2.png`` and
``routed_1_2.png`` the same views of releases 1.2 and 1.2.1, whose cells
and wires are the same. ``layout_1_3_route.png`` is the layout view of the
routed stage of release 1.3's unfinished build, before its ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS hi / lo (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - Sizing at depths 4, 5, 6, 8
     - 578ce96
     - synthesis
     -
     -
     -
     -
     -
     -
     - 62,385 / 68,012 / 74,272 / 87,185
     - ``sizing.rst``
   * - First run of the committed flow, depth 4
     - 578ce96
     - placement, check failed
     - +30.5 / -13.8
     - 0 / -13.8
     - -311.3
     -
     -
     - 8,868
     - 60,524
     - ``first_run.rst``
   * - Depth 6, hard channel blockages
     - 32563a7+
     - detailed placement failed (DPL-0033)
     -
     -
     -
     -
     -
     -
     - 74,986 synthesized
     - ``channel_taps.rst``
   * - Depth 6, taps out of the channels
     - 66ca2e4+
     - placement
     - +59.8 / +76.8
     - 0 / 0
     - -329.8
     - 0 (global route, scratch)
     -
     - 10,840
     - 73,078
     - ``place_depth6.rst``, ``outline.rst``
   * - Same, without the routability passes
     - 66ca2e4+
     - placement
     - +60.8 / not run
     - 0
     - -329.9
     - 0 (global route, scratch)
     -
     - 10,840
     - 73,082
     - ``routability.rst``
   * - Bad inputs for each CI check
     - c35926e+
     - floorplan to placement
     -
     -
     -
     -
     -
     -
     -
     - ``bad_inputs.rst``
   * - First clock tree
     - c35926e+
     - clock tree
     - -196.9 before repair
     - -15,329
     - -464.4
     -
     -
     -
     -
     - ``clock_tree.rst``
   * - Clock switch at its pins, clock cells LVT, gates on the register tree
     - c35926e+
     - timing repair after the tree
     - +13.8 / +63.1
     - 0 / 0
     - +8.8 (scan_shift -203.7)
     -
     -
     - 10,960
     - 73,995
     - ``clock_tree.rst``
   * - Same, global route
     - c35926e+
     - global route
     - -18.2 / not run
     - -241.1
     - -0.6
     - 0 (28.1% of the tracks)
     -
     - 10,960
     - 73,995
     - ``routing.rst``
   * - Same, detailed route
     - c35926e+
     - detailed route, then filler placement failed
     -
     -
     -
     -
     - 0
     - 10,960
     - 73,995
     - ``routing.rst``
   * - Same, detailed route with fillers of both Vts
     - c35926e+
     - detailed route and fill
     - +16.7 / not run (RCX)
     - 0
     - -4.3
     - 0
     - 0
     - 10,960
     - 73,995 and 98,077 fillers
     - ``routing.rst``
   * - CI from a clean build, guided placement
     - 2155a39+
     - placement, all CI parts
     - +1.2 / +1.2
     - 0 / 0
     - -303.8
     -
     -
     - 11,296
     - 74,293
     - ``ci.rst``
   * - Planned clk_sch tree, trunk buffer, SLVT tree
     - 3a23fa7
     - clock tree
     - -10.0 before repair
     - -203.0
     - -230.0
     -
     -
     -
     - 74,718
     - ``clock_tree.rst``
   * - Same, repair in func_hi, then hold in scan_shift with buffers on the crossings
     - 3a23fa7+
     - shift hold repair
     - -94.7 / -94.7
     - -137,169
     - +7.0
     -
     -
     -
     - 75,863
     - ``clock_tree.rst``
   * - Same, no hold check across the trees on D pins in shift
     - 2807442
     - timing repair after the tree
     - +12.8 / +31.9
     - 0 / 0
     - +9.6 (scan_shift +10.0)
     -
     -
     - 11,621
     - 75,550
     - ``clock_tree.rst``
   * - Same, global route
     - 2807442
     - global route
     - -126.9 / not run
     - -55,363
     - +1.3
     - 0 (26.5% of the tracks)
     -
     - 11,621
     - 75,550
     - ``routing.rst``
   * - Reset copies for the bank groups
     - 87b6048
     - timing repair after the tree
     - +12.9 / +12.9
     - 0 / 0
     - +9.5 (scan_shift +9.8)
     -
     -
     - 11,653
     - 75,942
     - ``routing.rst``
   * - Same, global route
     - 87b6048
     - global route
     - -59.2 / not run
     - -8,317
     - -0.5
     - 0 (26.7% of the tracks)
     -
     - 11,653
     - 75,942
     - ``routing.rst``
   * - Same, detailed route, then the first whole sign-off run
     - 87b6048
     - detailed route, fill, GDS, sign-off
     - -80.9 / -21.0 (extracted)
     - 
     - -104.4 (scan_shift)
     - 0
     - 0 router, 2 deck
     - 11,653
     - 75,942
     - ``signoff.rst``
   * - Copies started in their banks
     - 5bb4b07
     - global route
     - -73.2 / not run
     - -18,950
     - +5.7
     - 0 (26.7% of the tracks)
     -
     - 11,653
     - 75,942
     - ``routing.rst``
   * - Same, with repair at global route
     - 5bb4b07
     - global route
     - -10.3 / not run
     - -10.3
     - +5.4
     - 0
     -
     -
     -
     - ``routing.rst``
   * - PHY clock pin buffers, slew repair, spacing-only trunk rule
     - 5a96e51
     - detailed route, fill, GDS, sign-off
     - -8.1 / +33.8 (extracted)
     - -11.5
     - -3.6 (scan_shift), +1.5 (func_hi)
     - 0
     - 0 router, 0 deck
     - 11,764
     - 76,781
     - ``signoff.rst``
   * - ECO sessions on that layout (trial, not routed)
     - 3749fbb
     - ECO edits; detailed route stopped (DRT-1231)
     - +6.6 / not run (sign-off extraction)
     - 0
     - +5.0 (scan_shift), +5.1 (func_hi)
     -
     -
     - 11,765
     - 76,800
     - ``eco.rst``
   * - Memories mapped before optimisation, ``make signoff`` from a clean checkout
     - 7586885
     - detailed route, fill, GDS, sign-off, own checks
     - -10.5 / +7.9 (extracted)
     - -33.5
     - -4.1 (scan_shift), +3.6 (func_hi)
     - 0
     - 0 router, 0 deck
     - 11,718
     - 76,599
     - ``signoff.rst``
   * - ECO stage on that layout, sign-off with ``--record``, then ``make signoff``
     - e36803f, 4683fee
     - ECO, detailed route, fill, GDS, sign-off, own checks
     - +2.3 / +6.4 (extracted)
     - 0
     - +4.8 (scan_shift), +4.2 (func_hi)
     - 0
     - 0 router, 0 deck
     - 11,719
     - 76,607
     - ``eco.rst``, ``signoff.rst``
   * - Release 1.0: ``make signoff`` and ``signoff run --release``
     - 4683fee
     - sign-off, own checks, release bars
     - +2.3 / +6.4 (extracted)
     - 0
     - +4.8 (scan_shift), +4.2 (func_hi)
     - 0
     - 0 router, 0 deck
     - 11,719
     - 76,607
     - ``release.rst``
   * - Clean rebuild of 33a46e0 (``make signoff``, empty build folder)
     - 33a46e0
     - sign-off, own checks
     - -3.6 / not given (extracted)
     -
     - +4.0 (worst)
     - 0
     - 0 router, 0 deck
     -
     - 76,607
     - ``eco.rst``, ``release.rst``
   * - Touched-net ECO route and swap stage on the routed layout of 7586885 (trial)
     - 5e8c995
     - ECO, detailed route, swap, sign-off checks in part
     - +3.7 / +9.7 (extracted)
     - 0
     - +5.1 (scan_shift), +4.1 (func_hi)
     - 0
     - 0 router, 0 deck
     -
     - 76,607
     - ``eco.rst``
   * - Release 1.0.1: ``make signoff`` from an empty build folder, ``signoff run --release``, ``make handoff``
     - 5e8c995
     - sign-off, own checks, gate-level runs, release bars, hand-off
     - +3.7 / +9.7 (extracted)
     - 0
     - +5.1 (scan_shift), +4.1 (func_hi)
     - 0
     - 0 router, 0 deck
     - 11,719
     - 76,607
     - ``release.rst``, ``eco.rst``
   * - Postcts twice from release 1.0.1's cts checkpoint, mirroring in the repair's session (and again under ``setarch -R``)
     - 19f36fa+
     - postcts, DEF after each step
     - +11.8 (flow estimate)
     - 0
     - +7.7 (flow estimate)
     -
     -
     -
     - 75,479
     - ``repeatability.rst``
   * - Postcts and shift_hold twice from the same checkpoint, mirroring in a session of its own
     - de4f00e
     - shift_hold
     - +11.8 (flow estimate)
     - 0
     - +7.7 (flow estimate)
     -
     -
     -
     - 75,479
     - ``repeatability.rst``
   * - Hand-off models against the block on release 1.0.1's build (``make handoff``, two rounds of model fixes)
     - 5e8c995, hand-off f911253
     - hand-off
     - +3.7 / +9.7 (extracted)
     -
     - +4.1 (func_hi)
     -
     -
     - 11,719
     - 76,607
     - ``handoff.rst``
   * - Release 1.0.2, build A: ``make signoff`` in one invocation from an empty build folder, ``signoff run --release``, ``make handoff``
     - de4f00e, hand-off 337e53b
     - sign-off, own checks, gate-level runs, release bars, hand-off
     - +3.7 / +9.7 (extracted)
     - 0
     - +5.1 (scan_shift), +4.1 (func_hi)
     - 0
     - 0 router, 0 deck
     - 11,719
     - 76,607
     - ``release.rst``, ``repeatability.rst``
   * - Release 1.0.2, build B: a second clean build to GDS, compared with build A
     - de4f00e
     - GDS, compared with build A (sign-off not run)
     - +3.7 (swap stage, extracted)
     -
     - +5.1 (swap stage)
     -
     - 0 router
     -
     - 76,607
     - ``repeatability.rst``
   * - Hand-off models fitted in a top and never better than the block, on release 1.0.2's build A (``make handoff``, ``handoff_compare_bad``, ``handoff_drivers``)
     - de4f00e, hand-off a1cce14
     - hand-off
     - +3.7 / +9.7 (extracted)
     -
     - +4.1 (func_hi)
     -
     -
     - 11,719
     - 76,607
     - ``handoff.rst``
   * - Counter clear ECO (release 1.1) on release 1.0.2's build A: RTL comparison, patch, edit, route twice, ``signoff run signoff/angora_pcs_counter_clear.toml`` plain, ``--record`` and ``--release``, own checks and gate-level runs, ``make handoff_counter_clear``, then ``make signoff`` reusing every stage
     - ECO scripts of 09103f3 on de4f00e's layout, sign-off at 520dfee
     - ECO sign-off (SIGNOFF PASS, release bars too), own checks, gate-level runs (phase open), hand-off
     - +2.0 / +9.6 (extracted)
     - 0
     - +5.1 (scan_shift), +4.1 (func_hi)
     - 0
     - 0 router, 0 deck
     - 11,722
     - 76,647
     - ``counter_clear.rst``, ``release.rst``
   * - Counter clear ECO route of release 1.1, stopped after its first two iterations (``flow/eco_route_diagnosis.tcl``), to see which nets they move
     - ECO scripts of 01e75eb+
     - ECO route, iterations 0 and 1
     -
     -
     -
     -
     - 26 router markers
     -
     - 76,647
     - ``counter_clear_route.rst``
   * - Counter clear ECO, held route (release 1.1.1): first sign-off run, before the rule check and the swap stage
     - 01e75eb+
     - ECO sign-off, FAIL (routing, DRC, setup)
     - -1.5 / +9.7 (extracted)
     - -0.002
     - +4.2 (func_hi)
     - 0
     - 0 router, 11 corner-spacing markers
     - 11,722
     - 76,647
     - ``counter_clear_route.rst``
   * - Counter clear ECO (release 1.1.1): sites with free tracks, held route in four attempts with the router's rule check, swap stage; stages twice; ``signoff run signoff/angora_pcs_counter_clear.toml --record``, own checks, gate-level runs, ``make handoff_counter_clear``
     - c2f45c4
     - ECO sign-off OPEN (nets_rerouted 110 against 109), own checks, gate-level runs (phase open), hand-off
     - +3.8 / +9.7 (extracted)
     - 0
     - +5.1 (scan_shift), +4.1 (func_hi)
     - 0
     - 0 router, 0 deck
     - 11,722
     - 76,647
     - ``counter_clear_route.rst``
   * - Mutant draws of seeds 1 to 12 on the counter clear ECO's configuration, then better tests for their survivors, drawn again; gatesim, bench and coverage on both layouts with the new bench
     - 1485851+
     - mutants, gatesim (both configurations)
     -
     -
     -
     -
     -
     -
     -
     - ``mutant_draws.rst``, ``counter_clear.rst``
   * - Four RTL faults of release 1.1.1 mended (bypass count, registered clk_fab resets, PHY controls at the idle gate); bench cases, ``make check_reset``, the four-state window; function checks and CI
     - 1d976ea, 007517d
     - RTL, synthesis; function checks PASS
     -
     -
     -
     -
     -
     -
     - 74,930 (synthesis)
     - ``rtl_faults.rst``
   * - Release 1.2, new run of the flow from the mended RTL at 8 threads; ECO route in three attempts (DRT-1231 twice, then every signal net), swap stage with SLVT trials; ``signoff run``, own checks, gate-level runs
     - d8bb62e, 3d21bf6
     - sign-off FAIL (slack), own checks PASS, gate-level runs (phase open)
     - -6.3 / met (extracted)
     - -12.9
     - -2.9 (scan_shift), met in func_hi and func_lo
     - 0
     - 0 router, DRC passes
     - 11,671
     - 76,278
     - ``release.rst``
   * - Release 1.2.1, release 1.2's layout through its ECO route with the swap stage taking scan flops and a new shift-hold swap stage; ``signoff run --record``, ``--release``, ``make signoff``
     - 644a3a8, 6492d62, c912d41
     - sign-off PASS (also ``--release``), own checks PASS, gate-level runs (phase open), ``make signoff`` OPEN
     - +2.5 / +2.5 (extracted)
     - 0
     - +5.6, +0.45 (scan_shift)
     - 0
     - 0 router, DRC passes
     - 11,671
     - 76,278
     - ``release.rst``
   * - Clock inverters in the routed tree with a held ECO route (not adopted): the edit grew to 181 new cells and 443 nets, the held route left shorts at new cells' pins, and the second attempt was stopped
     - 33a9bb7, 51e330d, with a marker step that was not committed
     - ECO route, unfinished
     - +10.8 / (estimate)
     -
     - +5.0 (estimate)
     -
     - 9 shorts, then 115 markers
     -
     -
     - ``release.rst``
   * - Release 1.3 build: six inverting tree levels, ECO edits reading the extraction first; ``make signoff`` from a clean checkout, stopped in the ECO route (DRT-1231 on release 1.2's pin)
     - 176c836
     - ECO route, unfinished
     - -2.2 after detailed route, +11.0 after eco_func (extracted)
     - -5.9, then 0
     - +5.2 func_hi, +5.1 scan_shift (eco sessions)
     - 0
     - 0 router (detailed route)
     - 11,727 (route)
     - 77,019 (route)
     - ``release.rst``
   * - Second build of release 1.3: the same ECO routed by hand with the nets of both DRT-1231 pins unrouted, swap stages, GDS; ``signoff run`` (23 checks passed, the rest still running)
     - 176c836 (stages), 4d92645
     - sign-off, unfinished
     - +6.9 / +6.9 (extracted)
     - 0
     - +5.2, +5.1 (scan_shift)
     - 0
     - 0 router, DRC passes
     -
     - 77,039
     - ``release.rst``
