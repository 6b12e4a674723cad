==========================
Tanigawa-LDE specification
==========================

Tanigawa-LDE is the acknowledgment loss detector of a 400G RDMA NIC. It
tracks every outstanding packet of 2,048 reliable connections on a lossy
fabric. Each send is recorded with a time stamp, each acknowledgment sets a
bit in a per-connection bitmap, cumulative window advances go to the QP engine,
and a retransmission is requested for every unacknowledged PSN whose send stamp
is older than its connection's deadline. Two invariants hold at all times:

1. A PSN is requested only while it is unacknowledged and its send stamp is
   older than its connection's deadline.
2. An advance never passes a hole.

The block is implemented in ASAP7 with a core clock of 850 MHz (1.176 ns). A
second revision runs at 880 MHz (1.136 ns) and is made by timing ECO on the
frozen 850 MHz database. The top level, ``lde_top``, holds the connection
context and the common logic. Four identical hardened slices, ``lde_slice``
(instances ``u_slice0`` to ``u_slice3``), each hold the bitmaps and send stamps
of 512 connections.

Everything seen at the ports and registers, with the outcome of every event,
is specified in *Tanigawa-LDE interface*. This document describes the design
that produces it, its floorplan and its clocking.


Connections, windows and stamps
===============================

A connection number has 11 bits and a PSN has 24 bits. PSNs are compared
modulo 2\ :sup:`24`: x is below y when (x - y) mod 2\ :sup:`24` is at least
2\ :sup:`23`. Time is a 15-bit count of time-base ticks, and the age of a stamp
is (``now`` - stamp) mod 2\ :sup:`15`.

Every active connection has a base, the oldest unacknowledged PSN, and a
frontier, the next PSN to be sent. PSNs are grouped by 16. The window starts at
the group that holds the base (start = base with its low four bits cleared)
and covers ``WINDOW`` PSNs from there, so it spans at most ``WINDOW``/16 groups
and every group in it has a stamp slot of its own (slot = ``psn[6:4]``).
``WINDOW`` is a parameter of 96, 112 or 128, and is set to 96 after trial
synthesis. It sets the width of the merge and scan logic, and the throughput
does not depend on it. At 96 the window spans at most six groups, so six of
the eight stamp slots are in use at a time.

The bitmap holds bit i for PSN start + i, set when the PSN is acknowledged.
Bits below the base are kept at 1. When the base moves, the bitmap shifts by
whole groups so that it again starts at the group of the new base.

A group's stamp is the time of the latest send or request refresh in that
group. A stamp is therefore never older than the send that it covers, and no
PSN is requested before its own send is past the deadline. The stamp word
stores the low eight bits of the frontier. The full frontier is recovered as
F = start + ((frontier[7:0] - start[7:0]) mod 256). PSNs at or above F were
never sent, so F bounds both the hole scan and the scan for expired groups.

The transmit scheduler must keep every send inside the window that the latest
advance reports. A send beyond the window overwrites a stamp slot that is
still in use, which the design cannot see at the time. An overrun that leaves
the frontier less than 256 PSNs past the start, that is, fewer than 256 -
``WINDOW`` PSNs past the window's end (160 at ``WINDOW`` = 96), is found at the
connection's next scan, which closes the connection. A larger overrun wraps
the stored frontier and is not detected.


Memories
========

Connection ``c`` lives in slice ``c[2:1]``, in the bank of parity ``c[0]``, at
bank address ``c[10:3]``. Consecutive connection numbers are therefore spread
over all eight banks of the block. Every macro has one read-write port, a
one-cycle read and no write mask, so every partial update is a
read-modify-write. Every macro is instantiated through a wrapper module.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - Memory
     - Macro
     - Count
     - Word
   * - acknowledgment bitmap, even and odd bank of each slice
     - ``fakeram_256x128``
     - 8
     - bits [``WINDOW``-1:0] for PSNs start to start + ``WINDOW`` - 1, upper
       bits zero
   * - send stamps, even and odd bank of each slice
     - ``fakeram_256x128``
     - 8
     - bits [15k+14:15k] the stamp of slot k (k = 0 to 7), bits [127:120] the
       low eight bits of the frontier
   * - connection context, two macros side by side at one address
     - ``fakeram7_2048x39``
     - 2
     - base (24 bits), ``srtt8`` (18), ``rttvar4`` (17), retry count (5),
       active, fail and ``rtt_valid`` flags, and 11 spare bits held at zero

The context word is 78 bits wide. The bank wrappers (``lde_bank_ram``) and the
context wrapper (``lde_ctx_ram``) present the macros' ports unchanged apart
from names.


Units
=====

The top's logic lies in the spine between the two rows of slices.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Top unit
     - Function
   * - ack dispatch
     - one-entry input register loaded while ``ack_ready`` is high, routing
       to a slice, context read for the window check
   * - send dispatch
     - two-entry input skid, in-order dispatch to a slice and bank against a
       credit of eight sends per bank, open buffer of two entries, and the
       connection and low PSN bits of every send not yet credited, which acks
       wait for
   * - context arbiter and RAM
     - four-cycle frame on the context port, newest-copy table of ten
       entries
   * - RTT update and deadline
     - smoothed RTT and deviation, deadline clamp and cap
   * - scan scheduler
     - one scan read per frame, advance-queue reservation for a close
   * - retransmit merge
     - one held request register per slice, round robin into the output
       register, withdrawal against recent acks, sends, opens and advances
   * - advance queue
     - advance register, output register and a seven-entry FIFO, with
       reservations for acks and closes
   * - register port
     - AHB-Lite slave on ``hclk``, request-acknowledge bridge, register file
       on ``clk``
   * - time base
     - one synchroniser per Gray bit, Gray-to-binary conversion, ``now``
       broadcast to the slices
   * - MAC bus pipeline
     - two register stages, no reset, no clock gate
   * - reset synchronisers
     - one per reset, bypassed in test mode

Each slice contains the following units. The bank units exist once per bank.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Slice unit
     - Function
   * - op FIFO and send queue (per bank)
     - four ops from the top's op channel, eight sends from its send channel
   * - bitmap pipeline (per bank)
     - read-modify-write with forwarding of every in-flight word of the same
       address
   * - stamp pipeline (per bank)
     - the only writer of its stamp bank, with a two-entry merge buffer
   * - hole scanner and shift
     - first unacknowledged position below the frontier, new base, shift by
       whole groups
   * - base-forwarding table (per bank)
     - new base of each of the last four base moves in the bank
   * - stamp checks
     - eight compares of age against the deadline
   * - RTT sampling
     - ``now`` minus the echoed stamp for each newly acknowledged PSN
   * - retransmit pick (one per slice)
     - marks of one scan, pushed in PSN order into the queue, and a waiting
       register for the marks and stamps of one more scan
   * - retransmit queue (one per slice)
     - eight-entry FIFO whose entries are compared for withdrawal
   * - result merge (one per slice)
     - results of the two banks, one per cycle to the top

