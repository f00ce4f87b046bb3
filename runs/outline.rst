Outline from the scan netlist
=============================

The floorplan stage sizes the outline from the netlist after the scan swap, so
the 53% starting utilization counts the SDFHx1 flops (0.36 um2 against 0.29 for
DFFHQNx1), the eight macros and an estimate of the taps. The die is a 2:1
rectangle with a 1.08 um margin to the core, and the row count is rounded to 4
modulo 8 rows, so that a north macro sits flush with the core edge with its
pins on the M4 tracks.

At depth 6 (``make floorplan BUILD=build/pd``) the floorplan stage printed::

   outline: die 213.840 x 106.920 um, core 211.680 x 104.760 um (388 rows of 3920 sites)
   outline: scan netlist and macros 11617.8 um2, taps about 118.3 um2, target 53%
   [INFO IFP-0102] Core area:                        22175.597 um^2
   [INFO IFP-0104] Effective utilization:                0.524
   [INFO TAP-0004] Inserted 1896 endcaps.
   [INFO TAP-0005] Inserted 1355 tapcells.
   cells 74986  SLVT 14.5%  cell area 10800.6 um2  taps 92.7 um2  macros 817.2 um2  core 22175.6 um2  utilization 52.8%

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Depth 4
     - Depth 6
   * - Cells after synthesis
     - 44,000
     - 63,022
     - 74,986
   * - Scan netlist and macros (um2)
     - 8,600
     - 9,856
     - 11,618
   * - Die (um)
     - 182 x 91
     - 196.560 x 98.280
     - 213.840 x 106.920
   * - Core (um)
     - 180 x 89
     - 194.400 x 96.120
     - 211.680 x 104.760
   * - Rows x sites
     -
     - 356 x 3600
     - 388 x 3920
   * - Utilization after placement
     - 53%
     - 53.4%
     - 53.0%

The plan's 182 x 91 um came from an estimate of 44,000 cells. The netlist has
70% more cells at depth 6, so the core is 36% larger than planned.
Utilization after placement counts standard cells, taps and macros over the
core. Placement took out more of the synthesis buffers than it added port, tie
and repair cells (73,078 cells placed), which leaves it at 53.0%. The outline
is to be fixed at RTL freeze.
