=============================
Angora-PCS integration notes
=============================

Angora-PCS is the command scheduler of one HBM3 channel, hardened as one flat
block in ASAP7. In the channel it sits between the network-on-chip adapter,
which abuts its west edge, and the PHY, which abuts its east edge. Requests
and credits cross the west edge, HBM3 commands, tags and the PHY handshakes
cross the east edge, and test, reset and strap pins are on the south edge.
The function and the ports are specified in *Angora-PCS specification* and
*Angora-PCS interface*. The figures of the current layout are kept in one
table under Figures, each with the run and the commit that produced it.


Placement
=========

The block is a 2:1 rectangle with its long axis west to east, and it is
placed in R0. The west edge then faces the NoC adapter and the east edge the
PHY, and the pins need no crossing in the channel. West and east pins are on
M4 and south pins on M5, and their order and centres are in the pin order
file that ``make handoff`` writes. For example, ``clk_hbm_a`` and
``clk_hbm_b`` sit at the middle of the east edge, beside the clock switch,
and ``clk_fab`` at the middle of the west edge. Nothing is on the north
edge.

The block uses M1 to M7, and the abstract blocks each of them over the
whole outline, so the channel crosses the block only on M8 and M9. Only R0
has been analyzed. MY and R180 would put the NoC pins on the PHY side, and
MX puts the south pins on the north edge under a power grid that was not
analyzed in that position.


Power
=====

The block's supply pins are its M7 straps, which run north to south over
the full height of the core, VDD and VSS each at a 10.8 um pitch. The
block's grid and its IR drop figure assume a chip grid with M8 straps in VDD
and VSS pairs 50 um apart, at about a quarter and three quarters of the
block's height, each strap joined to every M7 strap of its net that it
crosses.

