Hand-off views
==============

``make handoff`` was run on the routed database and GDS of the layout of
commit 5a96e51 (the build whose stage stamps match that commit's flow, the
one that the second whole sign-off run read), with that run's extracted
parasitics for the comparison. The ECO stage's database, which the target
reads by default, did not exist yet, so the inputs were named on the command
line::

   make -j4 handoff THREADS=4 HANDOFF_ODB=<build>/route/angora_pcs.odb \
     HANDOFF_GDS=<build>/route/angora_pcs.gds \
     HANDOFF_SIGNOFF_SPEF_DIR=<build>/signoff/angora_pcs/parasitics

From an empty hand-off folder it took 3 min 18 s, with every session pinned
to four cores. A second full run, after a change to the makefile, took
3 min 13 s (637 s in the sessions) and gave the same files, byte for byte,
apart from the date line of each SPEF. Every view was written and passed its check::

   PASS handoff_lef: 341 pins, 339 of them signals, VDD and VSS on M7, obstructions
   PASS handoff_sdc_check build/handoff/sdc/func_hi.sdc.new
   PASS handoff_sdc_check build/handoff/sdc/func_lo.sdc.new
   PASS handoff_sdc_check build/handoff/sdc/scan_shift.sdc.new
   pin_order: 339 ports, west 104, north 0, east 133, south 102
   handoff: 693 s in the tool sessions

.. list-table::
   :header-rows: 1

   * - View
     - Session (s)
     - Size (bytes)
   * - GDS (copy)
     - 
     - 127,357,552
   * - Abstract LEF
     - 11
     - 55,190
   * - Netlists: logic only, with physical cells, with supply pins
     - 9
     - 9,537,360, 22,196,485, 32,121,397
   * - Port-only SDC, func_hi, func_lo, scan_shift (written, then read in OpenSTA)
     - 24 + 8, 26 + 9, 27 + 8
     - 69,323, 69,323, 79,868
   * - SPEF, slow and fast
     - 41, 43
     - 145,737,653 each
   * - Liberty, func_hi slow and fast
     - 77, 86
     - 464,980, 463,439
   * - Liberty, func_lo slow and fast
     - 86, 103
     - 464,980, 463,439
   * - Liberty, scan_shift slow and fast
     - 67, 66
     - 311,725, 310,925
   * - Pin order
     - 2
     - 15,713

The netlist without physical cells leaves out 3,251 taps and 314,299 fillers
(``FILLER`` and ``FILLERxp5`` of LVT and SLVT). The layout has no decap cells.

Parasitics
----------

Both corners were extracted by OpenRCX with the kit's rules in sessions of
their own. The rules hold one process corner, so the two files are the same
apart from their dates, and both match the sign-off extraction::

   spef slow: total capacitance 89180.9 fF, sign-off 89180.9 fF (.../parasitics/SS.spef), difference +0.00%
   spef fast: total capacitance 89180.9 fF, sign-off 89180.9 fF (.../parasitics/FF.spef), difference +0.00%

Sign-off also sets the via resistances before it extracts, so resistances
may differ from ours. They were not compared.

Constraints and models
----------------------

Each mode's SDC is read on the routed database with the tree built, written
back with ``write_sdc`` and cut to the commands that name only ports and
clocks. For func_hi 813 commands stay. Left out are the clock switch's
generated clock and the case analysis on its OR input, 7 false paths and 8
maximum delays on internal cells (the synchronizers and FIFO words), 112
driving cells and 6 derates. References to clk_sch become its master, so in
scan_shift the east and scan ports count from clk_scan. The west budgets
lose their reference pin and count from the port clock.

The models give, for example, 398 ps from ``clk_hbm_a`` to ``dfi_col_p0[0]``
at 1.44 fF in the slow model and 256 ps in the fast one, so the fast view
has its own clock-to-output. The func_hi and func_lo models are alike apart
from their library names. Without the switch's internal case analysis both
PHY clocks reach the scheduler flops in either mode, and the port budgets,
the only other difference, don't enter a model. All six models and the LEF
were read back into OpenROAD without an error.

The chains were traced through the logic-only netlist
(``tclsh scripts/scan_chains.tcl``): 48 chains, 12,430 flops, one of 255, one
of 256, 41 of 259 and five of 260.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Placed database as ``HANDOFF_ODB``
     - LEF fails: ``75052 nets have no routing``
   * - Floorplan database as ``HANDOFF_ODB``
     - LEF fails: 75,486 nets without routing, no VDD pin with USE POWER on
       M7, no VSS pin with USE GROUND on M7
   * - SDC with case analysis on ``u_clock_switch.u_join/B``
     - SDC check fails: one command on internal objects
   * - SDC with an input delay on ``dfi_phyupd_request``
     - SDC check fails on OpenSTA's warning 366, port not found

