============================
Tanigawa-LDE protocol models
============================

The replay rules of the block are model-checked in Murphi with Rumur. Two
models are kept in ``model/murphi``. The message model
(``lde_messages.m``) follows one or two connections through sends,
acknowledgments, scans, requests, advances and opens, one message at a time,
with a lossy network and a transmit scheduler that obeys the interface. The
pipeline model (``lde_pipeline.m``) follows the context frame at the top and
one slice bank cycle by cycle, with every table that the specification names
and only the stalls and bypasses that it states. Both run at the smallest size
at which requests collide, and each run is a complete search of its state
space.

``make model`` builds and runs every model run listed in `Runs`_ outside CI.
Each run needs the ``rumur`` command (Debian package ``rumur``), is compiled
with ``-O2 -mcx16`` and runs on two threads. A run passes only when the search
completes with no error within 300 seconds, and ``make -C model model-cases``
checks that the recipe fails on a model whose invariant breaks
(``tests/cases/model_broken_invariant.m``).


Message model
=============

The model holds, for each connection, the context (active flag, base, retry
count), the bitmap, the stamp slots and the frontier, and for the slice the
pick, the retransmit queue, the request port register and the advance queue.
Every event is one rule and is applied whole: an open, a new send inside the
reported window, a retransmission of a taken request, the loss of a packet,
the acceptance of an acknowledgment, a scan, a push from the pick, a request
presented at the port, and the taking of an advance or a request by the
transmit scheduler. Positions are kept relative to the window's start and
shift with it, so the model needs no PSN arithmetic.

Time is abstracted to the age of each stamp slot: 0, 1, or 2 for expired. A
tick ages every slot. A connection is scanned at most once between two ticks,
because a scan pass of 8,192 cycles is far longer than a tick. A scan finds the
pick still busy only right after another connection's scan or with the queue
full, because a pass is also far longer than the pushes of one scan.

A message that the receiving state does not expect is an error: an advance or
a request for a connection that the transmit scheduler has closed, a request
for a PSN never sent or below the reported base, an advance out of order or
past the frontier, and an ack of a PSN that was never received.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Where
     - Property
   * - request for a closed connection, never sent, below the base, or for an
       acknowledged PSN
     - push and presentation
     - invariant 1
   * - advance passes a hole, out of order, past the frontier
     - advance taken
     - invariant 2, order
   * - closed before ``RETRY_LIMIT`` requests of the base
     - close
     - retry count
   * - a due connection passed over by more than two scans while neither a
       full queue nor another connection's marks held it back
     - scan
     - no lost PSN is left without a request
   * - bits below the base set, acknowledged bits received, base at or below
       the frontier
     - every state
     - data

Model sizes
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Design
     - ``messages_loss`` and ``messages_restart``
     - ``messages_two``
   * - connections
     - 2,048
     - 1
     - 2
   * - group, window, stamp slots
     - 16, 96, 8
     - 2, 4, 2
     - 1, 2, 2
   * - retransmit queue, advance queue
     - 8, 8
     - 1, 1
     - 1, 1
   * - ``RETRY_LIMIT``
     - register
     - 1
     - 1
   * - packet loss, overrun of one PSN, restart of an active connection
     - yes
     - loss and overrun, or loss and restart
     - none

Pipeline model
==============

The model runs one rule per clock cycle. Every register is computed from the
values that it held at the start of the cycle, and the environment chooses the
inputs of each cycle beforehand (an ack, a new send, a retransmission or an
open, a time-base tick, and a stall of ``rtx_ready`` and ``adv_ready``),
within a budget for each kind.

At the top it holds the four-cycle frame with the scan read in cycle 0, the
ack input register, the ack read in cycle 1 and its reservation and history
entry, the ack write-back, the service cycle with the yield frame and the
yield owed, the newest-copy table, the op register with its fixed slots, the
send skid with its credits and the hold of sends behind an open, the open
buffer and its wait for older sends and for ops of its connection in flight,
the result FIFO and result stage, the advance queue with its reservations, and
the retransmit merge with its held and output registers and their drop rules.

