Counter clear ECO route
=======================

Release 1.1.1 routes the counter clear ECO again, with the same patch. In
release 1.1 the detailed router gave wires to the 101 nets that the edit had
unrouted, but it also moved the wires of 22 nets that the edit never
touched, six clock nets among them, and it needed the time and memory of a
full route. The new route holds every released wire in place and routes
only the edit's nets, in attempts of about 2 minutes and 8 GB each. No
clock net moves. One released signal net, ``_003595_``, is routed again,
because the edit's net on the pin beside its landing can be reached no
other way, and it stands as an open goal in the ECO configuration.

Every run below was made on this machine (15 cores, 47 GiB, no swap) at 6
threads, in release 1.0.2's build A, whose released stages are unchanged,
with the scripts of commit c2f45c4.

Why release 1.1's route moved released wires
--------------------------------------------

The route of release 1.1 (``flow/eco.tcl`` of the released flow) ran on the
edited database, in which 101 nets had no wires and every other net kept
its released wires and global-route guides. Its log shows a full-die job
from the start:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     799270
   [INFO DRT-0267] cpu time = 00:39:22, elapsed time = 00:07:16, memory = 1610.19 (MB), peak = 1624.87 (MB)   (pin access)
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 152.
   [INFO DRT-0267] cpu time = 01:10:41, elapsed time = 00:13:00, memory = 23250.67 (MB), peak = 24728.66 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0267] cpu time = 01:10:34, elapsed time = 00:12:41, memory = 23796.19 (MB), peak = 25171.64 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 0.          (5th iteration)
   [INFO DRT-0267] cpu time = 02:26:54, elapsed time = 00:27:08, memory = 23796.19 (MB), peak = 25305.69 (MB)

Every net has guides, so the first two iterations build a worker for every
region of the die and load every net into it. That is where the 25 GB and
26 of the 27 minutes go, though only 101 nets need wires.

To see which iteration moved which net, ``flow/eco_route_diagnosis.tcl``
ran the same route on release 1.1's edited database, stopped after
iterations 0 and 1 (``-droute_end_iter 1``), with its markers and DEF
written (``make tcl SCRIPT=flow/eco_route_diagnosis.tcl`` with
``STAGE_INPUT`` at that database, 1,671 s, 25.6 GB). ``flow/eco_wires.py
compare`` then set each DEF against release 1.0.2's:

.. list-table::
   :header-rows: 1

   * - DEF
     - Nets changed outside the edit
     - Clock nets among them
   * - after iterations 0 and 1
     - 6
     - 6
   * - release 1.1's routed ECO
     - 22
     - 6

Two causes show up in the 26 markers left after iteration 1.

The first is the new cells' sites. Fourteen of the markers lie between
the edit's nets and released signal nets, all at the pins of three new
cells, and one between an edit net and VSS on M4. ``counter_clear_cell14``
(OR3x1) stood where five of the six M2 tracks over its pins carried
released wires (``cfg_write_data[6]``, ``_011866_``, ``_002183_``,
``_056801_``, ``net3041``), ``counter_clear_cell7`` had two free tracks and
nearly every M3 track over it taken, and ``counter_clear_cell13`` had three.
Their pins could be reached only through those wires, so the repair
iterations ripped the released nets up and rerouted them (iterations 2 to
5, as they had not changed after iteration 1). Nine of the 22 moved nets
are these cells' neighbours.

.. code-block:: text

   violation type: Short
           srcs: net:_002183_ net:_005674_
           bbox = (32.7910, 41.6880) - (32.8730, 41.7060) on Layer M2
   violation type: Short
           srcs: net:_025797_ net:counter_clear_net14
           bbox = (17.4190, 42.7680) - (17.4560, 42.7860) on Layer M2

