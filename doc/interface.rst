====================
Angora-PCS interface
====================

Angora-PCS takes requests and configuration packets on a valid/ready link at
the west edge and returns credits there. At the east edge it drives two row
and two column command slots to the PHY each clk_sch cycle, with a data-path
tag beside each column slot, and it runs the PHY's initialization and update
handshakes. Test, reset and strap pins are on the south edge. Packet, credit,
tag and DFI word formats are given in *Angora-PCS specification* (Addresses
and formats).


Ports
=====

Every synchronous port is launched and captured on the rising edge of its
clock. West budgets count from the mean clock arrival at the port registers.
East budgets count from the clock at the east pins, clk_hbm_a in func_hi and
clk_hbm_b in func_lo, because the PHY captures on the PLL output itself. Every
output is held 40 ps past the edge, and every input may change from 0 ps after
the edge.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 10 7 20 34

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Budget (func_hi, func_lo)
     - Description
   * - ``clk_fab``
     - 1
     - in
     - 
     - west
     - 1.0 GHz
     - NoC clock, asynchronous to the others
   * - ``fab_req_valid``
     - 1
     - in
     - clk_fab
     - west
     - 400 ps input delay
     - A packet is offered
   * - ``fab_req_data``
     - 52
     - in
     - clk_fab
     - west
     - 400 ps input delay
     - Request or configuration packet
   * - ``fab_req_ready``
     - 1
     - out
     - clk_fab
     - west
     - 400 ps output delay
     - The block takes the packet at this edge. Flop output, gated by the
       reset synchronizers.
   * - ``fab_crd_valid``
     - 1
     - out
     - clk_fab
     - west
     - 400 ps output delay
     - A credit word is present for one cycle
   * - ``fab_crd_data``
     - 48
     - out
     - clk_fab
     - west
     - 400 ps output delay
     - Credit word
   * - ``clk_hbm_a``
     - 1
     - in
     - 
     - east
     - 800 MHz
     - PHY PLL clock for 6.4 Gb/s
   * - ``clk_hbm_b``
     - 1
     - in
     - 
     - east
     - 600 MHz
     - PHY PLL clock for 4.8 Gb/s
   * - ``dfi_row_p0``
     - 27
     - out
     - clk_sch
     - east
     - 560 ps, 750 ps output delay
     - Row word of the first command clock
   * - ``dfi_row_p1``
     - 27
     - out
     - clk_sch
     - east
     - 560 ps, 750 ps output delay
     - Row word of the second command clock
   * - ``dfi_col_p0``
     - 11
     - out
     - clk_sch
     - east
     - 560 ps, 750 ps output delay
     - Column word of pseudo-channel 0
   * - ``dfi_col_p1``
     - 11
     - out
     - clk_sch
     - east
     - 560 ps, 750 ps output delay
     - Column word of pseudo-channel 1
   * - ``dp_tag_p0``
     - 25
     - out
     - clk_sch
     - east
     - 560 ps, 750 ps output delay
     - Tag of the command in ``dfi_col_p0``
   * - ``dp_tag_p1``
     - 25
     - out
     - clk_sch
     - east
     - 560 ps, 750 ps output delay
     - Tag of the command in ``dfi_col_p1``
   * - ``dfi_init_start``
     - 1
     - out
     - clk_sch
     - east
     - 560 ps, 750 ps output delay
     - Frequency change request to the PHY
   * - ``dfi_frequency``
     - 1
     - out
     - clk_sch
     - east
     - 560 ps, 750 ps output delay
     - 0 for the clk_hbm_a rate, 1 for the clk_hbm_b rate
   * - ``dfi_phyupd_ack``
     - 1
     - out
     - clk_sch
     - east
     - 560 ps, 750 ps output delay
     - PHY update acknowledge
   * - ``dfi_init_complete``
     - 1
     - in
     - clk_sch
     - east
     - 500 ps, 670 ps input delay
     - PHY initialized. Synchronized before use.
   * - ``dfi_phyupd_req``
     - 1
     - in
     - clk_sch
     - east
     - 500 ps, 670 ps input delay
     - PHY update request. Synchronized before use.
   * - ``clk_scan``
     - 1
     - in
     - 
     - south
     - 100 MHz
     - Scan shift clock
   * - ``test_mode``
     - 1
     - in
     - 
     - south
     - static
     - 1 selects clk_scan for every flop
   * - ``scan_en``
     - 1
     - in
     - clk_scan
     - south
     - shift only
     - Scan enable
   * - ``scan_in``
     - 48
     - in
     - clk_scan
     - south
     - shift only
     - Chain inputs
   * - ``scan_out``
     - 48
     - out
     - clk_scan
     - south
     - shift only
     - Chain outputs
   * - ``rst_fab_n``
     - 1
     - in
     - 
     - south
     - asynchronous
     - clk_fab reset, active low
   * - ``rst_sch_n``
     - 1
     - in
     - 
     - south
     - asynchronous
     - clk_sch reset, active low
   * - ``strap_rate_lo``
     - 1
     - in
     - 
     - south
     - static
     - Rate after reset, 1 for clk_hbm_b