A service cycle goes to an ack write-back, then to a waiting scan write-back,
then to the open. An open that is ready but still waiting in cycle 3 of a frame
in which a scan write-back had a service cycle, cycle 3 included, makes the
next frame a yield frame, in which no ack is accepted in cycle 0. Cycle 1 of a
yield frame reads an ack only if one already waits in the input register. The
yield frame also sets a yield owed, and while it is owed a ready open goes
ahead of the scan write-backs in every service cycle. Writing the open clears
it. Scan write-backs wait in their newest-copy entries while the scans of other
connections go on, and an open that is written drops a scan write-back of its
connection that still waits.

In the slice bank it holds the op and send input registers, the op FIFO, the
issue stalls (a bitmap write in stage W, a stamp eviction, the same connection
in stage M), the base-forwarding table, the bitmap and stamp RAMs, stages I, M,
H and W with forwarding from W, the stamp checks in stage M with the slots that
the stamp pipeline changes in that cycle, or that a send still waiting in the
bank will change, counted as fresh, the hole scan with
the window-end limit, the scan marks, close and pick load, the stamp pipeline
with its send queue, merge buffer, miss read and install, the open's stamp
word a cycle after its issue, the conditional refresh, the pick, push
register, retransmit queue and slice output register, and every withdrawal
event at the cycle that the specification gives, including the second
withdrawal of a retransmission after its stamp update.

A scan with marks that finds the pick busy with the other connection is
deferred in a store of one entry, which stands for the pick's waiting
register and the deferred-scan store, since with two connections no scan can
find both held by others. The entry follows the base moves of its connection
and is dropped by an open at the slice's input register or by a close. It
holds its connection, so a later scan of it queues nothing and does not close
it at the limit. The bank makes it again in a cycle with no op to issue, no
RAM write, no stamp-pipeline access and no op of its connection in stage M,
while the pick is free, and the scan made again loads the pick with no close
and no result. While the entry is held, a new scan goes to a free pick, as a
scan does that finds the store full. A scan made again carries the
incarnation of its read, so a request that it loads after an open is
reported as one of the earlier incarnation.

A reference beside the design holds the newest context, bitmap and stamp word
of each connection, the time of each PSN's latest send, the acks accepted at
the port, and the base that the advances reported.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Check
     - Where
     - Property
   * - ack or scan uses a stale base, bitmap or retry count; a stamp read
       misses the newest word; an ack of a sent PSN dropped as never sent
     - stage H, stamp pipeline
     - data, ownership of the single writers
   * - context RAM differs from the newest copy or the slice's view when an
       entry is freed
     - newest-copy table
     - data
   * - two accesses on one RAM port in a cycle, op FIFO, send queue or
       advance queue overflow
     - every cycle
     - structure
   * - advance passes a hole, out of order, fail advance without the newest
       base
     - advance register
     - invariant 2, order
   * - request for a closed connection, never sent, below a base reported 12
       or more cycles earlier, 3 or more cycles after its ack, or before the
       PSN's own latest send was past the deadline (12 cycles allowed after a
       send or retransmission); a request of an earlier incarnation 3 or more
       cycles after its open was applied
     - request newly presented
     - invariant 1, the bounds in *Tanigawa-LDE interface*
   * - an op waits at issue, a send waits for the stamp pipeline, or an open
       waits for the context port longer than 20 cycles
     - every cycle
     - deadlock and starvation

Model sizes
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Design
     - Model
   * - connections
     - 256 per bank
     - 2, in one bank
   * - PSN space, group, window, stamp slots
     - 2\ :sup:`24`, 16, 96, 8
     - 8, 2, 4, 2
   * - time, deadline
     - 15 bits, register
     - 2 bits, 0 or 1 tick
   * - PSNs sent at the start
     - none
     - 2 of each connection, at time 0
   * - op FIFO, send queue and credits, merge buffer
     - 4, 8, 2
     - 2, 2, 1
   * - retransmit queue, advance queue, ack history
     - 8, 8, 3
     - 2, 2, 3
   * - send skid, open buffer
     - 2, 2
     - 1, 1
   * - newest-copy table, base-forwarding table
     - 10, 4
     - one entry per connection
   * - pick's waiting register, deferred scans
     - 1, 16
     - none, 1
   * - ``RETRY_LIMIT``
     - register
     - 1

