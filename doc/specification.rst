========================
Angora-PCS specification
========================

Angora-PCS schedules the commands of one HBM3 channel. Read and write
requests of 64 bytes arrive from the network-on-chip at the west edge, wait in
one queue per bank, and leave at the east edge as HBM3 row and column commands
on a DFI-style port, each column command with a tag for the data-path slice.
The two pseudo-channels share the command buses. Every scheduler cycle carries
two row slots and two column slots, so on row hits that visit the 32 banks in
turn, as a linear address stream does, the block moves two 32-byte column
commands a cycle, 51.2 GB/s at 800 MHz and 38.4 GB/s at 600 MHz. The block is
one flat level in ASAP7 and closes at both rates on one layout.

The ports and registers, and the outcome wherever requests meet on one address
or resource, are given in *Angora-PCS interface*. The findings of the plan
review and the runs that cover them are kept in *Angora-PCS design review*.


Operation
=========

A request passes the stages below. F runs on clk_fab and the others on
clk_sch, the scheduler clock, which is clk_hbm_a (800 MHz) or clk_hbm_b
(600 MHz) through an on-block clock switch.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - F
     - The accepting clk_fab edge writes the checked packet into the ingress
       FIFO and advances its Gray write pointer.
   * - S1, S2
     - Two-flop synchronizer on the write pointer. The FIFO's empty flag comes
       straight from the synchronized pointer.
   * - D
     - Dispatch takes the FIFO head, decodes the address, allocates an entry in
       the target bank queue and writes the descriptor store. Configuration
       packets are executed here, in order with requests.
   * - C
     - Each bank compares its entries with its open row, consults its age
       matrix and timers, and registers its column and row candidates.
   * - P
     - The schedule loop. Each pseudo-channel picks, the shared buses are
       granted, and timers and queue state are updated. The grant is
       registered.
   * - R
     - The descriptors of granted column commands are read. Row commands pass
       a register.
   * - O
     - Parity check, command words and tags. Output registers at the east
       edge.

Row and column commands both pass P, R and O, so every command reaches the port
two edges after its grant and the timers need no offset between the two kinds.
A bank granted at edge t (a column, row or maintenance command) still has a
stale candidate in C during the following cycle, and P masks that bank for one
cycle. This costs nothing, because two commands to one bank are always at least
two scheduler cycles apart.

An entry whose last column command is granted at edge t is not granted again,
and its queue slot shows free from edge t+1, when R samples its descriptor
address. Dispatch can therefore write that descriptor word at edge t+2 at the
earliest, and a macro is never read and written at one address on one edge.
The two summaries that the sequencer reads, "a second half is pending" and "an
old-epoch entry is live", are registered and lag the bank state by one edge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - Module
     - Copies
     - Clock
     - Contents
   * - ``pcs_ingress``
     - 1
     - clk_fab
     - Request acceptance, packet checks, FIFO write, ``fab_req_ready``
   * - ``pcs_async_fifo``
     - 2
     - both
     - Gray-pointer FIFOs in flops, ingress (8 x 52) and credit (8 x 48)
   * - ``pcs_dispatch``
     - 1
     - clk_sch
     - Decode, entry allocation, descriptor write, configuration execution
   * - ``pcs_config``
     - 1
     - clk_sch
     - Registers, both timing sets, conversion of the active set
   * - ``pcs_scheduler``
     - 1
     - clk_sch
     - 32 ``pcs_bank_queue``, 32 ``pcs_bank_timer``, 2 ``pcs_refresh``,
       2 ``pcs_pc_arbiter`` and 1 ``pcs_bus_grant``
   * - ``pcs_issue``
     - 1
     - clk_sch
     - Stages R and O, parity check, DFI words, data-path tags, completions
   * - ``pcs_credit``
     - 1
     - clk_sch
     - Completion queue, read-back, error and reset credits, credit FIFO write
   * - ``pcs_rate_ctrl``
     - 1
     - clk_sch
     - Post-reset, rate switch and PHY update sequences, reset epoch
   * - ``pcs_clock_switch``
     - 1
     - a, b, scan
     - Glitch-free switch of clk_hbm_a and clk_hbm_b, test mux for clk_scan
   * - ``pcs_reset_sync``
     - 5
     - each
     - Reset synchronizers, listed under Resets
   * - ``pcs_descriptor_store``
     - 8
     - clk_sch
     - One ``fakeregfile_32x46`` with a clock gate on each clock pin
   * - ``pcs_sync``, ``pcs_clock_gate``, ``pcs_clock_mux``
     - many
     - any
     - Synchronizer, clock gate and test clock mux wrappers

The bank queues are sized by ``QUEUE_DEPTH``, the entries per bank queue,
which the architecture allows from 4 to 8. The design uses 6, and the RTL
default is 6 (see Budgets).


Addresses and formats
=====================

All formats are defined in the package ``pcs_pkg``. Bits are numbered from the
least significant bit of the packed word.

Address map
-----------

A request address counts 64-byte units. Its low bits interleave the
pseudo-channel, bank group and bank, so that a linear stream spreads over all
32 banks.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 0
     - pc
     - Pseudo-channel
   * - 2:1
     - bg
     - Bank group
   * - 4:3
     - ba
     - Bank within the bank group
   * - 8:5
     - pair
     - Column pair in the 1 KB page
   * - 27:9
     - row
     - Row (19 bits)

The global bank index is b = {pc, bg, ba}. An HBM3 pseudo-channel moves
32 bytes per BL8 column command, so each request becomes two column commands,
to column {pair, 0} (half 0) and then to column {pair, 1} (half 1).

For example, address 0x246B7 is pseudo-channel 1, bank group 3, bank 2,
column pair 5 and row 0x123. It is bank 30, its descriptor lives in store 7
({pc, bg}) at word {2, entry}, and it issues to columns 10 and 11.

A configuration packet carries the register address in addr[23:16] and the
write data in addr[15:0]. Bits 27:24 must be zero.

Request packet
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 51:50
     - ptype
     - 0 request, 1 configuration write, 2 configuration read, 3 illegal
   * - 49:45
     - wbuf
     - Write-buffer pointer, allocated by the front end and returned with the
       tags and the completion
   * - 44:41
     - qos
     - Quality of service, higher is more urgent
   * - 40:29
     - id
     - Request ID, returned with the tags and the credit
   * - 28
     - write
     - 1 for a write request
   * - 27:0
     - addr
     - Address, or register and data for a configuration packet

Credit word
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 47:46
     - ctype
     - 0 completion, 1 read-back, 2 error, 3 reset
   * - 45
     - write
     - Completion and error: the packet's write bit
   * - 44
     - perr
     - Completion: the descriptor read for the request's last half failed its
       parity check
   * - 43:39
     - wbuf
     - Completion and error: the packet's write-buffer pointer
   * - 38:27
     - id
     - ID of the request or configuration packet
   * - 26:11
     - value
     - Completion: queueing time in clk_sch cycles. Read-back: register value
   * - 10:3
     - reg_addr
     - Read-back and error: addr[23:16] of the packet
   * - 2:0
     - reserved
     - Zero

Fields that a credit type does not use are zero. An error credit returns the
packet's ID, write bit, write-buffer pointer and register address, with value
and perr zero. The pointer is echoed so that the front end can reclaim a write
buffer that an illegal packet named. A reset credit carries nothing but its
type. Both halves of a request read the same descriptor word, and the last
half's parity result stands for the request.

The queueing time is the number of clk_sch cycles from the D edge that
allocated the request to the O edge that placed its last column command on the
port. It is taken from an 18-bit arrival stamp and a free-running 18-bit cycle
counter and saturates at 65,535. A request that waits 262,144 cycles or more,
which needs a PHY that holds a rate switch or an update for over 200 us, reports
its wait modulo 2^18, saturated.

Data-path tag
-------------

One tag goes with each column slot, in the same cycle as its command.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 24
     - valid
     - The slot carries a column command
   * - 23
     - perr
     - The descriptor read for this command failed its parity check
   * - 22:19
     - qos
     - Request QoS
   * - 18
     - write
     - 1 for a write
   * - 17
     - half
     - 0 for column {pair, 0}, 1 for column {pair, 1}
   * - 16:12
     - wbuf
     - Write-buffer pointer
   * - 11:0
     - id
     - Request ID

DFI words and command encodings
-------------------------------

The command clock runs at twice clk_sch. Slot p0 is the first command clock of
a scheduler cycle and slot p1 the second.

.. list-table:: Row word (27 bits)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 26:24
     - op
     - Row command, below
   * - 23
     - pc
     - Pseudo-channel
   * - 22:21
     - bg
     - Bank group
   * - 20:19
     - ba
     - Bank
   * - 18:0
     - row
     - Row

.. list-table:: Row commands
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Command
     - Use
   * - 0
     - NOP
     - No command. All other fields are zero.
   * - 1
     - ACT
     - First half of an activate, in slot p0, with pc, bg, ba and row
   * - 2
     - ACT2
     - Second half of the same activate, in slot p1 of the same cycle, with the
       same fields
   * - 3
     - PRE
     - Precharge one bank (pc, bg, ba)
   * - 4
     - PREA
     - Precharge all banks of pc
   * - 5
     - REFPB
     - Per-bank refresh (pc, bg, ba)
   * - 6
     - SRE
     - Self-refresh entry of pc
   * - 7
     - SRX
     - Self-refresh exit of pc