The second is the clock trees' non-default rule, behind the other eleven
markers. The seven root nets of the trees carry ``CTS_NDR_0`` (double
spacing), with the short segments at their pins tapered to the default
rule (``TAPER`` in the DEF). The router reads those segments without the
taper and writes them back without it: after iteration 1 the six clock nets
had the same geometry as released and had lost 37 of the 51 ``TAPER``
flags. Under the full rule, their pin segments then broke spacing to the
VDD and VSS rails, and the repair iterations moved them and two signal nets
beside them (``net3719``, ``_011742_``). The last five moved nets
(``_000255_``, ``_000323_``, ``_003560_``, ``_028245_``, ``net4260``) were
not traced to a marker.

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clk_fab_tree net:VDD
           bbox = (1.7860, 53.1990) - (1.8230, 53.2260) on Layer M2
   violation type: Metal Spacing
           srcs: net:clk_sch_trunk5718 net:VDD
           bbox = (210.0460, 53.1990) - (210.0830, 53.2260) on Layer M2

Neither cause is the edit's logic. A route that loads only the edit's nets
avoids the second and the cost, and sites with free tracks avoid the
first.

The fix
-------

Four changes, all in the counter clear ECO's own scripts. The released
flow, ``flow/eco.tcl`` and ``flow/eco_swap.tcl`` included, is unchanged.

Sites with free tracks. ``flow/eco_apply.tcl`` now blocks, while the new
cells are legalised, every site within 20 um of them that has fewer than
four free M2 tracks of its row's six, or fewer than two free M3 tracks of
the four over it, counting the wires that stay (``flow/eco_wires.py
sites``). 191,908 of 285,186 sites in that region are blocked, most of them
under cells anyway. The new cells moved by 44.6 um in total and at most 3.1
um from their starting points, against 0.9 um before. A check after the
edit (``eco_wires.py placed``) fails the stage if a new cell stands on a
blocked site. On release 1.1's edit it names 42 of the 48 cells, because
the criterion is stricter than the three cells that really failed.

A route of the edit's nets alone (``flow/eco_held_route.sh``, stage
eco_route), in attempts:

1. ``eco_wires.py hold`` copies the edited database and turns every net
   that has wires (77,002) into a special net, its 1,595,184 shapes copied
   as special wires, and drops its guides. Segments under the non-default
   rule are widened by the rule's extra spacing (18 nm on M1 to M3, 24 nm on
   M4 and M5), so new wires keep the clock trees' spacing. The 101 nets to
   route must equal the open nets of the edit, or the step fails. The
   router crashed in ``dbITerm::setAccessPoint`` while writing its result
   into a copy that still held release 1.0.2's access points, so the copy
   loses them. The edited database keeps its own.
2. ``flow/eco_held_route.tcl`` runs the detailed router on that copy, which
   sees 101 nets and 1,316 guides. A marker left after 20 iterations, or a
   pin that it can't reach (DRT-1231), fails the stage. There is no attempt
   that routes every net.
3. ``eco_wires.py splice`` appends the routed wires to the edited database,
   where no other net was touched, and compares each copied wire with the
   routed one shape by shape.
4. ``flow/eco_check_drc.tcl`` runs the router's own rule check
   (``drt::check_drc``) on the spliced database, where every net is a
   normal net again, over the routed nets' cells and 20 um around them.
   ``eco_wires.py markers`` takes each marker between a routed net and
   another. It becomes an obstruction, 18 nm larger than the marker, in the
   next attempt's copy. A marker that comes back at an obstruction makes
   the held net there a routed one in the next attempt (a forced net), and
   that obstruction goes. Four attempts at most.

After the route, ``flow/eco_finish.tcl`` places the filler cells and runs
the released route stage's checks (antenna, placement, supply, macros), and
``eco_wires.py compare`` sets the DEF against release 1.0.2's net by net.
It fails the stage if a net outside the edit and the forced list differs,
or if a clock net is forced.

The rule check was added after the first sign-off run of the held route
failed routing and DRC. The router had not judged corner spacing between
its new wires and the special wires: 11 markers, all between a routed net
and a held one, as the sign-off run listed them.

.. code-block:: text

   FAIL  routing      5 of 7 items passed
           fail rules/Corner_Spacing/M2: 5 ... _000260_ and _060799_ at 26.941 46.269 um, _003428_ and net3036 at 24.349 74.421 um, ...
           fail rules/Corner_Spacing/M3: 6 ... _011849_ and counter_clear_net19 at 26.919 45.151 um, ...
   FAIL  drc          3 of 5 items passed
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (27.10, 67.64) in angora_pcs
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (23.61, 66.55) in angora_pcs