The merge buffer holds one connection fewer than the model has, as it does in
the design for three connections in a bank, so that sends miss and evict.


Review cases in the models
==========================

The cases of *Tanigawa-LDE design review* that concern the replay rules are
checked as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Case
     - Check
   * - R1
     - pipeline model: the stamp pipeline is the only stamp writer, and every
       stamp read is compared with the newest word
   * - R2, S5
     - both models: requests for acknowledged PSNs or below a new base, with
       the withdrawal from the pick, push register, queue and output registers
   * - R5, R9
     - message model: windows aligned to groups, one overrun past the window
       closes the connection
   * - R7, S3
     - both models: the count rises only with the base PSN queued, and the
       close needs the reservation; the pipeline model compares the retry count
       that every scan uses with the reference
   * - S1
     - pipeline model: the base of every ack and scan in stage H is compared
       with the reference, which the forwarding table and the forwarding from
       stage W must give
   * - S2
     - pipeline model: the context RAM is compared with the newest copy and the
       slice's view whenever an entry is freed
   * - S6
     - both models: the refresh writes only an unchanged stamp, and a request
       for a PSN whose own send is not past the deadline fails
   * - S4
     - not modelled, the deadline is fixed
   * - V1
     - pipeline model: a scan made again whose entry an open dropped loads
       nothing (``open_stops_remade_scan``), but no run reaches the case


What the models leave out
=========================

Both models leave out the RTT samples and state, the deadline computation and
its cap (the deadline is fixed), register accesses and their share of the
service cycle and of the scan reads, initialisation and resets,
counters, the fail flag and the 24-bit wrap. The pipeline model has one bank of
one slice, so the other bank's share of the pick and the result merge, the
other slices' share of the round robin at the port, the newest-copy table's
capacity and its rule that a scan needs two free entries, and the replacement
of base-forwarding entries are not modelled. Its scans of one connection never
overlap, which stands for the pass of 8,192 cycles, and the time base ticks
only in cycle 0 of the frame. The pipeline model has no waiting register and
a store of one deferred scan, so the order of service among deferred scans,
a full store and the retry field of the requests are not modelled, and the
message model still has a scan that finds the pick busy queue nothing. The
message model opens a connection only at the transmit scheduler's next PSN.

With the budgets written in the source (two acks, two sends, an open, two
stalls and two ticks, with the deadline at one tick), the pipeline model had
reached 25,460,000 states after 300 seconds, with no error and without
finishing. It is therefore run as three cut-down runs, each with one kind of
stimulus at two and the others at one or none. The message model with one
connection, queues of two, a retry limit of two and loss, overrun and restart
together had reached 16,260,000 states after 300 seconds without finishing,
and it is run as three runs. Each run's budgets are in `Runs`_. An earlier
full-budget search found a false hole in the model's own reference, an ack
accepted behind an open recorded for the earlier incarnation, which commit
334eb5f corrected.


Runs
====

The figures of the message runs below are from ``make -f model/Makefile -j2
model`` at commit 4d4101c, two runs at a time on two threads each, on a machine
of 15 cores. All six runs completed their search with no error, in 5 minutes
21 seconds for the whole command. ``make -f model/Makefile model-cases``
failed the broken-invariant case as it must. The figures of the pipeline runs
are from ``make -f model/Makefile model-pipeline_NAME`` at commit 41602a6,
which added the deferred scan, at most two runs at a time on two threads each,
on the same kind of machine. The message runs and ``model-cases`` were not run
again at that commit, since the message model did not change.

