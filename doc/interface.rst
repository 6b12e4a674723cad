========================
Tanigawa-LDE interface
========================

This document specifies what is seen at the ports and registers of
``lde_top``. The design behind it is described in *Tanigawa-LDE
specification*, and the terms connection, base, frontier, window, group, stamp
and tick are used as defined there, in section Connections, windows and
stamps.


Ports
=====

Every functional input is registered at the boundary, every output comes from a
register, and no combinational path runs from an input to an output.
``send_ready``, ``ack_ready``, ``rtx_valid`` and ``adv_valid`` are gated with
the synchronised core reset after their registers. The budget of an interface
is the input or output delay as a share of its clock's period and applies to
all of its ports, the ready signals included. The figures in nanoseconds are
for 850 MHz.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 9 47

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
   * - ``ack_valid``
     - in
     - 1
     - west
     - ``clk``
     - 40% (0.470 ns)
   * - ``ack_data``
     - in
     - 64
     - west
     - ``clk``
     - 40%
   * - ``ack_ready``
     - out
     - 1
     - west
     - ``clk``
     - 40%
   * - ``mac_in_data``
     - in
     - 512
     - west
     - ``clk``
     - 50% (0.588 ns)
   * - ``mac_in_side``
     - in
     - 64
     - west
     - ``clk``
     - 50%
   * - ``send_valid``
     - in
     - 1
     - east
     - ``clk``
     - 45% (0.529 ns)
   * - ``send_data``
     - in
     - 40
     - east
     - ``clk``
     - 45%
   * - ``send_ready``
     - out
     - 1
     - east
     - ``clk``
     - 45%
   * - ``rtx_valid``
     - out
     - 1
     - east
     - ``clk``
     - 50%
   * - ``rtx_data``
     - out
     - 40
     - east
     - ``clk``
     - 50%
   * - ``rtx_ready``
     - in
     - 1
     - east
     - ``clk``
     - 50%
   * - ``mac_out_data``
     - out
     - 512
     - east
     - ``clk``
     - 50%
   * - ``mac_out_side``
     - out
     - 64
     - east
     - ``clk``
     - 50%
   * - ``adv_valid``
     - out
     - 1
     - north
     - ``clk``
     - 50%
   * - ``adv_data``
     - out
     - 36
     - north
     - ``clk``
     - 50%
   * - ``adv_ready``
     - in
     - 1
     - north
     - ``clk``
     - 50%
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hready``
     - in
     - 1 to 3
     - north
     - ``hclk``
     - 45% of ``hclk`` (1.125 ns)
   * - ``ahb_haddr``
     - in
     - 12
     - north
     - ``hclk``
     - 45% of ``hclk``
   * - ``ahb_hwdata``
     - in
     - 32
     - north
     - ``hclk``
     - 45% of ``hclk``
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - north
     - ``hclk``
     - 45% of ``hclk``
   * - ``ahb_hrdata``
     - out
     - 32
     - north
     - ``hclk``
     - 45% of ``hclk``
   * - ``time_gray``
     - in
     - 15
     - north
     - none
     - asynchronous, synchronised
   * - ``clk``, ``hclk``
     - in
     - 1
     - north
     - 
     - clock
   * - ``rst_n``, ``hresetn``
     - in
     - 1
     - north
     - none
     - asynchronous, synchronised
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - ``clk``
     - held constant in ``func``
   * - ``scan_in``
     - in
     - 38
     - south
     - ``clk``, ``hclk``
     - 50% of the chain's clock
   * - ``scan_out``
     - out
     - 38
     - south
     - ``clk``, ``hclk``
     - 50% of the chain's clock

All buses are numbered from bit 0. At 880 MHz the shares stay the same and the
figures in nanoseconds scale with the period of 1.136 ns.


Handshakes
==========

Sends, acknowledgments, retransmit requests and advances use valid/ready. A
transfer takes place at a rising edge of ``clk`` at which valid and ready are
both high. The ready outputs come from registers and do not depend on the
valid input in the same cycle. A source may raise or drop ``send_valid`` and
``ack_valid`` in any cycle.

Once ``rtx_valid`` or ``adv_valid`` is high, it stays high with its data
unchanged until the transfer takes place. The only exception is a core reset
(section Reset at the ports).


Field layouts
=============

