ECO on the routed database
==========================

The ECO stages take the routed database and fix what the sign-off run
still finds there. The routed layout is first extracted by ``signoff run
signoff/angora_pcs.toml -D layout=route --only parasitics``, so that the ECO
times with the same parasitics as sign-off. Then one OpenROAD session a mode
edits the netlist (``flow/eco_edit.tcl``):

- func_hi (``eco_func``): a clock net whose register clock pins read more
  than 60 ps of slew at the slow corner is split, the farthest half of the
  sinks on its fuller side going to a new BUFx12f at their centre. Setup is
  then repaired with 10 ps of margin and hold with 5 ps.
- scan_shift (``eco_shift``): hold of the chains and scan ports, 5 ps of
  margin.

In each session the filler cells are removed, and every cell that the
repair did not add or resize to another outline is locked during
legalisation, so a cell swapped to a Vt flavour keeps its place. The nets of
new and moved cells lose their wires, and the incremental global route drops
the wires of every other net that the repair changed (a pin swap, loads
moved to a new buffer, a master swapped in place), so all of them are routed
again. ``make eco``
(``flow/eco.tcl``) then routes in detail around the kept wires. If the
router stops on a pin without access (``DRT-1231``), the next attempt also
unroutes that pin's net, and the third routes every signal net from its
guides. It checks antennas and places the filler cells. Each session writes
``eco_<mode>.rpt`` (every cell added, resized, swapped in place,
reconnected or removed) and a one-line summary.

Last, ``make eco_swap`` (``flow/eco_swap.tcl``) times the ECO layout in
func_hi with the sign-off extraction of that layout (``-D layout=eco``).
Along every path within 2 ps of zero it tries the path's cells, longest
delay first, in each Vt flavour or drive of the same outline and pins, and
keeps a swap that gains at the endpoint, leaves the worst slack no worse and
holds the cell's hold slack at the fast corner above 2 ps. Registers, clock
cells and cells that drive scan pins stay as they are, and SLVT stops at
20% of cells. Such a swap moves no wire, so the extraction stays valid, and
the stage repeats its rounds until no path is within the margin. It writes
``eco_swap.rpt`` and ``eco_swap_trials.log`` (every swap tried).

Trial on the layout of 5a96e51
------------------------------

The edit sessions were tried on the routed database of the second whole
sign-off run, with that run's SS and FF extraction. Their timing before the
edits equalled the sign-off run's to the tenth of a picosecond (func_hi
-8.1 ps and TNS -11.5 ps at SS, hold +1.5 ps at FF; scan_shift hold -3.7 ps
at FF against sign-off's -3.6 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After eco_func
     - After eco_shift
   * - func_hi setup, SS (ps)
     - -8.1 (TNS -11.5)
     - +6.6
     - not timed
   * - func_hi hold, FF (ps)
     - +1.5
     - +5.1
     - not timed
   * - scan_shift hold, FF (ps)
     - -3.7
     - not timed
     - +5.0
   * - Clock nets split
     -
     - 1 (``clknet_leaf_14_clk_fab_tree``, 9 of 30 sinks)
     - 0
   * - Cells added, resized
     -
     - 6, 2 (two Vt swaps to SLVT)
     - 13, 0
   * - SLVT share
     - 10.0%
     - 10.0%
     - 10.0%

The clk_fab leaf that failed the slew limit spans the west strip from
7.5 um to 99 um, because the clk_fab reset synchronizer is pinned at the
south-west corner and the ingress words lie at the north end of the same
cluster. Its split moved the nine southern sinks, the synchronizer among
them, to a buffer at (12.3, 19.1).

The first try limited the split to clock pins of any cell and so also split
four clk_sch nets above the leaves, whose only register pins were macro
clock gates. The gates are nodes of the tree, balanced by the tree builder,
so they are no longer counted as sinks.

The detailed route of the trial kept the routed wires and rerouted only the
nets that the edits touched. After 30 minutes, in its third pass, it
stopped::

   [ERROR DRT-1231] Pin u_scheduler.g_pc\[0\].u_arbiter.count\[97\]_reg/SE does not have access point