``strap_rate_lo`` must be stable while ``rst_sch_n`` is low and must name a
running PLL. In the functional modes ``test_mode`` and ``scan_en`` are 0. The
minimum low time of each reset pin is given in *Angora-PCS specification*
(Resets, Minimum lengths).


Request link
============

A packet is transferred at a rising clk_fab edge where ``fab_req_valid`` and
``fab_req_ready`` are both high. The front end may offer a packet at any time
and may withdraw it. One packet can be transferred each cycle.

``fab_req_ready`` is high only when all of these hold:

* neither reset pin is low, and the clk_fab side has left reset,
* ``sched_open`` is high (the post-reset sequence has finished, and after a
  clk_fab reset the old epoch has drained),
* the ingress FIFO had at least two free words at the previous edge.

``fab_req_ready`` is a flop output gated by the clk_fab reset synchronizers of
both pins, so it falls at once, without waiting for a clk_fab edge, when either
reset pin falls. No packet is transferred at any edge while either pin is low.
The ingress FIFO write closes one clk_fab edge later, so a packet offered at
the first clk_fab edge after a pin falls may still be written into the FIFO
although ``fab_req_ready`` was low. It is then handled like the packets
before it (see Resets).

The ingress checks each packet and forwards a failing one as illegal, which
returns an error credit with its ID, write bit, write-buffer pointer and
register address and adds one to ``ILLEGAL_COUNT``. A packet
is illegal when any of these holds:

* ptype is 3,
* a configuration packet has addr[27:24] other than zero,
* a configuration packet names an address that is not in the register table,
* a configuration write names a read-only register (``ID`` or ``STATUS``).

A request packet always produces two column commands, two tags and, unless a
clk_fab reset has made it old, one completion credit. A configuration write
produces nothing on the credit channel. A configuration read returns one
read-back credit. For configuration packets the write, qos and wbuf fields are
ignored, and addr[15:0] of a read is ignored.


Credit channel
==============

``fab_crd_valid`` is high for one clk_fab cycle for each credit word. There is
no back-pressure, so the front end takes a word in every cycle in which one is
offered. Words leave at most one a clk_fab cycle, and on average no faster
than one a clk_sch cycle.

Credits leave in this order:

* Completions leave in the order their last column commands reached the port.
  When both slots complete in one cycle, pseudo-channel 0's completion goes
  first.
* Read-back and error credits leave in packet order.
* Between a completion and a read-back or error credit, the order is free.
  Read-back and error credits use at most every second clk_sch cycle at the
  credit FIFO's input, and completions use the others.
* After a clk_sch reset, the reset credit is the first word, and it arrives
  before ``fab_req_ready`` rises, unless a clk_fab reset drops it first.

When the completion queue could overflow, ``pcs_credit`` holds column commands
rather than drop a completion.

A completion means that both column commands of the request have left the
port. It says nothing about the data, and it normally arrives before the read
data and before the data path has taken the write data. The front end
therefore frees a read's ID only when it has both the completion and the last
data beat, and a write's ID and buffer only when it has the completion and the
data path has taken both halves. An error credit returns the write-buffer
pointer of the illegal packet, which the front end may then reuse at once.

On a reset credit the front end reclaims every outstanding ID and
write-buffer pointer. A reset credit may also arrive when nothing is
outstanding (after both resets), and then it changes nothing.


Command port
============