The LEF check counts unrouted nets because a placed database already has
its pins and M7 straps from the floorplan and power grid stages, so the pin
checks alone would pass it.

Not built or not checked
------------------------

* The views of the ECO stage's database, which is not built yet.
* No chip-level run has read the LEF, the models or the SDCs, and flat
  timing of the block in the channel has not been run.
* The LEF's obstructions, one box per layer as the tool bloats them, end at
  106.475 um, 0.445 um below the north edge. No pin is on that edge.
* The models were not compared with the block's own timing, port by port.

ECO layout of 7586885
---------------------

``make -j4 handoff THREADS=4`` was run again on the ECO stage's database
and GDS (the default inputs), with the sign-off extraction of that layout
for the comparison. By then each Liberty model stopped the mode's closed PHY
clock at the switch, so func_hi has 181 arcs from ``clk_hbm_a`` and 2 from
``clk_hbm_b`` (the switch's own synchronizer) and func_lo the reverse, where
before both modes had 181 from each. The port-only SDC now reads the slow
extraction before its budgets are taken. Every view was written and
checked, in 683 s of tool sessions::

   PASS handoff_lef: 341 pins, 339 of them signals, VDD and VSS on M7, obstructions
   pin_order: 339 ports, west 104, north 0, east 133, south 102
   spef slow: total capacitance 89270.8 fF, sign-off 89270.8 fF, difference +0.00%

The first attempt of this run, in the shared build folder, started the flow
again from synthesis. The hand-off's stamp depended on the database target,
and its THREADS=4 setting counted in every stage's stamp. Synthesis (the
same netlist, byte for byte), floorplan and power grid were built again at
4 threads before the run was stopped in placement. The stamps were written
again with the flow's settings and the later checkpoints touched in order,
so that nothing downstream was rebuilt, and the floorplan and power grid
checkpoints of that build are the 4-thread ones. The hand-off target no
longer reaches into the flow, and settings of targets outside the flow no
longer count in a stage's stamp.

Models against the block's own timing
-------------------------------------

No run had shown that a model gives the block's own port timing, so ``make
handoff`` now compares them (``make handoff_compare``). For each mode and
corner the block is timed as sign-off times it: the routed database of the
last stage, the sign-off extraction of that corner (``SS.spef`` or
``FF.spef``), only that corner's libraries, and the mode's own SDC with
``::clock_tree_built``, the corner's role, propagated clocks, on-chip
variation and recovery and removal checks. Each model is timed as the
integrator would time it: the model and the abstract as one instance in a
top whose ports carry the pins' names, propagated clocks from the top's
pins (so the clock latency is the model's), the port-only SDC of that mode
and corner, the BUFx4 of the block's constraints on every input, and 5%
early and late derates on the model's cells and nets. Each side writes
every port's worst setup and hold slack (an input's over every path from
it, an output's at the port), and the two tables must agree within 3 ps.
A port on one side only, an unreadable line or a slack on one side and
none on the other fails as well.

The tolerance of 3 ps is below the smallest sign-off margins of release
1.0.1 (+3.7 ps setup in func_hi, +4.1 ps hold), so a model within it can't
show a port that sign-off passes by more than that as failing, or the
reverse. The block's tables were also held against the sign-off run's own
reports: at every mode and corner, each of the 224 output ports' setup
slack and each hold slack is within 0.006 ps of the sign-off run's.

Both were run on release 1.0.1's build (commit 5e8c995) with the hand-off
scripts of commit d8d5921, into a hand-off folder of its own, with the
inputs named in the environment::

   HANDOFF_DIR=<handoff> HANDOFF_CPUS=0-2 make -j3 handoff BUILD=<release 1.0.1 build> THREADS=3

Named on the command line, ``HANDOFF_DIR`` counts as a flow setting in
``make check_stamps`` (the filter ``HANDOFF_%=%`` matches no override), which
then reports every stage as not built from this checkout. The filter has
since been corrected (commit a61a82c). The whole run took
about 21 minutes on three cores, 2,249 s in the tool sessions, of which the
block sessions took 97 to 117 s each and the model sessions under 2 s.

Release 1.0.1's models against its block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.0.1's own models and port-only SDCs, in the same top, differ from
the block by up to 408 ps. Beyond 3 ps are 404 of the 513 slacks of each
functional mode at the fast corner, and every slack at the slow corner and
in scan_shift::

   handoff_compare: setup: largest difference -315.176 ps at scan_out[26]
   handoff_compare: hold: largest difference +264.606 ps at fab_req_ready
   FAIL handoff_compare model_func_hi_slow.txt against block_func_hi_slow.txt: 513 slacks beyond 3 ps, 0 other faults

The differences have six causes, each seen in the paths of func_hi at the
slow corner.

* The west budgets count from the clock at a port register (``-reference_pin``),
  123.7 ps late and 103.6 ps early after the clk_fab pin at the slow corner.
  The port-only SDC dropped the reference, so at the top they counted from
  the pin: the west inputs read about 140 ps better for setup and 100 ps
  worse for hold, the west outputs 120 ps worse for setup and 115 ps
  better for hold.
* The bounds that ignore clock latency (``scan_out`` to 1000 ps from the
  last flop, and the reset and strap inputs) can't ignore it in a model,
  whose arcs start at the clock pins: ``scan_out`` lost up to 315 ps, the
  reset inputs gained up to 122 ps.
* The checks of the east status inputs net a data path of about 330 ps
  against the clock's 330 ps inside. The chip's 5% on the model's cells
  can't split them, and the model's checks came out 43 to 45 ps better
  than the block's.
* A clock-to-output arc holds the late arrival alone, which the top then
  takes for hold. The kit's pins have a larger capacitance for the late
  corner than the early one, so even without a derate the early arrival at
  ``dfi_col_p0[0]`` is 20 ps before the late one (395.0 against 414.7 ps),
  and the east outputs read 14 to 17 ps better for hold, ``fab_req_ready``,
  which has a short path beside its long one, 264 ps.
* Every input had no slew in the model session. Sign-off's BUFx4 gives the
  clock pins about 20 ps, which slows the first clock buffer by about 5 ps,
  so the outputs read 5 ps better for setup.
* With the sign-off driver left out of the top as well, the outputs read a
  further 5.8 ps better (its delay into ``clk_hbm_a``), and without the
  chip's 5% derates on the model, 31 ps better for setup and 30 ps for hold.
  These two belong to the top and are part of the comparison above.

Fixes in the model scripts
^^^^^^^^^^^^^^^^^^^^^^^^^^

``flow/handoff_sdc.tcl`` writes a port-only SDC for each mode and corner
(``sdc/<mode>_<corner>.sdc``), from the mode's SDC read at that corner with
its extraction. A budget with a reference register is moved by that
register's clock arrival at that corner, late for ``-max`` and early for
``-min``, later for an input and earlier for an output
(``set_input_delay 523.6557 ... -max`` for ``fab_req_valid`` in place of
400 from the register). A bound that ignores clock latency is written for
each port so that its worst path keeps its slack: to an output, the port's
late arrival goes on the bound (``scan_out[0]``: 1313.79 ps), and from an
input, each reached register's early clock arrival comes off it and the
capture clock's setup uncertainty, which such a bound leaves out, goes on
it (``rst_sch_n``: 1008.18 ps). The SDC also carries the input transitions
of the sign-off driver at that corner, and the block's derates go to a file
beside it.

``flow/handoff_liberty.tcl`` writes each model from that SDC and then
corrects it in the same session:

* Each setup and hold check at an input is moved by what the block's
  derates take from that input's slack, edge by edge (up to 43.8 ps in
  func_hi at the slow corner, 25.2 ps at the fast one). The chip's derates
  then apply to the model's delay arcs alone.