The flop lies at (4.9, 48.6), far from every new cell, and its net was not
touched. The router had computed pin access again with the old wires in
place. The ECO route therefore now removes every signal wire and routes
again from the global-route guides, which every net keeps, at the cost of a
full detailed route (about an hour). The trial was not routed again.

On the layout of 7586885
------------------------

``make eco`` ran on the routed database of the third whole sign-off run
(*Sign-off runs*), in a checkout of commit e36803f, whose flow to the route
stage is the same, so that every earlier stage was reused from its stamp.
Two faults of the first attempt were fixed on the way. Setup repair stopped
in rebuffering (``RSZ-0074``: the global route of the two-pin net of
``u_sch_reset_sync.stage[3]_reg/QN`` reached one pin), so setup is now
repaired by sizing, Vt swaps and pin swaps only. The third run's sign-off
also found two pins over the 320 ps slew limit, which the sessions did not
look at, so func_hi now steps up the driver of such a net first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (sign-off extraction)
     - After eco_func
     - After eco_shift
   * - func_hi setup, SS (ps)
     - -10.5 (TNS -33.5, 27 endpoints within the 5 ps margin)
     - +5.6
     - not timed
   * - func_hi hold, FF (ps)
     - +3.6
     - +5.1
     - not timed
   * - scan_shift hold, FF (ps)
     - -4.8
     - not timed
     - +5.1
   * - Pins over the slew limit, SS
     - 2
     - 0
     - not timed
   * - Clock nets split
     -
     - 0 (no register clock pin over 60 ps at SS)
     - 0
   * - Cells added, resized
     -
     - 1 hold buffer; 19 resized (16 to SLVT, 2 up in drive, 1 OR3x1 to
       OR3x2 for the slew), 2 pin swaps
     - 7 hold buffers
   * - Nets routed globally again
     -
     - 56
     - 13

The sessions took 205 s and 137 s. The detailed route of every signal net
from its guides took 3,964 s at 6 threads (57 minutes in the router, peak
24.8 GB) and ended with 0 violations, and then 76,607 cells at 57.0% of the
core, 8.4% of them SLVT.

``signoff run signoff/angora_pcs.toml --record`` then ran on the ECO layout
(in the checkout of e36803f, 1,006 s) and wrote ``runs/signoff.csv``::

   SIGNOFF FAIL angora_pcs (not signed off): 27 passed; failed: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

slack and clocks passed every item and failed only on their pending rows
from the second run, which had nothing under them any more, so both rows
were removed. frozen passed against the routed database (8 cells added, 19
resized, none moved or removed). The router's fresh pass cost some of the
margin that the sessions left:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Routed, third run
     - ECO layout
   * - Setup, func_hi / func_lo / scan_shift, SS (ps)
     - -10.5 / +7.9 / +292.5
     - +2.3 / +6.4 / +292.1
   * - Hold, func_hi / scan_shift, FF (ps)
     - +3.6 / -4.1
     - +4.2 / +4.8
   * - Pins over the slew limit
     - 2
     - 0
   * - Worst clock-pin slew, typical corner (ps)
     - 52.0
     - 52.7
   * - Clock skew and port skew (ps)
     - 25 and 12
     - 25 and 12
   * - Static IR drop, power
     - 2.68%, 46.6 mW
     - 2.68% (18.8 mV), 46.6 mW
   * - Wire, vias, DRC markers
     - 509 mm, 890,449, 0
     - 509 mm, 890,454, 0


Clean rebuild of 33a46e0
------------------------

``make signoff`` from a clean checkout of 33a46e0 with an empty build
folder (6 threads) did not give the release's layout. Its ECO sessions made
other edits (func_hi: 2 cells added and 11 resized, +5.9 ps in the session;
scan_shift: 6 added), and after the full reroute the sign-off run failed on
setup::

   fail setup/func_hi/SS: -0.00364 ns (at least 0), u_ingress_fifo.read_binary[0]_reg/QN to u_scheduler.g_bank[17].u_queue.entry_row[96]_reg/D; 5 of 25296 endpoints miss, by 0.01114 ns in all

Two causes were looked for.