.. list-table::
   :header-rows: 1
   :widths: 18 46 14 12 10

   * - Run
     - Stimuli
     - States
     - Time (s)
     - Result
   * - ``messages_loss``
     - one connection, packet loss, one overrun, no restart
     - 8,707,185
     - 110
     - pass
   * - ``messages_restart``
     - one connection, packet loss, restart of the active connection, no
       overrun
     - 3,074,279
     - 44
     - pass
   * - ``messages_two``
     - two connections sharing the pick, queue and advance queue, no loss
     - 7,530,866
     - 125
     - pass
   * - ``pipeline_acks``
     - two acks, one send, one tick, one stall, deadline 0, no open
     - 6,374,241
     - 70
     - pass
   * - ``pipeline_sends``
     - one ack, two sends, one tick, deadline 0, no open, no stall
     - 9,206,222
     - 93
     - pass
   * - ``pipeline_opens``
     - one ack, one send, one open, two ticks, deadline 1, no stall
     - 8,424,714
     - 90
     - pass

A send is a new send or a retransmission of any sent PSN in the window, an ack
is for any sent PSN or a duplicate below the window, and a stall holds
``rtx_ready`` and ``adv_ready`` low for one cycle. Every pipeline run starts
with two PSNs of each connection sent at time 0, and every run goes on after
its budget is spent until no new state is reached, so the scans, requests and
advances that follow the last stimulus are all checked.

The acks and sends runs offer no open, so they never meet a yield frame. They
reach a few more states than at commit e8034ee (6,356,323 and 9,193,437),
because the model now records whether a scan write-back had a service cycle in
the current frame. At commit 4d4101c, before the deferred scan, the three
pipeline runs reached 6,374,811, 9,208,021 and 8,425,253 states, so the
deferred scan removed a few hundred states, for a reason that was not traced.

A copy of ``pipeline_opens`` with ``WITHOUT=open_stops_remade_scan``, stalls
allowed and one ack and one send (12,445,122 states, 128 s at commit 41602a6)
also completed with no error. The models therefore do not reach the case in
which an open meets a scan made again (review case V1). In the model the
pick drains within a few cycles of the deferral, while the open waits for the
deferred scan's result and write-back and for a service cycle, which is
likely why, but this was not checked.


Findings
========

Each finding below is a counterexample against the specification as it stood
before the model was run. The specification has been changed as stated, and
each finding is a case for the testbench. Where the fix is a rule of the
models, ``WITHOUT=NAME`` on the make command line turns the rule off and brings
the counterexample back, for example ``make -C model model-messages_loss
WITHOUT=hole_clamp``. The traces are told in the models' own sizes. The
state counts in the table are those of runs at commit 334eb5f for the message
model and at 4d4101c for the pipeline model. A failing search stops at the
first error that one of its two threads meets, so the count varies from run
to run.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - Finding
     - Run that shows it
     - Rule
     - Specification
   * - base moved past an overrun
     - ``messages_loss``, 7,979 states, under 1 s
     - ``hole_clamp``
     - *Tanigawa-LDE specification*, section Acknowledgments
   * - close while the counted request waits in the pick
     - ``messages_loss``, 107,035 states, 1 s
     - ``limit_waits_for_pick``
     - sections Scans (step 3) and Retry count and close
   * - request for a PSN whose retransmission waits in the bank
     - ``pipeline_opens``, 46,815 states, under 1 s
     - ``pending_send_is_fresh``
     - sections Bank pipeline and Withdrawal
   * - retransmission withdrawn only before the pick loads
     - ``pipeline_sends``, 759,116 states, 7 s
     - ``retx_withdraw_at_stamp``
     - section Withdrawal
   * - requests of the earlier incarnation after an open
     - an earlier version of ``pipeline_opens``
     - none, a bound
     - section Opens
   * - connection passed over behind another connection's marks
     - ``messages_two`` with a stricter pass check
     - none, a limitation
     - section Scans (step 4)
   * - open waits past its bound after a yield frame that it cannot use
     - ``pipeline_opens`` at commit e8034ee, 426,168 states, 3 s
     - none, an RTL change
     - section Context port and frame

Base moved past an overrun
--------------------------