.. list-table:: M8 straps that the IR drop figure assumes
   :header-rows: 1

   * - Net
     - Centre lines (um from the block's south edge)
     - Joined to
   * - VDD
     - 27.0 and 77.0
     - each of the 20 VDD straps on M7
   * - VSS
     - 30.0 and 80.0
     - each of the 20 VSS straps on M7

The drop was taken from those joints, so the drop in the chip's M8 and M9
grid and its bumps adds to it. The block's own drop (Figures) uses most of
the specification's 3% per rail. If the chip holds the whole path from the
bumps to the cells to 3%, only the rest, about a third of a point on the
current layout, is left for M9, M8 and the bumps above the block. The chip
grid must then be dense over the block, or the limit must be shared out
between the levels again. Note that ASAP7 gives M8 and M9 no resistance, so
a chip-level drop analysis needs a ``set_layer_rc`` on both layers first.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - Clock
     - Pin
     - Frequency
     - Source and use
   * - ``clk_fab``
     - west
     - 1.0 GHz
     - The NoC clock. Ingress, the fabric sides of both FIFOs and the credit
       output register.
   * - ``clk_hbm_a``
     - east
     - 800 MHz
     - The PHY PLL output for 6.4 Gb/s stacks, the same output that the PHY
       captures the commands on. Becomes clk_sch in func_hi.
   * - ``clk_hbm_b``
     - east
     - 600 MHz
     - The same for 4.8 Gb/s stacks. Becomes clk_sch in func_lo.
   * - ``clk_scan``
     - south
     - 100 MHz
     - Shift only. In test mode it clocks every flop, the clk_fab flops
       included. Held low outside shift.

The three functional clocks are asynchronous to one another. The PHY
captures the east outputs on the PLL output itself, and the east budgets
count from that clock at the block's pins, so our tree's insertion is spent
inside them. The channel must therefore bring ``clk_hbm_a`` and
``clk_hbm_b`` to the block and to the PHY's capture flops from the same PLL
outputs with little skew between the two. Any skew between the block's pin
and the PHY's capture clock comes out of the output budget (setup) or out of
the 40 ps that outputs are held past the edge (hold).

The west budgets count from the mean clock arrival at the block's port
registers. The adapter's registers should therefore be clocked at that
arrival, which is the block's clk_fab insertion (Figures). The Liberty
models contain the real arcs from each clock pin, so the chip's timing with
them needs no separate latency. For the same reason the port-only SDCs
count every budget from the clock at the block's pin: a west budget there
is the one below, moved by the block's mean clk_fab arrival at that corner.


Resets and strap
================

Both reset pins are asynchronous and active low. ``rst_fab_n`` resets the
clk_fab side and goes with the front end's reset. ``rst_sch_n`` resets the
scheduler and its registers, and the PHY must be reset with it and must hold
``dfi_init_complete`` low before ``rst_sch_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Pin
     - Minimum low
     - Note
   * - ``rst_fab_n``
     - 20 ns
     - Long enough for a clk_sch stopped in a rate switch to answer
   * - ``rst_sch_n``
     - 5 ns
     - One clk_fab period with margin
   * - both together
     - each its own
     - Released in either order

The derivation is in *Angora-PCS specification* (Resets, Minimum lengths).
``strap_rate_lo`` selects the rate after a clk_sch reset (1 for clk_hbm_b).
It must be stable while ``rst_sch_n`` is low and must name a PLL that runs.
In shift both reset pins are held high. The reset and strap pins are timed
as unclocked inputs with at most 1000 ps from the pin and no hold check.


Front end after a reset
=======================

What is seen at each port is given in *Angora-PCS interface* (Resets). The
front end must do the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - The front end
   * - ``rst_fab_n``
     - Is reset with the pin. Requests already queued in the block still
       issue, with their old IDs on the tags, and return no credit. It must
       discard read data and refill no write buffer until
       ``fab_req_ready`` rises.
   * - ``rst_sch_n``
     - May still receive credits in the first three clk_fab edges after the
       pin falls. The first word after the reset is a reset credit, on which
       it reclaims every outstanding ID and write-buffer pointer.
   * - Both
     - Gets a reset credit with nothing to reclaim.
   * - Any
     - May offer a packet in the first cycle in which ``fab_req_ready`` is
       high, and it is taken like any other.


Scan
====

There are 48 chains, each from ``scan_in[i]`` to ``scan_out[i]``, shifted on
``clk_scan`` with ``test_mode`` and ``scan_en`` at 1. The scan flops have
only an inverting output, so a chain of odd length inverts its data. The
length of each chain is under Figures. The reset synchronizers and the
clock switch's handshake flops have asynchronous resets and are on no chain.


Port budgets
============

The budgets below are in ps from the named clock at the block's pin (the
west ones from the mean arrival at the port registers, as under Clocks),
with 40 ps of setup and 8 ps of hold uncertainty on every clock. They come
from the block's mode constraints, and the integrator's SDC of each mode
and corner that ``make handoff`` writes holds them counted from the clock
pins, as under Clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - func_hi
     - func_lo
     - scan_shift
   * - ``fab_req_valid``, ``fab_req_data`` (in)
     - clk_fab, 400 max, 0 min
     - clk_fab, 400 max, 0 min
     - clk_scan, 400 max, 0 min
   * - ``fab_req_ready``, ``fab_crd_valid``, ``fab_crd_data`` (out, 5 fF)
     - clk_fab, 400 max, -40 min
     - clk_fab, 400 max, -40 min
     - clk_scan, 400 max, 0 min
   * - ``dfi_row_*``, ``dfi_col_*``, ``dp_tag_*``, ``dfi_init_start``,
       ``dfi_frequency``, ``dfi_phyupd_ack`` (out, 10 fF)
     - clk_hbm_a, 560 max, -40 min
     - clk_hbm_b, 750 max, -40 min
     - clk_scan, 400 max, 0 min
   * - ``dfi_init_complete``, ``dfi_phyupd_req`` (in)
     - clk_hbm_a, 500 max, 0 min
     - clk_hbm_b, 670 max, 0 min
     - clk_scan, 400 max, 0 min
   * - ``scan_in`` (in)
     - held at 0
     - held at 0
     - clk_scan, 400 max, 0 min
   * - ``scan_out`` (out, 5 fF)
     - 1000 from the last flop, no hold
     - 1000 from the last flop, no hold
     - clk_scan, 400 max, 0 min
   * - ``test_mode``, ``scan_en``
     - held at 0
     - held at 0
     - held at 1
   * - ``clk_scan``, ``clk_fab``
     - clk_scan held at 0
     - clk_scan held at 0
     - clk_fab held at 0

The two status inputs pass a synchronizer inside but are still timed as
synchronous inputs. Sign-off drove every input from a BUFx4 of the kit, and
the views carry no driver, so the chip's own drivers apply.


Estimates
=========

The descriptor store (``fakeregfile_32x46``) has a typical Liberty view only.
The block's constraints derate it by 40% late at the slow corner and 25%
early at the fast corner, so every figure that rests on it is an estimate:

* the setup and hold slack of the paths through the eight stores, among
  them the descriptor reads into the completion word,
* the 50 ps of hold at the store inputs,
* the block's power and the IR drop figure, which include 1.5 mW for each
  store on top of its view's own figure,
* the store's read delay in the gate-level simulation.

The checks of the hand-off Liberty models carry the block's derates, the
store's among them, and their delay arcs carry none, so a clock-to-output
arc that passes a store uses its typical view unscaled and is an estimate
too.


Hand-off views
==============