Why the layouts differ. The clean build of release 1.0.1 (*Release 1.0.1*), whose stages up to the
route read the same files, was compared stage by stage with the build that
holds release 1.0. The synthesized
netlist and the floorplan, power grid, placement and clock tree checkpoints
are byte-identical, so the floorplan and power grid checkpoints that a
hand-off run had rebuilt at 4 threads are the same as those of 6 threads
and play no part. At postcts the netlists are identical, but two hold
buffers on the east edge (``hold6324``, ``hold6352`` at x = 212.4 um) come
out mirrored the other way (MX against R180, MY against R0): the mirroring
step after legalisation does not repeat from one run to the next here. By
the global-route stage the placement is equal again, but the guides of one
net next to them, ``dfi_init_start``, take another column, and in the
routed DEF that net's wires differ (five lines). In this rebuild nothing
else differed, its routed timing equalled release 1.0's (-10.5 ps in func_hi
before the ECO), and its eco_func edits equal those of the trial below. The
earlier clean build whose sign-off failed was not kept, so which parts of its
route differed is not known. The flow therefore does not promise the same
layout twice, even at one thread count, and the ECO must close whatever
route it gets.

Why the reroute costs setup. The edit sessions time the nets of the cells
that they change with the resizer's estimate, because a change drops the
extraction of those nets. The old ECO route then unrouted every signal net
and routed again from the guides, so each net of a long path (the ingress
read pointer drives the row to all 32 bank queues through sixteen
repeaters) took a new route. The clean build lost 9.5 ps that way. With
only the touched nets rerouted, the loss fell but did not vanish. On the
routed layout of 7586885 (trial below), the session left +10.0 ps, and the
extraction of the routed ECO layout gave +1.3 ps, on a path from
``u_rate_ctrl.hold_all_reg`` to an arbiter's ``ready`` flop. The nets are
routed again because of the incremental global route as well as the edits.
After eco_func, 127 signal nets had no wires where the session had unrouted
39, since the global route drops the wires of every net that it routes
again, including those of cells swapped to another Vt.

Fixes, all in the ECO stages:

- the detailed route keeps every wire that the edits leave, which took
  2,071 s in place of 3,964 s;
- 10 ps of setup margin in the sessions, to cover the loss seen above;
- ``make eco_swap`` on the routed ECO layout, timed with its own sign-off
  extraction, closes what is left without moving a wire.

Better buffering of the dispatch broadcast would shorten the path itself,
but it changes placement, and it was not tried.

Trial on the routed layout of 7586885
-------------------------------------

The new stages ran on the routed database of release 1.0's build, with its
extraction (trial folder, 6 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After eco_func and eco_shift (session)
     - ECO layout (extraction)
     - After eco_swap
   * - func_hi setup, SS (ps)
     - -10.5
     - +10.0
     - +1.3
     - +3.7
   * - Hold, func_hi / scan_shift, FF (ps)
     - +3.6 / -4.8
     - +5.1 / +5.1
     - +5.1 / not timed
     - +5.1 / not timed
   * - Cells added, resized
     -
     - 8, 39 (34 of them Vt swaps)
     -
     - 1 swap (NOR2x1 LVT to SLVT)
   * - Stage time (s)
     -
     - 306 and 203
     - 2,071 (route, 0 violations, peak 27.4 GB)
     - 172, after a 416 s extraction

The extraction of the layout after the swap equals the one before it except
for the swapped cell's name in two ``*I`` lines. ``signoff run --only
parasitics,slack,electrical,clocks,frozen,lvs,drc`` on the swapped layout
passed every check: setup +3.7 ps in func_hi and +9.7 ps in func_lo, hold
+4.1 ps (func_hi, FF) and +5.1 ps (scan_shift, FF), clock-pin slew 52.0 ps,
frozen with 8 cells added, 40 resized and 151 nets rerouted, 0 DRC
violations, LVS clean. The trial's eco_func session ran again with the final
placement rule (a Vt swap stays locked), at 6 and at 3 threads, and both
reports list the same edits: the cells of the first session, and six pin
swaps that the report now names.

The first try of the swap stage crashed reading a path after a later timing
query (path objects live until the next query), and then took the first of
an endpoint's paths, not the worst (an endpoint can be reached from two
clocks); both are fixed.
