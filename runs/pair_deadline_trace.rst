Request before the deadline in the pair run
===========================================

The pair run of the testbench at commit cde4925 failed in Verilator with
``+verilator+seed+9``, and only with that seed of 0 to 9:

.. code-block:: text

   BENCH FAIL cycle 18916: request before the deadline: conn 112 psn 35690a age 1755 deadline 1846

Commit 872b46e changed the acknowledgment delays of the last pair phase from
8 to 32 cycles to 16 to 32 cycles, which changed the random draws, and the
run has passed with that seed since. The scoreboard's fault that caused the
failure stayed in the bench until commit 191c046.

Cause
-----

The design was right and the scoreboard was wrong. In the last pair phase 32
connections send at up to one PSN a cycle while the ack port takes one ack
every four cycles, so acks queue in the network model for thousands of cycles
and the RTT samples of connection 112 grow to over 1,000 ticks. Its last
four samples before the request raised its deadline by 34 to 74 ticks each.
The scan of connection 112
read the context at cycle 18902 with a deadline of 1,739 ticks, and the bank
found the stamp of the group of PSN 35690a 1,752 ticks old, so the group had
expired and the request was legal. Two acks of the same connection were then
taken at cycles 18907 and 18915, before the request was seen at cycle 18916.
Their samples raised the scoreboard's deadline to 1,846 ticks.

The scoreboard allows a request when the group was older than the deadline at
some moment after the PSN's latest send, but it looked for that moment only at
sends into the group and when the request was seen. Its tolerance covers one
sample between a scan's read and its request (the deadline before the newest
sample, less 21 ticks, here 1,791), and two samples had come in between.

The trace below comes from a scratch copy of the bench at cde4925 with
display statements on connection 112 (ports, the top's scan stage and the
bank's stamp compare). The group's stamp of 2,974 is the low 15 bits of the
stamp word.

.. code-block:: text

   18555  ack 35693a taken, sample 1216, scoreboard deadline 1738
   18902  scan of conn 112 reads the context
   18905  scan op: deadline 1739 (srtt8 8490, rttvar4 678), base 35690a
   18907  ack 35693b taken, sample 1276, scoreboard deadline 1812
   18908  slice 0 bank 0 stamp compare: now 4726, slot 0 stamp 2974, expired 11100001
   18915  ack 35693c taken, sample 1278, scoreboard deadline 1846
   18916  request 35690a seen, age 1755 against the scoreboard's 1846

Fix
---

Before it applies an RTT sample, the scoreboard now marks every group of the
connection that is due under the deadline in force until then, as it already
did for a send into a due group. A request then finds its group due at a
moment after its PSN's send whenever a sample came between the scan's read
and the request (commit 191c046). The bench at cde4925 with only this change
passes the pair run with seeds 0 to 9.

The directed step ``deadline_rise_behind_scan`` of the ``rescan`` run repeats
the case on connection 1262 in the scan passes that the run already waits. A
first sample of 40 ticks sets the deadline to 120 ticks, PSNs 1 to 3 are sent
about 2,000 cycles before the connection's scan, and the acks of PSNs 2 and 3
(samples of 497 ticks) are taken 5 and 9 cycles after the scan's context read
and before the request for PSN 1. The step fails unless both acks fall
between the read and the request. Without the fix it fails:

.. code-block:: text

   BENCH FAIL cycle 7132: request before the deadline: conn 1262 psn 1 age 499 deadline 935

Acks near a retransmission
--------------------------

The same commits settle the late ack of a PSN's first send that comes
shortly after a retransmission of that PSN. The RTL takes it whatever the
gap, because a retransmission rewrites only its group's stamp in the stamp
pipeline and leaves the frontier byte, which the ack's case 4 compares
against, as it was. The step ``acks_near_retx`` of the ``rescan`` run
retransmits two PSNs of each of six connections (400 to 403, 406 and 407, one
in each stamp bank of slices 0, 1 and 3) and has their acks taken exactly 15
and 16 cycles after the retransmissions. Each ack must give the advance that
the scoreboard predicts, which stops at the next unacknowledged PSN, and the
scoreboard fails any later request of those PSNs. Two scratch copies of the
top that rewrite such an ack to a PSN outside the window, and so drop it as
never sent, fail the step:

.. list-table::
   :header-rows: 1

   * - Top
     - First failures of the ``rescan`` run
   * - drops acks 1 to 15 cycles after a retransmission
     - ``conn 400: ack of psn 19001 15 cycles after its retransmission gave no
       advance to 19002``, one at each 15-cycle ack of the six connections,
       then ``request for an acknowledged PSN`` at the next scans
   * - drops acks 1 to 16 cycles after a retransmission
     - the same at each of the twelve acks, 15 and 16 cycles

The scoreboard also fails the stimulus on an ack taken fewer than 16 cycles
after the first send of its PSN (the open's own PSN aside), which the design
may drop. A latency run changed to ack 5 cycles after the send fails on it,
and no run of the bench presents such an ack.

Runs
----

.. list-table::
   :header-rows: 1

   * - Bench
     - pair, seed 9
     - rescan
   * - cde4925
     - FAIL at cycle 18916
     - no such step
   * - cde4925 with the fix alone
     - PASS (seeds 0 to 9)
     - no such step
   * - 152cced without the fix
     - not run
     - FAIL at cycle 7132
   * - 152cced
     - PASS (seeds 1 to 9)
     - PASS, ends at cycle 35,372 as before

At 152cced all twelve runs pass with the default seed and with seeds 2 and 3,
``tb-faults`` catches its six faults, and the figures are unchanged. The new
steps add no simulated time. ``make mutants-top MUTANT_JOBS=3`` caught 29 of 30
mutants and 17 of 20 in control logic, and ``make mutants-slice`` 27 of 30 and
20 of 20, as before.

Not checked
-----------

A write of ``RTO_MIN`` or ``RTO_MAX`` changes the scoreboard's deadline when
the write completes, while a scan in flight keeps the values of its context
read. A write that raises the deadline is not marked in the same way, and no
run is known to fail on it. With a deadline below about 21 ticks on a
connection with RTT samples, the deadline check of invariant 1 accepts every
request, since the tolerance then exceeds the deadline.
