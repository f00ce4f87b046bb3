Runs
====

One row per run that decided something. Timing is at the slow corner with
5% OCV and 40 ps uncertainty, before the clock tree (clk_sch latency taken as
350 ps ideal). Hold is the fast corner before any hold repair. Routing, DRC and
overflow columns stay empty until a routed run exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS func_hi / func_lo (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Core area (um2)
     - Record
   * - Sizing, depths 4, 5, 6, 8
     - 578ce96
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 62,385 / 68,012 / 74,272 / 87,185
     - none
     - *Queue depth sizing*
   * - First placement, depth 4
     - 578ce96
     - detailed placement
     - +30.5 / -13.8
     - 0 / -13.8
     - -311.3
     - none
     - none
     - 62,571
     - 18,685.7
     - *Placement at depth 6*
   * - CI placement, depth 6
     - c35926e
     - detailed placement
     - +59.8 / +76.8
     - 0 / 0
     - -329.8
     - none
     - none
     - 74,986
     - 22,175.6
     - *Placement at depth 6*
   * - Bad inputs for each CI check
     - c35926e
     - floorplan to placement
     - none
     - none
     - none
     - none
     - none
     - 74,986
     - 22,175.6
     - *CI checks on bad inputs*