* Each clock-to-output table is moved to meet the port's late arrival at
  the load of the SDC (up to 3.6 ps slow, 5.1 ps fast), because the model
  writer adds only the driver's delay for the port's load and loses the
  wire's share. The extraction is read again after the model is written,
  since the timer kept the reduced parasitics of the unloaded ports, and a
  first try without that moved the tables by up to 18 ps the wrong way.
* A second model, ``<mode>_<corner>_early.lib``, has every clock-to-output
  table at the early arrival, for early analysis (``read_liberty -min``).

After the fixes, functional modes agree within 1.3 ps at every port but two
reset and strap inputs, and scan_shift does not yet:

.. list-table:: Largest difference, model minus block (ps), release 1.0.1's build
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Ports beyond 3 ps after
   * - func_hi slow
     - -315.2 (``scan_out[26]``)
     - -9.4 (``strap_rate_lo``)
     - +264.6 (``fab_req_ready``)
     - +1.2 (``dfi_col_p0[7]`` and others)
     - 2: ``strap_rate_lo``, ``rst_fab_n`` (-6.0)
   * - func_hi fast
     - -219.7 (``scan_out[26]``)
     - -6.2 (``strap_rate_lo``)
     - +158.9 (``fab_req_ready``)
     - +0.6 (``fab_req_data[0]``)
     - 2: ``strap_rate_lo``, ``rst_fab_n`` (-3.8)
   * - func_lo slow
     - -313.3 (``scan_out[26]``)
     - -9.4 (``strap_rate_lo``)
     - +264.6 (``fab_req_ready``)
     - +1.2 (``dfi_col_p0[0]`` and others)
     - 2: ``strap_rate_lo``, ``rst_fab_n`` (-6.0)
   * - func_lo fast
     - -218.2 (``scan_out[26]``)
     - -6.2 (``strap_rate_lo``)
     - +158.9 (``fab_req_ready``)
     - +0.6 (``fab_req_data[0]``)
     - 2: ``strap_rate_lo``, ``rst_fab_n`` (-3.8)
   * - scan_shift slow
     - +389.4 (``dfi_init_complete``)
     - -14.6 (``scan_in[15]``)
     - +407.5 (``dp_tag_p1[24]``)
     - -17.8 (``scan_in[9]``, ``scan_in[20]``)
     - 106: the south and status inputs, ``scan_out``, ``strap_rate_lo``, ``rst_fab_n``
   * - scan_shift fast
     - +264.9 (``dfi_init_complete``)
     - -9.4 (``scan_in[15]``)
     - +273.4 (``dp_tag_p1[24]``)
     - -11.3 (``scan_in[9]``)
     - 103: as at the slow corner