Every slice input is registered at the slice boundary and every slice output
comes from a register. The top sends at most one context operation (ack, scan
or open) in a cycle, from one op register, and never back-pressures a slice's
results. Sends travel on
a separate channel with credits. A slice returns one result per ack and per
scan, in op order within a bank.


Operation
=========

Sends
-----

A send event goes to the send queue of its slice and bank and never touches
the context. The stamp pipeline sets the group's stamp to ``now`` and moves
the frontier (for a new send) in the stamp word. It keeps the words of the
last two connections that sent in its merge buffer. A send to one of them
updates the buffer in place and uses no port cycle. A send to any other
connection reads the word (one port cycle) and evicts the least recently used
entry, which is written back if dirty (one port cycle). Every read of a stamp
word by an ack or a scan takes the newest copy by address from the merge
buffer and the pipeline, and from the RAM only when neither holds it.

The acceptance rules for new sends, retransmission sends and opens are given
in *Tanigawa-LDE interface*, section Send events.

Acknowledgments
---------------

An acknowledgment is accepted only in cycle 0 of the frame, into the one-entry
input register, where the top drops it if its reserved bits are set. The input
register is loaded whenever ``ack_ready`` is high, so the port drives nothing
else. The ack waits there, with ``ack_ready`` low, behind every open of its
connection accepted at or before it (section Opens), and while a send of its
connection whose PSN agrees with its own in bits [7:0] is on its way to its
stamp bank, in the send skid, the dispatch register, the slice's input register
or the bank's send queue. The top keeps the connection and the low eight PSN
bits of every send dispatched to a bank until the bank returns its credit,
which it does once the send has updated the stamp word, or, for a send that an
open discarded, when it leaves the head of the queue, so credits come back in
queue order. In its first cycle in the register, an ack that finds such a send
counts the sends of its bank then in the skid and not yet credited and waits
for as many credits of that bank, so it never waits for a send taken after it.
An open taken after the ack that waits in the register waits until the ack has
been read. An ack accepted 16 or
more cycles after the first send of its PSN is therefore decided against a
frontier that includes that send. From the register, in cycle 1, the ack
reserves an advance-queue entry and enters the retransmit merge's ack history.
It reads the context in cycle 1, taking the newest copy of base and RTT state,
and is dropped if the connection is not active or its PSN is below the base.
Otherwise it goes to its slice as an ack op with the base.

The slice reads the bitmap word and the stamp word. The bit position is decoded
one cycle before the read data returns, and the merge is made in the bitmap's
read cycle: the forwarding select between RAM data and the newest in-flight
word of the same address, and the setting of the acknowledged bit, follow the
RAM output directly. If the bit was clear, the slice takes an RTT sample
(``now`` minus the echoed stamp). The hole scanner finds the first
unacknowledged PSN below the frontier, and that PSN is the new base. When there
is none, the new base is the frontier, or the end of the window when an overrun
has left the frontier beyond it, because the PSNs past the window's end have no
bits and can still be unacknowledged. The bitmap shifts by whole groups and is
written back. The result carries the new base, a moved flag and the sample back
to the top, which writes the context and, when the base moved, queues an
advance.

Bank pipeline
-------------

Each bank runs its ack and scan ops through four stages. Cycle 0 is the cycle
in which the top drives the op on the slice port.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Cycle
     - Stage
     - Ack op
     - Scan op
   * - 1
     - I
     - bitmap and stamp reads issued, base taken from the forwarding table
       or the op, group offset and bit select decoded
     - bitmap and stamp reads issued
   * - 2
     - M
     - RAM data, forward select, acknowledged bit set, newest stamp word,
       frontier offset
     - forward select, newest stamp word, frontier offset, eight stamp
       checks
   * - 3
     - H
     - hole scan, group shift, new base, forwarding-table write
     - marks, close decision, pick load
   * - 4
     - W
     - bitmap write-back when a bit was newly set, result register,
       withdrawal event
     - result register, withdrawal event of a close
   * - 5
     -
     - result on the slice port
     - result on the slice port, first request on the slice's request port
       in cycle 7, after a push register

An open op writes the fresh bitmap word and drops the connection's entry from
the forwarding table in cycle 1, and installs the fresh stamp word in the
merge buffer in cycle 2, where an op of the same connection issued in cycle 1
finds it. It returns no result.

The stamp checks use the newest stamp word in stage M. A slot that the stamp
pipeline changes during that cycle counts as fresh, so a send that lands while
the scan reads is never treated as expired. A slot that a send of the same
connection still waiting in the bank (send input register, send queue or miss
read) will update also counts as fresh, since that send can land only after the
scan has taken its marks. The pick takes the marks of one scan at a time, and
its waiting register those of one more. If scans of both banks reach stage H in
one cycle, the even bank's scan takes the pick and the odd bank's is deferred
(section Scans).

A deferred scan is made again through the same stages. It issues in a cycle in
which its bank has no op to issue, no RAM write and no stamp-pipeline access,
and no op of its connection in stage M, so it never delays an op or a send. It
writes nothing, so an op of its connection may follow it at once and takes no
forwarded word from it, and it returns no result.

An op of the same connection directly behind another waits one cycle at
issue, so that it never meets the earlier op in stage M. In stage M it takes
the word, the new base and the group shift of an earlier op in stage W by
forwarding. Writes have the RAM port, so an op does not issue in a cycle in
which W writes the bitmap or the stamp pipeline evicts a word. A forwarding
table hit always wins over the base sent with the op, because the slice is the
only place where a base moves. The block accepts at most one ack every four
cycles, so the four entries hold every base move of the bank in the last 16
cycles, which covers the time until the top's copy of the base is updated. The two banks share the result merge, so a
result can be one cycle later when the other bank finishes in the same cycle.
Each bank's op queue holds four ops and is never back-pressured. An ack
takes two of the bank's cycles (its read and its bitmap write) and so does
an open (its issue and its stamp install), so a bank that received an open
of a new connection and an ack in every frame would have no free cycle. An
op that waits in the queue would then stay there while the opens go on, and
each frame in which the ack is of the connection that the bank scans in that
frame makes the scan wait a cycle and leaves one more op behind, so the fifth
such frame would overflow the queue. The top therefore sends a stamp bank at
most one open in two frames (section Opens). Over two frames a bank then
takes at most two acks and one open, six of its eight cycles. A scan of the
bank adds an op in one frame of eight and can wait a cycle behind an op of
its connection, and a send miss, which starts only while no op waits, delays
an op that arrives during it by a cycle. The top also opens a connection
only after the results of its acks and scans are back, so an open never
waits behind an op of its own connection. Under these rules, which the slice
checks at its ports (interface, section Slice op port), a formal proof gives
at most two ops in a bank's op queue (run record *Formal checks of the stamp
bank's op queue*). An assertion in the top fails if two opens leave for one
bank in consecutive frames, and one in each bank fails if a full op queue is
pushed. The testbench's ``hazards`` run offers one bank an open and an ack in
every frame for 40 frames, with five scans that meet an ack of their
connection and three sends to the bank after each open; before the top spaced
the opens, the fifth such scan overflowed the queue even without the sends.