``drt::check_drc`` on the spliced database found the same 11. Ten went
with their obstructions. One came back: pin A of the released AND3x1
``_133849_`` moved from one net to another in the edit (``net3036``), and
its only access points lie 3 nm from the landing of ``_003595_`` on pin B,
36 nm away. The router reaches that pin only if ``_003595_`` moves, so
``_003595_`` is the forced net of this ECO:

.. code-block:: text

   attempt 1: 101 nets of the edit and 0 forced nets to route, 77002 nets held as 1595184 fixed shapes, 0 obstructions
     eco wires: marker Corner Spacing on M2 at [27100, 67626, 27103, 67644] with _003595_, now an obstruction
     eco wires: 11 markers between a routed net and another
   attempt 2: 101 nets of the edit and 0 forced nets to route, 77002 nets held as 1595184 fixed shapes, 11 obstructions
     eco wires: marker Corner Spacing on M2 at [27100, 67590, 27103, 67608] again, _003595_ to be routed again
   attempt 3: 101 nets of the edit and 1 forced nets to route, 77001 nets held as 1595150 fixed shapes, 10 obstructions
     eco wires: marker Corner Spacing on M2 at [27149, 66852, 27166, 66870] with net2693, now an obstruction
   attempt 4: 101 nets of the edit and 1 forced nets to route, 77001 nets held as 1595150 fixed shapes, 11 obstructions
     eco wires: no marker between a routed net and another

Each attempt's route converged in six iterations, in about 2 minutes and
8.1 GB. With the hold, splice and check steps, the stage took 1,319 s.
Against release 1.0.2's DEF:

.. code-block:: text

   nets in the released DEF 77063, in the ECO DEF 77103
   clock nets 504, changed 0
   nets changed 102, of them planned by the edit 102
   nets changed outside the edit 0, forced by a marker 1
   nets removed with the edit's cells 8

The third line counted the forced net with the edit's. The report now
words it as below (commit after c2f45c4, the same script run again on the
same DEFs), and that wording change is the only difference between the
scripts that built this layout and the current ones, besides a helper
function shared by the M2 and M3 track counts, whose output is the same:

.. code-block:: text

   nets changed 102, of them the edit's 101
   nets forced by a marker 1
   nets changed outside the edit and the forced ones 0

Timing. The same sign-off run missed setup in func_hi at the slow corner by
1.5 ps, on release 1.0.2's worst path (``u_sch_reset_sync.stage[3]_reg`` to
``u_scheduler.u_bus_grant.row_p0[20]_reg``). The edit put three new loads
(``counter_clear_cell6``, ``cell9`` and ``cell13``) on ``net3697``, the
reset branch that ``load_slew3718`` drives on that path, and the net was
routed again: its wire grew from 23.6 to 26.6 um, and the stage to
``wire3716`` took 5.2 ps more (released 0.0332 ns, ECO 0.0384 ns). The ECO
now ends with the released swap stage's script (``flow/eco_swap.tcl``), run
on the routed ECO with the sign-off command's extraction of it, which swaps
Vt flavours and same-outline drives until no func_hi path is within 2 ps:

.. code-block:: text

   swap round 1: 2 paths within 2.0 ps, 1 swaps, worst slack 3.8 ps
   eco swap: 1 swaps on 1 cells, 0 endpoints left within 2.0 ps, worst setup 3.8 ps, hold 5.1 ps, slvt 6450 of 76647 cells
   load_slew3062 BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL -1.5 3.8 u_scheduler.u_bus_grant.row_p0[20]_reg/D

A Vt swap changes no wire, so the extraction stays that of the route. The
ECO configuration's goal for resized cells is now 1, with that reason.

Results
-------

.. image:: counter_clear_edit.png

.. image:: counter_clear_edit_1_1.png

