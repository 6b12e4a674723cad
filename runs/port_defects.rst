Port defects under legal input
==============================

Eight defects broke a requirement or a rule of the interface with legal input
on release 1.2 (commit 83e7106, RTL as at cc4eeb8). The RTL was mended in
commits a49fb7a, f636a95, 87115e9 and 2df711f, each case got a testbench step
that fails on cc4eeb8 and passes on 2df711f, and both levels were laid out
again. The results of the testbench below are Verilator runs of the twelve
sign-off runs (``make -f tools/sim.mk tb-verilator-RUN``) on each RTL with the
testbench of commit 2df711f.

Cases, causes and fixes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 20

   * - Case
     - Cause
     - Fix
     - Step (run)
   * - An ack 16 or more cycles after its PSN's first send dropped as never
       sent while the send still waited in the send path
     - Case 4 compares with the frontier in the stamp word, which moves only
       when the send reaches its bank. A send can wait in the skid behind an
       open and in a full send queue far longer than 16 cycles.
     - The top keeps the connection and PSN bits [7:0] of every send until
       its bank returns the credit. An ack that finds the send of its PSN in
       flight waits in the input register for the credits of the sends of
       its bank in flight in its first cycle there (a49fb7a, 2df711f).
     - ``hazard_ack_behind_send_queue``, ``hazard_ack_behind_held_send``
       (hazards)
   * - An ack that meets a close counted in ``CNT_ACK``
     - The counters took the slice's outcome without the entry's active flag.
     - Both counts are gated with the active flag (a49fb7a).
     - ``hazard_ack_meets_close`` (hazards)
   * - A register transfer at the first ``hclk`` edge after ``hresetn`` rises
       answered OKAY with false data, a write there lost
     - The state taken at that edge was thrown away while the synchronised
       reset was still low.
     - A state other than IDLE taken while the synchronised reset is low is
       kept for up to three edges (a49fb7a).
     - ``fabric_release_access`` (resets)
   * - An ack between two opens of its connection applied to the second
       incarnation
     - The ack waited for every open of its connection, later ones too.
     - The ack counts the opens pending in its first cycle and waits for those
       only; an open taken after a waiting ack waits for it (a49fb7a,
       2df711f).
     - ``hazard_ack_between_opens`` (hazards)
   * - An open held the send stream back for more than 40 cycles with acks
       loading its bank
     - The open waited for the credits of every older send of its bank, and
       a send miss starts only while no op waits there.
     - The open no longer waits for them. When it reaches its bank, the queued
       sends of its connection, all taken before it, are discarded and counted
       in ``CNT_DROP_SEND`` (a49fb7a).
     - ``hazard_open_wait_acks`` (hazards)
   * - Connections not rescanned within 8,192 cycles under the rated ack load
     - A lost scan write-back skipped the next scan; register reads took
       service cycles from scan write-backs; a scan that found the slice's
       pick busy queued nothing.
     - Scan write-backs and opens share the service cycle in turn and
       register context reads take only a cycle neither wants, with no scan
       skipped for a lost write-back; the pick gets a waiting register for one
       scan (a49fb7a, f636a95, 87115e9). Two causes remain, below.
     - ``rescan`` (measured under load)
   * - ``send_ready`` and ``ack_ready`` high at the edge at which the core
       reset takes hold
     - The outputs are registers that the synchronised reset clears a cycle
       late.
     - ``send_ready``, ``ack_ready``, ``rtx_valid`` and ``adv_valid`` are
       gated with the synchronised reset (a49fb7a).
     - ``core_reset_entry`` (reset_pulse), and every core reset of resets
   * - The 880 MHz top's frozen-layout reason described an earlier round
     - The round counted as moved only the cells that kept their size.
     - ``flow/eco/eco.tcl`` counts a resized cell whose origin changed as
       moved and lists every moved cell; both reasons are restated from this
       change's rounds (f636a95).
     - the rounds' ``changes.txt``