A send driven on the slice port in cycle s enters its bank's send queue in
cycle s + 1. It then updates the merge buffer in cycle s + 2 on a hit, or
reads the stamp word on a miss and installs it in cycle s + 3, when the evicted
word is written back. An op that reaches the slice port one cycle after the
send sees it. When the send queue holds misses of three or more connections,
every send ahead of it in the queue costs two cycles, so with the queue full
the send can take until about cycle s + 17 to become visible.

The slice registers ``rst_n`` at its boundary, so it enters and leaves reset
one cycle after the top. It then clears its four banks in 256 cycles, well
within the top's clearing of the context.

Ack latency
-----------

The latency from an accepted acknowledgment to its advance is at most 12
cycles without contention. The table counts clock edges from the acceptance
edge a.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Step
     - Unit
   * - a
     - ack input register loaded
     - ack dispatch
   * - a + 1
     - advance entry reserved, ack history entry, newest-copy lookup, context
       address clocked, entry allocated on a miss
     - context arbiter
   * - a + 2
     - newest copy selected, active flag checked, ack op register loaded
     - context arbiter
   * - a + 3 to a + 6
     - stages I, M, H and W of the bank pipeline
     - slice
   * - a + 7
     - slice result register
     - slice
   * - a + 8
     - top result FIFO
     - context arbiter
   * - a + 9
     - result picked into the result stage and the advance register
     - context arbiter
   * - a + 10
     - advance output register, ``adv_valid`` rises, newest-copy entry
       updated, write-back requested
     - advance queue, context arbiter

The advance therefore leaves ten cycles after its ack. Contention adds at most
one cycle at the pick of results, where a scan result of another slice can
arrive in the same cycle (ack results are taken first). The ack read itself can
be held only by a pending open of its connection, by a send of its PSN on its
way to the stamp bank or by a full newest-copy table, which all count as
contention. The bound of 12 therefore holds with one cycle to spare.

Context port and frame
----------------------

The context port runs a frame of four cycles, counted by a two-bit counter that
runs from reset. Cycle 0 of every frame is the scan read and nothing else, and
it stays unused when there is no scan. The ack read is always in cycle 1. In
cycles 1 to 3 the port goes by priority to the ack read, then to an ack
write-back, then to the service cycle. The service cycle goes by priority to
the scan write-back, then to a register context read, then to an open.
Initialisation writes one word in every cycle of the frame. Acknowledgments are
accepted at most once per frame, so the frames have on average at least one
service cycle each, but an ack write-back that slips by a cycle can take the
service cycle of the next frame.

Ops leave for the slices from one op register in fixed frame cycles, so two
ops never meet: open ops are valid in cycles 1 and 2, ack ops in cycle 3 and
scan ops in cycle 0.

When every frame carries an ack that changes its context and every scan a
retry write-back, the four cycles of a frame go to the scan read, the ack read,
the ack write-back and the scan write-back, and a register read or an open can
only have a cycle that one of them gives up. An open that could be written
(nothing of its connection in flight and no open to its stamp bank in the
frame), that still waits in cycle 3 of a frame in which a scan write-back had a
service cycle, therefore holds ``ack_ready`` low in cycle 0 of the next frame.
From then on the open goes ahead of the scan write-backs until it is served,
since it can turn busy in that frame when cycle 0 reads its own connection for
a scan. The ack not taken needs no write-back three frames later, and that
cycle serves the scan write-back that waited. Under such a load each open costs
at most one ack frame, and no scan is skipped for it.

A register context read never holds ``ack_ready`` low. Besides a service cycle,
the scan read of its connection completes it: when cycle 0 reads the
connection of a read that is waiting in that cycle, the read is granted with
the scan, and the data stage of the scan returns the newest word to the
registers in the next cycle. A read started after that scan read waits for a
later one, and a second start in the cycle of the grant discards the result as
any second start does. Under the load above the read therefore completes
with the scan of its connection, within the bound of *Tanigawa-LDE interface*,
section Registers, unless that scan is skipped for want of table entries
(below), in which case it waits for the next pass.

The top keeps a newest-copy table of ten entries, each with the connection, the
whole 78-bit word, a count of ops in flight, dirty flags and a scan reservation
flag. Every context read (ack, scan or register) looks the table up in its
issue cycle and takes the entry's word on a hit, else the macro's. Ack and scan
reads allocate an entry on a miss, so a read of the same connection one cycle
later already hits. Results update the entry one per cycle, and each changes
only its own fields: an ack result the base, the retry count (cleared on a
move) and the RTT state, a scan result the close or the retry count. A result
whose entry the previous result is still updating waits one cycle at the pick,
so every result reads its entry as it stands. Every write-back writes the whole
entry word. An open writes its word straight to the macro and drops the
connection's entry, which it can do because it waits until nothing of its
connection is in flight. An entry is freed when nothing is in flight, nothing
is dirty and no read stage refers to it. Once a close has entered the table,
later ack results of that connection change nothing and produce no advance.

The table never overflows. An ack holds an entry from edge a + 1 until its
write-back at about a + 13, so with one ack per frame at most four entries hold
acks. A scan holds one from its read to its result, about 11 cycles, or to its
write-back, so three or four entries hold scans. An ack read waits while no
entry is free, and a scan read needs two free entries so that one stays for the
ack. A scan that finds fewer than two free entries is skipped, queues no
requests and leaves its connection to the next pass, and this is the only case
in which a scan is skipped. Ten entries leave room for the register reads and
for a write-back that waits a frame or two.

Scans
-----

The scan pointer starts at connection 0 when initialisation is done and
advances by one in every frame, so connection i is read in cycle 0 of every
frame for i = 0, 1, ..., 2047 and around again. Every connection is therefore
read exactly once every 8,192 cycles, unless its scan is skipped (section
Context port and frame). While the scan enable in the register file is clear,
the pointer holds and cycle 0 stays unused. Scans in flight complete, and the
pass resumes at the next connection when the enable is set again.

The scan's data stage in cycle 1 takes the newest context word and the values
of ``RTO_MIN``, ``RTO_MAX`` and ``RETRY_LIMIT`` as they were in cycle 0. The
RTT estimate of the deadline is registered in cycle 2 and clamped in cycle 3.
For an active connection the op leaves in cycle 3 with base, deadline, retry
count, an at-limit flag (retry count at or above the retry limit) and a close
flag. The close flag is set when the advance queue has two unreserved entries,
one of which is then reserved for a possible fail advance. An inactive
connection gets no op.

