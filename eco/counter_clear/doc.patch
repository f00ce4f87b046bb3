Counter clear (release 1.1), documents: the event counts are cleared by a
write, the edge at which each event counts, and what each order of a clearing
write and an event gives.
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -255,7 +255,7 @@ is illegal when any of these holds:
 * ptype is 3,
 * a configuration packet has addr[27:24] other than zero,
 * a configuration packet names an address that is not in the register table,
-* a configuration write names a read-only register.
+* a configuration write names a read-only register (``ID`` or ``STATUS``).
 
 A request packet always produces two column commands, two tags and, unless a
 clk_fab reset has made it old, one completion credit. A configuration write
@@ -417,7 +417,8 @@ addr[23:16], write data in addr[15:0]). They are written and read at stage D,
 in order with requests. A read returns the register's value before any update
 at the same edge, so a count that moves at that edge is seen at the next read.
 Unused bits read as zero and ignore writes. All registers are reset by
-``rst_sch_n`` and kept through a clk_fab reset.
+``rst_sch_n`` and kept through a clk_fab reset. The two event counts (access
+WC) are cleared by a configuration write, whatever its data.
 
 .. list-table::
    :header-rows: 1
@@ -476,13 +477,13 @@ Unused bits read as zero and ignore writes. All registers are reset by
        parity bit inverted, and the bit clears.
    * - 0x08
      - PERR_COUNT
-     - RO
+     - WC
      - 0
      - [15:0] requests whose last-half descriptor read failed parity,
        saturating
    * - 0x09
      - ILLEGAL_COUNT
-     - RO
+     - WC
      - 0
      - [15:0] illegal packets, saturating
    * - 0x0A
@@ -582,6 +583,38 @@ whatever its epoch. An injected error therefore counts once.
 ``DATA_DRAIN`` must cover the PHY's read and write latency and the data path's
 return, counted from the column command at the port.
 
+Event counts
+------------
+
+Firmware reads ``PERR_COUNT`` and ``ILLEGAL_COUNT`` as running totals and
+starts a new count by writing to the register. Each count moves at the clk_sch
+edge of its event:
+
+* ``ILLEGAL_COUNT`` adds one at the D edge of an illegal packet.
+* ``PERR_COUNT`` adds one for each pseudo-channel whose last half failed
+  parity, at the edge after the one that puts that half on the port. Both
+  pseudo-channels can finish a request in one cycle, so it can add two at one
+  edge.
+
+Both saturate at 0xFFFF. A clearing write executes at its own D edge, which
+for a packet taken into an empty FIFO is the third clk_sch edge after the
+accepting clk_fab edge (*Angora-PCS specification*, Latency). After that edge
+the count holds exactly the events of that edge, and events of later edges add
+to it as usual. The write is legal, returns no credit and changes nothing
+else, and a saturated count clears like any other.
+
+For example, take a request whose last half leaves the port with a parity
+error at clk_sch edge 100, so that the error is counted at edge 101. A
+clearing write executed at edge 100 or 101 leaves ``PERR_COUNT`` at 1, and one
+executed at edge 102 leaves it at 0. A read executed at edge 101 returns the
+count without the error, and one at edge 102 returns it with the error.
+
+An illegal packet and a configuration write both come from the head of the
+ingress FIFO, and dispatch executes one packet per edge, so an illegal packet
+is never counted at the edge of a clearing write. ``ILLEGAL_COUNT`` therefore
+follows packet order: an illegal packet ahead of the clear is cleared and one
+behind it is counted.
+
 
 Where requests meet
 ===================
@@ -625,9 +658,31 @@ Where requests meet
    * - ``REF_LIMIT`` written with 0 or with a value above 8
      - Stored as 1 or 8.
    * - Configuration read after a write to the same register
-     - Returns the written value.
+     - Returns the written value. For an event count, returns the events
+       counted from the write's edge to the edge before the read.
    * - Configuration read of a counter in the cycle its event occurs
      - Returns the value before the event.