Testbench before and after
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 42 32

   * - Step
     - cc4eeb8
     - 2df711f
   * - ``hazard_ack_behind_send_queue``
     - ``conn 459: 2 acks taken 17 to 20 cycles after their sends, which
       waited in a full send queue, were dropped``
     - pass
   * - ``hazard_ack_behind_held_send``
     - ``conn 298: ack taken 22 cycles after its send, which waited in the
       send skid behind an open, was dropped (base 401, frontier 402)``
     - pass; the open discarded two queued sends
   * - ``hazard_ack_between_opens``
     - ``conn 700: second open at 531624 after an ack between the opens left
       base 531625, rtt_valid 1 and state 100``, in 6 of 18 cases, and ``conn
       709: ... gave 0 advances, expected one to 531f25``, in 6 of 18
     - pass
   * - ``hazard_open_wait_acks``
     - ``conn 773: open 20 cycles before its scan held sends back for 44
       cycles with acks loading its stamp bank, bound 40`` and a request of
       the earlier incarnation 41 cycles after the open
     - pass, longest hold 10 cycles
   * - ``hazard_ack_meets_close``
     - ``acks that met a close: CNT_ACK rose by 16 and CNT_DROP_ACK by 0,
       expected 8 and 8``
     - pass
   * - ``fabric_release_access``
     - all ten accesses, the first ``read of RTO_MIN ... returned 00000000
       after 1 wait states, expected 00000014``
     - pass, 13 wait states each
   * - ``core_reset_entry``
     - ``rst_n first sampled low at edge 10137: at edge 10139 send_ready 1
       ack_ready 1 rtx_valid 1 adv_valid 1, expected all low``
     - pass
   * - ``rescan`` under the rated load
     - ``FIGURE rescan_cycles 32768``
     - ``FIGURE rescan_cycles 24576``, fails

On 2df711f eleven runs pass and ``rescan`` fails. ``workload`` gives 1,000
sends and 250 acks per 1,000 cycles, ``latency`` an ack-to-advance latency of
10 cycles and ``mixed`` an open wait of at most 8 cycles, as before. The
backpressure run was rewritten for the waiting register: a scan taken into it
counts for the retry count, a connection whose marks wait in either register
is not closed, and a third scan with marks into a busy slice queues nothing.

Rescan under load
-----------------

The rescan run measures ``rescan_cycles`` under one ack per frame with opens,
context reads and other connections' requests in the same slice, counting the
interval between the scans that queue a lost PSN. On cc4eeb8 connection 601,
beside 600 with 90 lost PSNs, was never requested, and with all 2,048
connections due every pass about 113 were missed a pass with opens and 347 with
context reads. On 2df711f the neighbours' part passes (321 of 321 due passes
requested), and two causes remain:

* With an ack changing its context in every frame and a retry write-back at
  every scan, the context port has no spare cycle, so each open leaves a
  write-back waiting until a scan finds one free entry and is skipped (about
  10 connections a pass at one open every 400 cycles).
* Behind connection 1000's 90 marks, 1001 waits in the pick's waiting register
  and is requested, but the scans of 1008 to 1041 find both registers taken and
  queue nothing for two passes, which gives 24,576.

Register context reads take the port only in a cycle that no scan write-back
or open wants; under the load above only 7 completed in two passes, the
longest in 3,860 cycles. The miss stands in ``signoff/pending``
(``rescan_under_load``).

Neither cause yields to a change of service order. Counted per frame under
that load, the macro that holds the retry count is needed in all four cycles:
the scan read, the ack read, the ack write-back (an ack that moves the base
also clears the retry count and changes the RTT state, whose fields span both
macros) and the scan's retry write-back. An open writes both macros, so each
open adds a cycle that the frame does not have, and a write-back or a scan
must wait until that load eases. Meeting the bound under it needs fewer
context accesses a frame than the four above. The second cause needs room in
the slice for the marks of more scans than the pick and its waiting register
hold. The slice's die is 19,148 um2 against the specification's limit of
19,150 um2, and its utilisation 55.3% against 52% within 3 points, so that
storage does not fit the present floorplan.

Area
----