.. list-table:: ``send_data``
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - connection
     -
   * - [34:11]
     - PSN
     -
   * - [35]
     - open
     - first PSN of a new connection
   * - [36]
     - retransmission
     - resend of a PSN that was already sent
   * - [39:37]
     - reserved
     - zero

.. list-table:: ``ack_data``
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - connection
     -
   * - [34:11]
     - PSN
     - the acknowledged PSN
   * - [49:35]
     - echo
     - send stamp echoed by the peer, in ticks
   * - [63:50]
     - reserved
     - zero

.. list-table:: ``rtx_data``
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - connection
     -
   * - [34:11]
     - PSN
     - the PSN to retransmit
   * - [39:35]
     - retry
     - the connection's retry count read by the scan that made the request

.. list-table:: ``adv_data``
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - connection
     -
   * - [34:11]
     - base
     - the new base PSN, all PSNs below it acknowledged
   * - [35]
     - fail
     - the connection was closed (retry limit or overrun)


Connection states
=================

Every connection is in one of four states. After a core reset every
connection is idle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - idle
     - never opened since the core reset (context active = 0, fail = 0)
   * - active
     - opened and not closed since (active = 1)
   * - failed
     - closed by the retry limit or an overrun (active = 0, fail = 1)
   * - opening
     - an open has been accepted and has not yet been applied, in addition to
       one of the three states above


Send events
===========

Sends are accepted at one per cycle, sustained. ``send_ready`` is high while
the two-entry send skid will hold at most one send after the current cycle. A
send that is accepted at the port but dropped is counted in
``CNT_DROP_SEND``. A send or open that is not dropped is counted in
``CNT_SEND``. In the table, p is the PSN of the event and
``frontier[7:0]`` the low eight bits of the connection's frontier held in its
stamp word.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Event
     - Active
     - Idle or failed
   * - reserved bits set, or open and retransmission both set
     - dropped
     - dropped
   * - open
     - the connection restarts at p as in section Opens, the old incarnation
       is discarded
     - the connection becomes active at p as in section Opens
   * - new send (open = 0, retransmission = 0)
     - accepted if p[7:0] = ``frontier[7:0]``: the group's stamp becomes
       ``now`` and the frontier p + 1. Otherwise dropped.
     - the same check and update of the stamp word, with no other effect
   * - retransmission
     - accepted if 1 <= (``frontier[7:0]`` - p[7:0]) mod 256 <= ``WINDOW``:
       the group's stamp becomes ``now``, the frontier is unchanged and every
       queued request of (c, p) is withdrawn. Otherwise dropped.
     - the same check and update of the stamp word, with no other effect

In the opening state, a send (open or not) of that connection waits in the send
dispatch until the open has been applied and is then handled as for the
active state. The sends behind it wait too, and ``send_ready`` stays high while
the dispatch has room. Sends of the connection accepted before the open belong
to the old incarnation, and those still queued in the stamp bank when the open
reaches it are dropped (section Opens). An open that is the only one waiting
holds the send stream back for at most 40 cycles, also with acks at full rate
into its stamp bank.

The send port does not read the context, so a send to an idle or failed
connection is not detected. The transmit scheduler must not send on a
connection that it has not opened or that has failed.

Opens
-----

An open of connection c at PSN p sets the context to base p, active, not
failed, retry count 0 and no RTT sample (``srtt8``, ``rttvar4`` and
``rtt_valid`` zero). It sets the bitmap bits of the PSNs below p in p's group
and clears the rest, sets every stamp slot to ``now`` and the frontier to
p + 1, and withdraws every queued request of c. The open therefore also
records the send of PSN p. No advance is issued for an open.

Opens are applied in acceptance order, at most one in each frame of four
cycles, and opens of connections that agree in bits [2:0], which share a
stamp bank, at most one in two frames. Two accepted opens can wait; while
they do, a third open waits in the send dispatch and holds the send stream
behind it.

An open does not wait for the earlier sends of its stamp bank. When it reaches
the stamp bank, the sends of c that were accepted before it and are still
queued there are discarded. They change no stamp and are counted in
``CNT_DROP_SEND``, and a discarded retransmission still withdraws the queued
requests of its PSN.


Acknowledgments
===============

