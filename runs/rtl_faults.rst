Four RTL faults of release 1.1.1
================================

Release 1.1.1 (release 1.0.2's RTL with the counter clear patch) has four
faults, at every queue depth that was tried. Commit d385bbd holds that RTL
in the tree, and commit 1d976ea mends all four. Release 1.2 is a new run of
the flow from the mended RTL (record *Release 1.2* in *Releases*), not an
ECO, so the counter clear ECO's scripts and patches leave the build. They
run at commit 75af94b.

BYPASS_LIMIT 0 and late BYPASS_LIMIT writes
-------------------------------------------

Each bank queue loaded a down-counter with ``BYPASS_LIMIT`` at the activate
and closed the row on the bypass rule as soon as it reached 0 and any miss
was queued. At a limit of 0 the rule held from the activate on. When the
oldest entry of the bank was a hit and a younger miss was queued, the row
closed before the hit issued, and the activate that followed reopened the
oldest entry's row, the same one. The bank cycled through PRE and ACT every
tRAS + tRP and no request of it completed. The counter also kept the limit
of the activate, so a write that lowered the limit did not reach a row that
was already open.

A hit passes an older miss exactly when the bank's oldest entry is a miss.
The queue now counts the bypasses since the activate and compares the
count with the live register, and the bypass and wait rules close the row
only while the oldest entry is a miss. The column and row candidates come
out of the same registers as before, and ``oldest_miss`` already existed
for the wait rule, so the close term is no deeper.

*test=config* now runs two cases at each rate. In the first, bank 24 has
row 0x2340 open, ``BYPASS_LIMIT`` is 0, and a PHY update holds commands
while a hit to that row, a miss to the next row and twelve more hits
queue; every request must issue within 1,000 cycles of the update's end,
and the bank must not be activated before the oldest hit has finished. In
the second, ``BYPASS_LIMIT`` is written from 8 to 1 behind hits and a miss
already queued to an open row of bank 21. The scoreboard holds a lowered
limit from the fourth cycle after the latest edge at which the write can
have been dispatched, so it counts against the new limit only hits granted
after the write took effect.

.. list-table::
   :header-rows: 1

   * - Case
     - Released bank queue (scratch copy)
     - 1d976ea
   * - Limit lowered to 1, 800 MHz
     - 8 hits passed the miss, 4 of them after the write (``5 hits have passed the older miss ID 7c4 (row 3001), limit 1``)
     - 4 hits passed the miss, none after the write
   * - Limit lowered to 1, 600 MHz
     - ``5 hits have passed the older miss ID 7fd (row 3001), limit 1``
     - none after the write
   * - Limit 0, 800 MHz
     - ``0 of 14 requests to PC1 BG2 BA0 issued in the 1000 cycles after the PHY update's end``, PRE and ACT of row 2340 26 times
     - 14 requests within 122 cycles, the oldest hit's last half after 8
   * - Limit 0, 600 MHz
     - 0 of 14 within 1,000 cycles
     - 14 within 106 cycles

The 800 MHz case ends a failing run, so the 600 MHz failures come from a
scratch copy of the bench without the 800 MHz pass. In the default mutant
draw the two mutants of the new count (its reset value and its saturation
test) were caught.

Torn ingress word at a clk_fab reset
------------------------------------

The ingress FIFO's write enable was gated with the outputs of the clk_fab
reset synchronizers, which fall at any time. A reset pin falling inside the
window of an accepting edge let each of the 52 flops of the word settle on
its own, between the new packet and the one written eight places before,
and nothing after the FIFO checks the word. The binary and Gray write
pointers took the same enable, and the fabric-side flag could fall at that
edge or the next. Two clk_fab flops now register the synchronizer outputs
(``fab_reset_ok``, ``link_reset_ok``), and the FIFO write, the flag and the
clk_fab resets of ingress and of the credit read side and output register
come from them. ``fab_req_ready`` still falls at once at the port.

RTL simulation has no setup window, so the test is a check of the
structure. ``make check_reset`` reads the synthesized netlist and the cell
functions of the Liberty files, finds the nets that each reset pin asserts
without a clock edge, and fails on any flop that takes one of them into D
while its next state under the held reset is not constant (three-valued,
with test_mode and scan_en low and the strap at 0 and at 1).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - d385bbd (released RTL)
     - FAIL: the 416 flops of ``u_ingress_fifo.storage`` for each reset pin, each holding its own value while the reset is asserted, through 4 to 10 cells from ``u_fab_reset_sync`` or ``u_fab_sch_reset_sync``
     - 9 s
   * - 1d976ea
     - PASS: 6,906 flops take rst_sch_n and 3 take rst_fab_n, all cleared by it
     - 10 s
   * - 1d976ea with one credit FIFO bit behind a hold mux on the clk_sch reset (``tests/cases/checks/reset_hold_enable.awk``)
     - FAIL on that flop alone
     - 9 s

The write pointers and ``wfull`` of d385bbd pass the rule as written,
because their own reset (``ingress_wrst_n``) falls while the pin is held,
and so does the flag. Their tear at the first edge is cleared at the next,
and the check does not see it. The check also takes every clock as running
while a reset is held, though clk_sch stops through its own.

PHY controls after rst_sch_n
----------------------------

``dfi_init_start``, ``dfi_frequency`` and ``dfi_phyupd_ack`` came straight
from clk_sch flops with synchronous resets. clk_sch stops through its reset
and its first edge comes up to seven source periods after the release, so
the three outputs kept their power-up or old values in that window. The
east port idle gate now forces them to 0, 0 and ``strap_rate_lo`` from the
fall of the pin until the flops hold the same values.

The four-state check looked at them only from the first clk_sch edge. It
now checks them from each release of ``rst_sch_n``, with their values, and
runs a second, clk_sch-only reset with the other strap so that a constant
0 can't pass for the strap.

.. code-block:: text

   d385bbd  FAIL four_state 275 unknown, 358 PHY control mismatches, 0 clk_sch restarts and 0 sequences missing
            7.025 to 13.875 ns  {dfi_init_start, dfi_frequency, dfi_phyupd_ack} = 0x0
            771.150 to 780.075 ns  {dfi_init_start, dfi_frequency, dfi_phyupd_ack} = 000, expected 010
   1d976ea  PASS four_state 0 unknown, 0 PHY control mismatches after 2 resets of 600 clk_sch cycles

The same bench on the synthesized netlist of 1d976ea with cell models
passed with the same figures. It was not run on a routed netlist.

Bench checks of the reset rules
-------------------------------

The registered resets move two port rules, and the bench follows them. The
credit port must read 0 from the second clk_fab edge after ``rst_fab_n``
falls (from the fourth at the latest after ``rst_sch_n``, as before), and
it is also checked at each pin's rise. The PHY controls must read 0, 0 and
``strap_rate_lo`` 1 ps after ``rst_sch_n`` falls, at every clk_fab edge
until the reset credit, and must not change in that window but at the fall.

A packet offered at the first clk_fab edge after ``rst_fab_n`` falls, with
``fab_req_ready`` already low at the port, can still be written whole into
the FIFO. With the bench's clock phases it was never popped. With every
reset moved one clk_fab period later (a scratch run), one such request was
popped and issued as an old-epoch ACT and two writes with no credit, then
sent again by the bench's front end and completed. The bench now takes such
a request as old-epoch, issued whole or dropped, and only at that edge: a
scratch RTL whose FIFO write closes one edge later fails on a packet of the
second edge. Such a write can reach memory although the front end never saw
the transfer, as any packet in the FIFO can until clk_sch sees the flag
(*Angora-PCS interface*, Resets).

.. list-table::
   :header-rows: 1

   * - Tree (bench with the new checks unless noted)
     - Result
   * - 1d976ea, the previous bench
     - bench FAIL in 6 of 18 runs: credit port not cleared, dfi_frequency changes while rst_sch_n is low
   * - 1d976ea
     - design 14 of 14, bench 18 of 18 PASS (197 s)
   * - d385bbd's RTL
     - FAIL in workload_lo, reset_sch, reset_both, config: PHY controls not at their reset values at once when rst_sch_n falls
   * - scratch RTL, credit register cleared at the third edge
     - FAIL: credit port not cleared while a reset is asserted
   * - scratch RTL, ``dfi_frequency`` not forced, or forced two clk_fab edges late
     - FAIL at the fall and while the pin is low