Without those ports, the largest difference is 1.2 ps for setup and 1.2 ps
for hold in func_hi and func_lo at the slow corner, 0.6 ps at the fast one,
and 2.3 ps in scan_shift. ``make handoff`` therefore fails on this build::

   handoff_compare: beyond 3 ps: rst_fab_n setup: block 961.996, model 955.965, difference -6.031 ps
   handoff_compare: beyond 3 ps: strap_rate_lo setup: block 738.784, model 729.409, difference -9.375 ps
   FAIL handoff_compare model_func_hi_slow.txt against block_func_hi_slow.txt: 2 slacks beyond 3 ps, 0 other faults
   handoff_compare: 6 of 6 models differ from the block, see <handoff>/compare

Every other view was written and passed its check in the same run (LEF,
netlists, SPEF, the six port-only SDCs in OpenSTA, the twelve models, pin
order).

Long nets, common-path credit and the scan outputs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three causes were left after the fixes above. Each is now corrected in the
model scripts, and the comparison and its tolerance are as before.

* ``rst_fab_n`` and ``strap_rate_lo`` have long nets inside the block
  (``rst_fab_n``'s pin is 11.8 fF, ``strap_rate_lo``'s 18.2 fF). In the
  block, the BUFx4 of the constraints drives the extracted net, whose
  resistance hides part of its far end. At the top it drives the model's
  lumped pin capacitance and is slower: 23.8 ps into ``rst_fab_n`` and
  34.9 ps into ``strap_rate_lo`` at the slow corner, so the model read 6.0
  and 9.4 ps worse.
* In scan_shift the south and status budgets count from a clk_sch register
  that shares its clock path with the registers that capture the ports,
  and sign-off removes the common path's pessimism::

      -40.00 10273.07   clock uncertainty
       16.59 10289.66   clock reconvergence pessimism

  A budget moved to the clock pin has no common path, so the model read
  those inputs 14 to 18 ps worse at the slow corner and 9 to 11 ps worse at
  the fast one.
* ``scan_out[1]`` and ``scan_out[3]`` read up to 12.7 ps better at the top
  (an earlier version of this record gave them as worse). The chain of
  ``scan_out[1]`` ends on a flop of the clk_fab tree
  (``u_ingress_fifo.storage[0][20]_reg``), which shares only the pin and
  the first buffer with the reference register's clk_sch tree. The path of
  ``scan_out[3]``, with the same difference, was not reported. Sign-off
  times the reference register's capture path early up to the clock switch
  and late after it, and gives back only the shared part (6.16 ps). The
  port is therefore captured 10.4 ps before the register's late arrival,
  where the moved budget had put the capture::

      40.71 10112.86 ^ u_clock_switch.u_test_mux/Y (AO22x2_ASAP7_75t_SL)
      19.55 10132.41 ^ clk_sch_trunk5739/Y (BUFx12f_ASAP7_75t_SL)
      ...
       1.17 10345.49 ^ u_scheduler.g_bank[9].u_queue.entry_row[36]_reg/CLK (SDFHx1_ASAP7_75t_L)
     -40.00 10305.49   clock uncertainty
       6.16 10311.65   clock reconvergence pessimism

  An output whose flop is on the clk_sch tree (``dfi_col_p0[0]``) gets the
  whole 16.59 ps back, which brings its capture to the register's late
  arrival exactly (362.08 ps), so those outputs already agreed.

The fixes:

* ``flow/handoff_liberty.tcl`` times the block once more with the BUFx4 on
  every data input and writes the raw model into a small top in OpenSTA
  with the same driver and the block's global derates. Each input check
  is moved again, by the driver's delay into the model's pin at the top
  less what the driver takes from that input's slack in the block (at the
  slow corner up to 11.4 ps at ``strap_rate_lo`` and 6.1 ps at ``rst_fab_n``).
  The figure holds for the BUFx4 of the constraints, not for another
  driver at the top.
* ``flow/handoff_sdc.tcl`` times the mode once with the removal of common
  clock-path pessimism and once without, and each input budget that is
  moved from a reference register also takes its port's credit, the
  difference of the two worst slacks (in scan_shift up to 16.59 ps slow
  and 10.50 ps fast, none in the functional modes).