The slice reads the bitmap and stamp words (newest copies) and rebases onto its
own newer base if the base-forwarding table holds one. A rebased scan uses a
retry count of 0 and ignores the at-limit flag, because the base move that the
top had not yet seen has cleared the count. The slice then recovers the
frontier F and decides in this order:

1. Overrun. If F - start exceeds ``WINDOW``, the connection is closed when the
   reservation is held. Otherwise nothing changes.
2. Expired groups. A group in the window is expired when the age of its stamp
   exceeds the deadline. The marked PSNs are those in [base, F) that are
   unacknowledged and lie in expired groups.
3. Limit. If the at-limit flag is set and the base PSN is marked, the
   connection is closed when the reservation is held, and no request is queued.
   Without the reservation nothing changes. Nothing changes either while the
   pick or its waiting register still holds marks of this connection, so that
   the request that raised the count to the limit leaves the pick before the
   connection can close.
4. Requests. If marks remain, they go to the slice's pick when it is idle, or
   else to the pick's waiting register when that is empty. When both are busy,
   the scan is deferred (below). While deferred scans wait, a new scan is
   deferred behind them even if the pick is free, so they are served in order.
   In each cycle in which the retransmit queue has room, the lowest marked PSN
   of the waiting register is pushed into the queue, or that of the pick while
   the waiting register holds no marks. The pick pushes nothing in a cycle in
   which a scan could be taken into the waiting register, so that such a scan
   finds the queue's next free entry. The marks count as queued once the pick,
   its waiting register or the deferred-scan store has taken them. If the base
   PSN is marked, the retry count in the context is incremented, saturating at
   31. The scan queues nothing and changes nothing, and its connection is left
   to the next pass, when the pick, its waiting register or a deferred scan
   still holds the same connection, or when the pick and the waiting register
   are busy and the store has no room (below). A pick that has just become
   idle counts as busy for one more cycle, and of two scans in stage H in one
   cycle the odd bank's is deferred while the even bank's is taken.

The waiting register holds a scan until its marks have been pushed or
withdrawn and its groups refreshed. A scan of one mark leaves it three cycles
after it was taken when the queue has room for the mark and the stamp
pipeline takes the refresh at once. Each further mark of the group adds a
cycle, or more while a long scan in the pick keeps the queue full.

Each slice keeps up to 16 deferred scans, by bank, address, base, deadline,
retry count and a flag that the base PSN was due, in the order deferred. An
entry is taken when the pick and the waiting register are busy, or when
earlier entries wait, while one entry is free after the scans already on
their way into the store, or two when the other bank also holds a scan in
stage H. The entry's base follows the acks of its connection, with the retry
count and the base flag cleared when the base moves. A retransmission of the
base PSN clears the base flag, and an open or a close of the connection drops
the entry. Once the pick or the waiting register is free, the head entry's
bank makes the scan again from the newest bitmap and stamp words (section
Bank pipeline). It judges the stamps against the deferred deadline and the
current ``now``, marks the base PSN also when only the base flag makes it
due, ignores the at-limit flag, never closes and returns no result, and goes
to the pick or the waiting register like any scan. The base flag keeps the
request whose retry count the deferral has already raised, when a send into
the base's group during the wait has freshened the group. Other PSNs are due
as the stamps are when the scan is made again, so a send into their group
during the wait leaves them to a later pass, as a send just before the scan
would. A scan made again loads nothing once an open or close has dropped its
entry, which an open does at the end of its cycle in the slice's input
register. The entry is released once the scan is loaded, once nothing of it
is due, or once an open or close has dropped it. If the pick has been taken
again by then, the entry stays at the head and is tried once the pick is
free. A deferred scan whose marks all wait for the port therefore reaches the
port after the marks held before it, in the same pass as long as the
requests due in the pass fit the port and no more than 16 scans of the slice
wait at once.

Every request carries the retry count that the scan read, before any
increment. A close withdraws every request of the connection, clears the
active flag, sets the fail flag and issues a fail advance with the base
through the reserved entry. The reservation is released when no close
happens.

When every marked PSN of a group has been pushed or withdrawn, the slice
refreshes that group's stamp to the ``now`` that the compare used, through the
stamp pipeline, and only if the stamp still holds the value that the scan read.
A send into the group after the scan read therefore keeps its newer stamp. The
waiting register keeps the scan's ``now``, stamps and marked groups and
refreshes its own groups in the same way once every mark of a group has been
pushed or withdrawn, at the earliest in the cycle after the group's last push. The pick and the waiting register share
the stamp pipeline's refresh port, and the pick's requests go first.

Withdrawal
----------

A queued request is withdrawn as soon as an event shows that its PSN is no
longer due, and a new send into its group is not such an event. Every accepted
ack, retransmission send, advance and open or close is compared with the
requests of its connection wherever they wait: the marks of the pick and of its
waiting register, the slice queue, the slice output register and the registers
of the top's merge that have not yet presented them. A request of the same PSN,
or below a new base, or of a connection that is opened or closed, is dropped.

In the slice, each withdrawal event is applied for one cycle to the marks of
the pick and of its waiting register, the push register, the eight queue
entries and the output register, so a request pushed in that cycle is checked
too. The first compare serves the pick, or while the pick is idle the scan that
is loaded into it. A second compare serves the waiting register, or while that
is empty the scan that is taken into it, and withdraws exactly what the first
one does: the PSN's own mark, the PSNs below a new base, or every mark on an
open or close. An event in the cycle in which a scan is taken into the waiting
register or loaded into the idle pick therefore reaches that scan's marks. The
waiting register pushes no mark in a cycle in which an event of its connection
arrives, and a request pushed from either register is compared with the events
of the next cycle in the push register. An ack, open or retransmission send is
applied from the slice's input register, in the cycle after it reaches the
slice port, so no matching request is on the slice's request port from two
edges after the top loads the op. A retransmission send is applied once more in
the cycle after its stamp update. A scan whose stage M comes after the send's
first application finds the send pending or the slot touched and marks nothing
in that group, and one that reached the pick before it had the mark withdrawn
by that first application, so the second application finds no mark left to
withdraw. An ack is applied once more in stage W, with its own PSN and its
base move, and a close is applied there. A scan
directly ahead of an ack of the same connection can load the pick or its
waiting register after the ack's arrival event, and the ack's stage W event
then removes the request, so such a request can leave the slice up to the cycle
before that ack's result.

