==========================
Tanigawa-LDE design review
==========================

The architecture was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Findings
R1 to R13 come from that review. Cases S1 to S6 come from a second review of
the specification's replay rules. Each fix below changed the specification, as
its row says. Runs named ``+test=NAME`` are runs of the self-checking
testbench, and the Murphi models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A scan of connection 8 reads its stamp word with frontier 110, a send of
       PSN 110 then writes frontier 111, and the scan's refresh writes back the
       old word. The frontier falls back to 110, the ack of PSN 110 is dropped
       as never sent, and the base stalls with no request or fail. Acks of one
       connection four cycles apart lose RTT samples in the same way.
     - serious
     - Each stamp bank gets a single writer, the stamp pipeline, and every
       stamp read takes the newest word by address. The top forwards base and
       RTT state between write-backs.
     - ``+test=hazards`` (a burst of sends across a scan refresh, acks four
       cycles apart with the RTT state read back), ``+test=latency``, pipeline
       model
   * - R2
     - A scan queues PSN 100 while ``rtx_ready`` is low, its ack is accepted
       at cycle 200, and the request still leaves at cycle 2,000. A
       retransmission send or an open after the scan read does the same.
     - serious
     - Every accepted ack, advance, retransmission send and open withdraws the
       matching requests and those below a new base, and the interface bounds
       the cycles after an ack in which its request can still appear.
     - ``+test=backpressure``, ``+test=loss``, scoreboard check of
       invariant 1 with the withdrawal bound in every run
   * - R3
     - With acks at full rate and an expired group at every scan, the three
       free frame cycles go to ack read, ack write-back and scan write-back.
       An open waits a whole pass of 8,192 cycles, the sends behind it stop,
       and a register access holds ``ahb_hreadyout`` low for thousands of
       cycles.
     - serious
     - A scan write-back that waits keeps its newest-copy entry and holds
       back no later scan. An open or a register context read that still
       waits at the end of a frame in which a scan write-back had a cycle
       takes the next frame's ack cycle and goes ahead of the scan
       write-backs until it is served. Opens are buffered and hold back only
       their own connection's sends.
     - ``+test=mixed`` (``open_wait_cycles`` and ``reg_wait_cycles``),
       ``+test=rescan``, ``+test=reg_read_load``
   * - R4
     - Connections 0 and 8 share the even bank of slice 0. Alternating sends
       get 500 per 1,000 cycles, because each costs a read and a write on one
       port.
     - serious
     - A two-entry merge buffer in each stamp pipeline, and the rate for three
       or more interleaved connections stated in the specification.
     - ``+test=pair`` (``send_pair_per_kcycle``, ``send_triple_per_kcycle``),
       ``+test=workload`` (``send_per_kcycle``)
   * - R5
     - With a window of 128, base 8 and PSN 8 lost, a window-limited sender
       puts PSNs 128 to 135 into slot 0, so PSN 8 first becomes due thousands of cycles late and
       the rescan figure reads 16,384.
     - serious
     - The window is aligned to 16-PSN groups and ends ``WINDOW`` PSNs after
       the start of the base's group, ``WINDOW`` is a multiple of 16, and
       advances shift by whole groups.
     - ``+test=hazards`` (lost PSN at an unaligned base, window filled to its
       end)
   * - R6
     - Queue drain ahead of a request, a tick between compare and refresh, or
       a later send into the slot pushes the second request past 8,192
       cycles. With five expired PSNs on every connection the port rate alone
       makes the figure unreachable.
     - serious
     - The figure is defined for one PSN that is never retransmitted, with the
       deadline at ``RTO_MIN``, no other request in its slice and
       ``rtx_ready`` high, and a refresh uses the ``now`` of its compare.
     - ``+test=rescan`` (``rescan_cycles``), ``+test=loss``
   * - R7
     - With ``rtx_ready`` low every scan of an expired connection increments
       the retry count without a request, so the connection fails with no
       retransmission. With ``adv_ready`` low a scan closes a connection with
       no room for its fail advance.
     - serious
     - The count rises only when a request entered the queue, and a close
       needs a reserved advance-queue entry.
     - ``+test=backpressure`` (``rtx_ready`` and ``adv_ready`` low past the
       retry limit)
   * - R8
     - A fabric reset during a write aborts it on the ``hclk`` side while the
       core still performs it and raises the acknowledge, which the next
       access takes as its answer. During a core reset the ``hclk`` side
       cannot tell, and a transfer waits through reset and initialisation.
     - serious
     - A synchronised core-ready level gives ERROR while low, the core
       captures address and data on the request and drops a request that
       falls before service, and a new request waits until acknowledge and
       core-busy are both low.
     - ``+test=resets`` (each domain alone in mid-traffic, an access in the
       first cycle after each reset)
   * - R9
     - With a window of 128 and the window full, a send of base + 128 has the
       expected
       ``frontier[7:0]``, is accepted, overwrites the stamp slot of the lost
       PSN and later makes an acknowledged PSN look like a hole.
     - serious
     - Staying inside the window is an interface rule asserted by the
       testbench. An overrun that leaves the frontier less than 256 PSNs past
       the window's start (below 160 PSNs past its end at the chosen window of
       96) fails the connection at its next scan, and a larger one is stated
       as undetected.
     - ``+test=hazards`` (small overrun and its fail advance)
   * - R10
     - The stamp property was stated backwards: a stamp never younger than its
       send. Invariant 1 needs a stamp never older than its send.
     - minor
     - The property was corrected in the specification.
     - scoreboard check of invariant 1 in every run
   * - R11
     - With synchronous resets, ``send_ready`` and ``ack_ready`` stay high for
       about two cycles after ``rst_n`` falls.
     - minor
     - The specification states that transfers in those two cycles are lost
       with the state in flight.
     - ``+test=resets``
   * - R12
     - The first scan could read a context word before initialisation had
       cleared it.
     - minor
     - The scan scheduler starts when initialisation is done.
     - ``+test=resets``, the check in every run that no control output is
       unknown once reset has acted, four-state reset simulation
   * - R13
     - A port-register skew of 5% of the 850 MHz period exceeds 5% of 1.136 ns
       once the tree is frozen for the ECO.
     - minor
     - The target is 30 ps at both levels.
     - port-register skew check at both levels, on both revisions
   * - S1
     - Connection 8 has base 96, PSNs 97 to 111 acknowledged and 112 onward
       sent. The ack of PSN 96 moves the base to 112 and shifts the bitmap to
       start at 112. The ack of PSN 112, accepted four cycles later, reads the
       context before that write-back and computes its bit from start 96, so
       it sets the bit of PSN 128, which may be lost. A later advance then
       passes a hole.
     - serious
     - Each slice bank keeps a base-forwarding table of the bases it moved in
       the last 16 cycles, which corrects an older base, and the top forwards
       its newest context copy.
     - ``+test=hazards``, pipeline model
   * - S2
     - A scan reads connection 8's context with retry count 2. An ack of the
       same connection moves the base and writes the context back. The scan's
       write-back of retry count 3 then writes its whole old word and restores
       the old base and RTT state.
     - serious
     - A newest-copy table at the top, from which every write-back writes the
       whole newest word, while each result changes only its own fields. A
       closed connection stays closed, and later ack results change nothing.
     - ``+test=hazards``, pipeline model
   * - S3
     - A connection that loses one packet in each of seven windows is closed
       at ``RETRY_LIMIT`` = 7, although each loss was repaired, because the
       count rises on any request and is never cleared. A connection whose
       base PSN was refreshed by a retransmission send, with a later group
       expired, also counts retries for PSNs above its base.
     - serious
     - The count rises only when the base PSN is among the queued requests and
       is cleared whenever the base advances.
     - ``+test=backpressure`` (retry count held while nothing can be
       queued, cleared by an advance, and held while a retransmission of
       the base PSN keeps its group fresh and a later group expires)
   * - S4
     - With ``RTO_MAX`` = 0x7FFF and no RTT sample, the deadline is 32,767
       ticks. A 15-bit age never exceeds it, so a lost PSN is never
       requested.
     - serious
     - The deadline is capped at 30,464 ticks whatever ``RTO_MAX`` holds,
       which leaves one scan pass and the pipeline delay below the age wrap.
     - ``+test=deadline`` (``RTO_MIN`` and ``RTO_MAX`` at 0x7FFF with a lost
       PSN)
   * - S5
     - A scan hands PSNs 100 to 104 to the pick while the queue is full. The
       ack of PSN 102 withdraws it only from the queue, and the pick pushes
       it later, so an acknowledged PSN is requested. A request in the slice
       output register or in the top's merge escapes in the same way.
     - serious
     - Withdrawal also clears the pick's marks and every register between the
       slice queue and ``rtx_data``. The top compares its merge registers with
       the acks of the last 16 cycles.
     - ``+test=hazards`` (withdrawal from the pick while ``rtx_ready`` is
       low), ``+test=backpressure``
   * - S6
     - A scan finds a group expired and queues its requests while
       ``rtx_ready`` is low. A new send into that group stamps it with a
       newer time. When the last request is finally pushed, the refresh writes
       the compare's older ``now`` over the send's stamp, so the new PSN can
       be requested before its own send is past the deadline.
     - serious
     - The refresh writes its time only if the group's stamp still holds the
       value that the scan read.
     - ``+test=hazards`` (a send into a group whose refresh is waiting),
       pipeline model