``make handoff`` builds the views into the build folder from the last ECO
stage's routed database and GDS (``HANDOFF_ODB`` and ``HANDOFF_GDS`` name
others). It first checks that every stage of the build was made from the
checkout's files (``make check_stamps``) and stops if one was not.
Each view has its own rule, and a view that can't be written fails the
target, as does a model that differs from the block (Timing with the
models). On three cores, ``make -j3 handoff THREADS=3`` takes about 12
minutes, most of it in the timing sessions that load the whole block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and check
   * - ``angora_pcs.gds``
     - The layout. The descriptor store cells are empty, because the kit has
       no GDS of them.
   * - ``angora_pcs.lef``
     - Abstract with 339 signal pins, VDD and VSS as the M7 straps (USE
       POWER, USE GROUND) and M1 to M7 blocked. Fails when the database has
       unrouted nets, a supply pin is not on M7, or a pin is missing.
   * - ``angora_pcs.v``, ``angora_pcs_physical.v``, ``angora_pcs_power.v``
     - Routed netlist without fillers and taps, with them, and with them and
       the supply pins
   * - ``sdc/<mode>_<corner>.sdc``
     - Ports and clocks only, for func_hi, func_lo and scan_shift at the
       slow and fast corners. Written from the mode constraints at that
       corner, with every budget counted from the clock pins and the input
       transitions of the sign-off driver, then read in OpenSTA on the
       routed netlist, and failed on any warning or any internal object.
   * - ``spef/angora_pcs_<corner>.spef``
     - OpenRCX with the kit's rules, slow and fast, each in its own session.
       The kit's rules have one process corner, so both are alike.
       ``spef/compare.txt`` gives the total capacitance against the sign-off
       extraction.
   * - ``lib/angora_pcs_<mode>_<corner>.lib``, ``lib/angora_pcs_<mode>_<corner>_early.lib``
     - Timing models for each mode at the slow and fast corners, each from a
       session with only that corner's views and SPEF, the port-only SDC of
       that mode and corner, and the closed PHY clock stopped at the clock
       switch as in the mode's own SDC. The first is read for late analysis
       and the second, whose clock-to-output arcs hold the early arrivals,
       for early analysis (``read_liberty -max`` and ``-min``). Both are
       compared with the block's own port timing, and a model that differs
       by more than 3 ps fails the target (Timing with the models).
   * - ``angora_pcs_pins.csv``
     - Port, direction, side, layer, centre and order along the edge. Fails
       on a port without a pin shape on the die edge.
   * - ``manifest.txt``
     - File, bytes and SHA-256 of each view, and for the GDS and both SPEFs
       a second SHA-256 without their dates
       (``python3 scripts/compare_builds.py --digest FILE``)

The port-only SDCs can't hold the clock switch's internal case analysis, so
read alone on the block's netlist they let both PHY clocks reach the flops.
Flat timing of the block in the channel must therefore also set the switch
as the mode's SDC does (the OR input of the closed PHY clock at 0). Flat
timing must also read the block's own mode SDC, because the port-only SDCs
count their budgets from the clock pins with the block's latency in them.


Timing with the models
======================

Every model is checked against the block before it is handed over. ``make
handoff`` places the model and the abstract as one instance in a top whose
ports carry the pins' names, drives each input with the BUFx4 that sign-off
assumes, derates the model's cells and nets by 5% early and late, and times
it with the port-only SDC of its mode and corner, clocks propagated from the
top's pins. The block itself is timed as sign-off times it, on the routed
database with the sign-off extraction of that corner and the mode's own
SDC. The worst setup and hold slack of every port must agree within 3 ps,
which is less than the smallest sign-off margins (+3.7 ps setup, +4.1 ps
hold), so a port that sign-off passes by more than that can't read as
failing at the top, and the reverse.

The chip should therefore time the block as this top does. The model's
delay arcs take the chip's derates like any cell, while its setup and hold
checks already carry the block's own and take none. The early model is
read for early analysis, for example
``read_liberty -max lib/angora_pcs_func_hi_slow.lib`` and
``read_liberty -min lib/angora_pcs_func_hi_slow_early.lib``. The port-only
SDC of the corner goes with them.