Each clk_sch cycle drives two row words, two column words and two tags from
output registers. Row slot p0 is the first command clock and p1 the second.
Column slot p0 carries pseudo-channel 0 and p1 pseudo-channel 1. A tag belongs
to the column command of its slot in the same cycle, and its valid bit is high
exactly when that column op is RD or WR.

Each request issues column {pair, 0} with half 0 and then column {pair, 1}
with half 1 in its pseudo-channel's slot, at least tCCD_L apart. The completion
of a request is produced by its half 1. Commands obey every spacing in
*Angora-PCS specification* (Timing parameters), measured in command clocks
from the slot in which each command appears. An activate appears as ACT in p0
and ACT2 in p1 of one cycle. PREA, SRE and SRX appear for both
pseudo-channels in one cycle, PC0 in p0 and PC1 in p1.

The testbench's PHY model should capture every slot, and it may check that
fields a command does not use are zero.


PHY handshakes
==============

``dfi_init_complete`` is expected low while the PHY initializes, and high
otherwise. After a clk_sch reset the scheduler waits for it before it issues
anything. On a rate switch the scheduler sets ``dfi_frequency``, raises
``dfi_init_start`` one cycle later on the old clock, and waits for
``dfi_init_complete`` to fall. It then switches clk_sch, lowers
``dfi_init_start`` on the new clock, and waits for ``dfi_init_complete`` to
rise. ``dfi_frequency`` changes only in that sequence, at least one clk_sch
cycle before ``dfi_init_start`` rises, and when ``rst_sch_n`` falls, to
``strap_rate_lo``.

When ``dfi_phyupd_req`` rises, no new command is granted. ``dfi_phyupd_ack``
rises once the last command has left the port, and it falls at the first
clk_sch edge at which the synchronized request is seen low, within four
clk_sch cycles of the request falling. Commands resume then. A request that
arrives during a rate switch or the post-reset sequence is acknowledged after
that sequence. Refresh is held with every other command during an update, so
the PHY must keep each update within the length given in *Angora-PCS
specification* (Refresh).


Resets
======

Both reset pins are asynchronous. Their internal effect and the derivation of
their minimum lengths are given in *Angora-PCS specification* (Resets). This
section gives what is seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - ``rst_fab_n`` low
     - ``rst_sch_n`` low
     - After the reset
   * - ``fab_req_ready``
     - 0 at once
     - 0 at once
     - Rises when ``sched_open`` is seen high
   * - ``fab_crd_valid``
     - 0 from the second clk_fab edge
     - 0 from the fourth clk_fab edge at the latest
     - Credits resume
   * - ``fab_crd_data``
     - 0 from the second clk_fab edge
     - 0 from the fourth clk_fab edge at the latest
     - 
   * - Row and column ops, tag valids
     - Old-epoch commands go on
     - Idle at once (asynchronous)
     - Idle until the first command
   * - Other east word fields
     - Old-epoch commands go on
     - Hold their last value
     - 0 from the first clk_sch edge
   * - ``dfi_init_start``, ``dfi_phyupd_ack``
     - Unchanged
     - 0 at once (asynchronous)
     - 0 until the scheduler raises them after the post-reset sequence
   * - ``dfi_frequency``
     - Unchanged
     - ``strap_rate_lo`` at once (asynchronous)
     - ``strap_rate_lo`` until a rate switch

A clk_fab reset drops every credit not yet delivered and the packets left in
the ingress FIFO. Until clk_sch sees the reset, two clk_fab edges and up to
three clk_sch edges after the pin falls, dispatch still takes packets from the
FIFO and executes them, among them one that the first clk_fab edge after the
fall may have written. Requests taken then and those already queued issue as
old-epoch commands with their old IDs on the tags, and return no credit.
``fab_req_ready`` stays low until no old entry is left and at least
``DATA_DRAIN`` clk_sch cycles have passed since the last old column command
left the port. Until then the front end must discard read data and refill no
write buffer. ``STATUS`` bit 2 shows the epoch, which changes once for each
clk_fab reset, except for a reset that comes before the previous one's drain
has ended, or one that falls after a clk_sch reset before the link has opened
again, which may leave it at 0. A clk_sch reset, alone or with ``rst_fab_n``,
sets it to 0.