Cases T1 to T11 come from a review of the change that keeps an ack behind
the send of its PSN, lets an open discard the older queued sends of its
connection, orders the context port's service cycle with register reads last,
gives the retransmit pick a waiting register and gates the handshake outputs
with the core reset. The review worked from the requirements and the
documents only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Open O1 of c, ack A of its PSN, open O2 of c and a new send S of c
       whose PSN agrees with A's in bits [7:0]. A waits for S, S waits behind
       O2 in the skid, and O2, which takes A as old, waits for A. Without that
       last wait, A is read against O2's incarnation instead.
     - serious
     - An ack waits only for the sends of its bank in flight in its first
       cycle in the input register, never for later ones, and an open taken
       after a waiting ack waits for it.
     - ``+test=hazards`` (54 cases of O1, A, O2 and S one to three cycles
       apart, with S at A's PSN or elsewhere: ``ack_ready`` high again and
       A's one advance, past O1's PSN, within 64 cycles, ``CNT_ACK`` up by
       one, O2's base and no RTT sample), and the ack behind its send and
       between two opens
   * - T2
     - Acks at one per frame, each changing its context, a retry write-back
       at every scan and an open every few hundred cycles. Each open leaves a
       write-back waiting for good, the table ends with one free entry and a
       scan is skipped, so the connection is rescanned after 16,384 cycles.
     - serious
     - None in this change: the context port has no spare cycle under that
       load. Listed in ``signoff/pending`` (``rescan_under_load``).
     - ``+test=rescan`` (fails)
   * - T3
     - An open discards a queued send. If its credit never came back, the
       bank would lose credits; if it came back out of order, an ack could
       stop waiting for another connection's send.
     - moderate
     - The discarded send pops in queue order and returns its credit then.
       The specification says so.
     - ``+test=hazards`` (an open that discards two queued sends)
   * - T4
     - A retransmission of (c, p) reaches the slice in the cycle in which c's
       scan is taken into the waiting register. Its event cannot reach those
       marks, and p can be presented about 17 cycles after the
       retransmission, past the bound of 12.
     - moderate
     - A second withdrawal compare serves the waiting register, or while it
       is empty the scan that is taken into it, and the pick's compare serves
       the scan loaded into the idle pick, so an event in the cycle of the
       take or of a direct load reaches exactly the PSNs that it names.
     - ``+test=hazards`` (40 retransmissions 10 to 7 cycles before their
       scans' first requests, behind seven misses in the bank and the marks
       of c - 1 or c - 7, 20 of them in the cycle of the take; no request
       12 or more cycles after the retransmission) and ``+test=latency``
       (the steps of ``pick_wait``: 96 retransmissions 2 to 13 cycles after
       the scan's context read behind nine sends of the stamp bank, and 20
       behind 14 to 18 marks of c - 7, where the scan loads the idle pick)
   * - T5
     - With ``rtx_ready`` low and the queue with room, the pick pushes c's
       base request and is free at c's next scan, which takes the base again.
       The count rises every pass and c closes at its limit with no request
       taken.
     - moderate
     - None; the design behaved so before this change too. The documents
       now say that the count rises once a pass.
     - ``+test=backpressure`` (a PSN requested twice with rising retry)
   * - T6
     - A request presented 10 cycles after its scan in one pass and 22 cycles
       after it in the next, behind a neighbour's marks, gives 8,204 cycles
       at the port.
     - moderate
     - ``rescan_cycles`` counts between the scans that queue the PSN; the
       port's few cycles of variation are stated.
     - ``+test=rescan``
   * - T7
     - An ack of q withdraws the whole group of 16 from a scan in the waiting
       register, so p of the same group waits a pass.
     - moderate
     - The waiting register withdraws exactly the PSN's own mark.
     - ``+test=latency`` (step ``hazard_wait_exact_withdrawal``: the group's
       other PSNs requested in that pass, the base with retry 0, and at
       ``RETRY_LIMIT`` 1 no close before the base's request)
   * - T8
     - A connection whose scan is taken into the waiting register in every
       pass never has its group refreshed, and after about fifteen passes the
       15-bit age wraps below the deadline, so the PSN is not requested.
     - moderate
     - The waiting register keeps the scan's ``now``, stamps and marked
       groups and refreshes its own groups once their marks are pushed.
     - ``+test=latency`` (step ``pick_wait_age_wrap``: one PSN requested in
       each of 18 passes behind 90 marks of the other bank's connection)
   * - T9
     - A register transfer whose address phase is sampled at the first
       ``hclk`` edge with ``hresetn`` high is taken while the synchronised
       reset still holds the fabric side.
     - moderate
     - None: the address phase is taken with the port out of reset, and the
       transfer waits with ``ahb_hreadyout`` low until seven cycles after the
       synchronised release, so no register is read or written in reset.
     - ``+test=resets`` (ten fabric resets with an access at that edge)
   * - T10
     - An ack write-back that slips by one cycle takes the next frame's
       service cycle, so not every frame has one.
     - minor
     - The specification's sentence is corrected.
     - none needed
   * - T11
     - The open's wait of 40 cycles rests on a figure whose load has no
       loaded send path, which an ack behind its send can add to.
     - minor
     - The bound is measured with a bank loaded by sends and acks as well.
     - ``+test=hazards`` (thirty reopens, longest hold 10 cycles),
       ``+test=mixed``

Cases U1 to U9 come from a review of the change that lets a waiting register
context read or open take the cycle of an ack, and lets the retransmit pick's
waiting register push and refresh its own scan. The review worked from the
requirements and the documents only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The documents let any waiting open hold ``ack_ready`` low. An open
       that turns busy for the scan of its own connection, or a second open
       of one stamp bank held by the spacing rule, would then hold acks back
       in frame after frame without using the cycle.
     - serious
     - Only an open that could be written (nothing of its connection in
       flight and its stamp bank free) holds ``ack_ready`` low, as the
       design does. Both documents now say so.
     - ``+test=rescan`` (acks and the frames of opens and context reads
       together at the rated rate in each window), ``+test=mixed``
   * - U2
     - Under the full load with opens every second frame the ack rate falls
       well below one every four cycles, and "less one for each open and
       read" is not exact, since the missing write-back of an ack given up
       serves the next request.
     - moderate
     - The documents give the rate as less at most one for each open and
       context read. The shortfall against the requirements' ack rate is
       listed as open, because the port has no fifth cycle.
     - ``+test=rescan``, ``+test=reg_read_load``
   * - U3
     - The two documents named the hold's trigger differently (a retry
       count written back, a scan write-back of either kind).
     - minor
     - One wording in both: a scan's write-back, retry count or close.
     - none needed
   * - U4
     - With a context read arriving in the given frame, an open is served a
       frame later than the specification's Throughput section said.
     - minor
     - The sentence allows two frames and names the read that goes first.
     - ``+test=mixed`` (``open_wait_cycles``)
   * - U5
     - With all four slices requesting, a slice's queue drains one entry
       every four cycles, so a waiting scan of 8i with a single mark can
       still hold the register when the scan of 8i + 1 comes four cycles
       later, and that scan queues nothing.
     - moderate
     - None in the design: a second waiting register does not fit the
       slice. The specification states the case with two marks, and with
       one only while the queue gains no free entry, and it is listed as
       open.
     - ``+test=pick_pair_drop`` (a known miss: behind two waiting marks
       the scan of 8i + 1 queues nothing; behind one, with the four slices
       sharing the port, it did not show)
   * - U6
     - The documents started a waiting group's refresh only after a push of
       its last mark, so a group whose last mark is withdrawn would never
       be refreshed, or the register never freed.
     - moderate
     - None in the design, which refreshes a group once its marks are
       pushed or withdrawn. The specification says so.
     - scoreboard check of invariant 1 in every run
   * - U7
     - Retransmissions of other PSNs of the waiting register's connection at
       one a cycle blocked every push of the waiting register, and with it
       the pick's, so scans into the slice queued nothing for the length of
       the burst.
     - moderate
     - A waiting mark is held back only in a cycle whose event withdraws
       that mark.
     - ``+test=pick_scan_drop`` (second step, 128 retransmissions around the
       waiting scan in each of three passes)
   * - U8
     - The Withdrawal section named only an ack's base move among the events
       of stage W, so an ack of a PSN above the base would not reach a scan
       loaded after the ack's arrival.
     - moderate
     - None in the design, whose stage W event carries the ack's own PSN as
       well. The specification says so.
     - scoreboard check of the withdrawal bound in every run
   * - U9
     - The interface gave the wait between a scan and its request at the
       port as varying by a few cycles, while a waiting scan pushed ahead of
       the pick can delay it by a whole scan's marks.
     - minor
     - The interface states the cause and the waits that the rescan run saw.
     - ``+test=rescan``

Cases V1 to V4 come from a review of the change that defers a scan which
finds the retransmit pick and its waiting register busy, keeps up to 16 such
scans in each slice and makes them again in order. The review worked from the
documents only, and no run of the RTL was made for it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Connection c has a deferred scan at the head of its slice's store
       while ``rtx_ready`` is low. The top writes an open of c, which it may,
       since the deferred scan's result is back. In the cycle in which the
       open's op is on the slice port (cycle 0), the pick becomes free and
       the bank has no op in its input register or queue, so c's bank makes
       the deferred scan again and reads the old incarnation's bitmap and
       stamp words. In cycle 1 the open, now in the input register, drops
       the entry and applies its withdrawal, while the scan made again is in
       stage M. The open writes the fresh words after that read, and a scan
       made again takes no forwarded word. In cycle 2 the scan loads the idle
       pick with the old incarnation's marks. No later event of the open
       exists in the slice, and the top's merge compares open ops of only
       the last four cycles, so the requests reach ``rtx_data`` about eight
       cycles after the op left. This breaks the interface's bound for an
       open (o + 3) and invariant 1.
     - serious
     - No change. A scan made again loads only while its entry is still
       live in stage H, and the open drops the entry at the end of the cycle
       in which it is in the slice's input register (cycle 1), so the scan
       in stage H in cycle 2 loads nothing. A scan made again that is in
       stage H in cycle 1 itself meets the open's event in its load cycle,
       which the pick's compare applies to the new marks. The specification
       now says that an open or a close drops the entry and that a scan made
       again loads only while its entry is held.
     - pipeline model rule ``open_stops_remade_scan``, whose runs did not
       reach the case; no testbench step yet
   * - V2
     - The base PSN 100 of connection c (group 96 to 111, frontier 105) is
       lost, the deadline is ``RTO_MIN`` and ``rtx_ready`` is high. In one
       pass c's scan finds the pick and the waiting register busy with
       other connections' marks and is deferred, and the retry count rises.
       The transmit scheduler then sends PSN 105, which stamps group 96 with
       the current time. Forty cycles later the scan is made again, finds
       group 96 within the deadline and marks nothing, so PSN 100 is not
       requested in that pass. Had the pick taken the marks, the new send
       would have withdrawn nothing. The next request comes a pass
       later, about 16,384 cycles after the previous one, against the
       interface's 8,192, and no exception of the interface covers it. With
       ``RETRY_LIMIT`` at 1 the next pass finds the count at the limit and
       the base due, and closes c although PSN 100 was never requested. A
       retransmission of another PSN of the group while c waits hides the
       base in the same way.
     - serious
     - Mended for the base PSN. The entry keeps a flag that the base was
       due at the deferral, which a base move or a retransmission of the
       base clears, and the scan made again marks the base while the flag
       is set, so the request that the raised count stands for is made. The
       group flags were not taken, because a retransmission of another PSN
       of a flagged group would then be requested again. The other PSNs are
       judged when the scan is made again, and the interface's rescan bound
       now excludes a PSN whose group takes a later send, as it already
       could without a deferral.
     - none yet
   * - V3
     - Fifteen scans wait deferred in slice 0, the pick and the waiting
       register are busy, and a lone scan of connection c with marks reaches
       stage H. The specification takes a scan into the store only while two
       entries are free after the scans already on their way, so with one
       free it queues nothing and leaves c to the next pass. The interface
       says that a scan queues nothing only when 16 scans already wait, and
       it excludes only that case from the rescan bound. The reference model
       follows the interface.
     - moderate
     - Mended. The store takes a lone scan while one entry is free, and
       keeps two only when the other bank also holds a scan in stage H; both
       documents say so.
     - reference-model test ``test_scan_behind_a_full_store_queues_nothing``,
       testbench run ``backpressure`` (the sixteenth deferred scan counts)
   * - V4
     - Scans of both banks reach stage H in one cycle while the pick is idle
       and the waiting register and the store are empty. The specification's
       Bank pipeline section defers the odd bank's scan, while its Scans
       section (step 4) and the interface put it into the waiting register.
       The two readings differ in when its requests are presented and in
       whether its stamps are judged at the first scan or when it is made
       again.
     - minor
     - Mended in the documents. The RTL defers the odd bank's scan, and step
       4 of Scans now says so.
     - none yet

The results of these runs are kept in the project's run table. A run that
fails stays listed there as a miss.