+   * - Configuration read of an event count, then a clearing write
+     - The read returns the count before the clear.
+   * - Clearing write to ``PERR_COUNT`` at the edge that counts one or two
+       parity errors
+     - The count holds those errors, 1 or 2.
+   * - Clearing write to ``PERR_COUNT`` one or more edges after a parity
+       error is counted
+     - The error is cleared.
+   * - Clearing write to ``PERR_COUNT`` one or more edges before a parity
+       error is counted
+     - The error is counted after the clear.
+   * - Clearing write to ``ILLEGAL_COUNT`` and an illegal packet
+     - Never at one edge. An illegal packet ahead of the write is cleared,
+       one behind it is counted.
+   * - Clearing write to a saturated count
+     - Cleared like any other count.
+   * - Clearing write to one count and an event of the other
+     - The other count is not changed.
+   * - Clearing write still in the ingress FIFO when ``rst_fab_n`` falls
+     - Dropped with the FIFO. The count keeps its value, since a clk_fab
+       reset does not reset the registers.
    * - ``RATE_SEL`` write equal to the open source
      - Register updated, no sequence, no change at the port.
    * - ``RATE_SEL`` write different from the open source
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -865,6 +865,12 @@ given in *Angora-PCS interface* (Registers).
      - TIMING_LO
      - Lo column of the timing set table
 
+``PERR_COUNT`` and ``ILLEGAL_COUNT`` count events until firmware clears them
+with a configuration write. A clear keeps the events of its own clk_sch edge,
+so an event that meets the write is counted after it rather than lost. The
+edge at which each event counts, and what each order of a write and an event
+gives, are in *Angora-PCS interface* (Event counts).
+
 
 Refresh
 =======
@@ -1800,7 +1806,8 @@ measures throughput and the latency bound.
        P5. *test=reset_both* also holds ``rst_fab_n`` for 2 us after
        ``rst_sch_n``, so that the reset credit waits.
    * - *test=config*
-     - Every register, reset values, illegal packets, timing writes with
+     - Every register, reset values, illegal packets, a clear of each event
+       count, timing writes with
        requests queued, tRTP set above tWTP with a precharge after a write in
        each bank (it must come once tRAS and tWTP allow), tRFCpb below tRAS
        and tWTP, tCCD_L at 2 nCK with row hits over the four banks of each
@@ -1818,6 +1825,17 @@ measures throughput and the latency bound.
        the bank after the next refresh target, held back by a write's
        direction hold, which must not be precharged away when the refresh
        moves on to that bank below ``REF_LIMIT``.
+   * - *test=counter_clear*
+     - A clear of each event count with its data ignored, reads and clears in
+       back-to-back packets, an illegal packet just before and just after a
+       clear, and writes to ``ID``, ``STATUS`` and a count with reserved
+       address bits, which stay illegal. A read and a clear placed from two
+       edges before to two edges after the edge that counts one parity error,
+       and two errors of one edge (one in each pseudo-channel, released
+       together by a PHY update). Clears in random traffic with illegal
+       packets and injected errors, a clk_fab reset before one clear and a
+       clk_sch reset after another. Both counts taken past 0xFFFF (65,570
+       events each) and then cleared.
 
 The checks added for these cases have each been seen to fail on a faulty
 design. The first seven faults below are mutants from the sign-off mutant
@@ -1858,6 +1876,31 @@ and run outside the repository.
    * - Column candidates that ignore an urgent refresh
      - *test=refresh_limit*, a first half to a bank whose refresh is urgent
 
+*test=counter_clear* fails on the released RTL, where writes to the two event
+counts are illegal, and on five faults in a scratch copy of the released RTL
+with a hand-written clear, built and run outside the repository.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 50 50
+
+   * - Fault
+     - Failing check of *test=counter_clear*
+   * - Released RTL, writes to ``PERR_COUNT`` and ``ILLEGAL_COUNT`` illegal
+     - An error credit for each clearing write (also in *test=config*), and
+       the counts not cleared
+   * - A clear that drops the parity errors of its own edge
+     - The read after a clear at the edge of one error returns 0, expected 1,
+       and at the edge of two errors 0, expected 2
+   * - A clear that is ignored when parity errors come at its edge
+     - The same reads return 3 and 5, expected 1 and 2
+   * - Two parity errors at the clearing edge counted as one
+     - The read returns 1, expected 2
+   * - A saturated count that a write does not clear
+     - 65535 read after the clear of each count
+   * - A clear of ``ILLEGAL_COUNT`` that also clears ``PERR_COUNT``
+     - ``PERR_COUNT`` reads 0 after the ``ILLEGAL_COUNT`` clear, expected 2
+
 Two mutants of the draw survive, and no port-level test can reach them.
 
 * ``rtl/angora_pcs.sv:177``, ``echo_low_seen`` stuck at 1 in