Acknowledgments are accepted at one per four cycles, sustained. ``ack_ready``
is high in at most one cycle of every four, and only while the input register
is empty and the advance queue has an unreserved entry. An ack that waits
behind an open or a send of its connection (below) keeps the input register
full. An open that could be written (nothing of its connection in flight and
no open to its stamp bank in the frame), that still waits for the context port
at the end of a frame in which a scan's write-back (a retry count or a close)
took a cycle, takes the next frame's ack cycle, and ``ack_ready`` stays low in
that frame. Such waits come mostly when every ack changes its connection's
context and every scan writes back, which leaves the port no spare cycle. The
ack rate under that load is 250 per 1,000 cycles less at most one for each
open. A register context read never takes an ack cycle (section Registers).

The outcome of an ack of connection c and PSN p is decided in this order, with
b the connection's newest base, start = b with its low four bits cleared, and F
the frontier:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Condition
     - Outcome
   * - 1
     - reserved bits set
     - dropped, ``CNT_DROP_ACK``
   * - 2
     - connection idle or failed
     - dropped, ``CNT_DROP_ACK``
   * - 3
     - p below b
     - dropped as a duplicate, ``CNT_DROP_ACK``
   * - 4
     - p at or above F, or p at or above start + ``WINDOW``
     - dropped as never sent, ``CNT_DROP_ACK``
   * - 5
     - bit of p already set
     - nothing changes, no count
   * - 6
     - otherwise
     - the bit is set, ``CNT_ACK`` counts, an RTT sample (``now`` - echo) mod
       2\ :sup:`15` is applied, and the base moves to the first unacknowledged
       PSN below F. When there is none, it moves to F, or to start +
       ``WINDOW`` when an overrun has left F beyond the window

When the base moves, an advance {c, new base, fail = 0} is issued, the retry
count is cleared, and every queued request of c below the new base is
withdrawn. The RTT update follows the rules in *Tanigawa-LDE specification*,
section RTT update.

An ack whose result has not yet been applied when a scan closes its connection
is handled as in case 2. It is counted in ``CNT_DROP_ACK``, never in
``CNT_ACK``, and gives no advance and no RTT sample.

Without contention the advance is presented (``adv_valid`` rising with it, or
following a taken advance) at most 12 cycles after the acceptance edge of the
ack that caused it.

An ack waits in the input register, with ``ack_ready`` low, while a send of
its connection whose PSN agrees with the ack's PSN in bits [7:0], accepted at
or before the ack's own acceptance edge, has not yet reached its stamp bank,
where the send moves the frontier that case 4 compares against. Sends accepted
after the ack are never waited for. An ack accepted 16 or more cycles after
the first send of its PSN is therefore decided by cases 5 and 6, under every
load of the send path. An ack accepted fewer than 16 cycles after the first
send of its PSN may be dropped as never sent (case 4), and the surrounding
logic must not present such an ack.

A retransmission changes only the stamp of its PSN's group and leaves the
frontier and the bitmap as they are. The late ack of a PSN's first send is
therefore handled by the cases above however soon it follows a retransmission
of that PSN, 15 and 16 cycles included, and is taken (case 6) when the bit is
clear. When the PSN was the base, the base moves to the next unacknowledged
PSN and no further. Queued requests of the PSN are withdrawn, and it is not
requested again. The RTT sample comes from the echo that the ack carries.

In the opening state, an ack of that connection waits in the input register
behind the open, with ``ack_ready`` low, and is then handled for the new
incarnation. An ack of the open's own PSN may therefore follow the open at
once. An ack accepted at the same edge as an open of its connection is handled
for the new incarnation. An ack waits only behind the opens of its connection
accepted at or before its own acceptance edge. Acks accepted before an open
apply to the old incarnation, also when that open is accepted while the ack
still waits behind an earlier open or a send, because such an open waits until
the ack has left the input register.

An ack of the old incarnation that arrives after a reopen is taken as an ack
of the new incarnation when its PSN falls in the new window. The block cannot
tell the two apart, so the surrounding logic should not reopen a connection
while acks of its old incarnation can still arrive.


Advances
========

Advances of one connection appear in increasing base order, and each base move
produces an advance of its own, with no merging. Advances of different
connections may appear in any order. The advance queue holds eight entries, the
advance presented on ``adv_data`` included, and every accepted ack reserves
one. While no entry is unreserved, ``ack_ready`` is low, and while fewer than
two are, scans cannot close a connection.

A fail advance {c, base, fail = 1} reports a close. It carries the base at the
close and is the last advance of that incarnation. After it, no advance of c
appears until c is opened again, and no request of c is newly presented from
a + 12 on (section Retransmit requests).