The two close-ups (``make counter_clear_edit_image``, x = 12 to 36 um,
y = 40 to 48 um) show the new cells and the edit's wires of release 1.1.1
among the kept ones, and release 1.1's with the nets that its route moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.1.1
   * - Nets changed outside the edit (DEF)
     - 22
     - 1 (``_003595_``, forced)
   * - Clock nets changed (DEF)
     - 6
     - 0
   * - ``TAPER`` flags in the DEF (release 1.0.2: 51)
     - 33
     - 51
   * - ``nets_rerouted`` (sign-off)
     - 131
     - 110 (goal 109)
   * - eco_route stage
     - 2,173 s
     - 1,319 s (four attempts)
   * - Detailed route, elapsed, each attempt
     - 27 min 8 s
     - about 2 min
   * - Router's peak memory
     - 25.3 GB
     - 8.1 GB
   * - Cells resized
     - 0
     - 1 (``load_slew3062``, Vt)

Clock arrivals at all 12,473 clock pins, from the own clock check with the
sign-off extraction, lie within -0.02 and +0.11 ps of release 1.0.2's
(func_hi and func_lo at the slow corner, func_hi at the fast one), which
is the coupling of the new wires beside the kept ones.

The checks written here were each seen to fail on a bad input.
``compare`` on release 1.1's routed DEF fails with 22 nets, 6 of them clock
nets. ``placed`` on release 1.1's edit fails with 42 cells. ``splice`` with
a net list that holds one net more than the edit's fails. The held route of
release 1.1's edit, with the old sites, ended with 5 markers after 64
iterations (58 minutes, 9.0 GB) and failed (FLW-0066). ``markers`` found the
11 corner-spacing markers of the first attempt, the same 11 as the sign-off
run's routing check.

Sign-off
--------