The first waiting register kept stamps and exact withdrawal compares and put
the slice at 9,332.8 um2 synthesized (23,526 cells and 8,922.4 um2 at
cc4eeb8), 56% of its core when routed against 52% planned. Keeping only the
owner fields and marks, with group-wide exact withdrawal, gave 9,182.0 um2 and
25,795 cells, and the routed slice at 55% (10,282 um2 of design area); the
floorplan check (52% within 3 points) passes. The top's send lists add about
1,100 flops; the top synthesized to 20,077 cells (17,599 before).

Scan output of the slice
------------------------

After 87115e9 the slice's chain 7 ended on a rtx queue flop with nine
functional loads, repair built an inverter tree on it, and the slice's
``clk`` to ``scan_out[7]`` arc grew from about 355 ps to about 530 ps. The
top's ``scan_out[21]`` then missed by 33.2 ps at 1.136 ns and about 13 ps at
1.176 ns, and the round could not mend a path through the slice's arc. Each
chain now ends on the least loaded of its last 16 flops (2df711f); the same
port then had +51.3 ps at 1.136 ns before the round.

Top sign-off
------------

The first sign-off run of the top on the layout of 0ddd3dc (lde_top, stopped
once the faults below were seen) failed two checks.

* ``rtl`` could not run. The keys of the top's send lists were one unpacked
  array written through 64 gated clocks, which the RTL reader of that check
  keeps as a memory and cannot map (``write clock 1 is incompatible with other
  clocks``). Each key is now a register of its own list entry (e2428bd), as
  the newest-copy entries of the context controller are.
* ``slack`` failed in shift mode on three outputs. Through the test bypass of
  the core reset synchroniser and the gates that hold the handshake outputs
  low in reset, ``rst_n`` reached ``rtx_valid`` (-507 ps at SS), ``adv_valid``
  (-453 ps) and ``send_ready`` (-26 ps), and shift mode's port budgets leave an
  input-to-output path no time. The gates now take the synchroniser's second
  stage (3956120), which equals the bypassed reset while ``test_mode`` is low.

Both changes are in the top's RTL. The slice's synthesized netlist came out
unchanged (its placement stamp did not change), so the slice layouts of
0ddd3dc stand. The top was laid out again: 20,852 cells at synthesis, +51.9 ps
of setup at 1.176 ns in the flow's final report. Its 880 MHz round resized
nine cells and added none, and three of them were legalised up to 0.92 um to
fit the larger cells. They stand under the frozen placement's exceptions
(``signoff/lde_top_880.toml``) with that reason.

Withdrawal at the pick's take
-----------------------------

The step for review case T4 found one more case that breaks the withdrawal
bound of *Tanigawa-LDE interface*, section Retransmit requests (no request of
(c, p) newly presented from a + 12 on). When c's scan is loaded straight into
an idle pick in the cycle in which the withdrawal of a retransmission of (c,
p) reaches the pick, the event is compared with the pick's previous owner and
never reaches the new marks. With the retransmission's stamp update waiting
behind misses in its bank, p was presented 12 to 16 cycles after the
retransmission. The run ``retx_take_strict`` (``make -f tools/sim.mk
tb-verilator-retx_take_strict``), outside the sign-off runs, keeps the case
and fails in 5 of its 20 cases, behind 16 to 18 marks of c - 7:

.. code-block:: text

   BENCH FAIL cycle 10365: conn 1580: psn 0 retransmitted 9 cycles before its
   scan's first request, behind 16 marks of conn 1573, and requested 13 cycles
   after the retransmission was accepted, bound 12, and so in 5 of 20 cases
   (longest 16 cycles)

A copy of the pick that drops the loaded marks on such an event passed the
run, and was kept out of the RTL, since it also leaves the connection's other
due PSNs to the next pass. The RTL was not changed in this change. Commit
5720297 later mends the case by comparing the load cycle's events with the
arriving scan (``runs/pick_defects.rst``).

Not run
-------

The four-state simulator ran the new steps of ``resets`` and ``reset_pulse``
on a49fb7a only.
