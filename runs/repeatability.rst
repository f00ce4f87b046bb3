Repeatable builds
=================

Two clean builds of one commit at one thread count must give the same
layout, so that a released database can be rebuilt from its commit and an
ECO can start from it. Until commit de4f00e they did not, and from de4f00e on two clean builds
agreed at every stage.

First difference
----------------

``make compare_builds`` (``scripts/compare_builds.py``) compares two build
folders stage by stage: each stage's database byte for byte, its DEF and
netlist line by line, the ECO stages' SPEF without the date line, and the
final GDS with the date words of its library and structure records left
out. On release 1.0's build against release 1.0.1's, both from clean
checkouts of the same flow files up to global route at 6 threads, it failed
at postcts::

   same    cts/angora_pcs.odb
   same    cts/angora_pcs.v
   differs postcts/angora_pcs.odb
   same    postcts/angora_pcs.v
   differs shift_hold/angora_pcs.def (line 61873: "- hold6324 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 212382 50490 ) FS ;" against "- hold6324 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 212382 50490 ) S ;")
   ...
   differs route/angora_pcs.def (line 1744942: "+ ROUTED M4 ( 213633 49980 ) ( 213660 * 0 )" against "+ ROUTED M4 ( 213165 49980 ) ( 213660 * 0 )")
   compare_builds: 27 files compared, 13 differ, 2 missing or unreadable, first difference at stage postcts
   FAIL compare_builds

The netlists agree at every stage, so every difference is placement or
routing. That run is also the check's failing case.

The step
--------

The postcts script was run twice from release 1.0.1's cts checkpoint, side
by side at 6 threads, with a DEF written after each step. The DEFs agreed
after setup repair, hold repair, ``global_connect`` and
``detailed_placement``, and differed after ``optimize_mirroring``:

.. list-table::
   :header-rows: 1

   * - Run
     - ``optimize_mirroring``
     - hold6324, hold6351, hold6352 (x = 212.382 um)
   * - first
     - ``Mirrored 32722 instances``, HPWL after 430446.5 um
     - FS, N, FN
   * - second
     - ``Mirrored 32723 instances``, HPWL after 430446.8 um
     - S, FN, N

The three are hold buffers that the repair stacked in adjacent rows at the
east edge. OpenROAD's source of the step (class ``OptimizeMirroring`` of
the detailed placer) keeps the nets in an unordered map keyed by the net's
address, sorts them by half-perimeter wire length with an unstable sort, and
then mirrors greedily in that order, so nets of equal length are visited in
the order of their addresses. Nets made by the repair during the session
are placed in memory differently from run to run.

Attempts
--------

1. **Address-space randomization off.** Both runs again under
   ``setarch -R``. They still differed, and from each other in a third way
   (one of them equal to the second run above). The repairs' worker threads
   allocate and free in varying order, so the addresses differ even at fixed
   base addresses. Not kept.
2. **Mirroring in a session of its own.** The stage writes the legalized
   database, a new OpenROAD session (``flow/mirror.tcl``, one thread) reads
   it, runs ``optimize_mirroring`` and writes the orientations that changed,
   and the stage sets them (proc ``mirror_cells`` in ``flow/load.tcl``,
   used by postcts and shift_hold). A database read from its file lays the
   nets out in the file's order, and a uniform shift of every address leaves
   the map's order unchanged. Two runs of postcts and then shift_hold from
   the cts checkpoint, side by side at 6 threads, gave byte-identical
   databases and DEFs at both stages (``Mirrored 32723 instances``, then
   32,882 in shift_hold), with the same timing as release 1.0.1's postcts
   (func_hi WNS +11.8 ps, hold +7.7 ps at the fast corner). The mirroring
   session alone, run six times on one legalized database (four with
   randomization, two without), wrote the same orientations every time.

The place stage also mirrors, inside its session. Its database has been the
same in three clean builds, so it was left as it is.

Two clean builds
----------------

Two clean checkouts of de4f00e with empty build folders were built at 6
threads on one machine: build A by ``make signoff`` (the release build of
*Release 1.0.2*) and build B by ``make grt`` beside it, then ``make gds``
once A's ECO route had ended, because a detailed route needs about 25 GB
and the machine has 47 GiB. ``make compare_builds`` on the two found every
stage up to global route the same::

   same    postcts/angora_pcs.odb
   same    postcts/angora_pcs.def
   same    shift_hold/angora_pcs.odb
   same    shift_hold/angora_pcs.def
   same    grt/angora_pcs.odb
   same    grt/angora_pcs.def
   compare_builds: 22 files compared, 0 differ, 1 missing or unreadable

(the missing file being the GDS, which only the last stage writes). Build
A's postcts and shift_hold databases also equal those of the two trial
runs above, so four runs gave one layout there.

B's first detailed route was killed by the kernel's out-of-memory killer
44 minutes in (``Out of memory: Killed process 29252 (openroad.bin)
total-vm:25195300kB ... oom_score_adj:500``), while A's ``signoff run
--release`` used about 20 GB beside it. B's processes had been given the
higher OOM score so that A's run went on. B's route was started again once
A's last sign-off run had ended.

After the second route (3,455 s), the two builds also agreed at route,
eco_func (with the sign-off command's extraction of the routed layout) and
eco_shift::

   same    route/angora_pcs.odb
   same    route/angora_pcs.def
   same    eco_func/angora_pcs.odb
   same    eco_func/parasitics/SS.spef
   same    eco_shift/angora_pcs.odb
   same    eco_shift/angora_pcs.def

The ECO route (2,157 s) and the swap stage then gave the same result too,
and the whole comparison passed::

   same    eco/angora_pcs.odb
   same    eco_swap/angora_pcs.odb
   same    eco_swap/parasitics/SS.spef
   same    eco_swap/angora_pcs.gds
   compare_builds: 42 files compared, 0 differ, 0 missing or unreadable
   PASS compare_builds

The two GDS files differ in their date words alone (SHA-256 081cedec... and
e9fda98e..., both 35b9be00... without the dates). The sign-off command ran
on build A only, so build B's sign-off figures were not measured.