In the top, each slice has one held request register ahead of the round-robin
output register. A held request is dropped when it matches one of the last
three accepted acks, a retransmission send or an open op of the last four
cycles, or an advance that entered the advance queue in the previous cycle
(below its new base, or the whole connection for a fail advance). The round
robin picks among the held requests before these compares, and a winner that
is dropped is not loaded, so the port loses that cycle. An ack enters the
history one edge after its acceptance, so no request for it is loaded into the
output register from the second edge on. Three acks cover at least twelve
cycles, which is longer than the seven cycles from an ack's acceptance to its
result. An advance is compared in the cycle in which it enters the advance
queue, and the request is dropped one cycle later, so none is loaded from the
second edge after that. A held request is also dropped while it matches a
retransmission send that waits in the send skid or the dispatch register,
which the slice has not yet seen. A request already presented on ``rtx_data``
stays until it is taken, as valid/ready requires.
The bounds at the port are given in *Tanigawa-LDE interface*, section
Retransmit requests.

RTT update
----------

The context holds the RTT state as scaled integers in the manner of RFC 6298:
``srtt8`` (18 bits, eight times the smoothed RTT), ``rttvar4`` (17 bits, four
times the deviation) and ``rtt_valid``. Samples R (15 bits, ticks) are applied
in the order in which their acks were accepted:

* The first sample sets ``srtt8`` = R << 3, ``rttvar4`` = R << 1 and
  ``rtt_valid`` = 1.
* Every later sample computes the signed difference err = R - (``srtt8`` >> 3)
  and sets ``srtt8`` = ``srtt8`` + err and ``rttvar4`` = ``rttvar4`` -
  (``rttvar4`` >> 2) + \|err\|.

The shifts are logical and truncate. With R below 2\ :sup:`15`, ``srtt8``
stays below 8 x 2\ :sup:`15` and ``rttvar4`` below 4 x 2\ :sup:`15`, so
neither field overflows. The gains are 1/8 for the smoothed RTT and 1/4 for the
deviation.

Deadline
--------

The deadline of a scan is

   D = min(clamp((``srtt8`` >> 3) + ``rttvar4``, ``RTO_MIN``, ``RTO_MAX``),
   30464)

where clamp(x, lo, hi) = min(max(x, lo), hi), so ``RTO_MAX`` wins when it is
set below ``RTO_MIN``. Without a sample (``rtt_valid`` = 0) the clamped value
is ``RTO_MAX``. A scan uses the register values at its context read.

The cap of 30,464 ticks (``DEADLINE_CAP``) applies whatever ``RTO_MAX``
holds. Ages wrap at 2\ :sup:`15` = 32,768 ticks. A group that is just within
the deadline at one scan can age by one pass before the next scan sees it, and
since the time base changes at most once every four core cycles, a pass of
8,192 cycles is at most 2,048 ticks. A further 256 ticks cover the delay
between the context read and the stamp compare and the time-base synchroniser.
The cap is therefore 32,768 - 2,048 - 256 = 30,464 ticks, and every expired
group is seen expired before its age wraps.

Retry count and close
---------------------

The retry count of a connection is incremented only when its base PSN is among
the requests that a scan queued, and it is cleared whenever the base advances.
A connection whose retry count has reached ``RETRY_LIMIT`` is closed by the
next scan that finds its base PSN due, but only when that scan holds an
advance-queue entry for the fail advance. With ``rtx_ready`` held low, the
count rises once in each pass in which the pick, its waiting register or the
deferred-scan store takes marks that include the base PSN, also while an
earlier request of it waits in the slice queue, and the connection is not
closed while those marks or its deferred scan wait. With ``adv_ready`` held low, a connection is closed only
while two entries of the advance queue are unreserved. In both cases the next
pass tries again.

An overrun (F - start above ``WINDOW``) closes the connection at its next scan
in the same way. A closed connection stays closed until it is opened again.

Opens
-----

An open is a send event with the open flag. It leaves the send skid for the
two-entry open buffer, and the sends behind it go on. It is written to the
context when no ack or scan of its connection is in flight, no open left for
its stamp bank (connection bits [2:0]) in the current frame, and it wins a
service cycle. It does not wait for the sends of its bank dispatched before it.
Its op then leaves in the next open slot of the frame and writes the bitmap and
stamp words of the new incarnation, and the slice withdraws every request of
the connection. When the op reaches the stamp bank, the sends of the connection
still queued there, all accepted before the open, are discarded. They change no
stamp and are counted in ``CNT_DROP_SEND``, and a discarded retransmission
still withdraws the queued requests of its PSN. The slice holds the bank's
sends while an open waits in that bank, so the open's stamp word is installed
first.

A send of a connection whose open is in the open buffer, or was issued in the
last two cycles, waits at the head of the send skid, and the sends behind it
wait too. An ack waits in the ack input register, with ``ack_ready`` low, until
every open of its connection accepted at or before the ack's own acceptance
edge has been applied, so that a steady stream of acks cannot hold an open
back. An open accepted after the ack does not hold it, so an ack between two
opens of its connection applies to the first one's incarnation. Opens are
counted in ``CNT_SEND`` when their op is issued.

Until the open's op reaches its slice, the earlier incarnation goes on. A scan
of the connection that was read before the open was written still queues its
requests, and they can be presented until the slice withdraws them, which can
be several frames after the open was accepted, because the open waits for that
scan and for a service cycle.


Hazards
=======

An ack, a scan, sends, a request refresh, an open and a register access can be
in flight on one connection at once, while the context (top) and the bitmap
and stamp words (slice) are written at different times. Every bank has a
single writer per memory, and forwarding gives every operation one consistent
set of base, bitmap, stamps and frontier. The table gives the outcome of every
meeting. Port-level consequences are stated in *Tanigawa-LDE interface*,
section Meetings on one connection.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Meeting
     - Mechanism
     - Outcome
   * - two acks of one connection
     - newest-copy table at the top, base-forwarding table in the slice,
       bitmap forwarding
     - applied in acceptance order, each sees the other's bit and base, each
       base move gives its own advance, samples applied in order
   * - ack and scan of one connection
     - ops of one bank applied in op order, newest copies, each result writes
       only its own fields
     - the scan sees every ack issued before it, an ack issued after it
       withdraws a request that the scan queued, neither write-back undoes the
       other
   * - ack and send of one connection
     - ack waits in the input register while a send of its PSN is on its way
       to the stamp bank, then reads the newest stamp word
     - an ack sees its PSN's send when accepted at least 16 cycles after it
   * - scan refresh and send into one group
     - stamp pipeline is the only writer, refresh conditional on an unchanged
       stamp
     - the send's stamp and frontier are kept
   * - scan and send of one connection
     - scan uses the frontier of the newest word at its read
     - PSNs sent after the read are not marked by that scan
   * - open and ack or scan of one connection
     - open waits until none is in flight, and an ack accepted at or after the
       open's acceptance edge waits in the ack input behind the open
     - ops issued before the open apply to the old incarnation, later ones to
       the new, an ack between two opens applies to the first one's, and an
       ack stream cannot starve the open
   * - open and sends of one connection
     - later sends wait behind the open, earlier sends still queued in the
       bank are discarded when the open's op reaches it
     - sends accepted before the open belong to the old incarnation or are
       dropped (``CNT_DROP_SEND``), later ones belong to the new
   * - two opens of one connection
     - open buffer in order
     - applied in acceptance order, the later one wins
   * - opens of two connections of one stamp bank
     - the later open waits until the frame after the one in which the
       earlier one's op left
     - both applied in acceptance order, at most one open into the bank in
       two frames (section Bank pipeline)
   * - close and later ack results
     - close recorded in the newest-copy table
     - ack results for a closed connection change nothing, give no advance and
       count in ``CNT_DROP_ACK``
   * - scans of one slice and its retransmit pick
     - waiting register for the marks of one scan, pushed ahead of the pick's,
       and a store of 16 deferred scans made again in order
     - a scan that finds the pick busy waits and its requests pass the
       pick's, one that also finds the register held is deferred, and one
       that finds the store full queues nothing
   * - scan write-back and ack write-back
     - each writes the whole newest word
     - both updates are kept
   * - context register read and any write-back
     - register read takes the newest copy
     - order free, the read returns a consistent word
   * - bitmap read and write on one bank port
     - write has priority, read waits, forwarding of in-flight words
     - order free
   * - register write and hardware update of one register
     - register file
     - the register write wins for RW registers, counters are read-only

