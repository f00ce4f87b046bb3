========================
Angora-PCS design review
========================

The plan was reviewed against the requirements before design work began. Each
row gives a case that fails under the plan as first written, the fix that is
now part of *Angora-PCS specification*, and the testbench run or flow run that
covers it. A second review covered the reset and scheduling changes that
followed. Status stays "planned" until the run exists and its result is
recorded.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 7 29 9 29 17 9

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A full bank frees an entry when its last half is granted, dispatch
       reuses it at once, and the descriptor word is written on the edge at
       which R reads it for the old request.
     - serious
     - The slot is free one edge after the grant, so the word is written two
       edges after it at the earliest.
     - ``test=workload_hi`` (full queues), ``test=order_illegal_parity``
     - planned
   * - DR-2
     - An urgent stream keeps every column slot busy, and a non-urgent read to
       another bank loses every pick while its stamp wraps.
     - serious
     - A per-bank wait counter makes a bank urgent after ``WAIT_LIMIT``, and the
       queueing time saturates.
     - ``test=order_illegal_parity`` (urgent stream against one read)
     - planned
   * - DR-3
     - An activate to another bank follows a REFPB by one cycle, breaking
       tRREFD, which nothing tracked.
     - serious
     - Refresh spacing timer per pseudo-channel, and tRRD from an activate to
       a REFPB. The command checker holds both rules.
     - ``test=refresh_limit``
     - planned
   * - DR-4
     - A refresh reaches its limit in the cycle a request's first half issues,
       and the data path holds half a request through the refresh.
     - minor
     - The pending second half issues before the refresh precharge.
     - ``test=refresh_limit``
     - planned
   * - DR-5
     - A clk_sch reset at 600 MHz closes b and opens a at once, giving a 17 ps
       clk_sch low phase and a rate change outside self-refresh.
     - serious
     - Reset closes both enables, the strap source opens through its own
       handshake, and the clk_sch reset synchronizer releases only after
       clk_sch runs. The stack is re-initialized with the reset.
     - ``test=reset_sch``, ``test=reset_both``
     - planned
   * - DR-6
     - ``dfi_init_start`` is launched on the new clock and captured by a PHY
       still on the old one, and ``dfi_init_complete`` has no synchronizer.
     - serious
     - ``dfi_init_start`` and ``dfi_frequency`` change on the old clock, the
       switch follows the PHY's answer, and both status inputs are
       synchronized.
     - ``test=rate_switch``, rate switch on the routed netlist
     - planned
   * - DR-7
     - A clk_sch reset forgets 8 owed refreshes per bank, and a precharge
       after the reset can break tRAS of an activate just before it.
     - serious
     - After reset, wait for ``dfi_init_complete`` and the longest of tRAS,
       tWTP and tRFCpb, precharge all banks and refresh every bank before
       traffic.
     - ``test=reset_sch``
     - planned
   * - DR-8
     - Rewriting the current rate either waits in self-refresh for good or
       selects the wrong timing set.
     - serious
     - A switch starts only when the written rate differs from the open
       source, and the timing set follows the open source.
     - ``test=rate_switch``, ``test=config``
     - planned
   * - DR-9
     - A clk_fab reset alone drops completions and later returns credits for
       queued requests whose IDs the reset front end has reused.
     - serious
     - The front end resets with ``rst_fab_n``, entries carry an epoch, old
       entries return no credit, and the link stays closed until they issue.
     - ``test=reset_fab``
     - planned
   * - DR-10
     - The outline was sized before scan, and scan flops take it to 60%
       utilization.
     - serious
     - Outline sized from the scan netlist, 182 x 91 um.
     - floorplan utilization check in CI
     - planned
   * - DR-11
     - The loop budget left out skew, clock OCV and 37 um of wire, so logic
       has 790 ps, not 900.
     - serious
     - Budget with skew and OCV, 40 ps skew aim in the bank region, long loop
       nets on M6 and M7.
     - setup in func_hi at SS after routing, SLVT share script
     - planned
   * - DR-12
     - The typical-only macro model with a 10% derate understates its SS
       clock-to-output by about 60 ps.
     - minor
     - The constraints derate the macro 40% late at SS and 25% early at FF,
       and its paths are marked as estimates.
     - timing sign-off, SDC review
     - planned
   * - DR-13
     - Free-running macro clocks take 4.3 mW a macro against the 1.5 mW
       allowed.
     - minor
     - Each macro clock pin is gated by its enable, about 1 mW, and IR drop is
       checked with 1.5 mW on top.
     - IR drop sign-off with ``test=workload_hi`` activity
     - planned
   * - DR-14
     - The latency count assumed that S1 always captures the pointer on its
       first edge.
     - minor
     - The bound is 8 cycles, and the latency run sweeps the clk_fab phase.
     - ``test=latency``
     - planned
   * - DR-15
     - East budgets counted from the register clock hide about 190 ps of hold
       on ``dfi_init_complete`` at FF.
     - minor
     - East ports use pin timing, and the status inputs get hold delay.
     - port budget and hold sign-off in func_hi and func_lo
     - planned

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 29 9 29 17 9

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-16
     - After a clk_sch reset the credit FIFO's write pointer is frozen with
       clk_sch stopped, while the clk_fab read pointer has been reset, so
       stale credits are read out.
     - serious
     - The clk_fab side of both FIFOs and ``fab_req_ready`` stay in reset until
       clk_sch has reset its side (scheduler-side clean flag).
     - ``test=reset_sch``, ``test=reset_both``
     - planned
   * - DR-17
     - After a clk_fab reset an old read's data returns under a reused ID, or
       an old write takes its data from a buffer that the front end has
       refilled.
     - serious
     - ``fab_req_ready`` stays low until the last old command's data transfer
       has ended (``DATA_DRAIN``), and the front end discards read data and
       refills no write buffer until it rises.
     - ``test=reset_fab``
     - planned
   * - DR-18
     - A steady read stream keeps restarting tRTW, so a write starves even
       after its bank has become urgent.
     - serious
     - Direction hold for the longest-waiting bank once it passes
       ``WAIT_LIMIT``.
     - ``test=order_illegal_parity`` (read stream against one write)
     - planned
   * - DR-19
     - A clk_sch reset alone loses accepted requests, and the front end is
       never told.
     - serious
     - One CTYPE_RESET credit before ``fab_req_ready`` rises, and the front end
       reclaims every ID and buffer.
     - ``test=reset_sch``
     - planned
   * - DR-20
     - With rst_sch_n low and clk_sch stopped, the last command and tag stay
       live on the east port.
     - serious
     - Opcodes and tag valids are forced idle after the output registers while
       the clk_sch reset is asserted.
     - ``test=reset_sch``, ``test=reset_both``
     - planned
   * - DR-21
     - A rate-select write that arrives during a rate switch is dropped.
     - serious
     - The write is held at the FIFO head until the sequence has finished, then
       compared with the open source.
     - ``test=rate_switch``
     - planned
