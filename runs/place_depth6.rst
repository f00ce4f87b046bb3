Placement at depth 6
====================

The CI run of commit c35926e (``make ci`` from a clean checkout, 8 threads)
synthesized ``QUEUE_DEPTH`` 6, swapped the flops to scan flops, sized the
outline from that netlist at 53%, and placed it with the chains stitched by
location. The picture is ``place_ci.png`` in this folder.

The first placement (depth 4, commit 578ce96) missed func_lo by 13.8 ps on
the path from ``strap_rate_lo`` through the reset-time select of
``dfi_frequency`` to the port, which had only 1000 - 750 = 250 ps. The RTL
then stopped forcing ``dfi_frequency`` from the strap during the clk_sch reset
(the port holds its value and takes its reset value at the first clk_sch edge),
which removed the feedthrough.

Lines from the reports of the depth-6 run::

   outline: die 213.840 x 106.920 um, core 211.680 x 104.760 um (388 rows of 3920 sites)
   outline: scan netlist and macros 11617.8 um2, taps about 118.3 um2, target 53%
   cells 74986  SLVT 14.5%  cell area 10800.6 um2  taps 92.7 um2  macros 817.2 um2  core 22175.6 um2  utilization 52.8%
   PASS scan_chains: 48 chains, longest 260 flops, 12430 flops on chains, 0 scan flops off them
   func_hi: wns_ps 59.8  tns_ps 0.0   func_lo: wns_ps 76.8  tns_ps 0.0   scan_shift: wns_ps 464.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 4, 578ce96
     - Depth 6, c35926e
   * - Setup WNS func_hi (ps)
     - +30.5
     - +59.8
   * - Setup WNS func_lo (ps)
     - -13.8
     - +76.8
   * - Hold WNS, fast corner (ps)
     - -311.3
     - -329.8
   * - Cells
     - 62,571
     - 74,986
   * - Die (um)
     - 196.56 x 98.28
     - 213.84 x 106.92

The worst func_hi paths are the port-idling gates of the east outputs, from
the clk_sch reset synchronizer's last stage (``u_sch_reset_sync.stage[3]_reg``)
to ``dp_tag_p0[24]``, ``dfi_col_p1[9]`` and ``dfi_row_p0[26]``, against the
560 ps output budget with 350 ps of assumed tree insertion. The worst path
inside clk_sch starts at ``u_credit.col_hold_reg`` and ends in the arbiter's
spacing counters (+67.6 ps). These slacks rest on an ideal 350 ps clk_sch
latency; the clock tree has not been built, so they are placement estimates.
The hold misses are the east status inputs timed from the pin, which need about
330 ps of delay once the tree exists, as the specification expects. The
macro's Liberty view is typical only, so paths to and from the descriptor
stores are estimates with the 40% late derate at the slow corner.

Not checked in this run: clock tree, routing and everything after it.