A clk_sch reset drops every queued request and every credit not yet delivered,
and it resets the registers. No packet is accepted while ``rst_sch_n`` is low.
The PHY must be reset with it and must hold ``dfi_init_complete`` low before
``rst_sch_n`` rises, or the post-reset sequence would start on a stale status.
Credits already in the credit FIFO may still be delivered at the first three
clk_fab edges after ``rst_sch_n`` falls. The reset credit then tells the front
end to reclaim everything outstanding.

A packet offered in the first cycle in which ``fab_req_ready`` is high after
any reset is accepted and handled like any other.


Registers
=========

Registers are reached with configuration packets (register address in
addr[23:16], write data in addr[15:0]). They are written and read at stage D,
in order with requests. A read returns the register's value before any update
at the same edge, so a count that moves at that edge is seen at the next read.
Unused bits read as zero and ignore writes. All registers are reset by
``rst_sch_n`` and kept through a clk_fab reset. The two event counts (access
WC) are cleared by a configuration write, whatever its data.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xA701
     - [15:0] design identifier
   * - 0x01
     - STATUS
     - RO
     - see below
     - [0] open source, 1 for clk_hbm_b (600 MHz). [1] ingress open
       (``sched_open``). [2] current reset epoch. [3] old-epoch entries live.
       [8:4] sequencer state code. [15:9] zero.
   * - 0x02
     - RATE_SEL
     - RW
     - strap
     - [0] requested rate (1 for 600 MHz). Reads the last value executed, not
       the open source.
   * - 0x03
     - QOS_URGENT
     - RW
     - 12
     - [3:0] a request with QoS at or above this value is urgent
   * - 0x04
     - WAIT_LIMIT
     - RW
     - 256
     - [9:0] clk_sch cycles after which a bank's oldest entry makes the bank
       urgent
   * - 0x05
     - BYPASS_LIMIT
     - RW
     - 8
     - [3:0] hit requests that may pass an older miss between the row's
       activate and its precharge. At 0 no hit passes an older miss.
   * - 0x06
     - REF_LIMIT
     - RW
     - 8
     - [3:0] refresh postponement limit. The whole 16-bit write data is
       clamped, so 0 becomes 1 and any value above 8 becomes 8.
   * - 0x07
     - ERR_INJECT
     - RW
     - 0
     - [0] arm. The next request allocated after the write has its descriptor
       parity bit inverted, and the bit clears.
   * - 0x08
     - PERR_COUNT
     - WC
     - 0
     - [15:0] requests whose last-half descriptor read failed parity,
       saturating
   * - 0x09
     - ILLEGAL_COUNT
     - WC
     - 0
     - [15:0] illegal packets, saturating
   * - 0x0A
     - DATA_DRAIN
     - RW
     - 32
     - [15:0] clk_sch cycles after the last old column command before the link
       reopens
   * - 0x10 + i
     - TIMING_HI[i]
     - RW
     - see note
     - [15:0] parameter i in nCK at 1.6 GHz
   * - 0x20 + i
     - TIMING_LO[i]
     - RW
     - see note
     - [15:0] parameter i in nCK at 1.2 GHz

The parameter index i, its name and both reset values are in the timing set
table of *Angora-PCS specification* (Timing parameters), which also gives the
legal range of each value.

``STATUS`` reads 0 in bits 8:4 and the strap value in bit 0 right after reset.
A packet is accepted only while ingress is open, so a read-back normally shows
bit 1 set, bit 3 clear and a code of 6 or more. Bit 0 follows the switch's
open flags, which change in the middle of a rate switch.