Resets and clock domains
========================

The block has two clock domains: the core (``clk``, ``rst_n``) and the fabric
(``hclk``, ``hresetn``), asynchronous to each other. Resets are synchronous
inside the design. Each reset passes a two-flop reset synchroniser that is
bypassed in test mode, where the port drives the reset directly.

A core reset alone resets all core state, including the register file, the
counters and the slices. After the synchronised reset is released, the top
clears every context word, one per cycle through the context port (2,048
cycles), and each slice clears its four banks in parallel (256 cycles). When
all are done the block is ready: ``send_ready`` and ``ack_ready`` rise and the
scan scheduler starts. Until then, and while the core is in reset, the ready
outputs are low and ``rtx_valid`` and ``adv_valid`` are low. The core-ready
level is synchronised into ``hclk``, and while it is low every register access
ends with ERROR. The fabric side keeps its state.

The slices register the reset once more and leave it a cycle after the top.
Their output valids (results, retransmit requests, send credits and send
outcomes) clear on the top's reset as well as on their own. After a reset of
one cycle no slice output from before the reset reaches the top in its first
cycle out of reset, where a send credit would otherwise be added to the reset
count of eight, so a core reset of any length leaves every credit and counter
at its reset value.

A fabric reset alone aborts the register access in flight on the ``hclk`` side
and keeps every register. The address, write flag and data held for the bridge
have no reset and change only while the request is low. The write data is
sampled at the first edge of the data phase, and the request of a write rises
no earlier than the third edge after the sample. A fabric reset that fell
before the sample, so that the master drove no data, has by then passed the
reset synchroniser, and the write is dropped before its request. Without the
wait the core would write whatever the data bus still held. A read has no side
effect and does not wait. After the reset the ``hclk`` side raises no request
for seven ``hclk`` cycles, until the synchronised acknowledge and busy levels
have settled. A transfer whose address phase is sampled while ``hresetn`` is
high is kept, although the synchronised reset can still be low for two or three
edges after an asynchronous release, and it waits for those seven cycles like
any other. The core side drops a request whose level falls before it is served.
A request that was already served stays performed, and its acknowledge is not
taken as the answer to a later access, because the ``hclk`` side raises a new
request only when the synchronised acknowledge and the synchronised core-busy
level are both low. The core's traffic is not affected.

The reset synchroniser delays the assertion as well as the release, so a send
or ack accepted at the first two ``clk`` edges that sample ``rst_n`` low is
lost with the rest of the state in flight. ``send_ready``, ``ack_ready``,
``rtx_valid`` and ``adv_valid`` are gated with the synchronised core reset, so
they are low from the edge at which it takes hold, and a request or advance
that was presented and not taken is dropped. The MAC bus stages have no reset
and pass data in every cycle, also during a reset.

The crossings are listed below. Every crossing is a wrapper module
(``lde_sync`` or ``lde_reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Method
   * - register request level
     - ``hclk`` to ``clk``
     - two-flop synchroniser, address, write flag and data held stable from
       the request until the acknowledge
   * - register acknowledge level
     - ``clk`` to ``hclk``
     - two-flop synchroniser, read data held stable while it is high
   * - core-ready and core-busy levels
     - ``clk`` to ``hclk``
     - two-flop synchroniser each
   * - time base ``time_gray[14:0]``
     - asynchronous to ``clk``
     - two-flop synchroniser per Gray bit, then Gray-to-binary conversion and
       one register
   * - ``rst_n``, ``hresetn``
     - asynchronous
     - two-flop reset synchroniser each

The bridge uses a four-phase handshake: request up, acknowledge up, request
down, acknowledge down. Every path between the two clocks, and every path from
``time_gray``, is constrained by a maximum delay of one core period, with no
hold check. The held data therefore settles well before the synchronised
request or acknowledge can take it, two cycles of the capturing clock later.
Since the time base changes at most once every four core cycles and only one
Gray bit changes at a time, the synchronised value is always either the old or
the new count. The converted ``now`` is registered again at each slice input.


Throughput
==========

The testbench prints the figures below, which the sign-off goals read. Each
is measured with the block ready and every other port free of back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Figure
     - Definition
     - Bound
   * - ``send_per_kcycle``
     - sends accepted per 1,000 cycles, ``send_valid`` held high, open
       connections drawn at random from 2,048
     - at least 1,000
   * - ``send_pair_per_kcycle``
     - the same, for two connections of one stamp bank sending alternately
     - at least 1,000
   * - ``ack_per_kcycle``
     - acknowledgments accepted per 1,000 cycles, ``ack_valid`` held high
     - at least 250
   * - ``adv_latency``
     - most cycles from an accepted ack to its advance, without contention
     - at most 12
   * - ``rescan_cycles``
     - longest interval between two requests for one unacknowledged PSN that
       is never retransmitted, with the deadline at ``RTO_MIN`` and
       ``rtx_ready`` held high, under the rated load of one send a cycle and
       one ack every four cycles, with opens and register accesses running and
       other connections' requests in the same slice (the neighbouring
       connection of the other bank among them), and no more requests due in
       a pass than the ``rtx`` port takes in it
     - at most 8,192
   * - ``send_triple_per_kcycle``
     - sends accepted per 1,000 cycles for three connections of one stamp
       bank sending in turn
     - recorded, 500 by design
   * - ``open_wait_cycles``
     - most cycles by which one open holds back the send stream, with acks
       at full rate, a request at every scan and register reads running
     - at most 40
   * - ``reg_wait_cycles``
     - most wait states of a register read under the same load, in ``hclk``
       cycles
     - at most 16

