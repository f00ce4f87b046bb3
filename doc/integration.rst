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
Their nets run far inside the block, so the Liberty models are exact for
them only with the driver that the block assumes, a BUFx4 (Timing with the
models, Other drivers at the reset and strap pins).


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
       it reclaims every outstanding ID and write-buffer pointer, unless a
       clk_fab reset drops it first.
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

The hand-off Liberty models are fitted to the block's timing with all its
derates, the store's among them, so a model's check or clock-to-output arc
that passes a store is an estimate as well.


Hand-off views
==============

``make handoff`` builds the views into the build folder from the last ECO
stage's routed database and GDS (``HANDOFF_ODB`` and ``HANDOFF_GDS`` name
others). It first checks that every stage of the build was made from the
checkout's files (``make check_stamps``) and stops if one was not.
Each view has its own rule, and a view that can't be written fails the
target, as does a model that reads better than the block at any port or
more than 3 ps worse (Timing with the models). On two cores, ``make -j2
handoff THREADS=2`` took 19 minutes on release 1.0.2's build, most of it
in the timing sessions that load the whole block.

The views of releases 1.1 and 1.1.1, the counter clear ECO, came from the
ECO's final database by ``make handoff_counter_clear`` at commit 75af94b.
Release 1.2.1 is release 1.2's layout with Vt swaps, and ``make handoff``
writes its views.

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
       for early analysis (``read_liberty -max`` and ``-min``). VDD and VSS
       are supply pins (``pg_pin``). Both are compared with the block's own
       port timing, and a model that reads better than the block at any
       port, or more than 3 ps worse, fails the target (Timing with the
       models). A model without VDD and VSS as its supply pins fails too.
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
SDC. At every port, the model's worst setup and hold slack must never be
better than the block's and at most 3 ps worse. The 3 ps is less than the
smallest sign-off margins (+3.7 ps setup, +4.1 ps hold), so a port that
sign-off passes by more than that can't read as failing at the top.

The chip should therefore time the block as this top does. The model's
delay arcs take the chip's 5% like any cell, while its setup and hold
checks already carry the block's own derates and take none. The early model
is read for early analysis, for example
``read_liberty -max lib/angora_pcs_func_hi_slow.lib`` and
``read_liberty -min lib/angora_pcs_func_hi_slow_early.lib``. The port-only
SDC of the corner goes with them. Both models declare VDD and VSS as supply
pins (``pg_pin`` with the corner's ``voltage_map``, 0.63 V slow and 0.77 V
fast), and every signal pin names them as its related power and ground
pins, as the kit's cells do.

How the models are fitted
-------------------------

OpenROAD's model writer gives the block's internal arcs from an ideal ramp
at each pin. The top differs from the block in two ways that it can't see.
Its driver sees each model pin as one lumped capacitance, where in the
block the same driver drives the extracted net, whose resistance hides part
of the far end. And the block's pins load the driver less in early
analysis than in late (``clk_scan`` 5.2 against 5.8 fF), where the model
has one capacitance. Both matter most behind a
long net: at the reset and strap pins, and at the clock pins. With the
models of release 1.0.2, the early ``clk_scan`` edge reached the first clock
buffer's output 2.3 ps later at the top than in the block, so at the slow
corner in scan_shift every output read up to 2.3 ps better for hold and
every input up to 2.3 ps better for setup.

The model's writer therefore times the raw model once more in a small top
of its own, as the comparison will, with the block's driver on every input,
clock ports included. Each input check is then moved by what that top's
slack has over the block's, edge by edge, and each clock-to-output table by
what the block's arrival at the port has over the top's, late in the model
and early in the early model. For example, at the slow corner in func_hi,
the checks moved by up to 45.0 ps (the block's derates on the status
inputs) and the late tables by up to 3.5 ps.

OpenSTA keeps times as single-precision floats, which resolve 0.98 fs at
scan_shift's 10,000 ps period. A block slack and a model slack each take
several roundings at that size, and in two fits without a margin the
scan_shift model still read up to 3 fs better than the block at some scan
inputs at the slow corner. Every slack at the top is therefore moved a further 10 fs to the
worse side, so that no model reads better than the block.

.. list-table:: Model slack minus block slack, highest and lowest over every port (ps), release 1.0.2 (commit de4f00e) with the hand-off scripts of commit 337e53b (before) and a1cce14 (after), run record *Hand-off views*
   :header-rows: 1
   :widths: 18 20 20 20 22

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func_hi, slow
     - -0.107 to +1.245
     - -0.011 to -0.009
     - -0.108 to +1.240
     - -0.011 to -0.009
   * - func_hi, fast
     - -0.103 to +0.591
     - -0.011 to -0.009
     - -0.103 to +0.591
     - -0.011 to -0.009
   * - func_lo, slow
     - -0.106 to +1.245
     - -0.011 to -0.009
     - -0.108 to +1.238
     - -0.010 to -0.009
   * - func_lo, fast
     - -0.101 to +0.590
     - -0.011 to -0.009
     - -0.101 to +0.590
     - -0.011 to -0.009
   * - scan_shift, slow
     - -1.480 to +2.281
     - -0.012 to -0.008
     - -1.482 to +2.279
     - -0.011 to -0.009
   * - scan_shift, fast
     - -0.963 to +1.321
     - -0.011 to -0.008
     - -0.963 to +1.319
     - -0.011 to -0.009