.. list-table:: Sequencer state codes, STATUS[8:4]
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - State
     - Meaning
   * - 0
     - INIT_PHY
     - After a clk_sch reset, waiting for ``dfi_init_complete``
   * - 1
     - INIT_EXPIRE
     - Waiting for the longest of tRAS, tWTP and tRFCpb
   * - 2
     - INIT_PREA
     - Precharging all banks
   * - 3
     - INIT_REFRESH
     - Refreshing every bank once
   * - 4
     - INIT_CREDIT
     - Sending the reset credit
   * - 5
     - INIT_SETTLE
     - Four cycles before the link opens
   * - 6
     - RUN
     - Normal operation
   * - 7
     - DRAIN
     - Rate switch, new work held, waiting for pending second halves
   * - 8
     - PREA
     - Rate switch, precharging all banks
   * - 9
     - SRE
     - Rate switch, entering self-refresh
   * - 10
     - QUIET
     - Rate switch, waiting for the pipeline to empty
   * - 11
     - FREQ
     - Rate switch, new ``dfi_frequency``, ``dfi_init_start`` raised
   * - 12
     - CLOCK
     - Rate switch, clk_sch moving to the new source
   * - 13
     - RELOCK
     - Rate switch, ``dfi_init_start`` low, waiting for
       ``dfi_init_complete``
   * - 14
     - SRX
     - Rate switch, leaving self-refresh
   * - 15
     - EXIT
     - Rate switch, waiting tXS
   * - 16
     - UPDATE_HOLD
     - PHY update, waiting for the pipeline to empty
   * - 17
     - UPDATE_ACK
     - PHY update, ``dfi_phyupd_ack`` high

A parity error does not stop a command. The command issues as read from the
store, and its tag carries perr. Both halves of a request read the same
descriptor word. The request's completion carries the parity result of the
last half, and ``PERR_COUNT`` counts the request once, at its last half,
whatever its epoch. An injected error therefore counts once.
``DATA_DRAIN`` must cover the PHY's read and write latency and the data path's
return, counted from the column command at the port.

Event counts
------------

Firmware reads ``PERR_COUNT`` and ``ILLEGAL_COUNT`` as running totals and
starts a new count by writing to the register. Each count moves at the clk_sch
edge of its event:

* ``ILLEGAL_COUNT`` adds one at the D edge of an illegal packet.
* ``PERR_COUNT`` adds one for each pseudo-channel whose last half failed
  parity, at the edge after the one that puts that half on the port. Both
  pseudo-channels can finish a request in one cycle, so it can add two at one
  edge.

Both saturate at 0xFFFF. A clearing write executes at its own D edge, which
for a packet taken into an empty FIFO is the third clk_sch edge after the
accepting clk_fab edge (*Angora-PCS specification*, Latency). After that edge
the count holds exactly the events of that edge, and events of later edges add
to it as usual. The write is legal, returns no credit and changes nothing
else, and a saturated count clears like any other.

For example, take a request whose last half leaves the port with a parity
error at clk_sch edge 100, so that the error is counted at edge 101. A
clearing write executed at edge 100 or 101 leaves ``PERR_COUNT`` at 1, and one
executed at edge 102 leaves it at 0. A read executed at edge 101 returns the
count without the error, and one at edge 102 returns it with the error.

