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