An activate fills both row slots of its cycle. PRE and REFPB fill one slot,
pseudo-channel 0's in p0 and pseudo-channel 1's in p1. A cycle therefore
carries one activate or up to two single-slot commands. PREA, SRE and SRX are
sent to both pseudo-channels in one cycle, PC0 in p0 and PC1 in p1. Fields that
a command does not use are zero.

.. list-table:: Column word (11 bits)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 10:9
     - op
     - 0 NOP, 1 RD, 2 WR (3 is not used)
   * - 8:7
     - bg
     - Bank group
   * - 6:5
     - ba
     - Bank
   * - 4:0
     - col
     - Column {pair, half}

Column slot p0 always carries pseudo-channel 0 and slot p1 pseudo-channel 1, so
the column word has no pc field, and one pseudo-channel's column commands are
always at least two command clocks apart (tCCD_S).

Descriptor word
---------------

Each of the eight descriptor stores serves one bank group of one
pseudo-channel (store {pc, bg}). A queue entry's word address is {ba, entry},
so one 32-word store holds the four banks of a bank group at any depth up to 8.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 45
     - parity
     - Even parity, so that the 46 bits XOR to zero
   * - 44:43
     - reserved
     - Zero
   * - 42:25
     - stamp
     - Arrival stamp, clk_sch cycle counter at D
   * - 24:20
     - wbuf
     - Write-buffer pointer
   * - 19:16
     - qos
     - QoS
   * - 15:12
     - pair
     - Column pair
   * - 11:0
     - id
     - Request ID


Scheduling
==========

Bank queues
-----------

Each bank queue holds ``QUEUE_DEPTH`` entries in flops. An entry holds valid,
write, urgent, second-half pending, its reset epoch and its 19-bit row.
Dispatch allocates the bank's lowest free entry, which the bank reports in a
register together with a full flag. Urgent is set at allocation when the
request's QoS is at least ``QOS_URGENT``, and a later write to that register
leaves existing entries as they are. When the target bank queue is full, the
FIFO head waits, and so does every packet behind it. The entry rows and the
bank's open row have no reset, because they are read only through the valid
and open flags.

A per-bank age matrix, one bit for each pair of entries, orders the entries,
and a new entry is always the youngest. A bank's column candidate is always
its oldest row hit, read or write, and an entry whose first half has issued
stays the oldest hit until its second half issues. Requests to one address
therefore issue in arrival order, both halves of the earlier request before
either half of the later one, without a separate dependency check.

Row candidate
-------------

A closed bank offers the activate of its oldest entry's row. An open bank
offers a precharge when its row should close, which is the case when any of
these holds:

* the bank holds misses and no hit,
* its oldest entry is a miss and the bypass count has reached
  ``BYPASS_LIMIT``,
* its oldest entry is a miss and the bank's wait counter has expired,
* the bank's refresh is owed and the bank is empty, or the refresh is urgent
  (see Refresh).

A hit passes an older miss exactly when the bank's oldest entry is a miss.
The bypass count is the number of first halves granted to such hits since
the row's activate. The activate clears it, and it saturates at 15. It is
compared with the ``BYPASS_LIMIT`` register as it stands, so a write to the
register applies to the open row for the commands issued after it. With
``BYPASS_LIMIT`` at 0 no hit passes an older miss, but hits older than every
miss still issue before the row closes. While a row closes, the bank offers
no new first half. A pending second half still issues, and no precharge is
offered until it has. An idle bank keeps its row open unless its refresh is
owed.

Urgency
-------

A bank is ranked urgent in the picks when any of these holds:

* it holds an entry marked urgent at allocation,
* its oldest entry has waited ``WAIT_LIMIT`` cycles,
* it is the target of an owed refresh, so that it drains and is refreshed
  while empty,
* it holds ``QUEUE_DEPTH`` - 2 entries or more (4 at depth 6).

Each bank's wait counter is reloaded with ``WAIT_LIMIT`` while the bank is
empty and when the last half of its oldest entry is granted, and otherwise
counts down once a cycle. The wait counter keeps a stream of urgent traffic
from starving another bank. The nearly-full rule keeps one bank from stopping
dispatch for all. Without it, the backlog of a bank that was just refreshed
can lose every first-half round robin to other banks for about 90 cycles,
fill its queue and hold the FIFO head. Urgency raises a bank's rank in the
picks and never reorders entries inside a bank.

Picks
-----

Each pseudo-channel picks one column command and one row command a cycle from
the registered candidates of its 16 banks. A bank that was granted in the
previous cycle is masked. Within a rank the pick is round robin, starting
above the bank of the pseudo-channel's last grant of the same kind, column or
row.

A column candidate is eligible when its bank's tRCD has passed, tCCD_L of its
bank group has passed, and tWTR (before a read) or tRTW (before a write) has
passed in its pseudo-channel. A first half also needs the sequencer to allow
new work and must not go against the direction hold. No column command is
granted while ``pcs_credit`` asserts its hold, while the sequencer holds all
commands, or while a maintenance command is requested.

.. list-table:: Column ranks, highest first
   :header-rows: 1
   :widths: 10 90

   * - Rank
     - Candidates
   * - 1
     - Second halves
   * - 2
     - The bank that owns the direction hold
   * - 3
     - Urgent banks
   * - 4
     - Candidates in the direction of the pseudo-channel's last column command,
       so that reads and writes are grouped between banks
   * - 5
     - All others

An activate is eligible when its bank's tRP, tRC and tRFCpb have passed, and
in its pseudo-channel tFAW, tRRD_S, tRRD_L of its bank group and tRREFD have
passed. It also needs the sequencer to allow new work, and it waits while an
urgent REFPB of its pseudo-channel is ready, because each activate would
restart the refresh's tRRD spacing. That flag is one cycle late, which costs at
most one tRRD. A REFPB needs tRP and tRFCpb in its bank, and tRREFD and an
activate's tRRD_L in its pseudo-channel. A precharge needs tRAS, tWTP and
tRTP in its bank.

.. list-table:: Row ranks, highest first
   :header-rows: 1
   :widths: 10 90

   * - Rank
     - Candidates
   * - 1
     - REFPB (only the refresh target can offer one)
   * - 2
     - The precharge of a bank whose refresh is urgent
   * - 3
     - Precharges of urgent banks
   * - 4
     - Activates of urgent banks
   * - 5
     - Other precharges
   * - 6
     - Other activates

Bus grant
---------

The column slots are fixed per pseudo-channel and need no grant. The bus grant
decides the row slots. When neither pick is an activate, both single-slot
commands are granted, PC0's in p0 and PC1's in p1. When one pick is an
activate and the other pseudo-channel also has a row pick, only one is
granted. The higher class wins, and equal classes alternate, the winner of one
conflict losing the next tie.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Class
     - Row picks
   * - 2
     - REFPB or precharge of an urgent refresh
   * - 1
     - REFPB below the limit, precharges and activates of urgent banks
   * - 0
     - All others

Maintenance commands
--------------------

PREA, SRE and SRX come from ``pcs_rate_ctrl``. While one is requested, the
picks grant nothing. It is granted only after two edges with no other grant,
because the bank summary that makes it legal is two edges old, and it fills
both row slots of its cycle with no column command. The grant masks every bank
for one cycle.

* PREA is legal when every bank is closed or may be precharged, no tRFCpb is
  running and no second half is pending.
* SRE is legal when every bank is closed and has passed tRP and tRFCpb.
* SRX is legal only in self-refresh. After SRX no command is granted for tXS.

Direction hold
--------------

Read and write grouping alone can starve a bank. A steady read stream to other
banks keeps restarting tRTW, and a write whose bank has become urgent never
sees the bus turn. We therefore hold the direction for the longest-waiting
bank. Per pseudo-channel, a 16 x 16 order matrix records which bank passed
``WAIT_LIMIT`` first, which finds the longest waiter without comparing
counters. While any bank of the pseudo-channel is past ``WAIT_LIMIT``, no first
half in the direction opposite to the longest waiter's oldest entry is granted,
and that bank ranks second in the column pick. The bus then turns around once
and the waiting command goes first. The hold is registered and takes effect one
cycle after the crossing.

Second halves pass the hold. A bank whose refresh has become urgent must finish
its pending second half before it can close, and holding that half against the
direction could deadlock the two. In *test=direction_hold* (``WAIT_LIMIT`` 64,
an urgent read stream to the other 15 banks of the pseudo-channel) the
waiting write's first half reaches the port 9 cycles after its bank has become
the longest waiter, and no read first half is granted after the hold takes
effect. The same holds in both pseudo-channels and behind reads to two banks
whose queues never empty.

Order and what the testbench checks
-----------------------------------

Requests to one address issue in arrival order. Hits to one open row issue in
arrival order. Between different rows of one bank, hits may pass an older miss
up to ``BYPASS_LIMIT`` times for each activate. Between banks, the order is
free within the rules above. The testbench checks every command against bank
state and timing, the same-address order, the bypass limit and the wait bound,
and it measures throughput and latency. It also checks that no REFPB goes out
without a debt and that an urgent refresh target takes no new first half, and
directed cases check the order in which two waiting banks are served. It
doesn't check the round-robin order of the picks.


Timing parameters
=================

Timing parameters are programmed in command clocks (nCK) in two register sets,
one for each rate. ``pcs_config`` converts the set of the source that the clock
switch reports open into scheduler cycles and registers the result, so a write
to the active set is used from the second cycle after its D edge. The inactive
set is used from the next rate switch.