Other drivers at the reset and strap pins
-----------------------------------------

The models are exact only with a BUFx4 at the pin. Their checks are single
values, fitted to the transition that a BUFx4 gives through the block's
long nets behind ``rst_fab_n``, ``rst_sch_n`` and ``strap_rate_lo``, while
the top times its own driver into one lumped capacitance. With any other
driver, the model's setup slack at these pins differs from the block's by
the figures below (``make handoff_drivers``, which times the block and the
func_hi model with each driver on the three pins in turn). A positive figure
means that the model reads better than the block.

.. list-table:: Model slack minus block slack with another driver, func_hi (ps)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Driver
     - ``rst_fab_n`` slow
     - ``rst_sch_n`` slow
     - ``strap_rate_lo`` slow
     - ``rst_fab_n`` fast
     - ``rst_sch_n`` fast
     - ``strap_rate_lo`` fast
   * - HB1xp67
     - +15.8
     - +6.6
     - +24.0
     - +2.8
     - +2.3
     - +6.2
   * - BUFx2
     - +3.6
     - +0.6
     - +4.7
     - -0.5
     - +0.1
     - -0.8
   * - BUFx3
     - +0.9
     - -0.6
     - +0.7
     - -0.4
     - -0.3
     - -0.4
   * - BUFx4
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - BUFx6f
     - -2.3
     - -2.0
     - -1.6
     - +0.2
     - -0.8
     - +0.3
   * - BUFx8
     - -1.8
     - -0.9
     - -0.7
     - +0.6
     - -0.3
     - +0.7
   * - BUFx12
     - -2.0
     - -1.2
     - -0.6
     - +0.9
     - -0.4
     - +1.0
   * - BUFx24
     - -1.0
     - -1.4
     - +0.3
     - +1.7
     - -0.4
     - +1.9

Every other driver of the table reads better than the block at one pin
and corner at least, the weaker ones mostly at the slow corner and the
stronger ones at the fast corner. The figures were measured in func_hi
only. The integrator must therefore do one of the following for each of
the three pins.

* Drive the pin from a BUFx4 placed close to it, so that the chip's net to
  the pin is short.
* With another driver of the table, take its figure for that pin and corner
  off the setup slack that the model gives, wherever the figure is
  positive. For example, a BUFx2 on ``strap_rate_lo`` costs 4.7 ps at the
  slow corner and nothing at the fast one.
* With a driver that is not in the table, time the block flat in the chip,
  with its netlist, its extraction and its mode SDC.

These pins have at least 564 ps of setup slack with any driver in the table
(``strap_rate_lo`` with HB1xp67 at the slow corner), so none of the figures
can turn a pass into a failure. They matter because the models must never
read better than the block. The other inputs have short nets inside, and
other drivers were not measured at them.


Figures
=======