Retransmit requests
===================

The scan scheduler reads every connection once every 8,192 cycles, unless the
scan is skipped (below), and a scan requests the unacknowledged PSNs below the
frontier whose groups are older than the deadline. The rules are given in
*Tanigawa-LDE specification*, sections Scans, Deadline and Retry count and
close. At the port:

* The requests of one scan appear in increasing PSN order. Requests from one
  slice keep their queue order, and the order between slices is free (round
  robin).
* Each slice queue holds eight requests. A scan that finds its slice's pick
  busy waits in the pick's waiting register, whose requests go into the queue
  ahead of the pick's. A scan that also finds the waiting register held is
  deferred, and its slice makes it again once the pick or the waiting register
  is free, in the order deferred, up to 16 scans a slice. A scan queues
  nothing and leaves its connection to the next pass when 16 scans already
  wait deferred in its slice while the pick and the waiting register are
  busy (or 15, when a scan of the slice's other bank is deferred in the same
  cycle), or when the pick, the waiting register or a deferred scan still
  holds its connection. A deferred scan judges the group stamps when it is
  made again, so a send into a group while the scan waits leaves that group's
  PSNs to a later pass, except the base PSN, which is requested when it was
  due at the deferral and has not been acknowledged or retransmitted since.
* The retry field is the count read by the scan, before any increment. It is
  0 when the slice had moved the base before the top's copy of the count was
  cleared.
* While ``rtx_ready`` is low, a connection's retry count rises once in each
  pass in which its slice's pick, the pick's waiting register or the
  deferred-scan store takes marks that include the base PSN, which it does
  whenever none of them holds the connection, also while an earlier request
  of the base PSN still waits in the slice queue. The same PSN can then be
  requested more than once. The connection is not closed by the retry limit
  while those marks or its deferred scan wait.
* With the deadline at ``RTO_MIN`` and ``rtx_ready`` held high, a PSN that is
  never acknowledged or retransmitted, and whose group takes no later send, is
  requested again at most 8,192 cycles after its previous request. This holds under the rated load (one send a cycle
  and one ack every four cycles), with opens and register accesses running and
  other connections' requests in the same slice, as long as the requests due in
  a pass fit what the ``rtx`` port takes in a pass. It does not hold across a
  pass in which the connection's scan queues nothing because 16 scans already
  wait deferred in its slice, or in which the scan is skipped for want of two
  free entries in the top's newest-copy table
  (*Tanigawa-LDE specification*, section Context port and frame). The interval
  is counted between the scans that queue the PSN. Its presentation at the port
  follows the scan by the time the request waits in the deferred-scan store,
  the pick, the queue and the merge. A request waits behind the marks held
  before it in its slice, so the wait can differ from pass to pass by up to
  the time that those marks take to be pushed (the rescan run saw waits of up
  to 203 cycles beside a scan of 90 marks).

A queued request is withdrawn by the events in the table below. A new send into
its group does not withdraw it. A request is newly presented when ``rtx_valid``
rises with it or when it follows a taken request.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event accepted or produced in cycle a
     - No request is newly presented at or after
   * - ack of (c, p)
     - cycle a + 3, for (c, p)
   * - retransmission send of (c, p)
     - cycle a + 12, for (c, p)
   * - advance of c to base b
     - cycle a + 12, for every PSN of c below b
   * - close of c
     - cycle a + 12, for every PSN of c
   * - open of c
     - cycle o + 3, for every PSN of c, with o the cycle in which the open's
       op leaves for its slice

For an advance or a close, cycle a is when it enters the advance queue, which
is at or before its presentation on ``adv_data``. An open is counted from its
op rather than from its acceptance, because it waits for any scan of its
connection in flight, and that scan's requests of the earlier incarnation can
be presented until the op reaches the slice. When no other open waits, the op
leaves at most 38 cycles after the open's acceptance, also with acks at full
rate into its stamp bank (section Send events), so no request of c is newly
presented from a + 41 on. A request that is already presented when the event
occurs stays until it is taken.