A converted value N means that the dependent command may be granted N edges
after the first one. Each timer loads N at the grant edge of the first command
and counts down. The bank timers report ready one cycle early, when the count
is at most 2, because stage C registers the ready bit for the pick of the next
cycle, and the pseudo-channel flags are registered in the same way. Both kinds
of command reach the port two edges after their grant, and a spacing of N
cycles between grants is N cycles at the port. Within one bank the stale mask
makes N = 1 act as 2.

The timers count scheduler cycles and don't know in which slot a row command
went. A row command can sit in either slot, so between two commands k cycles
apart the distance can be as short as 2k - 1 command clocks (p1 of the first
cycle to p0 of the last). Row-related values are therefore converted to
k = ceil((t + 1) / 2), which gives 2k - 1 >= t in every case. Where both
commands have fixed slots (activates always start in p0), the rule is one
command clock long at worst, which we accept for a single rule. For example,
tRCD of 23 nCK becomes 12 cycles. An activate granted at edge g allows the
bank's column command at edge g + 12, and the two reach the port 24 (PC0) or
25 (PC1) command clocks apart.

Column commands of one pseudo-channel always use that pseudo-channel's slot,
so two of them k cycles apart are exactly 2k command clocks apart. The
same-slot column-to-column values tCCD_L, tWTR and tRTW are converted to
k = ceil(t / 2), which gives 2k >= t. These three are per pseudo-channel and
never span the two slots.

The refresh interval tREFIpb is the one maximum among the values. It is
converted to floor(t / 2), so the interval is never longer than programmed.
With the row rule it would be 2 nCK long (245 ns against 243.75 ns), which over
time adds up to a missed refresh.

The converted values have 8-bit fields, 10 bits for tRFCpb and 12 bits for
tREFIpb and tXS, and saturate. A programmed value must therefore be at most
509 nCK (row-related), 510 nCK (column), 2045 nCK (tRFCpb), 8189 nCK (tXS) or
8191 nCK (tREFIpb). Larger values are outside the specification.

Every value may be as low as 0 nCK, except tREFIpb, which must be at least
twice tRREFD and an eighth of tRFCpb, so that refresh keeps up. The design
adds two floors of its own. A refresh falls due each time the converted
interval counts down to 1, so at 0 or 1 nCK, which convert to 0, none ever
falls due. At 2 or 3 nCK one falls due every cycle, but the next target's
REFPB comes at least two cycles after the last one, because its candidate is
registered in the cycle after that grant. tREFIpb must therefore be at least
4 nCK whatever tRREFD and tRFCpb are. In traffic, an urgent refresh waits for
its bank's remaining tRAS (or tWTP after a write) and then its tRP, 39 cycles
with the hi reset values (see Refresh). The converted tREFIpb must be longer
than that wait, or the debt passes ``REF_LIMIT``.

.. list-table:: Timing sets, reset values
   :header-rows: 1
   :widths: 8 8 12 12 10 12 10 28

   * - Hi
     - Lo
     - Name
     - Hi (nCK)
     - Hi (cyc)
     - Lo (nCK)
     - Lo (cyc)
     - Spacing
   * - 0x10
     - 0x20
     - tRCD
     - 23
     - 12
     - 17
     - 9
     - ACT to RD or WR, one bank
   * - 0x11
     - 0x21
     - tRP
     - 23
     - 12
     - 17
     - 9
     - PRE to ACT or REFPB, one bank
   * - 0x12
     - 0x22
     - tRAS
     - 53
     - 27
     - 40
     - 21
     - ACT to PRE, one bank
   * - 0x13
     - 0x23
     - tRC
     - 76
     - 39
     - 57
     - 29
     - ACT to ACT, one bank
   * - 0x14
     - 0x24
     - tWTP
     - 36
     - 19
     - 28
     - 15
     - WR to PRE, one bank
   * - 0x15
     - 0x25
     - tRTP
     - 8
     - 5
     - 6
     - 4
     - RD to PRE, one bank
   * - 0x16
     - 0x26
     - tRRD_S
     - 4
     - 3
     - 3
     - 2
     - ACT to ACT, other bank group
   * - 0x17
     - 0x27
     - tRRD_L
     - 6
     - 4
     - 5
     - 3
     - ACT to ACT, same bank group, and ACT to REFPB, any bank
   * - 0x18
     - 0x28
     - tFAW
     - 26
     - 14
     - 20
     - 11
     - Window for four ACT (REFPB not counted)
   * - 0x19
     - 0x29
     - tCCD_L
     - 4
     - 2
     - 4
     - 2
     - Column to column, same bank group
   * - 0x1A
     - 0x2A
     - tWTR
     - 22
     - 11
     - 17
     - 9
     - WR to RD
   * - 0x1B
     - 0x2B
     - tRTW
     - 10
     - 5
     - 8
     - 4
     - RD to WR
   * - 0x1C
     - 0x2C
     - tRFCpb
     - 260
     - 131
     - 195
     - 98
     - REFPB to ACT or REFPB, one bank
   * - 0x1D
     - 0x2D
     - tREFIpb
     - 390
     - 195
     - 292
     - 146
     - REFPB interval (maximum)
   * - 0x1E
     - 0x2E
     - tRREFD
     - 13
     - 7
     - 10
     - 6
     - REFPB to ACT or REFPB, other bank
   * - 0x1F
     - 0x2F
     - tXS
     - 576
     - 289
     - 432
     - 217
     - SRX to the next command

The hi set is given at a 1.6 GHz command clock and the lo set at 1.2 GHz. All
spacings apply within one pseudo-channel. tCCD_S (two command clocks) follows
from the fixed column slot.


Register map
============

Registers are 16 bits wide and reached through configuration packets. They sit
in clk_sch and are reset by rst_sch_n only, so a clk_fab reset leaves them as
they are. Access types, fields and the sequencer state codes in ``STATUS`` are
given in *Angora-PCS interface* (Registers).

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Address
     - Name
     - Reset value
   * - 0x00
     - ID
     - 0xA701
   * - 0x01
     - STATUS
     - ``strap_rate_lo`` in bit 0, other bits zero
   * - 0x02
     - RATE_SEL
     - ``strap_rate_lo``
   * - 0x03
     - QOS_URGENT
     - 12
   * - 0x04
     - WAIT_LIMIT
     - 256
   * - 0x05
     - BYPASS_LIMIT
     - 8
   * - 0x06
     - REF_LIMIT
     - 8
   * - 0x07
     - ERR_INJECT
     - 0
   * - 0x08
     - PERR_COUNT
     - 0
   * - 0x09
     - ILLEGAL_COUNT
     - 0
   * - 0x0A
     - DATA_DRAIN
     - 32
   * - 0x10 to 0x1F
     - TIMING_HI
     - Hi column of the timing set table
   * - 0x20 to 0x2F
     - TIMING_LO
     - Lo column of the timing set table

``PERR_COUNT`` and ``ILLEGAL_COUNT`` count events until firmware clears them
with a configuration write. A clear keeps the events of its own clk_sch edge,
so an event that meets the write is counted after it rather than lost. The
edge at which each event counts, and what each order of a write and an event
gives, are in *Angora-PCS interface* (Event counts).


Refresh
=======

Refresh is per bank. Each pseudo-channel owns a refresh interval timer, a debt
count and a pointer that walks its 16 banks in order of {bg, ba}. Each tREFIpb
adds one to the debt, and each REFPB takes one off and moves the pointer on.
While the debt is above zero, the bank at the pointer is ranked urgent so that
it drains, and it is refreshed as soon as it holds no queued request, with a
precharge first if a row is open.

A refresh may be postponed while its bank has traffic, up to ``REF_LIMIT``.
A write to that register is clamped to 1 to 8. When the debt reaches the
limit, the refresh becomes urgent. Its bank takes no new first half and, once a
pending second half has issued, is precharged and refreshed. The precharge and
the REFPB rank first in the row pick and in the bus grant, and activates of
that pseudo-channel wait while the urgent REFPB is ready. Letting the second
half go first costs at most two cycles and keeps the data path from holding
half a request through a refresh. Lowering ``REF_LIMIT`` below the debt makes
the refresh urgent at once.

A REFPB loads its pseudo-channel's tRREFD spacing, and activates and refreshes
of other banks wait for it. A refreshed bank takes no activate for tRFCpb.
REFPB does not count in the tFAW window.

An activate holds off the next REFPB of its pseudo-channel for tRRD_L, whatever
the bank group, and the testbench holds the same rule. The HBM3 per-bank
refresh rules space a REFPB from an earlier activate like another activate,
and since a REFPB may go to any bank group, the design keeps one
activate-to-refresh counter per pseudo-channel and treats every REFPB as a
same-group activate, so it waits tRRD_L even where tRRD_S would do.

The interval timers start with the post-reset refresh flush. In a rate switch
they stop when the sequencer asks for SRE and restart when SRX is granted, and
the debt is kept through self-refresh rather than paid before SRE. A PHY update
holds every command, refresh included, while the timers go on. A PHY update
must therefore end within the postponement budget. The debt may stand at
``REF_LIMIT`` when the update starts, so the update must end within one
tREFIpb less the target bank's remaining tRAS and its tRP, about 195 ns at the
reset values (244 ns less 39 cycles), or the debt passes the limit.

