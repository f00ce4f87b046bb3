CI run
======

``make ci`` runs ``scripts/ci.sh``. The function checks (``signoff run
signoff/angora_pcs.toml --only lock,design,bench,mutants``) run beside
synthesis and placement, since they need many cores for three minutes while
synthesis uses one. Once the design is placed, the timing reports of the three
modes, the picture, the early sign-off (``signoff run ... --early
build/place/angora_pcs.odb``) and ``scripts/check_floorplan.tcl`` run side by
side. Each part has its own log and time in ``build/ci``, and any failed part
fails the run. The flow itself fails on a constraint pattern that matches
nothing, an unconstrained endpoint, an illegal macro or an unconnected supply
pin (see *CI checks on bad inputs*).

The run below started from an empty build (``make clean_flow``, then
``make ci``) on commit 2155a39 with the flow changes of this record, on 8
threads, while another 8-thread job shared the machine.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - function
     - 203 s
     - ``SIGNOFF PARTIAL ... open: mutants`` (the mutant bar stands in ``signoff/pending``)
   * - flow: synth, floorplan, pdn, place
     - 225 + 25 + 49 + 345 = 644 s
     - 74,986 cells synthesized, 74,293 placed, 55.1% utilization, 8.5% SLVT
   * - timing
     - 110 s
     - func_hi +1.2 ps, func_lo +1.2 ps, scan_shift +158.0 ps, TNS 0
   * - image
     - 5 s
     - ``build/place/angora_pcs.png``
   * - early
     - 122 s
     - ``SIGNOFF PARTIAL``, lock, placement (taps), constrained, exceptions and sdc passed
   * - check
     - 27 s
     - ``check_floorplan: all passed``
   * - whole run
     - 766 s (12 min 46 s)
     - ``ci: PASS``

Placement is guided by data flow (``flow/place_guide.tcl``) and runs without
the timing-driven and routability passes, which took 15 of its 16 minutes
before. The worst paths are the FIFO words bounded by the 1,000 ps crossing
limit from the ingress storage to the descriptor store data pins, for example
``u_ingress_fifo.storage[5][3]_reg`` to ``u_desc_pc1_bg0.u_macro`` at
+1.2 ps, then paths from the ingress read pointer to the same macros
(+6.5 ps). Two slew misses of under 1 ps remain.

CI after the planned tree and RTL freeze
----------------------------------------

``.ci/run`` with an empty environment (only ``PATH``, and an empty ``HOME``)
from clean checkouts of commits 0e1ffc0 and 3615d0d passed in 693 s and
668 s: the function checks (lock, design, bench, mutants 27 of 30 and 20 of
20, coverage) in about 3 minutes beside the flow, the flow through placement
at 6 threads in about 9 minutes, then the placed timing (func_hi +3.3 ps,
func_lo +7.8 ps, scan_shift +405.2 ps with an ideal tree), the picture, the
early sign-off and the floorplan check (starting utilization 53.11%) side by
side. The 0e1ffc0 run shared the machine with a detailed route.

The counter clear ECO's copy in CI
----------------------------------

``make ci`` also runs ``make ci_counter_clear`` beside the released function
checks. It writes the ECO's patched copy of the sources (``make
counter_clear_source``), which fails when a patch doesn't apply, and runs
``signoff run signoff/angora_pcs_counter_clear.toml --only design,bench
--out build/ci/function_cc`` on it. The parts were timed one at a time on
three cores of the 15-core machine (taskset, other jobs beside them), on
release 1.0.2's build at the ECO's first RTL patch. The whole ``make ci``
was not run, since it would synthesize and place again in that build.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - ``make ci_counter_clear``
     - 55 s (copy 2 s)
     - design passes, bench 16 of 17: ``test=config`` fails with 9 errors,
       since the copy's RTL takes writes to PERR_COUNT and ILLEGAL_COUNT and
       the copy's bench, still the released one, waits for their error
       credits (``no credit for configuration packet ID 8a (register 08)``)
   * - the same with that run in ``signoff/pending``
     - 50 s
     - ``SIGNOFF PARTIAL``, bench open, exit 0
   * - design, bench, mutants and coverage of the copy
     - 165 s
     - mutants and coverage stop at once: with no mutant on, ``test=config``
       does not pass
   * - ``make ci_function`` (released, for comparison)
     - 345 s
     - ``SIGNOFF PARTIAL``, lock, design, bench (17 of 17), coverage and
       mutants pass

Once the bench patch landed, ``make ci_counter_clear`` passed on the
copy: design and bench, 18 of 18 items, the twelve runs with
``test=counter_clear`` among them. A clean clone of 118d4aa then passed
``.ci/run`` with an empty HOME in 853 s, on six cores (taskset) beside a
sign-off run of the ECO configuration on the other nine:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - function_cc (the ECO copy's design and bench)
     - 91 s
   * - function
     - 263 s
   * - flow (synthesis and placement)
     - 615 s
   * - timing, image, early, check
     - 120, 5, 238 and 24 s
   * - ci
     - 853 s

A second clean clone, of 63d46aa, passed in 644 s with the machine to
itself (function_cc 63 s, function 162 s, flow 510 s, timing 108 s, early
134 s).

Mutants and coverage of the copy stay out of CI. The ECO's sign-off runs
judge them (28 of 30 and 20 of 20; 99.6% of lines, 99.2% of branches), and
CI in 644 to 853 s leaves room for them only if they run after the
released function part, which has not been measured.
