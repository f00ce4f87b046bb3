Queue depth sizing
==================

The bank queue depth (``QUEUE_DEPTH``) sets most of the area, and the
architecture allows 4 to 8. We synthesized the design at 4, 5, 6 and 8 with
the committed flow (``make synth QUEUE_DEPTH=N``, slow corner, LVT and SLVT)
from the RTL of commit 578ce96, and measured the sustained row-hit throughput
in the testbench at each depth. The cell counts include tie and buffer cells
but no scan, clock tree or repair cells.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - SLVT cells
     - Reads at 800 MHz (GB/s)
     - Writes at 800 MHz (GB/s)
   * - 4
     - 62,385
     - 10,431
     - 13.0%
     - 46.8 to 47.6
     - not run
   * - 5
     - 68,012
     - 11,425
     - 16.5%
     - 51.20
     - 48.1 to 49.1
   * - 6
     - 74,272
     - 12,449
     - 14.2%
     - 51.20
     - 51.09 to 51.20
   * - 8
     - 87,185
     - 14,529
     - 16.6%
     - not run
     - not run

The throughput figures are the workload's nine 3,200-cycle windows over seeds
1 to 3, with the RTL of commit 32563a7, in which a bank with
``QUEUE_DEPTH - 2`` entries ranks urgent. At 600 MHz every depth from 4 to 6
gives 38.37 GB/s, which is the testbench's ceiling at its 1.668 ns clock.

Depth 4 comes nearest the planned 50,000 cells, and we first made it the flow
default for that reason. It misses the 51.2 GB/s target by about 4 GB/s,
because a refresh outage at 800 MHz holds about five arrivals for one bank,
more than four entries can take. Depth 5 meets the target for reads but not
for an all-write stream, where tWTP lengthens the outage. Depth 6 is the
smallest depth that meets the throughput target for both, so it is the flow
default (``flow/config.mk``) and the RTL default. The design therefore stands
at about 75,000 cells after synthesis, half as much again as planned.

At depth 6 the current RTL synthesizes to 74,986 cells with 12,452 flops, and
to 63,022 cells at depth 4 (``build/pd/synth/cells.rpt``).