.. list-table:: Largest difference, model minus block, on the build of release 1.0.1 (commit 5e8c995) with the hand-off scripts of commit d8d5921 (before) and cdaf6a0 (after), run record *Hand-off views*
   :header-rows: 1
   :widths: 18 20 20 20 22

   * - Mode, corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - func_hi, slow
     - -9.4 at ``strap_rate_lo``
     - +1.2 at ``strap_rate_lo``
     - +1.2 at ``dfi_col_p0[7]`` and others
     - +1.2 at ``dfi_col_p0[7]`` and others
   * - func_hi, fast
     - -6.2 at ``strap_rate_lo``
     - +0.6 at ``dfi_init_complete``
     - +0.6 at ``fab_req_data[0]``
     - +0.6 at ``dfi_col_p0[1]`` and others
   * - func_lo, slow
     - -9.4 at ``strap_rate_lo``
     - +1.2 at ``strap_rate_lo``
     - +1.2 at ``dfi_col_p0[0]`` and others
     - +1.2 at ``dfi_col_p0[0]`` and others
   * - func_lo, fast
     - -6.2 at ``strap_rate_lo``
     - +0.6 at ``dfi_init_complete``
     - +0.6 at ``fab_req_data[0]``
     - +0.6 at ``dfi_col_p0[0]`` and others
   * - scan_shift, slow
     - -14.6 at ``scan_in[15]``
     - +2.3 at ``dfi_init_complete`` and others
     - -17.8 at ``scan_in[9]``
     - +2.3 at ``dfi_col_p0[1]`` and others
   * - scan_shift, fast
     - -9.4 at ``scan_in[15]``
     - +1.3 at ``scan_in[34]``
     - -11.3 at ``scan_in[9]``
     - +1.3 at ``dfi_col_p0[0]`` and others

Before, 2 ports of each functional model and over 100 of each scan_shift
model were beyond 3 ps and ``make handoff`` failed. Now every port of
every model is within 2.3 ps and it passes. Three things were added to
the models for that. Each input check also carries the difference between
the BUFx4 driving the model's lumped pin capacitance and the same driver on
the block's extracted net, up to 11.4 ps at ``strap_rate_lo``, whose net
inside is long. A chip that drives the reset and strap pins with another
cell will see part of that difference again. Each input budget that the
block counts from a clk_sch register carries its common-path credit, up to
16.6 ps at the south inputs in scan_shift. Each output budget with such a
register is moved by the clock arrival at which sign-off captures the port,
which for the two scan outputs whose chains end on the clk_fab tree lies
up to 10.4 ps before the register's own arrival.


Figures
=======

The figures are from release 1.0.2, the layout of commit de4f00e, built
from an empty build folder in one invocation of ``make signoff``.
"Sign-off" is the sign-off command in that run, "own checks" the project's
checks in the same run, "gate level" its routed-netlist runs, and
"hand-off" ``make handoff`` on the same build at commit 337e53b (run record
*Release 1.0.2*). The figures equal release 1.0.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Die
     - 213.84 x 106.92 um (22,864 um2)
     - sign-off
   * - Cells, core utilization
     - 76,607, 57.0%
     - sign-off
   * - Signal pins, west, east, south
     - 104, 133, 102
     - hand-off
   * - clk_sch insertion from the east pins and skew, slow corner
     - 332 and 29 ps (func_hi), 330 and 29 ps (func_lo); 71 ps with the early derate at the earliest sink; 230 ps at the fast corner
     - own checks
   * - clk_fab insertion and skew, slow corner
     - 137 and 23 ps
     - own checks
   * - Clock skew and port skew
     - 25 and 12 ps
     - sign-off
   * - Setup slack, slow corner
     - +3.7 ps in func_hi, +9.7 ps in func_lo, +292 ps in scan_shift
     - sign-off
   * - Hold slack, fast corner
     - +4.1 ps in func_hi and func_lo, +5.1 ps in scan_shift
     - sign-off
   * - Clock-pin slew, typical corner
     - 52.0 ps, limit 60 ps
     - sign-off
   * - Static IR drop, power
     - 2.68% (18.8 mV) of 3%, at 46.6 mW in *test=workload_hi*
     - sign-off
   * - Wire, DRC
     - 509 mm, 0 router violations, 0 deck markers
     - sign-off
   * - Scan chains
     - 48 chains, longest 260; flush and pattern pass on the routed netlist
     - own checks
   * - Latency, idle bank, routed netlist
     - 8 clk_sch cycles at both corners, limit 10
     - gate level
   * - Shortest clk_sch phase at a flop
     - 598 ps slow, 617 ps fast, against 625 ps (open)
     - gate level
   * - Total capacitance, OpenRCX
     - 89,246.4 fF, equal to the sign-off extraction
     - hand-off


What is signed off
==================

On the layout of release 1.0.2 (commit de4f00e) the sign-off command gives
SIGNOFF PASS, in ``make signoff`` and in ``signoff run
signoff/angora_pcs.toml --release`` (run record *Release 1.0.2*). The design
is not signed off against every target: the gate-level run of the rate
switch misses its 625 ps phase target (598 ps at a flop at the slow
corner), because every cell of the clk_sch path delays the falling edge
more than the rising one. The figures of the descriptor store paths rest on
its typical-only view and are estimates.

The hand-off views are not checked by sign-off. The LEF, the Liberty models
and the port-only SDCs have been read into a top of the block alone and
timed against the block (Timing with the models), where every port of
every model agrees with the block within 2.3 ps on release 1.0.2's build.
They have not been read into a chip-level run, and flat timing of the block in
the channel has not been run.