Drops and counters
==================

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Offset
     - Counter
     - Counts
   * - 0x020
     - ``CNT_SEND``
     - sends, retransmissions and opens that were not dropped
   * - 0x024
     - ``CNT_ACK``
     - acks that set a bit (case 6) and meet no close
   * - 0x028
     - ``CNT_RTX``
     - requests taken at the ``rtx`` port
   * - 0x02C
     - ``CNT_ADV``
     - advances taken, fail advances included
   * - 0x030
     - ``CNT_FAIL``
     - fail advances taken
   * - 0x034
     - ``CNT_DROP_SEND``
     - sends dropped, including the sends that an open discards (section
       Opens)
   * - 0x038
     - ``CNT_DROP_ACK``
     - acks dropped (cases 1 to 4), including acks whose result meets a close
       of their connection (section Acknowledgments)

Counters are 32 bits wide, wrap, and are cleared only by a core reset. Every
send accepted at the port is counted in exactly one of ``CNT_SEND`` and
``CNT_DROP_SEND``, and every ack in ``CNT_ACK``, ``CNT_DROP_ACK`` or neither
(case 5 without a close). A counter is updated some cycles after the event is
seen at the port, so counts are compared with port traffic once the block is
quiet.


Registers
=========

The registers are reached through the AHB-Lite port at byte addresses on
``ahb_haddr[11:0]`` and are 32 bits wide. Bits not listed read as zero and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 13 56

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4C444501
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] ready: out of reset and initialised (an access while not ready ends
       with ERROR, so a read that completes returns 1)
   * - 0x008
     - ``RTO_MIN``
     - RW
     - 0x0010
     - [14:0] lower clamp of the deadline, ticks
   * - 0x00C
     - ``RTO_MAX``
     - RW
     - 0x1000
     - [14:0] upper clamp of the deadline, ticks
   * - 0x010
     - ``RETRY_LIMIT``
     - RW
     - 7
     - [4:0] retry count at which a connection is closed
   * - 0x014
     - ``SCAN_CTRL``
     - RW
     - 1
     - [0] enable of the scan scheduler
   * - 0x020 to 0x038
     - counters
     - RO
     - 0
     - section Drops and counters
   * - 0x040
     - ``CTX_SEL``
     - RW
     - 0
     - [10:0] connection for a context read
   * - 0x044
     - ``CTX_CMD``
     - WO
     - 0
     - writing [0] = 1 starts a read of the newest context of ``CTX_SEL``,
       reads as 0
   * - 0x048
     - ``CTX_BASE``
     - RO
     - 0
     - [23:0] base, [31] valid: set when the read completes, cleared by a
       ``CTX_CMD`` start
   * - 0x04C
     - ``CTX_SRTT``
     - RO
     - 0
     - [17:0] ``srtt8``, [31] ``rtt_valid``
   * - 0x050
     - ``CTX_RTTVAR``
     - RO
     - 0
     - [16:0] ``rttvar4``
   * - 0x054
     - ``CTX_STATE``
     - RO
     - 0
     - [4:0] retry count, [8] active, [9] fail

Every register is in the core domain and is reset only by the core reset. A
write to ``RTO_MIN``, ``RTO_MAX`` or ``RETRY_LIMIT`` applies to scans whose
context read follows the write. ``CTX_SEL`` is sampled when a context read
starts through ``CTX_CMD``. The read completes in the first of these cycles:

- a service cycle of the context port that no scan write-back wants
- the scan's context read of the selected connection, after the read has
  started, which returns the word that the scan reads

While no scan write-back waits, the read completes within four frames (16
cycles) of the core taking the write. Under a load that gives every service
cycle to a scan write-back (an ack that changes its context in every frame and
a retry write-back at every scan), it completes with the scan of its
connection, and ``CTX_BASE[31]`` is set at most 8,193 cycles after the clock
edge at which the core takes the write. That is up to one scan pass of 8,192
cycles to the next scan read of the connection, and one cycle from that read
to the registers. A scan that is skipped for want of newest-copy entries
(*Tanigawa-LDE specification*, section Context port and frame) does not
complete the read, which then waits for the next pass. Once the read
completes, ``CTX_BASE[31]`` is set and the four ``CTX`` registers hold one
consistent copy. A second start before the first read completes discards the
first result.

AHB-Lite responses
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Response
   * - IDLE or BUSY
     - OKAY, no wait state
   * - word (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) to a mapped offset,
       core ready
     - OKAY after wait states
   * - write to a read-only register
     - OKAY, the write is ignored
   * - any other size, an unaligned address or an unmapped offset
     - two-cycle ERROR
   * - any transfer while the core is not ready
     - two-cycle ERROR
   * - transfer waiting when the core-ready level falls
     - ends with a two-cycle ERROR
   * - SEQ
     - handled as NONSEQ

