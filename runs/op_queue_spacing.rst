Open spacing and the stamp bank's op queue
==========================================

The fault
---------

A stamp bank's op queue holds four ops and has no back-pressure. An ack takes
two of the bank's cycles (read and bitmap write) and so does an open (issue
and stamp install). With an open of a new connection and an ack in every
frame of four cycles into one bank, the bank had no free cycle, and every
frame in which the ack was of the connection that the bank scanned in that
frame left one more op behind. The testbench run ``queue_overflow`` at
commit c76e0b1 (the ``hazards`` run with five such scan frames in place of
four) failed on the RTL assertion of the bank's op queue:

.. code-block:: text

   %Error: lde_slice_bank.sv:640: Assertion failed in lde_tb.dut.u_slice1.g_bank[1].u_bank

The change
----------

Commit 3d04b81 makes the top's context controller hold an open back while an
open to its stamp bank (connection bits [2:0]) left in the current frame, so
a bank takes at most one open in two frames. The check is folded into the
open-busy register that the controller already computes a cycle ahead for
each connection that can head the open buffer, so the context port's
arbitration still starts from a register. The slice is unchanged. A new
assertion in the controller fails when two opens leave for one stamp bank in
consecutive frames.

Checks run
----------

All in Verilator with the project's make targets, at the commits named.

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
   * - the twelve sign-off runs and ``queue_overflow``
     - 1e39db3
     - all pass
   * - ``queue_overflow`` on a copy with the spacing removed
       (``spaced_valid_next`` tied to 0)
     - 3d04b81
     - fails on the new assertion, ``lde_ctx_ctrl.sv:560`` at 38,698 ns
   * - the twelve runs, ``hazards`` now with five scan frames and three
       sends to the bank after each open (step ``hazard_queue_full``)
     - 203741e
     - all pass
   * - ``signoff run --only lock,design,bench,coverage`` of both levels
     - 203741e
     - PASS; lines 100% at both levels, branches 99.82% (top) and 99.56%
       (slice)
   * - ``signoff run --only mutants -j 4`` of both levels
     - 203741e
     - PASS; slice 28 of 30 and 20 of 20 in control, top 28 of 30 and 17 of
       20 in control

The sign-off command allows twelve bench runs, so ``queue_overflow`` did not
stay a run of its own: ``hazards`` itself now takes the step with five scan
frames (commit 089f014).

How full the queue gets
-----------------------

A scratch copy of the RTL printed the op queue's count in every bank and the
wait of every read from its arrival at the bank to its issue. These probes
are not part of the repository.

.. list-table::
   :header-rows: 1

   * - Run
     - Most ops queued in any bank
     - Reads waiting 3 and 4 cycles
   * - ``hazards`` and ``queue_overflow`` at 1e39db3 (no sends in the step)
     - 1
     - not counted
   * - ``hazards`` at 089f014 (five scan frames, no sends)
     - 1
     - 2 and 0
   * - ``hazards`` with two sends after each open
     - 2
     - not counted
   * - ``hazards`` with three sends after each open (the committed step)
     - 2
     - 5 and 1

No run overflowed the queue or failed the new assertion. This is a
measurement on these stimuli and not a proof; the specification (section
Bank pipeline) gives the count of the bank's cycles that the spacing rests
on.

What the spacing costs the tests
--------------------------------

Three steps of the ``hazards`` run reached their states through the backlog
that opens in every frame built in a bank, and that backlog is gone:

* ``hazard_merge_backlog`` and ``hazard_merge_both`` no longer put a result
  into the slice's result merge while the merge holds another. The branch at
  ``lde_slice.sv`` line 359 (bank 0's result while the merge holds one) is
  uncovered again. It needs bank 0 to give results in two consecutive cycles
  and bank 1 in the first of them, and since a slice receives one op a cycle
  in fixed frame cycles (scan op in cycle 0, opens in 1 and 2, ack in 3), that
  needs a read that waited about four cycles in its bank. Scratch variants
  were tried without reaching it: the merge step with 0 to 3 sends after
  each open and its opens and acks moved together by -8 to +8 cycles (20
  variants), the full op queue step with 2 or 3 sends, its opens moved by -8 to +8 cycles
  and its acks by -4 to +4 (30 variants), acks of the other bank put in each of the seven
  filler positions (21 variants), and random acks of the other bank in 15%
  or 30% of the filler positions over eight seeds. Some of these gave results
  of both banks in one cycle (up to five a run), none with bank 0's next
  result in the following cycle. No reason was found here why no port
  sequence can reach it. The slice's proofs later showed that none within the
  slice's input contract does, and the branch is now excluded from coverage
  with that proof as its reason (Formal checks of the stamp bank's op queue,
  section Covers of the mutants and the result merge).
* Mutants that these steps caught survive again: slice 8 (entry 1 of the op
  queue written at the falling edge, which loses an op only when the queue is
  full and an op arrives as one leaves), top 94 (the base forwarding table
  of slice 1's bank 0 reduced to two entries) and top 96 (the result merge's
  second push in the same cycle dropped). Top mutant 16 (stamp bit 11 of
  slot 7 dropped from the expiry compare in slice 1's bank 1) also survived;
  step ``deadline_high_stamp_bits`` of the ``deadline`` run was written for
  that compare and fails on a copy with the fault in slot 7 of every bank
  (commit 48d1eb8).