One send per cycle holds because each of the eight banks takes a send in
every cycle while its sends hit the merge buffer, and one send in two cycles
when they miss. Random connections spread over the eight banks load each bank
with one send in eight cycles on average, well within the miss rate, and the
eight-entry send queues, with as many credits per bank at the top, absorb the
short runs to one bank.

Interleaved connections in one stamp bank run at these rates:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Sends in one bank
     - Port cycles per send
     - Sends per 1,000 cycles
   * - one connection, or two connections alternating
     - 0 (merge buffer hit)
     - 1,000
   * - three or more connections interleaved, every send a miss
     - 2 (read and write-back)
     - 500

An open that is the only one waiting holds back the sends of its connection,
and the sends behind them, for at most 40 cycles, also with acks at full rate
into its stamp bank. It does not wait for the sends of its bank ahead of it
(section Opens). It waits for the ack and scan ops of its connection in flight
to return their results, then for a service cycle, which it gets within two
frames of one whose cycle 3 it waited through, then up to four
cycles for its op slot, and the held sends
follow two cycles later. A scan returns its result about 11 cycles after its
context read (section Context port and frame), and a scan of the open's
connection that is read while the open waits for its service cycle makes the
open wait for that result too. The wait for the end of a frame in which an
open left for its stamp bank ends within three cycles of the acceptance,
because that open left before this one was accepted. These parts do not add up
to a fixed bound by themselves, so the bound of 40 cycles rests on the figure
``open_wait_cycles``.

An ack uses one ack read per frame, which gives 250 per 1,000 cycles, less at
most one for each open while the context port has no spare cycle
(section Context port and frame). The
rescan interval is the scan pass of 8,192 cycles, because a request refresh
takes the ``now`` of the compare, so the next scan of the same connection finds
the group expired again at the same point in its pass. Under the rated load a
scan write-back that waits for the context port does not hold back later scans,
and a scan that finds its slice's pick busy waits in the pick's waiting
register. A scan still queues nothing when fewer than two newest-copy entries
are free, or when the pick is busy and the waiting register still holds an
earlier scan (section Scans), and ``rescan_cycles`` counts such a pass.


Floorplan
=========

Slice
-----

The slice holds four ``fakeram_256x128`` macros of 16.72 x 84 um (1,404 um\
:sup:`2` each, 5,618 um\ :sup:`2` together) and about 27,500 standard cells
at synthesis. The die is sized from the routed design rather than from the
first estimate. Cells, taps and macros of the routed slice took about 10,480
um\ :sup:`2` on the earlier outline (56.5% of its 18,546 um\ :sup:`2` core,
sign-off run lde_slice at commit 2b3577e), and the outline leaves room for about
5% more, which brings them to about 11,000 um\ :sup:`2`. At 52% utilisation,
counting cells and macros over the core, that needs a core of about 21,200
um\ :sup:`2`. The placed design is about 300 um\ :sup:`2` smaller than the
routed one (10,183 um\ :sup:`2` placed at commit 5dbd95b), and it must already lie within 3 points of
the target, which caps the core at 10,183 / 0.49 = 20,780 um\ :sup:`2`. The
core is set just below that cap.

The die is 173.232 x 123.12 um (1.41:1, 21,328 um\ :sup:`2`, within the
specification's limit of 23,800 um\ :sup:`2`), and the core lies 1.08 um
inside it on every side (171.072 x 120.96 um, 20,693 um\ :sup:`2`). The
width is a multiple of 0.432 um, so that both edges lie on the 0.054 um sites
and the 0.048 um M5 tracks. The height is a multiple of 2.16 um, on the 0.27
um rows and the 0.048 um M4 tracks. The placed slice reads 49.2% and the routed
one 50.7% (``make slice-layout`` at commit 5dbd95b), and 5% more area would
bring the routed slice to about 53%.

In its own coordinates the slice has all pins on its south edge, on M5, with
the clock pin at the middle. The four macros stand upright along the north
edge of the core, flush with the core's north edge. The bitmap macros sit at
the side edges, flush with the core's west (even bank, MY) and east (odd bank,
R0) edges so that no short row is left beside them. Each stamp macro stands
12 um inside its bitmap macro (even MY, odd R0), so both stamp macros face the
middle of the slice. The macros' pins are on one long edge on M4, and every
pin edge faces the middle. The 12 um escape channels hold no rows, since a
row shorter than 14 um gets no tap cell, and carry only the bitmap macros'
own nets. The two pairs take 2 x (2 x 16.72 + 12) = 90.9 um of the 171.1 um
core width, which leaves 80.1 um between the stamp macros, about 76 um of rows
inside their 2 um halos, for both bank pipelines and the shared logic. Below
the macros a strip of 120.96 - 84 = 37.0 um along the pin edge holds the hole
scanners, stamp checks, retransmit pick and queue and the port registers.

The arrangement follows from routing. With each bitmap macro facing its
stamp macro across a 30 um channel, about 1,220 nets of the odd bank had to
pass under the odd stamp macro, where the strip offers about 1,010 horizontal
tracks after the router's reserve, and global routing overflowed. With the
stamp macros in the middle, the banks' logic meets the shared logic without
passing under a macro, and the bitmap read path, which has the most slack,
takes the longer way round.

The slice has 266 signal pins (the top-to-slice channels, ``now``, the scan
ports, clock and reset). At a pitch of eight M5 tracks (0.384 um) they take
about 102 um of the 173 um edge. The west half holds the results, send
outcomes, ops and chains 0 to 3, and the east half reset, ``now``, sends,
requests, test controls and chains 4 to 7.

Top
---