Note that refresh takes each bank out for about tRP + tRFCpb + tRCD (155
cycles at 800 MHz) once in every 16 tREFIpb. On traffic that needs every
column slot, a refreshed bank's requests can only wait. The nearly-full
urgency rule lets the backlog catch up without stalling dispatch, and
*test=workload_hi* keeps two column commands a cycle with refresh running.


Completions and credits
=======================

``pcs_issue`` produces a completion at O for the last half of a request whose
epoch is the current one, with its queueing time and parity result. The epoch
is compared at R, and a completion that is still in the pipeline when a
clk_fab reset changes the epoch is dropped there.

``pcs_credit`` holds a 12-entry completion queue that takes up to two
completions a cycle, pseudo-channel 0's first, a one-word slot for a read-back
or error credit from dispatch, and the reset credit request from the
sequencer. Each cycle it writes at most one word into the credit FIFO, in this
order of priority:

#. the reset credit,
#. the read-back or error credit in the slot,
#. the oldest completion.

Dispatch can refill the slot only in the cycle after it has emptied, so
read-back and error credits take at most every second cycle and completions
get at least the others. The credit FIFO holds 7 of its 8 words, because its
full flag rises at one free word, and clk_fab empties it at up to one word a
cycle.

The completion queue never overflows. Its hold (``col_hold``) is registered,
and it is asserted for the next cycle when the queue's count after this edge,
plus the completions already granted (current-epoch last halves in the P
register and in R), plus 4 exceeds 12. The 4 covers the grants of the two
cycles that a registered hold can't stop, two completions each. Twelve entries
keep the hold low in steady traffic with one completion a cycle.

While the fabric-side flag is low in clk_sch (see Resets), ``pcs_credit``
empties its queue and slot and writes nothing, because every credit it holds
belongs to the front end that was reset.


Sequences
=========

``pcs_rate_ctrl`` runs three sequences, one at a time. While a sequence runs,
dispatch keeps allocating requests, so the queues can fill and hold the link.
The sequencer's state is visible in ``STATUS``.

After a clk_sch reset
---------------------

A clk_sch reset leaves the stack in an unknown state. It may be at the other
rate, in self-refresh or owing refreshes, and a command may have issued just
before the reset. The integration therefore resets the PHY and re-initializes
the stack with every clk_sch reset. The scheduler then runs these steps with
the reset values of the registers:

#. Wait for ``dfi_init_complete``.
#. Wait for the longest of tRAS, tWTP and tRFCpb (131 cycles at 800 MHz).
#. Precharge all banks of both pseudo-channels (PREA).
#. Refresh all 16 banks of each pseudo-channel once, as fast as tRP, tRREFD and
   tRRD allow. The refresh interval timers start here.
#. Send one reset credit (CTYPE_RESET), as soon as the credit FIFO's clk_sch
   side is out of reset.
#. Wait four cycles, then open the link (``sched_open``).

With the reset values these steps take about 250 cycles after
``dfi_init_complete`` rises. The reset credit follows every clk_sch reset,
the first one after power-up included. ``sched_open`` rises six clk_sch edges
after the reset credit is written into the credit FIFO. The credit and
``sched_open`` then cross into clk_fab through synchronizers of the same
length, and the credit reaches the west port at least five clk_sch cycles
before ``fab_req_ready`` can rise, unless a clk_fab reset drops it first.

``dfi_frequency`` gives the strap's rate from the fall of ``rst_sch_n`` (see
Resets), and ``dfi_init_start`` stays low in this sequence.

Rate switch
-----------

The rate changes only in self-refresh. A write to ``RATE_SEL`` starts the
sequence only when the written rate differs from the source that the clock
switch reports open, and the timing set always follows the reported source.
Rewriting the current rate changes nothing.

#. Hold new work. No activate and no first half issues. Second halves,
   precharges and refresh continue.
#. When no second half is pending, hold every command and precharge all banks
   (PREA) once the open banks' timers allow it, then enter self-refresh (SRE)
   on both pseudo-channels. The refresh interval timers stop.
#. Wait until no command is left in P, R or O.
#. On the old clock, set ``dfi_frequency`` to the new rate, raise
   ``dfi_init_start`` one cycle later, and wait for ``dfi_init_complete`` to
   fall.
#. Change the switch's select. clk_sch stops after the old source closes and
   restarts on the new source.
#. Once the switch reports the new source open, lower ``dfi_init_start`` on the
   new clock and wait for ``dfi_init_complete`` to rise.
#. Exit self-refresh (SRX) on both pseudo-channels with the new timing set,
   restart the refresh timers, wait tXS and resume.

``dfi_frequency`` always changes at least one clk_sch cycle before
``dfi_init_start`` rises. A ``RATE_SEL`` write that reaches the FIFO head while
any sequence runs is held there, with the packets behind it, until the
sequence has finished. It is then executed and compared with the open source
like any other.

PHY update
----------

When ``dfi_phyupd_req`` rises while no other sequence runs, the scheduler
stops every command. Once no command is left in P, R or O, it raises
``dfi_phyupd_ack``, and it lowers the acknowledge and resumes at the first edge
at which it sees the synchronized request low. A request that arrives during a
rate switch or the post-reset sequence is acknowledged after that sequence has
finished, and a rate switch waits for an update to finish. Refresh is held
with everything else, which limits the length of an update (see Refresh).

``dfi_init_complete`` and ``dfi_phyupd_req`` pass a two-flop synchronizer,
because they change while the clocks move, and are still timed as synchronous
inputs.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Clock
     - Pin
     - Frequency
     - Use
   * - clk_fab
     - west
     - 1.0 GHz
     - Ingress, write side of the ingress FIFO, read side of the credit FIFO,
       credit output register
   * - clk_hbm_a
     - east
     - 800 MHz
     - PHY PLL for 6.4 Gb/s stacks, source of clk_sch in func_hi
   * - clk_hbm_b
     - east
     - 600 MHz
     - PHY PLL for 4.8 Gb/s stacks, source of clk_sch in func_lo
   * - clk_scan
     - south
     - 100 MHz
     - Scan shift of every flop, through test muxes
   * - clk_sch
     - generated
     - 800 or 600 MHz
     - Everything else, at the clock switch output

clk_fab, clk_hbm_a and clk_hbm_b are asynchronous to one another. Signals
between them pass only the two FIFOs (Gray pointers through ``pcs_sync``), the
clean flags, their echo and ``sched_open`` (through ``pcs_sync``), the switch's
handshake, and the reset synchronizers.

Clock switch
------------

``pcs_clock_switch`` sits at the middle of the east edge beside the clk_hbm
pins. Each source passes an ICG, and an OR cell joins the two gated clocks. The
enables come from short handshake chains in each source's own domain. A source
opens three of its own edges after it has seen the select and the other
source's enable closed, so one source is closed before the other opens, and the
ICG latches turn every enable change into whole clock pulses. A test mux after
the OR selects clk_scan when ``test_mode`` is high, and a second test mux at the
west edge feeds clk_scan to the clk_fab flops.

On a rate switch clk_sch stops for at most five periods of the new source
(8.3 ns when going to 600 MHz, 6.3 ns when going to 800 MHz), one of them for a
synchronizer that resolves late. Every phase it delivers is a whole phase of
one source, so none is shorter than 625 ps.

The handshake flops use the kit's asynchronous-reset flop. A clk_sch reset
closes both enables at once. While the clk_sch reset is asserted the switch's
select input is forced to ``strap_rate_lo``, because the sequencer's select
register can't reset while clk_sch is stopped. After reset the source that the
strap names opens through its own chain, so a die whose stack bin leaves one
PLL off still starts. Note that a reset that falls within the ICG's setup
window just before a source edge can shorten that one high phase. All clk_sch
logic is in reset by then and the east port is idled, so the short phase has
no effect.

Clock trees
-----------

The clk_sch tree starts at the switch output and serves every flop and macro
on one tree in both rates. Insertion is at most 350 ps from the east pins
through the switch, and skew at most 80 ps. We aim for 40 ps of skew across the
bank region, because the loop budget spends it. The clk_fab tree is local to
the west strip under the same limits.