The figures are from release 1.2.1, at commit 86e04d8 (run record
*Release 1.2.1*). "Sign-off" is ``signoff run signoff/angora_pcs.toml
--record`` on its layout, "own checks" the project's checks in ``make
signoff`` on the same layout, "gate level" its routed-netlist runs, and
"hand-off" ``make handoff`` on the same build.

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
     - 76,278, 56.7%
     - sign-off
   * - Signal pins, west, east, south
     - 104, 133, 102
     - hand-off
   * - clk_sch insertion from the east pins and skew, slow corner
     - 340 and 32 ps (func_hi), 338 and 32 ps (func_lo)
     - own checks
   * - clk_fab insertion and skew, slow corner
     - 129 and 17 ps
     - own checks
   * - Clock skew and port skew
     - 27 and 10 ps
     - sign-off
   * - Setup slack, slow corner
     - +2.5 ps in func_hi, +2.5 ps in func_lo, +345 ps in scan_shift
     - sign-off
   * - Hold slack, fast corner
     - +5.6 ps in func_hi and func_lo, +0.45 ps in scan_shift
     - sign-off
   * - Clock-pin slew, typical corner
     - 43.3 ps, limit 60 ps
     - sign-off
   * - Static IR drop, power
     - 2.67% (18.7 mV) of 3%, at 46.6 mW in *test=workload_hi*
     - sign-off
   * - Wire, DRC
     - 501 mm, 0 router violations, none of the deck's beyond a stock block's (49 of the die's 242 windows)
     - sign-off
   * - Scan chains
     - 48 chains, longest 260; flush and pattern pass on the routed netlist
     - own checks
   * - Latency, idle bank, routed netlist
     - 8 clk_sch cycles at both corners, limit 10
     - gate level
   * - Shortest clk_sch phase at a flop
     - 597 ps slow, 616 ps fast, against 625 ps (open)
     - gate level
   * - Total capacitance, OpenRCX
     - 87,336.8 fF, equal to the sign-off extraction
     - hand-off

Releases
========

Release 1.2.1 is release 1.2 with fifteen cells swapped to another Vt
flavour of the same outline, three on func_hi setup paths and twelve that
only shift paths use, so its pins, wires and clock tree are release 1.2's.
Its port-only SDCs now give ``dfi_frequency`` in scan_shift the output
budget of its clocked path, where release 1.2's put the capture 8.9 ns
early, and bound the path from ``strap_rate_lo`` to it on its own. Release
1.2's views must not be used.

Release 1.2 is a new run of the flow from RTL that mends four faults of
release 1.1.1, with the counter clear of release 1.1 in its sources. Its
pins, their order and the outline are those of release 1.0.2, but every
cell, wire and clock arrival is its own, so none of its views may be mixed
with an earlier release's. The ports see these changes.

* ``BYPASS_LIMIT`` counts the hits that passed an older miss since the
  row's activate against the register's current value, so a write reaches a
  row that is already open. At 0 no hit passes an older miss, and hits older
  than every miss still issue. In earlier releases a bank livelocked at 0
  when its oldest entry was a hit and a miss was queued behind it.
* ``fab_crd_valid`` and ``fab_crd_data`` are 0 from the second clk_fab edge
  after ``rst_fab_n`` falls, one edge later than before. A packet offered at
  the first clk_fab edge after either reset pin falls, with
  ``fab_req_ready`` already low, can still be written whole into the
  ingress FIFO, and under a clk_fab reset alone it can issue as an
  old-epoch request like the packets before it. A reset falling inside the
  window of an accepting edge can no longer store a word that mixes two
  packets.
* ``dfi_init_start`` and ``dfi_phyupd_ack`` are 0, and ``dfi_frequency`` is
  ``strap_rate_lo``, from the fall of ``rst_sch_n`` until the scheduler
  moves them after the post-reset sequence. Earlier releases held their old
  values until the first clk_sch edge after the release.

The minimum reset lengths are unchanged (*Angora-PCS specification*,
Resets, Minimum lengths).

Release 1.1 made a configuration write to ``PERR_COUNT`` (0x08) or
``ILLEGAL_COUNT`` (0x09) clear that count, whatever its data. Events counted
at the clearing edge are kept, so after the write ``PERR_COUNT`` holds 0, 1
or 2 and ``ILLEGAL_COUNT`` holds 0. Such a write is a legal configuration
packet: it returns no error credit and puts nothing on the credit channel.
Writes to ``ID`` (0x00) and ``STATUS`` (0x01) stay illegal. Releases 1.1
and 1.1.1 carried the change as an ECO on release 1.0.2's layout, and
release 1.2 has it in its RTL.

What is signed off
==================

On the layout of release 1.2.1 the sign-off command gives SIGNOFF PASS, in
``signoff run signoff/angora_pcs.toml --record`` and with ``--release``
(run record *Release 1.2.1*). ``make signoff``, reusing every built stage,
runs the sign-off command with the same verdict and every own check, and is
OPEN on the rate-switch phase alone. The design is not
signed off against every target: the gate-level run of the rate switch
misses its 625 ps phase target (597 ps at a flop at the slow corner, 616 ps
at the fast one), because every cell of the clk_sch path delays the falling
edge more than the rising one. The figures of the descriptor store paths
rest on its typical-only view and are estimates. Earlier releases' layouts
were signed off as their run records give, and none of their views may be
mixed with release 1.2.1's.

The hand-off views are not checked by sign-off. The LEF, the Liberty models
and the port-only SDCs have been read into a top of the block alone and
timed against the block (Timing with the models). On release 1.2.1's
build no model reads better than the block at any port, and none reads
more than 1.089 ps worse (at ``strap_rate_lo`` and ``dfi_frequency``, whose
path through the idle gate the model writer does not fit exactly).
The port comparison keeps each port's worst slack, and at ``strap_rate_lo``
that is the path to ``dfi_frequency``, so it can't show that the models'
checks from the strap to its internal registers read up to 16 ps better
than the block's own (678.1 against 662.4 ps at the slow corner in
scan_shift). That matters only to a chip that loosens the strap's path to
``dfi_frequency``. The views have not been read into a chip-level run, and
flat timing of the block in the channel has not been run.
