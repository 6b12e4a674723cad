Context reads and opens on a full context port
==============================================

The context port serves every frame of four cycles with a scan read in cycle
0, and in cycles 1 to 3 with the ack read, the ack write-back and the service
cycle. Under an ack that changes its context in every frame and a retry
write-back at every scan, those four accesses fill the frame, and up to commit
8a9f421 the service cycle went round robin between the scan write-back and an
open, with a register context read only in a cycle that neither wanted. Two
cases followed from that, both with legal input.

* A register context read got no cycle for as long as the load lasted. Run
  ``reg_read_load`` (all 2,048 connections with a lost PSN due at every scan,
  acks at 250 per 1,000 cycles, context reads back to back for one pass)
  completed 2 reads in the pass, one of them after 10,446 cycles, against the
  interface's four frames.
* An open that won the round robin left a scan write-back waiting in its
  newest-copy entry for good, since no later frame had a cycle for it. Once
  the table had fewer than two free entries a scan was skipped, so each open
  cost a scan (run ``rescan``, windows with opens).

Fix
---

Commits 283afdd, 7794830 and 96d9267 give the service cycle to the scan
write-back, then to a register context read, then to an open, and let a read
or an open take the cycle of an ack. A read or an open that still waits at the
end of a frame in which a scan write-back had a service cycle holds
``ack_ready`` low in cycle 0 of the next frame, and from then on the reads and
opens go ahead of the scan write-backs until one of them is served. The ack
that was not taken needs no write-back three frames later, and that cycle
serves the scan write-back that waited. Under the full load each context read
and each open therefore costs at most one ack frame, and neither a scan nor a
read waits for the load to end.

Two earlier forms failed. With the ack given up after every frame that ended
with a read or open waiting (283afdd), acks in the rescan run's window of 64
connections with opens and reads fell to 247 per 1,000 cycles, although that
load leaves the port spare cycles. With the ack given up only while a scan
write-back waited in the frame's last cycle, the frames whose scan write-back
went in cycle 2 and an ack write-back in cycle 3 gave up nothing: context
reads took up to 226 cycles and an open held sends for 109 cycles (runs
``mixed``, ``rescan``, ``reg_read_load``). The pipeline model then showed an
open that turned busy in the frame it had been given, since cycle 0 of that
frame read its own connection for a scan, and lost the next cycle 3 to that
scan's write-back, 22 cycles in all against the model's 20. Keeping the read
or open ahead of the scan write-backs until served (96d9267) answers that.

The port has four cycles a frame and the load needs four, so one of the three
rules had to give way while opens or context reads run: the ack rate, the
rescan bound or the register bound. The ack port has flow control, and an ack
held for one frame delays only its own advance, while a skipped scan delays a
retransmission by a whole pass. *Tanigawa-LDE interface*, sections
Acknowledgments and Registers, and the specification's section Context port
and frame state the rule and its cost.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run and window
     - 8a9f421
     - 96d9267
   * - ``reg_read_load``, context reads back to back for one pass
     - 2 reads, the longest 10,446 cycles, acks 250 per 1,000 cycles
     - 72 reads, each done by the first poll (5 cycles), acks 241
   * - ``rescan``, every connection, with opens
     - 19 lost PSNs missed a pass, acks 248, 41 opens
     - none missed, acks 246, 40 opens
   * - ``rescan``, every connection with context reads
     - 19 missed, 7 reads (the longest 3,860 cycles), acks 250
     - none missed, 142 reads (the longest 17 cycles from the command), acks 239
   * - ``rescan``, 64 connections with opens and context reads
     - none missed, acks 250, 54 opens, 214 reads
     - none missed, acks 249, 54 opens, 214 reads
   * - ``rescan``, every connection and 90 lost PSNs beside
     - 26 missed
     - 10 missed (scans behind a busy pick)
   * - ``mixed``, ``open_wait_cycles`` and ``reg_wait_cycles``
     - 10 and 5
     - 11 and 5
   * - ``workload``, acks with ``ack_valid`` held high
     - 250 per 1,000 cycles
     - 250

The runs of the left column are the testbench of 8a9f421 on its RTL; the right
column is the testbench of a6f1f68 on the RTL of 96d9267. The twelve sign-off
runs, ``pick_wait`` and ``retx_take_strict`` pass on 96d9267, and
``pick_scan_drop`` and ``rescan_strict`` fail as before on the scans behind a
busy pick. The testbench now checks every context read against the 16-cycle
bound in every run, and a rescan window's rate check counts the frames that its
opens and reads may take with the acks taken.

The reference model's context port (``model/ref``) follows the same rules, and
its tests check the waits and the acks given up for full and partial loads.

Sign-off
--------

With the waiting register's change (``runs/pick_wait_push.rst``) both levels
were laid out again, and the four sign-off runs on a clean clone of 2b3577e
end SIGNOFF PASS, the top's with ``rescan_cycles`` 8,192
(``runs/excerpts/mends_signoff.txt``). A review of the change from the
documents alone (*Tanigawa-LDE design review*, cases U1 to U4) changed the
documents' wording of the hold only: the design already holds ``ack_ready``
low for an open that could be written and for no other.

What stays open
---------------

On the context port's change alone, the window of ``rescan`` with 90 lost
PSNs beside every connection still missed passes, because a scan with marks
into a slice whose pick pushed a long scan while its waiting register held
another queued nothing. That cause is mended in the slice
(``runs/pick_wait_push.rst``). Under the full load the ack rate falls by at most one for each open and
context read; the sustained rate of the workload run, which has neither, stays
at 250 per 1,000 cycles.