The switch sits at the middle of the east edge, but the clk_sch loads fill the
whole die, so the tree has a trunk. A strong clock inverter beside the test
mux drives about 100 um of wire to the root inverter at the centre of the
loads, with double spacing. From there a balanced H-tree of four levels
reaches clusters of about 30 flops within 40 um, each with its own leaf
buffer. The trunk, the root, the three H-tree levels below it and the
cluster level are CKINVDC clock inverters, six inverting levels, and the
leaves are buffers (see the rate switch's phase below). The clock cells
ahead of the tree and every tree cell are SLVT, which saves about 8 ps a
stage at the slow corner, and cost about 500 cells of the SLVT share. The macro clock gates are the strongest SLVT gate (ICGx8DC), because
the macro's clock pin is about 25 fF. Each takes the net one level above the
leaf of its nearest flop, so the gate stands in for a leaf buffer and the
macro is clocked with the flops.

The budget below adds up the slow corner with the 5% late derate, at the
latest flop. The macro pins follow the same path to the cluster level and
then pass their gate instead of a leaf buffer.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Stage
     - Budget (ps)
     - Sum (ps)
   * - Pin and wire to the switch's clock gate
     - 20
     - 20
   * - Clock gate, OR and test mux
     - 60
     - 80
   * - Trunk inverter
     - 25
     - 105
   * - Trunk wire and root inverter
     - 50
     - 155
   * - Three H-tree levels
     - 100
     - 255
   * - Cluster level
     - 40
     - 295
   * - Leaf buffer and wire, or macro clock gate
     - 45
     - 340

This leaves 10 ps for the routed wires. Skew comes from the clusters' unequal
loads and wire lengths, about 20 ps in placement, and the macro gates add
their difference from a leaf buffer. clk_fab has no trunk: its tree starts at
the west test mux beside the clk_fab pin and spans the west strip in two or
three levels, about 150 ps.

Every ASAP7 buffer and gate on the clk_sch path delays the falling edge by 2
to 5 ps more than the rising edge, so a tree of buffers alone would make the
low phase at the sinks about 25 ps shorter than half the period at the slow
corner and about 12 ps at the fast one, with the PLL's 50% clock. With six
inverting levels, each edge takes the rising delay of half of them and the
falling delay of the others, and the two largely cancel. The leaves can't
join them, because the macro clock gates hang on the cluster nets above the
leaves. What is left is the switch ahead of the tree and the leaf or macro
gate stage, which varies with each leaf's load. The rate switch target asks
for no phase under 625 ps, which only equal edge delays at every sink would
meet, so the miss is listed as open, at the figure of the gate-level runs
(run record *clk_sch duty on the routed layout*).

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 40 18 14

   * - Mode
     - Case analysis
     - clk_sch master
     - Period
   * - func_hi
     - test_mode 0, scan_en 0, switch on a
     - clk_hbm_a
     - 1.250 ns
   * - func_lo
     - test_mode 0, scan_en 0, switch on b
     - clk_hbm_b
     - 1.667 ns
   * - scan_shift
     - test_mode 1, scan_en 1
     - clk_scan
     - 10 ns

Scan uses 48 chains of at most 300 flops. The reset synchronizer flops and the
switch's handshake flops have asynchronous resets and are kept off the chains.
Both reset pins are held high during shift.


Resets
======

Structure
---------

There are two reset inputs, ``rst_fab_n`` and ``rst_sch_n``, both asynchronous
at the pins. Each synchronizer below asserts asynchronously and releases after
its number of edges of its own clock. All other flops are reset synchronously,
because no ASAP7 scan flop has an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 26 13 12 9 40

   * - Synchronizer
     - Clock
     - Pin
     - Stages
     - Drives
   * - ``u_fab_reset_sync``
     - clk_fab
     - rst_fab_n
     - 2
     - Closes ``fab_req_ready`` at once. Through ``fab_reset_ok``, the clk_fab
       side and the fabric-side flag. Through ``link_reset_ok``, the ingress
       FIFO write.
   * - ``u_fab_sch_reset_sync``
     - clk_fab
     - rst_sch_n
     - 2
     - Closes ``fab_req_ready`` at once, and through ``link_reset_ok`` the
       ingress FIFO write one clk_fab edge later
   * - ``u_sch_reset_sync``
     - clk_sch
     - rst_sch_n
     - 4
     - Every clk_sch flop, the east port idle gate, the scheduler-side flag
   * - ``u_hbm_a_reset_sync``
     - clk_hbm_a
     - rst_sch_n
     - 2
     - Switch handshake of clk_hbm_a
   * - ``u_hbm_b_reset_sync``
     - clk_hbm_b
     - rst_sch_n
     - 2
     - Switch handshake of clk_hbm_b

The clk_sch synchronizer has four stages, so that the clk_sch logic has seen
at least four reset edges before the clk_fab side learns that it is clean.

Either reset empties both FIFOs on both sides, and ``fab_req_ready`` is low at
once while either pin is low. Two clean flags make sure that no FIFO side
leaves reset while the other side still holds old pointers.

* The scheduler-side flag is the output of the clk_sch reset synchronizer,
  passed into clk_fab through a two-flop synchronizer. It falls with the pin
  and rises only after clk_sch has run its four reset edges. While it is low,
  the clk_fab side (both FIFO sides, ``fab_req_ready``, the credit output
  register and the clk_fab synchronizers of ``sched_open`` and of the echo
  below) is held in reset.
* The fabric-side flag is a clk_fab flop, cleared at the first clk_fab edge at
  which the registered clk_fab reset (``fab_reset_ok``, below) or the
  scheduler-side flag is low. After a fall of ``rst_fab_n`` that is the second
  clk_fab edge. The flag is synchronized into clk_sch, and while clk_sch sees
  it low, the clk_sch sides of both FIFOs are held in reset, dispatch pops
  nothing and ``pcs_credit`` is flushed. clk_sch returns the flag to clk_fab
  (the echo) from the same edge that closes ``sched_open``. The flag rises
  again only when ``fab_reset_ok`` and the scheduler-side flag have both been
  high for six edges and the echo has been seen low. clk_sch has thus always
  taken the reset before the clk_fab side leaves it. The ingress FIFO's write
  pointer is reset only once the echo is seen low, because only then has
  clk_sch stopped reading the FIFO and reset its read side.

``fab_req_ready`` also needs ``sched_open``, a clk_sch level from
``pcs_rate_ctrl`` synchronized into clk_fab, whose synchronizer resets to
closed.

Two clk_fab flops register the outputs of the clk_fab synchronizers.
``fab_reset_ok`` follows the synchronizer of ``rst_fab_n``, and
``link_reset_ok`` is high only while both synchronizer outputs are high. A
synchronizer output falls at any time, and a write enable or a clear that fell
inside an edge's setup window would let each flop of the ingress word, its
pointers or the fabric-side flag settle on its own. The clk_fab logic
therefore takes both resets from the two flops. The fabric-side flag's clear
and release delay, and the clk_fab reset of ingress, of the credit FIFO's read
side and of the credit output register, come from ``fab_side_ok``, which is
``fab_reset_ok`` and the scheduler-side flag. The ingress FIFO write is gated
with ``link_reset_ok``. Only the port gate of ``fab_req_ready`` takes the
synchronizer outputs directly, so that ready falls at once with either pin.

The FIFO write therefore closes one clk_fab edge after ready, and a packet
offered at the first clk_fab edge after a pin falls can be written whole
although the port's ready was already low. It is then in the FIFO like the
packets before it.

Every other flop that takes a synchronizer output into D is cleared by the
same reset, either asynchronously or by a next state that is constant while
the reset is held, so a bit that resolves either way at that edge is cleared
at the next. ``make check_reset`` holds the synthesized netlist to this rule.
It takes a flop as cleared when its next state is constant with the reset
asserted, test_mode and scan_en low, ``strap_rate_lo`` at 0 and at 1, and
every other input and every flop that the reset does not clear unknown.

A clk_fab reset alone
---------------------

A clk_fab reset resets the ingress and the clk_fab sides of the FIFOs, and the
front end is reset with it. Until clk_sch sees the fabric-side flag fall,
dispatch may still take packets from the ingress FIFO as usual, and the
packets left in it then are dropped, configuration writes among them. Entries
already in the bank queues still issue, since neither the scheduler nor the
stack was reset, but they carry the old reset epoch and return no credit.

At the edge at which clk_sch sees the fabric-side flag fall, it changes the
epoch, closes ``sched_open``, resets its sides of the FIFOs, drops every credit
that ``pcs_credit`` holds and loads the drain counter with ``DATA_DRAIN`` + 2.
Each old-epoch column grant reloads the drain counter. The epoch is one bit,
and it is held from a clk_fab reset until no old-epoch entry is left and the
drain counter has expired. A second clk_fab reset in that time leaves it
alone. Every queued entry is already old then, since none was accepted since
the first reset, and a second change would make them current again.

After the pin rises, the clk_fab side leaves reset at the tenth clk_fab edge,
or the eleventh when the synchronizer resolves late. That is two edges for the
synchronizer, one for ``fab_reset_ok`` and seven for the fabric-side flag. The
minimum length of ``rst_fab_n`` makes sure that the echo has been seen low by
then.

``sched_open`` rises again when the fabric-side flag is high, no old-epoch
entry is left and the drain counter has expired. ``fab_req_ready`` therefore
rises no earlier than ``DATA_DRAIN`` + 3 clk_sch cycles after the last old
column command has left the port, and no ID or write-buffer pointer is reused
while an old request still moves data. The front end discards read data and
refills no write buffer until ``fab_req_ready`` rises.

A clk_sch reset alone
---------------------

A clk_sch reset stops clk_sch, because the switch closes both sources, and
resets all scheduler state, the registers among them. Queued requests are
lost. The command opcodes and tag valids at the east port are forced to idle
after the output registers, by an AND with the clk_sch reset synchronizer
output (the east port idle gate). A stopped clk_sch therefore never leaves a
live command on the port. The gate takes that output from its own copy of the
synchronizer's last stage, with the same input, clock and reset, which keeps
its path to the pins off the buffer tree of the clk_sch resets. Each of the
eight bank groups (four banks' queues and timers) has such a copy too, so that
no flop drives all 12,000 synchronous resets of clk_sch in one cycle. At
global route that single net needed about 1,150 ps of buffers from the
synchronizer to the far banks. All copies release on the same edge as the last
stage.

The same gate forces ``dfi_init_start`` and ``dfi_phyupd_ack`` to 0 and
``dfi_frequency`` to ``strap_rate_lo`` from the fall of the pin. At the
release the sequencer's flops already hold these values, and they stay until
the sequencer moves them after the post-reset sequence. ``dfi_frequency``
therefore goes to the strap's rate when the pin falls, while the PHY is held
in reset with it.

``fab_req_ready`` closes at once through the clk_fab synchronizer of
``rst_sch_n``, and the ingress FIFO write one clk_fab edge later through
``link_reset_ok``. No packet is accepted while the pin is low, and a packet
that the first clk_fab edge writes is dropped with the FIFO. The
scheduler-side flag reaches clk_fab within three edges, and from the fourth
edge the credit port is idle and the clk_fab sides of both FIFOs are held in
reset. Credits already in the credit FIFO may still be delivered before that.
The clk_fab side stays in reset until clk_sch has restarted and reset its
side, so a frozen write pointer never meets a reset read pointer.

After the pin rises, the source that ``strap_rate_lo`` names opens. Its reset
synchronizer takes two edges, its handshake three more, and its clock gate
passes the sixth. The first clk_sch edge therefore comes within seven source
periods, one of them for a synchronizer that resolves late (8.75 ns at 800 MHz,
11.7 ns at 600 MHz). The clk_sch logic is released at the fourth clk_sch edge,
the scheduler-side flag crosses into clk_fab, and the clk_fab side leaves reset
seven clk_fab edges later. The post-reset sequence then runs, its reset credit
reaches the front end before ``fab_req_ready`` rises, and the front end
reclaims every outstanding ID and write-buffer pointer.

Both resets
-----------

With both resets asserted, each side stays in reset until the other has reset
its side, and they can be released in either order. If ``rst_sch_n`` is
released first, the reset credit waits in ``pcs_credit`` until the credit FIFO
leaves reset and then reaches the new front end, which has nothing to reclaim.
If ``rst_fab_n`` is released first, the clk_fab side waits for the
scheduler-side flag.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Minimum
     - Bound
   * - ``rst_fab_n``
     - 20 ns
     - The echo of this reset is back in clk_fab before the clk_fab side first
       samples it, with clk_sch stopped in a rate switch. Needs 18.3 ns.
   * - ``rst_sch_n``
     - 5 ns
     - The clk_fab synchronizer of ``rst_sch_n`` holds ``fab_req_ready`` low,
       and through ``link_reset_ok`` the FIFO write closed, until the
       scheduler-side flag has arrived. Needs one clk_fab period.

For ``rst_fab_n``, the clk_fab side waits for the echo of the fabric-side
flag, and the pin must stay low until the echo that it sees is the one of this
reset, not one left from an earlier reset. Counted from the pin's fall in the
worst case:

#. The fabric-side flag falls at the second clk_fab edge, within 2.0 ns,
   because it takes the reset from ``fab_reset_ok``.
#. clk_sch may be stopped in a rate switch and take its next edge up to
   8.3 ns later. Its synchronizer needs that edge and two more at 600 MHz, one
   of them for a late resolution (3.3 ns).
#. The echo flop takes one more clk_sch edge (1.7 ns).
#. The clk_fab synchronizer of the echo takes up to three clk_fab edges, one
   of them for a late resolution (3.0 ns).

That is 18.3 ns. The clk_fab side first samples the echo at the fourth clk_fab
edge after the pin rises (two edges for its reset synchronizer, one for
``fab_reset_ok`` and one for the acknowledge flop), which is at least 3 ns
after the rise. With 20 ns the echo is back at least 4.7 ns (almost three
600 MHz cycles) before it is first sampled.

For ``rst_sch_n``, every synchronizer of the pin asserts asynchronously and
holds its domain in reset until its own clock has run after the release, and
the clk_sch logic waits for four edges of the strap source. That part needs no
length. The only race is in clk_fab. The scheduler-side flag takes up to three
clk_fab edges to close the clk_fab side, so the link must stay closed through
the third clk_fab edge after the fall. The port gate on the pin's clk_fab
synchronizer keeps ``fab_req_ready`` low through the second clk_fab edge after
the pin rises. ``link_reset_ok`` keeps the FIFO write closed from the second
edge after the fall through the third edge after the rise, and a packet that
the first edge writes is dropped with the FIFO. In a pin held low for one
clk_fab period, the first clk_fab edge after the fall comes no later than the
rise, so both stay closed through the third edge after the fall, and 5 ns
leaves 4 ns of margin.

Asserted together, each pin needs its own minimum length, and the order of
release is free. The testbench applies each reset at its minimum length, alone
and together, from a random start state and at each step of a transfer through
either FIFO.


Floorplan
=========

The outline is a 2:1 rectangle with the long axis west to east. The floorplan
stage sizes it for 53% utilization from the scan netlist, the macros and an
estimate of the tap cells, and it is fixed at RTL freeze. The last placement
run, at ``QUEUE_DEPTH`` 4, has a 196.56 x 98.28 um die at 52.3%. At depth 6 the
synthesized netlist is 18% larger, which comes to about 213 x 107 um. That
figure is an estimate until the depth-6 floorplan has run.

* Ingress, the FIFOs, dispatch and configuration form a strip at the west edge
  beside the request and credit pins.
* Pseudo-channel 0's bank queues and timers fill the north half and
  pseudo-channel 1's the south half, in four bank-group columns.
* The two pseudo-channel arbiters and the bus grant sit on the center line
  between the second and third columns, so that no bank is more than half the
  die from the loop's center.
* Issue and the output registers form a strip at the east edge, with the clock
  switch at its middle beside the clk_hbm pins.
* Each bank group's macro (6.08 x 16.8 um) is placed flush with the north edge
  (pseudo-channel 0, R0) or the south edge (pseudo-channel 1, MX) in its
  column. Its pins face west toward its own queues, with an 8 um channel on
  that side for pin access and hold buffers and a 2 um halo elsewhere.

The west edge holds 104 signal and clock pins, the east edge 133 and the south
edge 102. The east edge is the tightest, with 0.74 um of edge per pin at the
depth-4 outline.

The power grid uses M1 and M2 rails, an M5 and M6 mesh, and M7 straps that are
the block's power pins. Straps over the macros reach their M4 pins. Signals use
M1 to M7, and M8 and M9 stay free for the chip's grid. Static IR drop is held
to 3% per rail, with 1.5 mW for each macro.


Budgets
=======

Queue depth and size
--------------------

The queue depth sets most of the area. The table gives the synthesized netlist
(before scan and clock tree) and the sustained throughput at 800 MHz at each
depth, from the run record *Queue depth sizing*. The read figures are
*test=workload_hi*, the write figures the same workload with every request a
write, each over nine windows and three seeds.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 22 22

   * - ``QUEUE_DEPTH``
     - Cells
     - Flops
     - SLVT share
     - Reads (GB/s)
     - Writes (GB/s)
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

Depth 4 falls short on reads and depth 5 on writes. We use depth 6, the
smallest depth that sustains the throughput in both directions, and it is the
RTL and flow default. At 600 MHz every depth from 4 up keeps two column
commands a cycle on reads, and *test=workload_lo* measures 38.40 GB/s at
depth 6.

The planned size of the block is therefore the depth-6 netlist, 74,986 cells
after synthesis, and not the first estimate of 50,000. Even depth 4 comes to
62,385 cells, and it misses 51.2 GB/s by about 4 GB/s, because a refresh
outage at 800 MHz holds about five arrivals for one bank. Depth 5 misses it on
an all-write stream, where tWTP lengthens the outage. The specification's
ceiling is 100,000 cells, twice the first estimate, because synthesis settings
alone move the count by half.

At depth 6 the synthesized area is 10,512 um2 with the macros. The scan flops
add about 0.088 um2 each (measured on the depth-4 netlist), about 1,090 um2,
and the taps about 100 um2. The core then needs about 22,100 um2 at 53%.

Schedule loop
-------------

The loop runs from the bank ready bits through each pseudo-channel's pick and
the bus grant, back into timers and queue state spread over 32 banks. It has
one cycle by architecture.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item (func_hi, slow corner)
     - ps
   * - Period
     - 1,250
   * - Setup uncertainty
     - -40
   * - Scan flop clock-to-output and setup
     - -91
   * - Skew limit
     - -80
   * - OCV on about 280 ps of unshared clock branches, both ends
     - -28
   * - Left for data, after the 5% data derate
     - 963
   * - Wire from a north-west bank to a south-east timer, 237 um on M4 and M5
     - -175
   * - Left for logic
     - 788

That is about 25 LVT gate levels. The loop's long nets are routed on M6 and M7
(about 0.45 ps/um, 107 ps), which gives back about 70 ps. Cells are LVT, and
SLVT is used only where the loop needs it, within 25% of cells.

The budget was drawn for the planned 182 x 91 um outline. At the depth-6
estimate of 213 x 107 um the wire is about 17% longer (277 um, about 205 ps on
M4 and M5), which leaves about 760 ps for logic.

Latency
-------

The latency bound is counted from the clk_fab edge that accepts a request to
the clk_sch edge that puts its first command (an activate to an idle bank) on
the port, with no contention.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - clk_sch edge
     - Event
   * - 1
     - S1 captures the new write pointer (first edge after the accepting edge)
   * - 2
     - S2, and the FIFO shows its head
   * - 3
     - D allocates the entry and writes the descriptor
   * - 4
     - C registers the activate candidate
   * - 5
     - P registers the grant
   * - 6
     - R
   * - 7
     - O drives the activate on the port

The first edge comes at most one cycle after the accepting edge, so the
activate leaves within 7 cycles. When a Gray bit changes inside S1's setup
window, the pointer is taken one edge later, and the bound is 8 cycles against
the limit of 10. D takes the head in the cycle after S2 because the empty flag
comes straight from the synchronized pointer. A registered flag would cost one
of the two spare cycles. *test=latency* sweeps the clk_fab phase in 25 steps
and measures 8 cycles.

Ports
-----

West ports are timed from the mean clock arrival at the port registers, with
400 ps of input and output delay and outputs held 40 ps, which leaves 560 ps
for each path at 1 GHz. The PHY captures on the PLL output itself, so east
ports are timed from the clock at the east pins, and our tree's insertion is
spent inside the budget.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - East outputs
     - func_hi (ps)
     - func_lo (ps)
   * - Period
     - 1,250
     - 1,667
   * - Output delay
     - -560
     - -750
   * - Setup uncertainty
     - -40
     - -40
   * - Tree insertion at most
     - -350
     - -350
   * - Output register, idle gate and path to the pin
     - 300
     - 527

The idle gate adds one cell to the path of the opcodes, the tag valids and
the three PHY control outputs, an AND or, for ``dfi_frequency``, a mux.
Outputs must stay 40 ps past the pin clock edge, and the earliest change comes
after the fast-corner insertion (about 190 ps), so hold is met without
buffers. The two status inputs arrive up to 500 ps (func_hi) or 670 ps
(func_lo) after the pin edge, which leaves 710 ps and 957 ps before insertion
is counted. Their minimum input delay is zero, so each needs hold delay of
about the fast-corner insertion.

Descriptor stores
-----------------

Both clock pins of each macro take clk_sch through clock gates enabled by the
write and read enables, which cuts the macro clock power that the Liberty view
states (1.345 pJ an edge, 4.3 mW a macro when free-running) to about 1 mW.
Sign-off adds 1.5 mW a macro on top, so the IR drop figure is conservative.
The write mask is tied high, because every write is a whole descriptor. The
Liberty view is typical only. The kit's flops slow by 35 to 47% from TT to SS,
so the constraints derate the macro's delays by 40% late at the slow corner and
25% early at the fast corner, giving about 305 ps clock-to-output at SS. Paths
through the macros are estimates. Every macro input needs about 50 ps of hold,
which the west channel leaves room for.


Formal models
=============

The request protocol and the P-stage pipeline are model-checked in Murphi,
one model each. Both models are in ``model/murphi`` and run with
``make model`` (rumur, C compiled with -O2 -mcx16, four threads), outside CI.
Each run fails on any assertion, invariant, liveness or deadlock error, and
also when it is cut short.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - 
     - Protocol model (``pcs_protocol.m``)
     - Pipeline model (``pcs_pipeline.m``)
   * - Size
     - 1 pseudo-channel, 2 banks of 2 entries, 2 IDs, 2 write buffers, one-word
       FIFOs and completion queue, 3 addresses (two rows in bank 0, one in
       bank 1), a 4-deep data path
     - 1 pseudo-channel, 2 banks of 3 entries, 4 IDs, 3 addresses (two rows in
       bank 0, one in bank 1)
   * - States
     - 1.69 million, about 72 s
     - 97,000, about 45 s
   * - Time base
     - Rules interleave freely, and every synchronizer may take any time
     - One rule is one clk_sch edge, stages D, C, P and R
   * - Contents
     - Front end with ID and buffer ownership, both FIFOs with their pointer
       synchronizers, clean flags, ``sched_open``, epoch, completion queue,
       post-reset sequence with reset credit, data path, both resets
     - Queue flops, age matrix, descriptor stores, C register, one-cycle mask,
       P grant, R read, entry retirement, FIFO head
   * - Checks
     - No ID or write buffer reused while in flight, no FIFO word read twice or
       unwritten, every credit for a live request with the right fields, no
       reset credit without a clk_sch reset, same-address order, write data
       from the right buffer, read data under the right ID. Liveness: every
       accepted request completes or is voided and the link reopens.
     - No descriptor word read and written on one edge, every column command
       reads its own request's descriptor, no grant from a stale candidate, no
       column command to a closed row, no activate to an open bank, no
       precharge with a second half pending, halves and same-address requests
       in order. Liveness: every queued request reaches the port.
   * - Left out
     - Configuration packets, illegal packets, parity, rate switch, PHY update,
       P-stage timing. Each command issues in one step. Timers, refresh and the
       bypass limit are folded into a precharge allowed whenever no second half
       is pending. A full bank never holds the FIFO head at this size.
     - Resets and epochs, the write flag, QoS and urgency, the second
       pseudo-channel and the shared bus. Timers, refresh, the bypass limit and
       ``col_hold`` are folded into P's freedom to leave any candidate
       ungranted. The write-buffer pointer travels with the ID.

Their writer had to decide these points, and the design follows them:

* An entry retires one edge after the grant of its last half, and dispatch
  allocates the lowest free entry (pipeline model).
* The age matrix, not the entry index, orders a bank's entries (both models).
* P grants from the C register and masks the granted bank for one cycle
  (pipeline model).
* Each side resets its FIFO pointers only once the other side holds its own
  side in reset (protocol model). The model releases a reset pin only after
  its clean flag has crossed, which the minimum reset lengths cover.
* Entries queued before a clk_fab reset stay old, whatever follows. The
  protocol model marks them old at each reset, and the RTL gets the same
  effect by holding the epoch.
* Credits held in the block belong to the front end that was reset and are
  dropped with it (protocol model).
* The link opens only after the reset credit has reached the front end, or a
  clk_fab reset has dropped it, and only when the data path is empty
  (protocol model).
* The front end retires a request only when its credit and both halves of data
  are in (protocol model).

Each model has been seen to fail on a seeded fault. Freeing an entry at the
grant edge instead of the edge after (DR-1) breaks "descriptor word read and
written on one edge" in the pipeline model. Leaving out the one-cycle mask
leads to an activate to an open bank in the pipeline model. Ordering entries
by index instead of age issues same-address requests out of order in the
protocol model.

Findings
--------

Variants of the protocol model gave six counterexamples, each against an
earlier form of the plan. Each became a rule of the design and a case in the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 36 28

   * - ID
     - Counterexample
     - What the design does
     - Testbench run
   * - P1
     - A clk_fab reset resets the ingress write pointer while clk_sch still
       reads its side, and a word is popped twice or an unwritten word is read.
     - The write pointer is reset only once the echo of the fabric-side flag
       is seen low, and the clk_fab side leaves reset only after it.
     - *test=reset_fab* (a clk_fab reset at each edge of a burst held in the
       FIFO by a full bank, and at each step of a single transfer),
       *test=reset_both* (at each step of a single transfer)
   * - P2
     - The mirror for a clk_sch reset in credit traffic. The clk_fab side
       leaves reset while the credit write pointer is still old.
     - The scheduler-side flag is the clk_sch reset synchronizer output, so
       the clk_fab side waits for four clk_sch reset edges.
     - *test=reset_sch*, *test=reset_both* (eight resets at eight points of
       the clk_sch cycle with completions in flight)
   * - P3
     - A completion held in ``pcs_credit`` across a clk_fab reset reaches the
       new front end.
     - ``pcs_credit`` is flushed while the fabric-side flag is low, and R drops
       completions of the old epoch.
     - *test=reset_fab* (eight resets in a stream of completions)
   * - P4
     - ``sched_open`` overtakes the reset credit.
     - The reset credit comes first, and ``sched_open`` rises six edges after
       it through synchronizers of the same length.
     - Every run's power-up, *test=reset_sch*, *test=reset_both*
   * - P5
     - After two clk_fab resets the one-bit epoch aliases, and old entries
       return credits to the new front end.
     - The epoch is held until the old epoch has drained.
     - *test=reset_fab* (two minimum-length resets 2, 7 and 15 ns apart with
       old entries held back by a PHY update)
   * - P6
     - The credit arrives before the data, and a front end that frees on the
       credit reuses an ID or buffer still in use.
     - Nothing in the block. The front end frees a read's ID only after the
       credit and the last data beat, and a write buffer only after the credit
       and after the data path has taken both halves (*Angora-PCS interface*,
       Credit channel).
     - Every run's front end follows the rule, with data 28 cycles after its
       command. *test=order_illegal_parity* checks that the credits came
       first (16 of 16).

The testbench's ``+fault=P1``, ``P3``, ``P4``, ``P5`` and ``P6`` switches turn
its expectation for that case wrong, and each makes its run fail. P2 has no
such switch yet.


Verification
============

The testbench is written from this specification and *Angora-PCS interface*.
It checks every command against bank state, the timing rules and the queued
requests, every credit against the packets, and the PHY handshakes, and it
measures throughput and the latency bound.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Contents
   * - *test=workload_hi*, *test=workload_lo*
     - Sustained row-hit reads at one request a cycle, throughput and power
       activity, at 800 MHz and 600 MHz
   * - *test=latency*
     - One request to each bank, clk_fab phase swept in 25 steps
   * - *test=refresh_limit*
     - Refresh postponed to ``REF_LIMIT`` 8, 2 and 1 under traffic, with PHY
       updates
   * - *test=rate_switch*
     - Switches both ways with requests queued, a rewrite of the current rate,
       a rate write during a switch, a PHY update during and before a switch,
       a clk_fab reset while clk_sch is stopped, and eight switches one to
       three packets behind an activate, so that PREA waits for its tRAS
   * - *test=reset_fab*, *test=reset_sch*, *test=reset_both*
     - Each reset alone and together at its minimum length, in random traffic,
       at each step of a transfer through either FIFO, and the cases of P1 to
       P5. *test=reset_both* also holds ``rst_fab_n`` for 2 us after
       ``rst_sch_n``, so that the reset credit waits.
   * - *test=config*
     - Every register, reset values, illegal packets, a clear of each event
       count, timing writes with
       requests queued, tRTP set above tWTP with a precharge after a write in
       each bank (it must come once tRAS and tWTP allow), tRFCpb below tRAS
       and tWTP, tCCD_L at 2 nCK with row hits over the four banks of each
       bank group, so that each descriptor store is read on consecutive
       edges, and saturating values followed by a clk_sch reset. At each
       rate, ``BYPASS_LIMIT`` written down from 8 to 1 behind hits and a miss
       already queued to an open row, and ``BYPASS_LIMIT`` 0 with a hit to
       the open row as the oldest entry ahead of a miss and twelve more hits
   * - *test=order_illegal_parity*
     - Same-address order, illegal packets, injected parity errors, shared
       IDs, the bypass limit, credits ahead of data, and in each bank a hit
       in the last queue entry that passes an older miss at ``BYPASS_LIMIT`` 1
   * - *test=direction_hold*
     - In each pseudo-channel, one write behind an urgent read stream to the
       other banks and behind reads to two banks whose queues never empty.
       Six pairs of banks in opposite directions that pass ``WAIT_LIMIT`` in
       a known order during a PHY update. In each pseudo-channel, row hits in
       the bank after the next refresh target, held back by a write's
       direction hold, which must not be precharged away when the refresh
       moves on to that bank below ``REF_LIMIT``.
   * - *test=counter_clear*
     - A clear of each event count with its data ignored, reads and clears in
       back-to-back packets, an illegal packet just before and just after a
       clear, and writes to ``ID``, ``STATUS`` and a count with reserved
       address bits, which stay illegal. A read and a clear placed from two
       edges before to two edges after the edge that counts one parity error,
       and two errors of one edge (one in each pseudo-channel, released
       together by a PHY update). Clears in random traffic with illegal
       packets and injected errors, a clk_fab reset before one clear and a
       clk_sch reset after another. Both counts taken past 0xFFFF (65,570
       events each) and then cleared.

The checks added for these cases have each been seen to fail on a faulty
design. The first seven faults below are mutants from the sign-off mutant
draw, run with their repeat commands. The eighth survived the draw until its
case was added, and its patch in ``tests/cases/mutants`` puts it into a copy
of the RTL. The last two were made in a scratch copy of the RTL that was built
and run outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Failing run and check
   * - One bit of the direction-hold order matrix inverted (PC0 banks 1 and
       15), or PC1 bank 9's crossing flag stuck, so that it always looks new
     - *test=direction_hold*, the second waiter's read issues first
   * - A bank's wait counter not reloaded when its oldest entry finishes
     - *test=direction_hold*, the write waits behind the two-bank stream
   * - A hit in the last queue entry not counted as a bypass
     - *test=order_illegal_parity*, two hits pass the miss at limit 1
   * - PREA taken as legal for an open bank before its tRAS
     - *test=rate_switch*, tRAS broken by PREA 10 nCK after the activate
   * - A write grant also starting its bank's tRTP
     - *test=config*, precharge 33 cycles after it was allowed
   * - One bit of the refresh debt increment inverted
     - Every run, REFPB with no refresh owed
   * - The urgency of the next refresh target inverted for one cycle after
       each REFPB
     - *test=direction_hold*, the bank closed with its own row hits queued
   * - The read clock gate of the store of pseudo-channel 1, bank group 1 on
       the inverted clk_sch, so that the macro reads in the middle of stage R
     - *test=config*, a tag with no matching request once tCCD_L at 2 nCK
       lets that store be read on consecutive edges
   * - The activate-to-REFPB counter loaded with tRRD_S
     - *test=config*, tRRD_L broken by a REFPB 15 nCK after an activate,
       16 needed
   * - Column candidates that ignore an urgent refresh
     - *test=refresh_limit*, a first half to a bank whose refresh is urgent

*test=config* fails on release 1.1.1's bank queue in both cases of
``BYPASS_LIMIT``, built and run from a scratch copy of the RTL outside the
repository. It fails at 800 MHz, and at 600 MHz when the 800 MHz pass is left
out of a scratch copy of the testbench. The scoreboard holds a lowered limit
from the fourth cycle after the latest edge at which the write can have been
dispatched, so a hit granted under the old limit is not counted against the
new one.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Failing check of *test=config*
   * - The bypass count loaded from ``BYPASS_LIMIT`` at the activate, so a
       later write does not reach the open row
     - Eight hits pass the miss, and the scoreboard flags the four that
       were granted after the write of 1
   * - The row closed at ``BYPASS_LIMIT`` 0 while the oldest entry is a hit
     - The bank is precharged and the same row activated again, 26 times at
       800 MHz, and none of the 14 requests issues within 1,000 cycles

*test=counter_clear* fails on the released RTL, where writes to the two event
counts are illegal, and on five faults in a scratch copy of the released RTL
with a hand-written clear, built and run outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Failing check of *test=counter_clear*
   * - Released RTL, writes to ``PERR_COUNT`` and ``ILLEGAL_COUNT`` illegal
     - An error credit for each clearing write (also in *test=config*), and
       the counts not cleared
   * - A clear that drops the parity errors of its own edge
     - The read after a clear at the edge of one error returns 0, expected 1,
       and at the edge of two errors 0, expected 2
   * - A clear that is ignored when parity errors come at its edge
     - The same reads return 3 and 5, expected 1 and 2
   * - Two parity errors at the clearing edge counted as one
     - The read returns 1, expected 2
   * - A saturated count that a write does not clear
     - 65535 read after the clear of each count
   * - A clear of ``ILLEGAL_COUNT`` that also clears ``PERR_COUNT``
     - ``PERR_COUNT`` reads 0 after the ``ILLEGAL_COUNT`` clear, expected 2

One mutant of the draw survives, and no port-level test can reach it.

* ``rtl/angora_pcs.sv:188``, ``echo_low_seen`` stuck at 1 in
  ``ingress_wrst_n``. The ingress write pointer then resets one clk_fab edge
  after the fabric-side flag falls instead of after the echo. The flag falls
  an edge before the pointer can jump, and both cross into clk_sch through
  two-flop synchronizers of the same length, so clk_sch sees the flag low no
  later than the reset pointer, pops nothing and resets its side. The request
  link closes on the reset pins and the flag, not on the echo, so the port
  accepts the same packets with the mutant, and the write side leaves reset
  on the same edge. Only a synchronizer that resolves late on the flag alone,
  which an RTL simulation never shows, lets the pointer arrive first.

It was put into a copy of the RTL by ``tests/cases/mutants/echo_low_seen_stuck.patch``,
and all twelve runs pass on it.

A second mutant of the draw, ``refresh_flush`` stuck at 1 in the condition
that clears the flush count of pseudo-channel 0's refresh unit
(``rtl/pcs_refresh.sv:66``), is proved equivalent by sign-off in some runs and
left a survivor in others, when its proof runs out of time. Outside a flush
the count would keep its value and count down with each REFPB, instead of
reading zero. It is zero whenever the flush ends, so nothing changes. The
flush runs only in step 4 after a clk_sch reset (see After a clk_sch reset),
and the sequencer leaves that step only when both pseudo-channels report their
16 refreshes done. A pseudo-channel reports done only with a count of zero,
which then stays zero to the end of the flush. A clk_sch reset clears the
count and the sequencer on the same edge, since both take the same
synchronized reset, and a rate switch or PHY update starts only after the
flush. We proved this by k-induction in SymbiYosys on the sequencer, both
refresh units and a copy of pseudo-channel 0's unit with the mutant, with
every other input free. From the first reset edge on, the count is zero
whenever no flush is requested, and the copy's state and outputs equal those
of pseudo-channel 0. All twelve runs pass on the copy of the RTL made by
``tests/cases/mutants/refresh_flush_stuck.patch``.

The Murphi models are described under Formal models. The project's own checks
cover what sign-off does not measure:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Check
   * - ``make check``
     - the placed design against the floorplan and scan targets, and the
       starting utilization (52 to 54%) from the floorplan checkpoint
   * - ``make check_clock``
     - clk_sch insertion from the east pins and skew in func_hi and func_lo,
       and clk_fab insertion and skew, at the slow corner (fast figures
       reported)
   * - ``make check_slvt``
     - SLVT share of all standard cells, at most 25%
   * - ``make check_scan``
     - a flush and a pattern shifted through every chain of a netlist
   * - ``make check_reset``
     - no flop of the synthesized netlist takes the asynchronous assertion of
       a reset into D unless that reset clears it (see Resets)
   * - ``make four_state``
     - Icarus simulation from an unknown state, through both resets and then
       a clk_sch reset alone into the other rate, in which no control output
       is unknown after reset, and the PHY controls keep their reset values
       from each ``rst_sch_n`` release
   * - ``make gate_sim``
     - rate switch, clk_sch resets at each rate and the latency run on the
       routed netlist with SDF, at the slow or the fast corner, with no
       clk_sch phase under 625 ps at the switch output and the clock pins