A connection is opened at PSN 0 with a window of PSNs 0 to 3. PSNs 1 to 3 are
sent, and then PSN 4, one past the window. The acks of PSNs 1, 2, 3 and 0
arrive. The last one finds no hole in the window, and the hole scan moved the
base to the frontier, 5, past PSN 4, which was never acknowledged. The RTL
already limits the base to the end of the window in this case, and the
testbench's hazards run checks it. The specification now says so.

Close while the counted request waits in the pick
-------------------------------------------------

With ``RETRY_LIMIT`` at 1 and a retransmit queue of one entry, a scan hands
PSNs 0 and 1 to the pick and counts a retry. PSN 0 is presented and PSN 1
fills the queue. The ack of PSN 0 moves the base to 1 and clears the count. The
next scan finds PSN 1, now the base, expired and hands it to the pick again,
which raises the count to the limit, but the mark cannot leave the pick while
the queue is full. The scan after that closes the connection, although no
request of its base was queued after the count was raised. With ``rtx_ready``
held low the same happens in the design, and a connection can fail with the
request that reached the limit never presented. A scan now changes nothing
while the pick still holds marks of its connection. The RTL does not have this
yet.

Request for a PSN whose retransmission waits in the bank
--------------------------------------------------------

An open of connection 1 is accepted, and two cycles later a retransmission of
PSN 1 of connection 0. The retransmission reaches the bank's send queue in the
cycle in which the scan of connection 0 compares its stamps in stage M. The
stamp word still holds the old stamp, so the scan marks PSNs 0 and 1. The
stamp pipeline then installs the open's stamp word, and the ack and scan ops
that follow keep the stamp port, so the retransmission's miss read waits four
cycles. The request for PSN 1 leaves the slice before the retransmission's
stamp update and its withdrawal, and is presented 12 cycles after the
retransmission was accepted, before the retransmission's own send was past the
deadline. This breaks invariant 1 and the bound for retransmission sends in
*Tanigawa-LDE interface*. The stamp checks now count as fresh every slot that a
send of the same connection still waiting in the bank will update, and the
top's merge drops a held request that matches a retransmission in the send
skid or the dispatch register. The RTL does not have this yet.

Retransmission withdrawn only before the pick loads
---------------------------------------------------

A retransmission of PSN 2 reaches the slice's send input register in the cycle
in which a scan of its connection loads the pick. The scan had compared the
stamps while the retransmission was still in the top's dispatch register, and
the withdrawal event of that cycle does not reach marks taken in the same
cycle, so the request for PSN 2 is presented. The RTL raises a second
withdrawal in the cycle after the retransmission's stamp update, which removes
it. The specification now states both the cycle in which events miss new marks
and the second withdrawal.

Requests of the earlier incarnation after an open
-------------------------------------------------

An earlier version of the model checked the interface's bound for an open,
no request of the connection at or after 12 cycles from the open's acceptance.
It failed: an open accepted in the cycle of a scan read of its connection waits
for that scan's result and write-back and for a service cycle, and the scan's
requests of the earlier incarnation were presented until the open was applied,
12 cycles after its acceptance. The bound cannot be met from the acceptance.
The model now checks that no request of the earlier incarnation is newly
presented from the third cycle after the open is applied in the slice, and the
specification states that the earlier incarnation goes on until then. The
interface's bound for an open has to be counted from the open's application,
which comes at most 40 cycles after its acceptance.

Connection passed over behind another connection's marks
--------------------------------------------------------