The wait states of an OKAY transfer depend on the phase between ``hclk`` and
``clk`` and on the return to zero of the previous transfer's handshake. Their
number is at most 16 ``hclk`` cycles, also under full load, because a register
access through the bridge never uses the context port. ``ahb_hreadyout`` is high and
``ahb_hresp`` OKAY whenever no transfer is in its data phase.


Reset at the ports
==================

``rst_n`` must be held low for at least four consecutive ``clk`` cycles, and
``hresetn`` for at least four ``hclk`` cycles.

With ``rst_n`` first sampled low at ``clk`` edge k, a send or ack accepted at
edge k or k + 1 is lost. From edge k + 2, ``send_ready``, ``ack_ready``,
``rtx_valid`` and ``adv_valid`` are low until initialisation ends, and a
request or advance that was presented and not taken by edge k + 1 is dropped
without a transfer. A register access accepted in the two cycles before either
internal reset takes hold is lost in the same way.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port
     - Core reset (``rst_n``)
     - Fabric reset (``hresetn``)
   * - ``send_ready``, ``ack_ready``
     - low from edge k + 2 until initialisation ends
     - unaffected
   * - ``rtx_valid``, ``adv_valid``
     - low from edge k + 2 until initialisation ends
     - unaffected
   * - AHB-Lite
     - every access ends with ERROR while the synchronised core-ready level is
       low
     - the access in flight is aborted, then ``ahb_hreadyout`` is high and
       ``ahb_hresp`` OKAY until a transfer is taken after ``hresetn`` rises
   * - registers
     - reset to the values in section Registers
     - keep their values
   * - ``mac_out_data``, ``mac_out_side``
     - pass data
     - pass data

Initialisation starts when the synchronised ``rst_n`` is released and clears
every context word. ``send_ready`` rises 2,051 ``clk`` cycles after ``rst_n``
rises (two synchroniser cycles, 2,048 clearing cycles and the ready register),
and ``ack_ready`` then follows the frame. The first access after a core reset
that is answered OKAY is the first one that starts after the core-ready level
reaches ``hclk``, two to three ``hclk`` cycles after ``send_ready`` rises.