* The same script moves each output budget with a reference register by
  the clock arrival at which sign-off captures the port there, read back
  from the port's own slack and arrival (up to 10.43 ps slow and 7.25 ps
  fast away from the register's own arrival, 0 in func_hi and func_lo).

``make handoff`` was run again on release 1.0.1's build (commit 5e8c995),
with the scripts of commit cdaf6a0, into an empty hand-off folder. The
build's stage stamps come from older stage scripts, so ``make
check_stamps`` calls them stale at this checkout and was bypassed in this
run alone::

   make -j3 -o check_stamps handoff BUILD=<release 1.0.1 build> HANDOFF_DIR=<handoff> HANDOFF_CPUS=0-2 THREADS=3

It passed in 12 min 21 s on three cores, with 2,120 s in the tool
sessions, three at a time. Every model agrees with the block within
2.3 ps::

   handoff_liberty: func_hi slow: 228 check values derated as the block and driven as in the block, moved by up to 44.12 ps, the driver's share up to 11.43 ps
   handoff_sdc: scan_shift slow: common-path credit of up to 16.59 ps in the moved input budgets, outputs captured up to 10.43 ps off the reference register's arrival
   handoff_compare: setup: largest difference +2.281 ps at dfi_init_complete, scan_in[18], scan_in[19], scan_in[25], scan_in[35]
   handoff_compare: hold: largest difference +2.279 ps at dfi_col_p0[1], dfi_col_p0[3], dfi_col_p0[7], dfi_col_p0[9], dfi_col_p1[2], dfi_col_p1[3], dfi_col_p1[7], dfi_col_p1[9], and 47 more
   PASS handoff_compare model_scan_shift_slow.txt against block_scan_shift_slow.txt: every slack within 3 ps

.. list-table:: Largest difference, model minus block (ps), release 1.0.1's build, scripts of d8d5921 (before) and cdaf6a0 (after)
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Ports beyond 3 ps, before and after
   * - func_hi slow
     - -9.4 (``strap_rate_lo``)
     - +1.2 (``strap_rate_lo``)
     - +1.2 (``dfi_col_p0[7]`` and others)
     - +1.2 (``dfi_col_p0[7]`` and others)
     - 2, 0
   * - func_hi fast
     - -6.2 (``strap_rate_lo``)
     - +0.6 (``dfi_init_complete``, ``dfi_phyupd_req``)
     - +0.6 (``fab_req_data[0]``)
     - +0.6 (``dfi_col_p0[1]`` and others)
     - 2, 0
   * - func_lo slow
     - -9.4 (``strap_rate_lo``)
     - +1.2 (``strap_rate_lo``)
     - +1.2 (``dfi_col_p0[0]`` and others)
     - +1.2 (``dfi_col_p0[0]`` and others)
     - 2, 0
   * - func_lo fast
     - -6.2 (``strap_rate_lo``)
     - +0.6 (``dfi_init_complete``, ``strap_rate_lo``)
     - +0.6 (``fab_req_data[0]``)
     - +0.6 (``dfi_col_p0[0]`` and others)
     - 2, 0
   * - scan_shift slow
     - -14.6 (``scan_in[15]``)
     - +2.3 (``dfi_init_complete``, ``scan_in[18]`` and others)
     - -17.8 (``scan_in[9]``, ``scan_in[20]``)
     - +2.3 (``dfi_col_p0[1]`` and others)
     - 106, 0
   * - scan_shift fast
     - -9.4 (``scan_in[15]``)
     - +1.3 (``scan_in[34]``)
     - -11.3 (``scan_in[9]``)
     - +1.3 (``dfi_col_p0[0]`` and others)
     - 103, 0

What is left is small and on the optimistic side: up to 1.2 ps in the
functional modes and 2.3 ps in scan_shift, the same at many outputs. It was
not traced. The clock pins see the same lumped-against-extracted difference
as the data inputs (``clk_scan``'s pin is 5.8 fF, the PHY clocks' 2.6 fF),
and the clock-to-output tables and the checks are not corrected for it.

The manifest now has a fourth column for the GDS and both SPEFs, the
SHA-256 without their dates (``python3 scripts/compare_builds.py --digest
FILE``). The hand-off GDS gives the same digest as the build's own, and the
slow and fast SPEF give the same one, since the kit's rules have one
process corner::

   angora_pcs.gds 127050028 096c1d2b... c05974c3d82276811a60579829e6198b611db69d09421011d154d562a42e6fc7
   spef/angora_pcs_slow.spef 145327212 258f4a77... 99abfa5c44c5a7b41eed0ca1fb0410465a2fbf29e0c37f1dc78652290f9b5b61
   spef/angora_pcs_fast.spef 145327212 0e24eb82... 99abfa5c44c5a7b41eed0ca1fb0410465a2fbf29e0c37f1dc78652290f9b5b61