The top's width is two slice widths plus one channel of at most 10 um, and
its height two slice heights plus a spine of about 180 um. The spine's height
is set by the two ``fakeram7_2048x39`` context macros (20.33 x 166.6 um), which
stand upright in it. With the slice's die, the top's die is 356.4 x 427.68
um (152,425 um\ :sup:`2`, within the specification's limit of 166,000 um\
:sup:`2`): a channel of 356.4 - 2 x 173.232 = 9.94 um and a spine of 427.68 -
2 x 123.12 = 181.44 um, which leaves 7.4 um above and below each context
macro.
The top's own logic, about 16,000 cells, takes well under a fifth of the
spine.

The slices sit in two rows on either side of the spine, ``u_slice0`` and
``u_slice1`` in the north row (R0) and ``u_slice2`` and ``u_slice3`` in the
south row (MX), west to east, so that every slice faces the spine with its pin
edge. The context macros sit at the middle of the spine, the west one mirrored
(MY), and face each other across a channel of 30 um that holds the context
arbiter, the RTT update and the scan scheduler, where all four slices
converge. The ack input and MAC stage 1 sit at the west end of the spine, and
the send dispatch, retransmit merge and MAC stage 2 at the east end, each MAC
stage fenced within 12 um of its edge.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Pins
     - Count
   * - west
     - MAC bus in at the middle of the spine's height, acknowledgments below
       it
     - 642
   * - east
     - MAC bus out at the same heights as the inputs, send events below it,
       retransmit requests above it
     - 660
   * - north
     - advances, AHB-Lite, time base, clocks and resets, within the channel
       between the north slices
     - 143
   * - south
     - test, within the channel between the south slices
     - 78

The top's pins use M4 and M6 on the west and east edges and M5 and M7 on the
north and south edges. The 143 north pins fit the 9.9 um channel on two
vertical layers (about 200 M5 and 150 M7 tracks), and reach the spine through
it, where the clock trunk also runs. The test pins reach the spine through the
channel between the south slices.

Each MAC bit has its input and output pin at the same height, 0.192 um apart
from the next bit, so the 576 pins of each bus span 110.6 um in the middle of
the spine's height and each stage-to-stage wire runs straight across. The
wires cross on M6 over the context macros, whose obstructions stop at M4. Over
the 166.6 um of a context macro, M6 (pitch 64 nm) offers about 2,600
horizontal tracks, so the bus takes about 22% of them and leaves M5 and M7 for
the top's own wiring into the macro channel. The two MAC stages are about 330
um apart, which the full period of 1.176 ns covers with buffering.

Power grid
----------

The slice's grid has the standard-cell rails on M1 and M2 and straps on M5 at
a pitch of 5.4 um, which also connect the macros' supply pins on M4 below
them. The M5 straps are the slice's supply pins, and nothing of the slice lies
above M5. The top has the same rails in the spine, straps on M5 to M7 for the
spine's cells and a mesh on M8 and M9 at a pitch of 10.8 um over the whole
die. Over the slices the top's M6 and M7 straps lie every 2.7 um a rail, four
times as dense as in the spine, because a slice's M5 straps are only 0.12 um
wide and its whole current enters them. These straps are centred on each
slice, and the spine's M6 straps start 1.5 um above the south slices, so that
no strap of the top lies across a slice's edge, where its vias break the cut
spacing of the slice's own straps. The mesh joins the slices' M5 straps
from M6 and the context macros' M4 supply pins through via stacks, and its M9
straps are the block's supply pins.

The static IR drop limit is 2% per rail, analysed with 2.0 mW for each
256x128 macro and 2.5 mW for each 2048x39 macro. The limit is divided between
the levels because their drops add: a slice's grid is fed at its supply pins,
which already lie below the supply by the top's own drop, so a cell deep in a
slice sees the top's drop plus the slice's. The slice is allowed 0.8% and the
top 1.2% of the supply.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.176 ns (850 MHz), 1.136 ns after the ECO, 10 ns in scan shift
     - core, slices, context macros, register file, MAC bus
   * - ``hclk``
     - 2.5 ns (400 MHz), 10 ns in scan shift
     - AHB-Lite slave and the fabric side of the bridge

Setup uncertainty is 35 ps and hold uncertainty 8 ps. Timing is signed off at
SS, 0.63 V, 100 C with a 5% OCV derate, and hold also at the fast corner.

The ``clk`` tree has a trunk from the north pin down the channel between the
north slices to the middle of the spine. From there a balanced tree drives the
four slice clock pins, the context macros and the top's register groups. The
top tree allows for the insertion delay given by the slice's timing views, so
that the slices' registers and the top's own meet at the same time. Port
registers are kept within 30 ps of the mean arrival at both levels. The figure
is absolute: the ECO reuses the frozen tree, so the skew measured at 850 MHz
stands unchanged at 1.136 ns, where 30 ps is 2.6% of the period. The ``hclk``
tree is a small tree local to the register port in the north part of the
spine.

Clock gates are the kit's ICG cells (``ICGx1_ASAP7_75t_R``) behind the wrapper
``lde_icg``, placed on wide register groups that have an enable: the
newest-copy table, the queues, the merge buffers and the register file. The
MAC bus stages have no clock gate.


Test
====

The design is full scan with mux-D scan flops, stitched by placement. The
only flops left out are the first stages of the synchronisers, so that no
chain passes through a flop that samples an asynchronous input. There are
eight chains in each slice and six at the top, five in ``clk`` and one in
``hclk``. The top chains use ``scan_in[5:0]`` and ``scan_out[5:0]``. Slice s
uses ``scan_in[6+8s+7:6+8s]`` and the same bits of ``scan_out``, so
``u_slice0`` takes bits 13 to 6 and ``u_slice3`` bits 37 to 30. The RTL
declares the scan ports and ties ``scan_out`` low. The chains are stitched in
layout.

The scan shift mode runs both clocks at 100 MHz. ``test_mode`` is held high in
test, which bypasses the reset synchronisers. The bypass is the kit's AND-OR
cell (``AO22x1_ASAP7_75t_R``) inside the wrapper ``lde_reset_sync``, one term
the port and ``test_mode``, the other the second stage and the inverse of
``test_mode``. Written as a plain multiplexer, synthesis merged the two terms
into one OA222 cell whose inputs all took the port, so that on the netlist the
port still reached the clock-gate enables and the registers behind the
synchroniser in functional mode, though not in function. With the cell, a low
``test_mode`` holds the port's term at zero and the port reaches only the
first stage. The handshake outputs (``send_ready``, ``ack_ready``,
``rtx_valid``, ``adv_valid``) are gated by the core synchroniser's second
stage rather than by the bypassed reset, which is the same signal while
``test_mode`` is low and leaves the reset port no path to an output in test
mode. ``scan_en`` drives the test enable of every clock gate, so all
registers shift. The kit's scan flops have
no asynchronous reset, which is one reason that resets are synchronous.


Vt policy and ECO
=================

Cells are LVT and RVT, with SLVT only on critical paths and at most 25% of the
cells at each level. The 850 MHz base keeps SLVT well below the cap and its
paths close to 1.136 ns, so that the ECO rounds have room to reach 880 MHz.

For the ECO the netlist, floorplan, macros, power grid and clock tree of the
850 MHz database are frozen. A round may resize cells, swap Vt within the cap
and add or move buffers. Together the rounds touch at most 3% of each level's
instances and add no flop. Each round is a script on the frozen database, and
its netlist is proved equivalent to the frozen netlist. The RTL and the scripts
of the frozen design stay as they are, so the 850 MHz database can be rebuilt.

The SRAM macros have typical-only timing views. Every timing figure that
rests on them is an estimate.


Verification
============

The reference model in Python follows this specification and the interface.
The replay rules are model-checked in Murphi before the RTL of the units that
carry them, in a message model and a cycle-by-cycle model of the context frame
and one bank pipeline. Their contents, sizes, runs and findings are given in
*Tanigawa-LDE protocol models*. The self-checking testbench is written from the
specification and checks both invariants in every run. Its runs are
``workload``, ``pair``, ``latency``, ``rescan``, ``loss``, ``backpressure``,
``hazards``, ``mixed``, ``resets`` and ``registers``, and the workload run
gives the throughput figures and the activity for power.