An illegal packet and a configuration write both come from the head of the
ingress FIFO, and dispatch executes one packet per edge, so an illegal packet
is never counted at the edge of a clearing write. ``ILLEGAL_COUNT`` therefore
follows packet order: an illegal packet ahead of the clear is cleared and one
behind it is counted.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests to one address (any mix of read and write)
     - Issue in arrival order, both halves of the first before either half of
       the second. Completions follow the same order.
   * - Two requests to one open row of one bank
     - Issue in arrival order.
   * - Requests to different rows of one bank
     - Hits older than every miss issue first. Later hits to the open row
       may then pass the oldest miss, up to ``BYPASS_LIMIT`` requests since
       the row's activate, counted against the register's current value.
       Then the row closes and the oldest miss's row opens. Misses are served
       in arrival order of their rows' oldest entries.
   * - Requests to different banks
     - Order free, within the pick rules, ``WAIT_LIMIT`` and the direction hold.
   * - Two outstanding requests with one ID
     - Both are served. Two completions with that ID return in the order of
       their last column commands.
   * - Target bank queue full
     - The packet waits at the FIFO head, and every later packet waits behind
       it, whatever its bank or type. ``fab_req_ready`` falls when the FIFO
       fills.
   * - Configuration write behind or ahead of requests
     - Executed in packet order at D. Requests ahead are allocated under the
       old value, but commands issued after the write use the new value. A
       ``WAIT_LIMIT`` write reaches a bank's wait counter when it is next
       reloaded.
   * - Write to a register of the active timing set with requests queued
     - Used from the second cycle after D. An interval that spans the change
       meets at least the smaller of the old and new values. A tREFIpb write
       takes effect when the running interval ends.
   * - Write to the inactive timing set
     - No effect until a rate switch makes it active.
   * - ``QOS_URGENT`` write with requests queued
     - Entries keep the urgency set at their allocation.
   * - ``REF_LIMIT`` lowered below a pseudo-channel's debt
     - The pointed bank's refresh becomes urgent at once.
   * - ``REF_LIMIT`` written with 0 or with a value above 8
     - Stored as 1 or 8.
   * - Configuration read after a write to the same register
     - Returns the written value. For an event count, returns the events
       counted from the write's edge to the edge before the read.
   * - Configuration read of a counter in the cycle its event occurs
     - Returns the value before the event.
   * - Configuration read of an event count, then a clearing write
     - The read returns the count before the clear.
   * - Clearing write to ``PERR_COUNT`` at the edge that counts one or two
       parity errors
     - The count holds those errors, 1 or 2.
   * - Clearing write to ``PERR_COUNT`` one or more edges after a parity
       error is counted
     - The error is cleared.
   * - Clearing write to ``PERR_COUNT`` one or more edges before a parity
       error is counted
     - The error is counted after the clear.
   * - Clearing write to ``ILLEGAL_COUNT`` and an illegal packet
     - Never at one edge. An illegal packet ahead of the write is cleared,
       one behind it is counted.
   * - Clearing write to a saturated count
     - Cleared like any other count.
   * - Clearing write to one count and an event of the other
     - The other count is not changed.
   * - Clearing write still in the ingress FIFO when ``rst_fab_n`` falls
     - Executed if dispatch takes it before clk_sch sees the reset
       (Resets), dropped with the FIFO otherwise. A count that it did not
       clear keeps its value, since a clk_fab reset does not reset the
       registers.
   * - ``RATE_SEL`` write equal to the open source
     - Register updated, no sequence, no change at the port.
   * - ``RATE_SEL`` write different from the open source
     - Rate switch. Later packets are still dispatched while it runs.
   * - ``RATE_SEL`` write during a rate switch or PHY update
     - Held at the FIFO head, with the packets behind it, until the sequence
       has finished, then executed and compared with the open source.
   * - ``ERR_INJECT`` write and a request in consecutive packets
     - The first request after the write gets the inverted parity bit.
   * - ``dfi_phyupd_req`` during a rate switch or the post-reset sequence
     - Acknowledged after the sequence has finished.
   * - ``RATE_SEL`` write and ``dfi_phyupd_req`` seen in the same cycle
     - The rate switch runs first, then the update is acknowledged.
   * - Refresh at its limit and traffic to that bank
     - A pending second half issues first, then the bank is precharged and
       refreshed. Its precharge and REFPB rank first, and activates of its
       pseudo-channel wait while the REFPB is ready.
   * - Completions on both slots in one cycle
     - Both are queued, pseudo-channel 0 first.
   * - Completion and read-back or error credit ready together
     - Both are delivered, order free.
   * - Illegal packet naming a write buffer
     - Error credit with the packet's ID, write bit and write-buffer pointer.
   * - ``ERR_INJECT`` armed, then a request
     - Both tags and the completion carry perr, ``PERR_COUNT`` adds one.
   * - Credit FIFO full or completion queue near full
     - Column commands are held. No credit is dropped.
   * - ``rst_fab_n`` during traffic
     - Undelivered credits dropped. Packets that dispatch takes before
       clk_sch sees the reset and requests already queued issue as old-epoch
       commands without credit, and the rest of the ingress FIFO is dropped
       (Resets). The link reopens after the drain.
   * - ``rst_sch_n`` during traffic
     - East port idle at once, ``fab_req_ready`` low at once. Queued requests
       and undelivered credits dropped. Reset credit, then the link reopens.
   * - Both resets, released in either order
     - As ``rst_sch_n``. The reset credit reaches the reset front end, which has
       nothing to reclaim.
   * - Second ``rst_fab_n`` while the old epoch drains
     - The epoch does not change again. The queued entries stay old and still
       return no credit.
   * - ``rst_fab_n`` while clk_sch is stopped in a rate switch
     - Taken when clk_sch restarts. The clk_fab side stays in reset until
       clk_sch has answered.
   * - First packet after a reset ends
     - Accepted in the first cycle with ``fab_req_ready`` high and handled
       normally.