The master drives IDLE transfers while ``hresetn`` is low. The address phase of
a transfer may be sampled at the first ``hclk`` edge at which ``hresetn`` is
high. A transfer whose address phase is sampled at any edge at which
``hresetn`` is high is taken, also while the synchroniser still holds the
``hclk`` side in reset, which it does for two or three edges after an
asynchronous release. The transfer then waits with ``ahb_hreadyout`` low until
seven ``hclk`` cycles after the synchronised release, when the synchronised
acknowledge and busy levels have settled, and then completes (a read returns
the register's value, and a write is performed).

The write data is sampled at the first ``hclk`` edge of the data phase. A
write is not performed when ``hresetn`` falls before that edge, since the
master then never drove its data. A write that ``hresetn`` cuts later in its
data phase, while ``ahb_hreadyout`` is still low, may or may not have been
performed, and if it was, it wrote the data that the master drove. The core
never answers an aborted access as a later one.


Time base
=========

``time_gray[14:0]`` is the Gray code of the chip's 15-bit tick counter. It
changes by one count at a time and at most once every four ``clk`` cycles.
The ``now`` used by the slices lags the port by four ``clk`` cycles (two
synchroniser flops, the conversion register and the slice input register). A
tick is the unit of every stamp, echo, deadline, ``RTO_MIN`` and ``RTO_MAX``.
The echo in an ack must be the time-base count at the send of the
acknowledged packet, as recorded by the transmit path.


MAC bus
=======

``mac_out_data`` and ``mac_out_side`` equal ``mac_in_data`` and ``mac_in_side``
delayed by exactly two ``clk`` cycles, in every cycle, also during either
reset. The two stages have no reset and no clock gate.


Test
====

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - functional operation
   * - ``shift``
     - 1
     - 1
     - chains shift at 100 MHz on both clocks, every clock gate enabled, reset
       synchronisers bypassed
   * - capture
     - 1
     - 0
     - one functional capture, resets taken directly from the ports

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - ``scan_in``, ``scan_out`` bits
     - Clock
   * - top, five chains
     - [4:0]
     - ``clk``
   * - top, one chain
     - [5]
     - ``hclk``
   * - ``u_slice0`` to ``u_slice3``, eight chains each
     - [6+8s+7:6+8s] for slice s
     - ``clk``


Meetings on one connection
==========================

The cases below are those in which requests meet on one connection, address or
resource at the ports. Where no order is given, it is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - two acks of one connection
     - applied in acceptance order, each base move gives its own advance in
       increasing base order
   * - ack and the scan of its connection
     - the scan sees the acks accepted before its context read, a request that
       it queues for an acked PSN is withdrawn within the ack's bound
   * - ack and a presented request of its PSN
     - the request stays until taken
   * - ack fewer than 16 cycles after its PSN's first send
     - may be dropped as never sent
   * - ack 16 or more cycles after its PSN's first send, while that send is
       still on its way to its stamp bank
     - the ack waits in the input register for the send and is decided by
       cases 5 and 6
   * - ack fewer than 16 cycles after a retransmission of its PSN
     - taken as any other ack, since a retransmission does not move the
       frontier
   * - send into a group and that group's request refresh
     - the send's stamp is kept
   * - new send into a group and a queued request of that group
     - the request stays
   * - sends of two connections alternating in one bank
     - one per cycle
   * - sends of three or more connections interleaved in one bank
     - one per two cycles, ``send_ready`` falls when the bank's queue is full
   * - open and earlier sends, acks or scans of its connection
     - they apply to the old incarnation, and the earlier sends still queued
       in the stamp bank when the open reaches it are dropped
       (``CNT_DROP_SEND``)
   * - open and later sends or acks of its connection, or an ack accepted at
       the same edge
     - they wait behind the open and apply to the new incarnation
   * - ack accepted between two opens of its connection
     - handled for the earlier open's incarnation, then the later open applies
   * - reopen and a late ack of the old incarnation
     - taken as the new incarnation's when its PSN falls in the new window
   * - two opens of one connection
     - applied in acceptance order, the later one wins
   * - close and acks of its connection whose result is not yet applied, or
       later acks
     - dropped as for a failed connection, counted in ``CNT_DROP_ACK``, no
       advance and no RTT sample
   * - scans into one slice while its pick is busy
     - the first waits and its requests go ahead of the pick's, further ones
       that arrive while the first still waits are deferred and made again in
       order, up to 16, and one that finds 16 deferred queues nothing and
       leaves its connection to the next pass
   * - register write and a scan in flight
     - the scan uses the values at its context read
   * - ``CTX_CMD`` and traffic on the selected connection
     - the read returns the newest copy at its service cycle or scan read,
       order free
   * - two register accesses
     - served in AHB order, one at a time


Slice op port
=============

The slices are hardened blocks, and a chip that places them under another top
must drive their op and send ports as ``lde_top`` does. A stamp bank (one of
the slice's two, ``op_bank`` and ``snd_bank``) has an op queue of four entries
without back-pressure and a send queue of eight entries returned by credits,
so the slice accepts only the sequences below.

The top drives ops on a frame of four ``clk`` cycles, counted from the first
cycle after the core reset, and registers them, so an op reaches the slice
port one cycle after the frame cycle in which it left. The phase in the table
is that frame cycle. Every slice takes the core reset on ``rst_n`` in the same
cycle as the top's frame counter.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Phase
     - ``op_kind``
     - Rule
   * - 0 or 1
     - open
     - At most one open in a frame into the slice. A bank that took an open
       takes none in the next frame, so at most one open in two frames. An
       open of a connection comes only after the slice has returned the
       result of every earlier ack and scan of that connection.
   * - 2
     - ack
     - At most one in a frame, by the phase.
   * - 3
     - scan
     - The top scans one connection a frame in connection order while
       scanning is enabled. Two scans into a slice less than seven frames
       apart are therefore a bank-0 and then a bank-1 scan of one address,
       and a bank takes at most one scan in eight frames.
   * - any
     - none (sends)
     - At most eight sends of a bank without a credit back on
       ``snd_credit`` for that bank. A send may come in any cycle.

No op comes in the first 2,048 cycles after the core reset, while the top
clears its context memories. The slice clears its own in 256 cycles. It
checks these rules at its ports with assertions that the testbench runs and
synthesis leaves out (module ``lde_op_contract``).