``signoff run signoff/angora_pcs_counter_clear.toml --record`` (``-j 8``,
about 19 minutes) on the swapped ECO layout passed 28 checks and ended
``SIGNOFF OPEN``, open on goals alone: ``nets_rerouted`` is 110 against the
goal of 109, the forced ``_003595_``, which stands in ``signoff/pending``.
Routing and DRC pass, and so does every other goal (48 cells added, 8
removed, 1 resized, none moved). The run wrote the configuration's 17 main
figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        10 of 11 items passed
           fail nets_rerouted: 110 (at most 109) [open: ...]
   SIGNOFF OPEN angora_pcs_counter_clear (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Slack in each mode and corner (ps), release 1.0.2's sign-off run, release
1.1's and release 1.1.1's:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0.2
     - Setup 1.1
     - Setup 1.1.1
     - Hold 1.0.2
     - Hold 1.1
     - Hold 1.1.1
   * - func_hi, SS
     - +3.691
     - +1.991
     - +3.796
     - +29.607
     - +29.607
     - +29.607

   * - func_hi, TT
     - +203.396
     - +203.404
     - +203.342
     - +14.043
     - +14.043
     - +14.043

   * - func_hi, FF
     - +278.612
     - +278.623
     - +278.571
     - +4.113
     - +4.082
     - +4.126

   * - func_lo, SS
     - +9.701
     - +9.645
     - +9.680
     - +29.607
     - +29.607
     - +29.607

   * - func_lo, TT
     - +232.652
     - +232.553
     - +232.352
     - +14.043
     - +14.043
     - +14.043

   * - func_lo, FF
     - +308.293
     - +308.246
     - +308.205
     - +4.113
     - +4.082
     - +4.126

   * - scan_shift, SS
     - +292.527
     - +292.527
     - +292.527
     - +16.029
     - +15.899
     - +16.177

   * - scan_shift, TT
     - +465.330
     - +465.330
     - +465.330
     - +11.660
     - +11.363
     - +11.273

   * - scan_shift, FF
     - +559.219
     - +559.219
     - +559.219
     - +5.143
     - +5.143
     - +5.143

Own checks
----------

On the swapped ECO layout with that run's extraction, reading the patched
copy of the sources:

.. code-block:: text

   PASS check_clock clk_sch func_hi 332/29 ps, clk_fab func_hi 137/23 ps, clk_sch func_lo 330/29 ps, clk_fab func_lo 137/23 ps
   PASS check_slvt 8.4% (6450 of 76647 cells)
   PASS check_scan 48 chains, longest 260 flops, flush and pattern seen after each chain's length
   PASS four_state 0 unknown samples over 600 clk_sch cycles (38 row commands)

The gate-level runs at both corners (``rate_switch``, ``reset_sch``,
``latency``, ``counter_clear``) pass every replay and compare the same
commands as on release 1.1 (270, 181, 93 and 29 at the slow corner; 274,
176, 93 and 29 at the fast one), with latency 8 cycles. Every run still
fails only on the rate switch's phase, 598 ps at a flop at the slow corner
and 617 ps at the fast one against 625 ps, as on releases 1.0.2 and 1.1
(row ``counter_clear_gate_sim`` in ``signoff/pending``).

Hand-off
--------

``make -j3 handoff_counter_clear THREADS=2`` wrote the views of the swapped
ECO layout into ``build/handoff_counter_clear`` (1,820 s in the tool
sessions). Every Liberty model reads between 0.008 and 0.012 ps worse than
the block at every port, in every mode and at both corners, and never
better (12 comparisons and SDC checks, all PASS). The hand-off SPEF
carries 89,313.9 fF at each corner, as the sign-off extraction. The
manifest gives the GDS's digest above.

Repeatability
-------------

The ECO's layout stages ran twice from release 1.0.2's routed database at
6 threads, once by ``make counter_clear`` and once by hand into other
folders with the same commands, the swap with its own extraction. The
edited, routed and swapped databases, DEFs and netlists, the edit's and the
swap's reports and the wire comparison are equal byte for byte. A third
run, by ``make counter_clear`` with the scripts of commit 3ea3899 (the
report wording and the shared helper), gave the same databases, DEFs and
netlists again (route stage 1,384 s), and its wire comparison reads
"nets changed 102, of them the edit's 101", "nets forced by a marker 1".

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/counter_clear/eco_swap/angora_pcs.odb``
     - ``d69157fa933f89ac0e0a06298c5db5387f35c83f581bd0c4192b7aba74813b7e``
   * - ``build/counter_clear/eco_swap/angora_pcs.gds``
     - ``ebc86dda37e4270519d7915859481aedbbfaea791a71f54b25017e5710fd5f79``
   * - the same GDS without its date words (``scripts/compare_builds.py --digest``)
     - ``2df7296c68c1ce99b540e4e2b3a4a602749de804e2ead96d6a31dd1edbddbedf``

What failed on the way
----------------------

- The held route in a Python session of OpenROAD crashed at once
  (``Design::evalTclString``), so the route runs in a Tcl session, and
  Python only edits databases.
- The first held route, with release 1.1's sites, kept 5 markers from the
  3rd iteration on. All were at the pins of ``counter_clear_cell14``,
  ``counter_clear_cell7`` and ``counter_clear_cell13``, under released M2
  wires. It was stopped, and led to the site check.
- The second ended clean but crashed in ``dbITerm::setAccessPoint`` while
  writing the result (see above).
- A copy of the wires by the wire decoder failed, because the Python
  binding of ``dbWireDecoder::getRect`` can't return the patch rectangles;
  the splice appends the routed wire instead and compares the shapes.
- The first sign-off run of the held route, before the rule check and the
  swap stage, failed routing, DRC (the 11 corner-spacing markers) and
  setup (-1.519 ps), as above. During it, a make target for the pictures
  given a title on the command line took that setting for a flow setting
  and started to rebuild every stage; it was stopped in global routing.
  The rebuilt stages (synthesis to shift_hold) equal build B's byte for
  byte, their stamps were written again without the setting, and the
  Makefile now leaves the pictures' settings out of the stamps. The log of
  release 1.0.2's global route in build A was overwritten.
- In the second attempt of the rule-check loop, obstructions 1 nm larger
  than the marker only moved net3036's access by one track, and 18 nm ones
  left its pin no access at all: the router's access points for pin A all
  lie next to ``_003595_``'s landing. Routing ``_003595_`` too, with the
  obstruction that protected it removed, settled it.