On a GDS cut short at 100,000 bytes the digest stops with ``bad record
length 44 at byte 99996`` and a non-zero exit, which fails the manifest.

Not checked: the models and SDCs in a chip-level run, a driver other than
the BUFx4 at the top, and the hand-off SPEF and the models against the
sign-off extraction's resistances (the model sessions read the hand-off's
own OpenRCX extraction, whose total capacitance equals the sign-off one).
The models still list VDD and VSS as plain inputs.

Bad input
^^^^^^^^^

``make handoff_compare_bad`` moves the rising clock-to-output table of
``dfi_col_p0[0]`` in a copy of the func_hi slow model by 5 ps and compares
it with the unedited model's own table, against which the unedited model
passes. Run on the hand-off folder of the run above::

   edit_arc: dfi_col_p0[0] cell_rise moved by 5 ps in <handoff>/compare/bad/angora_pcs_func_hi_slow.lib
   PASS handoff_compare model_func_hi_slow.txt against model_func_hi_slow.txt: every slack within 3 ps
   handoff_compare: beyond 3 ps: dfi_col_p0[0] setup: block 197.901, model 192.651, difference -5.250 ps
   FAIL handoff_compare model_func_hi_slow.txt against model_func_hi_slow.txt: 1 slacks beyond 3 ps, 0 other faults
   handoff_compare_bad: the edited arc fails the comparison at dfi_col_p0[0] alone

Release 1.0.2
^^^^^^^^^^^^^

``make -j3 handoff HANDOFF_CPUS=0-5`` in a clean checkout of 337e53b on
release 1.0.2's build A (the layout of de4f00e, whose stage stamps that
checkout matches) passed in 591 s, with 1,698 s in the tool sessions. The
differences are those of release 1.0.1's build:

.. list-table:: Largest difference, model minus block (ps), release 1.0.2's build A, scripts of 337e53b
   :header-rows: 1

   * - Mode
     - Slow, setup
     - Slow, hold
     - Fast, setup
     - Fast, hold
   * - func_hi
     - +1.245 (``strap_rate_lo``)
     - +1.240 (``dfi_col_p0[1]`` and 51 more)
     - +0.591 (``dfi_init_complete``, ``dfi_phyupd_req``)
     - +0.591 (``dfi_col_p0[1]`` and 94 more)
   * - func_lo
     - +1.245 (``strap_rate_lo``)
     - +1.238 (``dfi_col_p0[0]`` and 116 more)
     - +0.590 (``dfi_init_complete``, ``strap_rate_lo``)
     - +0.590 (``dfi_col_p0[0]`` and 37 more)
   * - scan_shift
     - +2.281 (``dfi_init_complete`` and 4 more)
     - +2.279 (``dfi_col_p0[1]`` and 54 more)
     - +1.321 (``scan_in[34]``)
     - +1.319 (``dfi_col_p0[0]`` and 46 more)

``make handoff_compare_bad`` on the same build failed as it should::

   handoff_compare: beyond 3 ps: dfi_col_p0[0] setup: block 197.901, model 192.651, difference -5.250 ps
   handoff_compare_bad: the edited arc fails the comparison at dfi_col_p0[0] alone

Models that never read better than the block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On release 1.0.2's build every model still read better than the block at
some ports, by up to 1.245 ps in func_hi and func_lo and 2.281 ps in
scan_shift, always by the same amount at many ports of one side. For
release 1.1 a model must never read better than the block. We read the
worst paths of scan_shift at the slow corner on both sides. At
``dfi_col_p0[1]`` for hold, the block's early clock leaves the pin at
11.757 ps through the sign-off driver, which takes the net's whole delay
into its own (the early pin load is 5.235 fF)::

   5.235   30.153   11.757   11.757 ^ clk_scan (in)
           30.754    0.000   11.757 ^ wire5635/A (BUFx16f_ASAP7_75t_L)
  26.801   23.292   25.379   37.136 ^ wire5635/Y (BUFx16f_ASAP7_75t_L)

The model's arcs were written from the SDC's ideal ramp at the pin, which
gives the net 1.53 ps and a slower edge at the first buffer (in the model
session, early)::

   5.235   30.153    0.000    0.000 ^ clk_scan (in)
           35.264    1.532    1.532 ^ wire5635/A (BUFx16f_ASAP7_75t_L)
  26.801   23.453   26.440   27.972 ^ wire5635/Y (BUFx16f_ASAP7_75t_L)

and at the top the same driver sees the model pin as one lumped 5.848 fF::

   5.848   31.181   11.413   11.413 ^ clk_scan (in)
           31.181    0.000   11.413 ^ u_block/clk_scan (angora_pcs)