The pass check of ``messages_two`` lets a due connection be passed over while
another connection's marks hold the pick, because the specification allows
that. A run with that exception removed (the ``messages_two`` sizes, the check
also counting scans that find another connection's marks in the pick) failed
after 372,415 states in 4 seconds. Connection 1 has a PSN due. Connection 0,
scanned just before it, has a due PSN at each of three passes, each answered by
an ack that moves its base and clears its count, and a new send that expires
in time for the next pass. Each time connection 0's marks are in the pick when
connection 1's scan arrives, so connection 1 is passed over three times in a
row, and in the design this can go on for as long as the pattern lasts. A fix
such as a turn for the passed-over connection would hold back every other
scan of the slice for a whole pass, so the specification states the
limitation instead, and the rescan figure excludes such competition.


Open waits past its bound after a yield frame that it cannot use
----------------------------------------------------------------

At commit e8034ee the model gave the open priority over the scan write-back
only in the yield frame itself, as the RTL of commit 283afdd did, and
``pipeline_opens`` failed the open's wait for the context port (426,168
states, 3 s). An ack of connection 0 is read in cycle 1 of a frame, and an open
of connection 0 is accepted in the same frame, so the open waits for the ack's
result. The result moves the base in cycle 3 of the second frame after, and the
ack write-back takes that cycle, so the open, now ready, makes the next frame a
yield frame. Cycle 0 of the yield frame is the scan read of connection 0, and
the open waits for that scan as well, so the frame passes with its ack refused
and no open written. The scan's result and write-back come in cycle 3 two
frames later. That frame is not a yield frame, so the scan write-back goes
first and the open needs a second yield frame. Copies of the run with
``WAIT_BOUND`` at 21 failed and at 22 passed, so the longest wait was 22
cycles against the bound of 20. A copy that scanned a connection at most once
in 32 cycles failed in the same way (10,275,985 states, 104 s). The RTL set
its yield frame only from an open that was ready and not granted in cycle 3,
and outside a yield frame it gave the service cycle to the scan write-back, so
the design had the same sequence.

The RTL now keeps an open that has given up an ack frame ahead of the scan
write-backs until it is served (commit 96d9267, ``yield_owed``, which then also
covered register reads), and gives up an ack frame only after a frame in which a scan
write-back had a service cycle (commit 7794830). The model follows both rules
from commit 4d4101c, and ``pipeline_opens`` completes its search with no error
(8,425,253 states, 88 s). A copy that puts the open first only in the yield
frame itself, the rule of commit 7794830, still fails the open's wait
(1,127,900 states, 10 s). A copy with ``WAIT_BOUND`` at 19 fails the open's
wait (208,763 states, 2 s), so the longest wait in the model is now 20 cycles,
the bound itself. In that trace the open loses cycle 3 to the scan write-back
of connection 1, and the yield frame's scan read is again of the open's own
connection, 16 cycles after its previous scan, which the pass of 8,192 cycles
rules out in the design, and the open is written after waiting 20 cycles.
Whether the design meets the 40 cycles of ``open_wait_cycles`` (*Tanigawa-LDE
specification*, section Throughput) rests on the testbench, not on this model.


Decisions of the writer
=======================

The specification leaves the following open, and the models take the
reading given here. Where the RTL already settles the point, the models follow
it.

* An op at issue has the stamp port before a miss read of the stamp pipeline,
  and the miss read waits while an op waits at issue. In the stamp pipeline an
  open's stamp word goes first, then the install of a miss, then a refresh,
  then the head send.
* A withdrawal event does not reach marks that the pick takes in the same
  cycle.
* The environment acks only PSNs whose send the stamp word already shows,
  which the interface's rule of 16 cycles between a send and its ack gives. It
  never acks a connection in the cycle in which it opens it, because an ack of
  the earlier incarnation after a reopen is outside the interface.
* A connection is not scanned again until its previous scan has written back,
  which stands for the pass of 8,192 cycles. In the message model a connection
  is scanned at most once between two ticks, for the same reason.
* Invariant 1 is checked against each PSN's own latest send, not its group's.
  A request is allowed for 12 cycles after its PSN's send or retransmission,
  3 cycles after its ack, 12 cycles after an advance or close that covers it,
  and 3 cycles after an open is applied, which are the interface's bounds, the
  last one as changed above.
* The merge buffer holds one entry, one fewer than the connections, so that
  sends miss and evict as three connections do in a bank of the design.
* An ack that a yield frame does not accept is not held by the environment,
  which may offer it, or another ack, in a later frame.
* The message model keeps time as the age of each stamp slot (0, 1, or 2 for
  expired), and a scan finds the pick busy only right after another
  connection's scan or with the queue full.
