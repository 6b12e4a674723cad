Surviving mutants
=================

The mutant checks of the release run left seven survivors: ``lde_slice``
mutants 8, 21 and 29 and ``lde_top`` mutants 9, 94, 96 and 108, all of the
default draw. The checks were run again at commit f161f74 with
``signoff run signoff/NAME.toml --only mutants -j 3``, one level after the
other, and gave the same survivors:

.. code-block:: text

   note: survivor 8 (all): rtl/lib/lde_icg.sv:8: ...clk inverted at pin CLK of g_bank[1].u_bank.g_fifo[1].u_entry.u_icg.u_cell
   note: survivor 21 (all): rtl/slice/lde_slice_bank.sv:170: init_busy stuck at 0 in '!init_busy', in the logic of g_bank[1].u_bank.issue_read
   note: survivor 29 (all): rtl/slice/lde_slice_bank.sv:572: g_bank[1].u_bank.touch_q_addr[5] inverted (Yosys's $dff, pin Q, bit 5 of 8)
   note: survivor 9 (all): rtl/lib/lde_icg.sv:8: ...clk inverted at pin CLK of u_slice2.u_queue.g_entry[6].u_entry.u_icg.u_cell
   note: survivor 94 (control): rtl/slice/lde_slice_bank.sv:682: u_slice1.g_bank[0].u_bank.table_next[1] stuck at 1 in 'table_next <= table_next + 2'd1;' ...
   note: survivor 96 (control): rtl/slice/lde_slice.sv:368: 'second_push && res_wr + 2'd1 == 2'(i)' stuck at 0, in the logic of u_slice2.res_write
   note: survivor 108 (control): rtl/slice/lde_rtx_pick.sv:238: u_slice0.u_pick.kill_all_q stuck at 0 in '!kill_all_q', in the logic of u_slice0.u_pick.refresh_q_valid

Each mutant was read in the RTL and its effect at the ports worked out. Four
got directed steps, each derived from the interface and shown to fail on the
mutant, through the mutant's own netlist and the sign-off's command line with
the new testbench, and to pass on the real design. The RTL was not changed.

Caught by new steps
-------------------

Slice mutant 29 compares the stamp pipeline's touched address with bit 5
inverted, so a send of another connection in the same stamp bank, whose
stamp word address differs in that bit, keeps the scanned connection's group
from being marked. The ``rescan`` run now ends with step
``rescan_beside_sends``: connection 333 (connection 77 with connection bit 8
set) sends 15 PSNs into the slot of the lost PSN's group, landing from seven
cycles before to seven after the scan of 77 is in the bank's merge stage. The
interface requests such a PSN again at most 8,192 cycles after its previous
request, and the run now fails above that bound instead of only printing it:

.. code-block:: text

   BENCH FAIL cycle 10624: conn 77 psn 3eb not requested at its scan beside the sends of conn 333
   FIGURE rescan_cycles 16384
   BENCH FAIL cycle 35372: conn 77 psn 1003 requested again after 16384 cycles, more than a scan pass

Slice mutant 8 writes entry 1 of bank 1's op queue at the falling edge, so an
op written while the same entry is read takes the place of the op that
leaves, which is lost. That happens only when the
four-entry queue is full and an op arrives as one leaves. The bank can issue
an open, an acknowledgment's bitmap write, an open's stamp eviction and an
acknowledgment read in one frame, so opens of new connections and new
acknowledgments in every frame keep it busy, and a scan whose connection was
acknowledged in the same frame waits a cycle and leaves one more op behind.
Step ``hazard_queue_full`` of the ``hazards`` run does this in bank 1 and then
bank 0 of slice 1 for four scan frames, after which the queue holds four ops
while ops keep arriving and leaving. Every open must complete and every base
move give its advance. The mutant loses an acknowledgment of connection 3:

.. code-block:: text

   BENCH FAIL cycle 108070: advance of conn 3 to 8, the acks move its base to 9
   BENCH FAIL cycle 108435: conn 3: 5 advances, expected one per base move (9)
   BENCH FAIL cycle 111121: hazards: conn 3 never presented its advance to b

Top mutant 94 holds bit 1 of the slice's forwarding table pointer at 1 in
every cycle without a base move, so base moves take entries 2 and 3 in turn
and the table keeps two bases instead of four. A base must be forwarded when
an op was read from the top's context before an earlier op's result reached
it, and the full queue delays the results enough for that. In the same step
the other acknowledgments go to three connections in turn, with their PSNs in
pairs out of order (0, 2, 1, 4, 3 and so on), so that every second
acknowledgment leaves the base where it is and arrives behind the base moves
of the other two. Without its forwarded base the slice takes it for a base
move and gives the previous advance again:

.. code-block:: text

   BENCH FAIL cycle 109390: advance out of order or past the frontier: conn 2 base 9 previous 9 frontier 10

Top mutant 96 does not write the second of two results that slice 2's result
merge takes in one cycle, and the merge then gives an old entry in its place.
That needs results of both banks in consecutive cycles while the merge holds
one, and at most one acknowledgment and one scan reach a slice in a frame.
Step ``hazard_merge_both`` loads bank 0 of slice 2 with opens and
acknowledgments for two of its scan frames, which leaves two ops in its queue,
acknowledges another connection in its third scan frame, and in the frame
after it sends bank 1 an acknowledgment and the scan of connection x + 24
(517 in this run) with no open. Bank 0's queued reads then leave in the cycles of bank 1's two reads.
The lost result is the scan's, the top's context entry of x + 24 keeps an op
in flight, and the open of x + 24 that follows never completes:

.. code-block:: text

   BENCH FAIL cycle 111081: conn 517: 0 advances, expected one per base move (1)
   BENCH FAIL cycle 111164: CNT_SEND 3199, expected 3200 to 3200

The offsets of both hazards steps were found with a cycle model of a bank's
issue rules and a scratch copy of the testbench that printed the queue
counts, and they rest on exact timing, like the result-merge step before them.

Left
----

Slice mutant 21 lets bank 1 issue a read while ``init_busy`` is high. No port
sequence reaches it. A read needs an op in the bank's queue or input register,
and both are cleared by the slice's reset register, which follows the top's
synchronised core reset by one cycle. The top issues no op to a slice until
its own context clearing has ended, 2,048 cycles after that reset, and the
slice's clearing of 256 cycles ends long before. The slice-level proof cannot
show this, because it leaves the slice's op inputs free.

Top mutant 9 writes entry 6 of slice 2's retransmit queue at the falling edge.
The entry is read at the next rising edge only for the output register or for
the withdrawal of the head, and only when it is the head with the queue not
empty, which with the write pointer on the same entry means a full queue. The
pick pushes only with room (one entry free, or two while a push is pending),
so the queue holds at most seven requests when one is written, and nothing
reads the new entry before the edge that writes it in the real design.

Top mutant 108 lets slice 0's pick send one stamp refresh in the cycle after
its connection is withdrawn entirely, by an open or a close. The refresh
writes only when the slot still holds the stamp that the scan read. After a
close the connection's stamps are read by no scan until an open writes the
whole word, and an open that has not yet been installed overwrites the
refreshed slot. Only an open installed before the refresh can keep it, and
only if its ``now`` equals the old stamp modulo 2^15, which needs the refresh
to have waited since the scan for about 2^15 ticks less the deadline with an
op waiting in the bank in every cycle. No test reaches that, and it is not
shown impossible.

Design fault found
------------------

The four-entry op queue of a stamp bank has no back-pressure, and the
interface allows stimulus that overflows it. With five scan frames in the
full op queue step (the testbench run ``queue_overflow``), the ``hazards``
run loads bank 1 of slice 1 for five scan frames, and the bank's own
assertion fails:

.. code-block:: text

   %Error: lde_slice_bank.sv:640: Assertion failed in lde_tb.dut.u_slice1.g_bank[1].u_bank: 'assert' failed.

Built without assertions, as synthesis sees the RTL, the run loses ops:

.. code-block:: text

   BENCH FAIL cycle 108092: advance of conn 3 to a, the acks move its base to b
   BENCH FAIL cycle 108483: conn 315: 0 advances, expected one per base move (1)
   BENCH FAIL cycle 109882: CNT_ACK 2104, expected 2110 to 2110

At 876e293 the RTL was left as it was and the sign-off runs kept four scan
frames, at which the queue filled and held; section After the open spacing
gives the fix that followed.

Results
-------

Mutant checks with the default draw, run one level after the other at three
jobs (folders under ``build/signoff/``):

.. list-table::
   :header-rows: 1

   * - Level
     - Commit, folder
     - Caught, all
     - Caught, control
     - Survivors
   * - ``lde_slice``
     - f161f74, ``mut_slice``
     - 27 of 30
     - 20 of 20
     - 8, 21, 29
   * - ``lde_slice``
     - 876e293, ``mut_slice_final``
     - 29 of 30
     - 20 of 20
     - 21
   * - ``lde_top``
     - f161f74, ``mut_top``
     - 29 of 30
     - 17 of 20
     - 9, 94, 96, 108
   * - ``lde_top``
     - 876e293, ``mut_top_final``
     - 29 of 30
     - 19 of 20
     - 9, 108

Both top runs replaced one control mutant that a proof showed to change no
output. Commits after 876e293 change comments and documents only.

Runs ``cov_slice`` and ``cov_top`` (``--only bench,coverage``) at 876e293
pass every run, with 100% of lines and branches at both levels (slice 645
lines and 225 branches, top 1,370 and 550, with the three exclusions of
before). The ``hazards`` run's result-merge step still reaches the merge's
queued bank-0 branch in slice 0 (cycle 106814, inside the step, in a scratch
copy with a monitor). The new steps lengthen the ``hazards`` run from 126 to
131 us of simulated time and leave the ``rescan`` run at 42 us. Run one after
the other on the shared machine (load about 23), the twelve runs took 29 to
31 s before and 30 to 34 s after, under the 40 s that sign-off allows.

The function group of the landing checks (``scripts/run_checks.py
function``: reference model, ``lock,design,bench,coverage`` of both levels,
the four-state check and its cases) passed at 1cd3e66, and ``tb-faults``
caught all six faults. The layout, equivalence and early sign-off groups and
the gate-level runs were not run for this change, which touches only the
testbench and documents.

After the open spacing
----------------------

Commit 3d04b81 makes the top send a stamp bank at most one open in two frames
(``runs/op_queue_spacing.rst``), which fixes the fault above and takes away
the op backlog that three of the new steps used. The checks were run again
with ``signoff run signoff/NAME.toml --only mutants -j 4`` in clean clones,
the two levels side by side:

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Caught, all
     - Caught, control
     - Survivors
   * - ``lde_slice``
     - 089f014 (spacing, five scan frames in ``hazards``)
     - 28 of 30
     - 20 of 20
     - 8, 21
   * - ``lde_slice``
     - 203741e (sends between the step's ops)
     - 28 of 30
     - 20 of 20
     - 8, 21
   * - ``lde_top``
     - 089f014
     - 28 of 30
     - 17 of 20
     - 9, 16, 94, 96, 108
   * - ``lde_top``
     - 203741e
     - 28 of 30
     - 17 of 20
     - 9, 16, 94, 96, 108
   * - ``lde_top``
     - 48d1eb8 (step ``deadline_high_stamp_bits``)
     - 29 of 30
     - 17 of 20
     - 9, 94, 96, 108

Slice mutant 8 loses an op only when the op queue is full and an op arrives
as one leaves; with the spacing no test fills the queue (two ops at most with
sends between the ops). Top mutants 94 and 96 need the result delays and the
merge state that the backlog gave; 87 scratch variants of the steps did not
bring back the merge state (``runs/op_queue_spacing.rst``), and no reason was
found then why no port sequence can. They stay as survivors (top 96 was
later shown unreachable under the slice's input contract, see section Under
the slice's input contract). Top mutant 16 drops
stamp bit 11 from slot 7's expiry compare in bank 1 of slice 1, which
requests a PSN whose stamp has that bit set a scan pass early. It had been
caught by the runs before the spacing and survived after it. Step
``deadline_high_stamp_bits`` of the ``deadline`` run puts a lost PSN stamped
with bit 11 set into every slot of every bank with the deadline at 3,000
ticks, and catches it (``mutants.csv`` of that run: ``16,all,caught,
test=deadline``); on a scratch copy with the fault in slot 7 of every bank the
run fails with

.. code-block:: text

   BENCH FAIL cycle 157956: request before the deadline: conn 56 psn 71 age 2325 deadline 3000

Under the slice's input contract
--------------------------------

The slice's input contract (interface, section Slice op port) states the op
sequences that the top sends a slice, and the formal jobs of
``runs/formal_op_queue.rst`` decide which survivors a port sequence within it
can show. The testbench's stimulus was not changed for this.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Needs
     - Outcome under the contract
   * - slice 8
     - a push into a full op queue (four ops) while one leaves
     - unreachable: job ``queue`` proves at most two ops in each bank's
       queue, from reset, by abc pdr
   * - slice 21
     - an op candidate in a bank while it clears its RAMs
     - unreachable: job ``queue`` proves that no bank has an op candidate
       while ``init_busy`` is high, and job ``lemma`` that no op reaches the
       port in that time
   * - top 96
     - a result of both banks while the result merge holds one
       (``second_push``)
     - unreachable: job ``merge`` proves by k-induction from reset that no
       bank-0 result comes while the merge holds one, and ``second_push``
       needs that with a bank-1 result as well
   * - top 94
     - an op whose base is older than the newest base move of its
       connection in the bank, with base moves of two other connections of
       the bank between that move and the op's issue
     - not excluded by the top: the top's context hands out such a base
       whenever the move's result takes 8 cycles or more (see below), which
       the slice's result latency bound of 10 cycles allows. No port
       sequence for it was built
   * - top 9, 108
     - as in section Left
     - not run formally

Slices 8 and 21 and top 96 therefore change nothing that a port sequence
within the contract can show, which is their written reason. They count as survivors in
the mutant check, whose bars they pass (release 1.2: slice 28 of 30 and 20
of 20 in control, top 29 of 30 and 17 of 20). That the top keeps the
contract rests on the top's proof (``runs/formal_op_issue.rst``), in which
the rule that an open follows the results of its connection's acks and scans
is still undecided.

Top mutant 94 cuts a bank's base forwarding table from four entries to two.
The table keeps the newest base of each connection among the bank's last
base moves, one entry a connection, and gives it to a later op of the
connection in place of the op's own base. An op needs the entry when it read
the top's context before the result of its connection's latest base move
updated the top's table entry. With two entries the op keeps its stale base
when base moves of two other connections of the bank come between that move
and the op's issue. More base moves of the op's own connection do not
matter, because each replaces the connection's entry. Base moves come from
acks only, and at most one ack reaches the slices in a frame, so the move
(frame f), the two other moves (frames f + 1 and f + 2) and the op (frame f
+ 3 or later) take four frames.

On the top, the ack of frame f is at the slice's port in cycle 4f + 3. Its
result reaches the port L cycles later, waits W cycles in the top's result
FIFO, and is written into the table entry at the end of the result stage,
so ops that read the entry from cycle 4f + 6 + L + W on get the new base. A
scan of frame f + 3 reads the entry in cycle 4f + 13 and an ack in cycle
4f + 14, so the op is stale if L + W is at least 8 for a scan or 9 for an
ack. The top's harness bounds L at 10 cycles, the slice's own bound, so no
proof on the top can exclude the case. A port sequence needs the slice to
return the first ack's result 8 cycles or more after the ack while the acks
of the next two frames to the bank move their bases, with a scan of the
first connection in the frame after. A BMC run of the slice reaches its
bound of 10 cycles and the testbench's longest latency is 8 (run
``hazards``), but no step was built for this case, and the mutant stays a
survivor.

The slice's spacing proof (Result FIFO of the top against the slices' result
spacing) narrows the case: an ack that finds no other ack or scan pending in
its bank gives its result within 7 cycles, so the first move needs an op
ahead of it in the bank. A scratch cycle model of one slice's banks, its
result merge and the top's result FIFO of that slice was then searched over
six frames of history before the first ack, with acks to either bank, opens
at the contract's spacing, the nearby scans of the bank and sends on or off.
It found no sequence with L + W of 8 for a later scan (best 7) or 9 for a
later ack (best 8, with no wait in the FIFO). The model left out the other
slices' results at the pick, longer histories and refreshes, was not kept,
and is no proof, so no step was written and the mutant stays a survivor.

After the port mend
-------------------

The sign-off runs of the mended design at 0a6a722 left slice mutants 8 and 21
and top mutants 12, 94 and 96. Top mutant 12 holds the clock-gate enable of
list entry 3 of stamp bank 3 in the top's send lists at 1, so the entry takes
the head send's key in every cycle, and an ack whose send waits there is
decided before the send reaches its bank. Step
``hazard_ack_behind_send_queue`` had four connections of the bank send in
turn, which put the acked connection's sends in list places 0 and 4 only. It
now takes three connections, so that those sends pass through all eight
places, and it checks that ``CNT_ACK`` rises by the number of acks taken
(dcfb404). On the mutant the ``hazards`` run fails:

.. code-block:: text

   BENCH FAIL cycle 112663: conn 459: 1 acks taken 19 to 41 cycles after their sends, which waited in a full send queue, were dropped
   BENCH FAIL cycle 112663: conn 459: CNT_ACK counts 80 of 81 acks taken behind a full send queue
   BENCH FAIL 13 errors in run hazards

The catch rests on one of 81 acks, so a change of the send path's timing can
move it. The runs at 0bb2d81 leave slice mutants 8 and 21 (28 of 30, 20 of
20 in control) and top mutants 94 and 96 (30 of 30, 18 of 20 in control), the
cases of the sections above.

After the pick's mend
---------------------

The top runs at 8ed4fe6 leave top mutants 6, 94 and 96 (29 of 30, 18 of 20
in control), and the slice runs slice mutants 8 and 21 (28 of 30, 20 of 20).
Top mutant 6 holds bit 39 of the pick's second compare at 0 for event 2 in
slice 0, which is bank 0's retransmission as applied after its stamp update.
That application never finds a mark to withdraw. Let the retransmission
stand in the slice's input register in cycle E, where its first application
(event 1) is made, and let the scan of its connection be in stage M in cycle
m. If m is E or later, the send is in the input register, live in the bank's
send queue or its stamp update is in that cycle, so its slot is pending or
touched and the group has no marks. If m is before E, the scan reached the
pick or its waiting register by cycle E, and the first application withdrew
the mark there. The same holds for event 3, every bit and every slice, and
for the pick's first compare of events 2 and 3.

This was worked out by hand from the RTL and checked by simulation, not
proven. A counter added to a scratch copy of the pick found no cycle in the
twelve sign-off runs in which events 2 or 3 cleared a mark that no other
event cleared, in either compare (events 2 and 3 met a waiting or loading
scan of their own connection once, and the owner's marks 49 times). A sweep
of 52 retransmissions of PSN 39 at slice 0, bank 0, behind 30 and 44 marks of
c - 7, with the nine sends of the stamp bank 9 and 12 cycles ahead, passed on
the mutant: the events met their scans 33 times and cleared nothing new. No
step was added, and the mutant stays a survivor. The second application has
been redundant since the stamp checks count a slot with a send pending in the
bank as fresh.

