Scans behind a busy retransmit pick
===================================

A slice's retransmit pick pushes the marks of one scan into the retransmit
queue, one a cycle while the queue has room, and its waiting register holds
the marks of one more scan. Up to commit 8a9f421 the waiting scan only waited:
it moved into the pick once the pick was idle. A scan with 90 marks keeps the
pick busy for about 180 cycles while the queue drains to the port, so with one
scan waiting every further scan with marks into that slice queued nothing and
its connection missed the pass. Run ``pick_scan_drop`` (connection A with 90
lost PSNs, B = A + 1 with one, C = A + 8 with one) requested C in none of four
passes, and the window of ``rescan`` with 90 lost PSNs beside every connection
missed 26 lost PSNs a pass on that RTL, together with the context port's
share (``runs/context_port_load.rst``).

Fix
---

Commit 2a9b2f0 lets the waiting register drain itself. It pushes its lowest
mark ahead of the pick through the same search, push register and queue, and
it refreshes its own groups through the shared refresh port after the pick's
requests, so it is free again once its marks are pushed or withdrawn and its
groups refreshed. The waiting scan is no longer moved into the pick; an idle
pick takes the next scan itself, and the pick's compare serves that scan in
its load cycle. A waiting mark is not pushed in a cycle whose withdrawal event
removes it, and a pushed one is checked against the next cycle's events in the
push register. The pick leaves the queue slot of the cycle in
which a scan is taken into the waiting register to that scan, so a scan with
one mark leaves the register three cycles after it was taken. A first version
that kept the move into the pick synthesized to 28,051 cells, and dropping
the move brought it to 27,615.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run, check or figure
     - 8a9f421
     - d8737ee
   * - ``pick_scan_drop``
     - fails, C requested in 0 of 4 passes
     - passes, 4 of 4, and 3 of 3 in the step with retransmissions
   * - ``rescan``, window with 90 lost PSNs beside every connection
     - 26 lost PSNs missed a pass
     - none missed (4,243 of 4,243 due passes)
   * - ``rescan``, ``rescan_cycles``
     - 24,576
     - 8,192
   * - ``rescan_strict``
     - fails
     - passes
   * - slice at synthesis
     - 27,289 cells, 9,348.6 um\ :sup:`2`
     - 27,542 cells, 9,389.5 um\ :sup:`2`
   * - slice mutants (``make mutants-slice``)
     - survivors 8 and 21
     - 48 caught, survivors 8 and 21, one equivalent (109)

The right column's testbench figures come from the testbench of 1ac0093 on the
RTL of d8737ee, with the context port's change; the mutant figures are those
of ``make mutants-slice`` at 2a9b2f0. On the pick's change alone (2a9b2f0 with
the top of 8a9f421), ``rescan_cycles`` is 16,384 and every remaining miss is
a scan skipped at the top for want of two free newest-copy entries, the
context port's cause. The twelve sign-off runs, ``pick_wait``,
``retx_take_strict`` and ``reg_read_load`` pass at d8737ee. ``make formal``
passes on the RTL of d8737ee (``formal-slice`` about 9 minutes at four jobs),
and so does ``make formal-slice-spacing`` (821 s). Mutant
109 keeps the waiting register's refresh select when no waiting group is
ready, which changes nothing, since an idle refresh port then selects the
pick anyway.

A review of the change, made from the requirements and the documents only
(*Tanigawa-LDE design review*, cases U1 to U9), found that the first form held
back the waiting register's push in every cycle with any event of its
connection. Retransmissions of other PSNs of that connection at one a cycle
then stopped every push of the slice, the pick's too, for the length of the
burst. The second step of ``pick_scan_drop`` (the waiting connection sends 128
retransmissions of PSNs in other groups around its scan in each of three
passes) fails on the RTL of 29a6b64 (connection 874 requested in none of three
passes) and passes once a mark is held back only by an event that withdraws
it.

Both levels were laid out again with d8737ee (slice +43.0 ps in the flow's
final report at 1.176 ns, 55.0% placed) and the four sign-off runs on a clean
clone of 2b3577e end SIGNOFF PASS (``runs/excerpts/mends_signoff.txt``). The
routed slice's utilisation is 56.5% (33,823 cells), above the floorplan
target, so the project's own floorplan check of the routed slice still fails.

What stays open
---------------

The scans of connections 8i and 8i + 1 reach their slice only four cycles
apart, from the two banks of one address. While a long scan keeps the queue
full, the queue drains about one request every second cycle, so a waiting
scan of 8i with two or more marks still holds the register when the scan of
8i + 1 comes, and that scan queues nothing. The run ``pick_pair_drop``, kept
outside the sign-off runs as a known miss, gives every slice a long scan, so
that the four slices share the port, and fails on it: 859 is requested in
none of four passes behind two marks of 858. The review's count that a single
mark is then enough (case U5) did not show in the same run, where 859 is
requested in every pass behind one mark of 858. A variant of ``pick_scan_drop``
(not kept) with 850 holding 90 marks, 858 with n lost PSNs in one group and
859 with one found 859 requested in 4 of 4 passes for n = 1 and in none for
n = 2 and n = 3. Holding that scan needs a second waiting register, about 270
flip-flops that the slice's die does not have room for, or a queue slot kept
free for the waiting register, which would change the pick's behaviour with
``rtx_ready`` low. The specification states the case in section Scans.

The refresh of a waiting group that misses the stamp pipeline's merge buffer
waits while a bank op waits, and the waiting register holds its scan until
then.