So the early edge reached ``wire5635/Y`` at 39.385 ps at the top against
37.136 ps in the block, 2.25 ps late, which is the 2.28 ps by which every
output read better for hold and every input for setup. The late edge came
1.45 ps late as well, which made the other side 1.48 ps pessimistic. In
func_hi the PHY clock pins (2.6 fF late, 2.0 fF early) gave 1.24 ps. The
scripts of commit cdaf6a0 had corrected this difference at the data pins
only.

``flow/handoff_liberty.tcl`` (commit a1cce14) no longer derives the
corrections term by term. It times the block with its derates and the
BUFx4 of the constraints on every input, clock ports included, then times
the raw model in a small top in OpenSTA as the comparison will, and moves
each input check by what the top's slack has over the block's, edge by
edge, and each clock-to-output table by what the block's arrival at the
port has over the top's, divided by the chip's 5% derate (late in the
model, early in the early model). The first version of this fix added the
clock driver's term to the old formula, and it still left differences of
-0.003 to +0.003 ps in scan_shift at the slow corner. With the top fitted
directly and no margin, five models read within 0.001 ps of the block
either way (func_lo at the slow corner was not run so), and the scan_shift
model at the slow corner from -0.003 to +0.002 ps, better at
``scan_in[13]``, ``scan_in[20]``, ``scan_in[35]`` and ``scan_in[43]`` (the
models written into a scratch folder and compared with the block tables of
release 1.0.2's hand-off)::

   handoff_compare: beyond limit, optimistic: scan_in[13] setup: block 9394.427, model 9394.429, difference +0.002 ps

OpenSTA keeps times as single-precision floats, which resolve 0.98 fs
between 8,192 and 16,384 ps, the range of every slack and required time in
scan_shift (10,000 ps period), and 0.12 fs in the functional modes. A slack
takes about five roundings at that size on each side, so two exact fits can
differ by about 5 fs. The models therefore move every slack at the top by
a further 10 fs to the worse side (``HANDOFF_MARGIN_PS``), and the
comparison now fails a model that reads better than the block by any
amount, or more than 3 ps worse (``HANDOFF_OPTIMISM_PS`` 0,
``HANDOFF_PESSIMISM_PS`` 3).

The models also declare VDD and VSS as supply pins: ``pg_pin`` with
``voltage_map`` at the library's nominal voltage (0.63 V slow, 0.77 V fast)
and ``related_power_pin`` and ``related_ground_pin`` on every signal pin, as
the kit's cells do. OpenSTA reads them as power and ground ports, no longer
as pins of the instance, and the model session now fails unless both
models have exactly the abstract's supply pins as such.

``make -j2 handoff HANDOFF_DIR=<hand-off folder> HANDOFF_CPUS=13-14
THREADS=2`` on release 1.0.2's build (de4f00e, stamps checked) passed in
1,164 s, with 2,279 s in the tool sessions, from an empty folder. Every
view but the models is the same as in the release 1.0.2 hand-off (same
SHA-256, the SPEFs apart from their dates), and so are the six block
tables. The model sessions took 105 to 124 s each on two cores, the block
sessions 107 to 122 s and the SDC sessions 117 to 140 s::

   handoff_liberty: scan_shift slow: 422 check values moved to the block's slack with its derates and drivers, by up to 47.96 ps
   handoff_liberty: scan_shift slow: 448 clock-to-output tables moved to the block's late arrival by up to 2.21 ps, and to its early arrival by up to 190.35 ps in angora_pcs_scan_shift_slow_early.lib
   handoff_liberty: scan_shift slow: VDD and VSS as supply pins at 0.63 V, a margin of 0.01 ps on every slack
   handoff_compare: setup: difference highest -0.008 ps at scan_in[14], scan_in[18], scan_in[20], scan_in[35], scan_in[43], scan_out[22], lowest -0.012 ps at dfi_phyupd_req, scan_in[4], ...
   PASS handoff_compare model_scan_shift_slow.txt against block_scan_shift_slow.txt: every slack within the limits (model at most 0 ps better and 3 ps worse than the block)

The early tables move far (190 ps) because the raw model holds the late
arrival only, and an output such as ``fab_req_ready`` has a short path
beside its long one.

.. list-table:: Model slack minus block slack, highest and lowest over every port (ps), release 1.0.2's build, scripts of 337e53b (before) and a1cce14 (after)
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func_hi slow
     - -0.107 to +1.245
     - -0.011 to -0.009
     - -0.108 to +1.240
     - -0.011 to -0.009
   * - func_hi fast
     - -0.103 to +0.591
     - -0.011 to -0.009
     - -0.103 to +0.591
     - -0.011 to -0.009
   * - func_lo slow
     - -0.106 to +1.245
     - -0.011 to -0.009
     - -0.108 to +1.238
     - -0.010 to -0.009
   * - func_lo fast
     - -0.101 to +0.590
     - -0.011 to -0.009
     - -0.101 to +0.590
     - -0.011 to -0.009
   * - scan_shift slow
     - -1.480 to +2.281
     - -0.012 to -0.008
     - -1.482 to +2.279
     - -0.011 to -0.009
   * - scan_shift fast
     - -0.963 to +1.321
     - -0.011 to -0.008
     - -0.963 to +1.319
     - -0.011 to -0.009

Under the new limits, release 1.0.2's own models fail in every mode and
corner, with 234 to 336 slacks that read better than the block, for
example in func_hi at the slow corner::

   handoff_compare: beyond limit, optimistic: dfi_col_p0[1] hold: block 329.100, model 330.340, difference +1.240 ps

``make handoff_compare_bad`` now edits two arcs of the func_hi slow model,
one 5 ps slower and one 0.01 ps faster, and both fail at their port
alone::

   handoff_compare: beyond limit, pessimistic: dfi_col_p0[0] setup: block 197.997, model 192.747, difference -5.250 ps
   handoff_compare: beyond limit, optimistic: dfi_col_p1[0] setup: block 179.826, model 179.837, difference +0.011 ps
   handoff_compare_bad: the edited arcs fail the comparison at dfi_col_p0[0] (pessimistic) and dfi_col_p1[0] (optimistic) alone

The supply check was run by hand on three models. Release 1.0.2's func_hi
slow model, with VDD and VSS as plain inputs, and a copy of the new one
without its supply pins both stop with ``The model has 341 signal pins and
the abstract 339`` (in OpenROAD the instance then shows VDD and VSS as
pins). The new late model with an early model that has no supply
pins stops with ``angora_pcs_func_hi_slow/angora_pcs has supply pins {},
the abstract {VSS VDD}``.

Other drivers at the reset and strap pins
"""""""""""""""""""""""""""""""""""""""""

The models' checks are single values, fitted with the BUFx4 at every input.
``make handoff_drivers`` (``flow/handoff_drivers.tcl``) times the block as
the model's writer does and the func_hi model in a top, with each of eight
RVT drivers on ``rst_fab_n``, ``rst_sch_n`` and ``strap_rate_lo`` in turn.
It took 88 s (slow) and 93 s (fast) on the same folder::

   strap_rate_lo HB1xp67_ASAP7_75t_R 564.775 588.821 +24.046 +24.056
   strap_rate_lo BUFx2_ASAP7_75t_R 705.526 710.238 +4.712 +4.722
   strap_rate_lo BUFx4_ASAP7_75t_R 738.784 738.774 -0.010 +0.000
   strap_rate_lo BUFx24_ASAP7_75t_R 851.629 853.566 +1.937 +1.947   (fast)

At the slow corner a weaker driver than BUFx4 reads better than the block,
by up to 24.0 ps with HB1xp67, and a stronger one up to 2.3 ps worse. At
the fast corner the stronger ones read better, by up to 1.9 ps with BUFx24.
The integration notes give the whole table and what the integrator must do
(Timing with the models, Other drivers at the reset and strap pins). The
figures are for func_hi only.

Release 1.1 views
"""""""""""""""""

``make handoff_counter_clear`` runs ``make handoff`` on the ECO's routed
database and GDS, its sign-off extraction and a folder of its own. The ECO
layout is not built yet. Without it the target stops at the stamp::

   handoff: no build/counter_clear/eco_route/angora_pcs.odb

It was run on the released layout instead, with the ECO's inputs named on
the command line (``HANDOFF_ECO_ODB``, ``HANDOFF_ECO_GDS``,
``HANDOFF_ECO_SPEF_DIR``, ``HANDOFF_ECO_DIR``). The folder's stamp holds the
SHA-256 of that database and GDS and the settings::

   4e3860f17e915e9afb76ea937c0abea7e29aa2a5a77b62db1915cb4394180e0c  build/eco_swap/angora_pcs.odb
   081cedec3cfec24248376fb14bfe83ab1c667f4ad0c9afc0d2cf6f2d95b0b6c1  build/eco_swap/angora_pcs.gds

``make -j2 handoff_counter_clear`` with those names, ``HANDOFF_CPUS=13-14``
and ``THREADS=2`` passed in 1,280 s (2,521 s in the tool sessions, beside
other jobs on the machine). Its twelve models, six SDCs, LEF and netlist
are the same, byte for byte, as those of ``make handoff`` above, and all
six comparisons pass with the same figures. Run again with the same inputs
it took 1 s and wrote nothing, since the stamp was unchanged. The stamp
alone (``make <folder>/inputs``) written into a scratch folder three times,
twice with the same database and then with the ECO stage's
(``build/eco/angora_pcs.odb``), kept its date the second time and was
written again the third, with that database's digest.

Not checked: the release 1.1 views themselves, since the ECO layout does
not exist; whether the ECO's stages were built from this checkout, since
``make check_stamps`` covers the released flow only and the ECO's layout
stages have no stamps yet; the models and SDCs in a chip-level run; other
drivers than BUFx4 at inputs other than the reset and strap pins.
