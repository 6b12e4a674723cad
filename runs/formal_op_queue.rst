Formal checks of the stamp bank's op queue
==========================================

The model
---------

The jobs in ``formal/slice/slice.sby`` read ``rtl/lde_pkg.sv`` and the slice's
RTL (``rtl/slice/*.sv``) with ``read_slang`` at full size, and bind the
checker ``formal/slice/lde_slice_formal.sv`` and the strengthening assertions
(``formal/slice/links_*.sv``) to the slice, its stamp banks and their stamp
pipelines. The contract module's assertions (``u_contract``) are
turned into assumptions, and every other assertion stays an assertion. The
contract includes the rules that an open never reaches a bank while an ack or
scan of its connection has no result yet, and the order of scans into a
slice. Two stubs in ``formal/stubs`` replace parts of the slice:

.. list-table::
   :header-rows: 1

   * - Stub
     - In place of
     - Effect
   * - ``fakeram_256x128``
     - the RAM macro of the four bank RAMs
     - read data free in every cycle (a ``$anyseq`` cell, since the stub is
       read with ``read_verilog -formal``), which only widens what is proven
   * - ``lde_gate_reg``
     - the gated register (``rtl/slice/lde_gate_reg.sv``)
     - a register with a load enable, which takes the values the clock gate's
       latch gives and keeps the model on one clock

The checker assumes ``rst_n`` low in the first cycle, then free until it
rises, then high for good, and ``scan_en`` low. Registers without a reset are
free at the start of every job. A reset later in a run returns every register
that has a reset to its reset value, and the contract then allows no op for
2,048 cycles, so the state after it is one that the proofs start from. No file of the model is read by
``read_slang`` with an ``anyseq`` attribute, which every job checks with
``select -assert-none a:anyseq``.

Proof structure
---------------

The overflow proof cuts the address compares, and the order proof cuts the
stall conditions, so each job assumes facts that another job proves. Every
such fact is a condition on one cycle. Most are conditions on registers and
the logic that they drive. The others are conditions on the op and send at
the slice's ports that every cycle without an op or a send meets: the contract, the rule of
``lemma`` that no op arrives while the reset register is low or the banks
clear, and ``port_clear``.

The jobs are taken in the order ``lemma``, ``queue``, ``opens``, ``order``,
then ``merge`` and ``latency``. A job assumes the facts of the jobs before it
in the cycle that it checks, but a register fact of a job after it only for
the cycles before. Let t be the first cycle in which some fact fails, and
take the first job in the order that proves a fact failing in t. If that is
a register fact, let the op and send ports be idle in cycle t instead. The
registers of cycle t stay as they were, so the fact still fails, and the port
facts hold. Every assumption of the job then holds up to cycle t, and the
trace is a counterexample of the job. A port fact that fails while the op
keeps the contract is a counterexample of ``lemma`` or ``order`` in the same
way. The jobs together therefore prove every fact from reset for every op
sequence within the contract.

The one exception to the order is ``queue``, which takes the fact of
``opens`` in the cycle that it checks. In ``queue`` that fact constrains only
the cut compares ``same_m`` and ``same_h``, and both at 0 meet it in every
state. If the fact of ``opens`` fails first in cycle t, the trace of
``queue`` can keep the real compares before t and set them to 0 from t on.
Its registers in cycle t are unchanged, so a bound of ``queue`` that fails in
t still fails there, and ``queue`` would have found it. The bounds that
``opens`` assumes are both registers (``fifo_count`` and ``res_count``). From
commit e8f448d to commit a9a5689, ``queue`` took the fact one cycle late
instead (``ahead_held``), which needed no such argument but
made ``abc pdr`` take 1,179 s instead of 311 s, and over an hour on a slower
host.

.. list-table::
   :header-rows: 1

   * - Job
     - Proves
     - Assumes
   * - ``lemma``
     - no op at the slice's port while the reset register is low or the banks
       clear their RAMs, and none in the banks' input while they clear
     - the contract
   * - ``order``
     - each bank's acks and scans in flight, from the output register through
       the result merge, the result register, the hole and merge stages and the
       op queue back to the input register, oldest first, are exactly the
       contract's pending list of that bank (``order_ok``), an open at the port
       has no in-flight address of its bank (``port_clear``), and the result
       order guarantee
     - the contract without its start rule, ``lemma``, fill at most 2 and at
       most 2 results in the merge (``queue``), an open never meets its
       connection in the merge or hole stage (``opens``)
   * - ``opens``
     - no ack or scan ahead of an open in its bank has the open's address
       (``open_clear``), so an open never waits on its own connection in the
       merge or hole stage
     - the contract without its start and pending rules, ``lemma``, the bounds
       of ``queue`` and ``port_clear``
   * - ``queue``
     - every RTL assertion of the slice (op queue overflow, result merge, stamp
       pipelines), fill at most 2 in each bank, at most 2 results in the merge,
       no op candidate while ``init_busy`` and the strengthening assertions
       that it reads
     - the contract without its start and pending rules, ``lemma`` and
       the fact of ``opens`` (see above)
   * - ``merge``
     - no bank-0 result at the result merge while it holds one
       (``formal/slice/links_merge.sv``), so ``second_push`` is never set
     - the contract without its start and pending rules, ``lemma``, every
       fact that ``queue`` proves and the fact of ``opens``
   * - ``latency``
     - every ack or scan gives its result at most 10 cycles after it reached
       the port (``formal/slice/links_latency.sv``)
     - as ``merge``

The result order guarantee is the assertion that the top's proof assumes:
whenever ``res_valid`` is high at the slice's port, ``u_contract``'s pending
count of ``res_bank`` is not zero and its oldest address is ``res_addr``.
The same check runs in the testbench from ``formal/top/links_result.sv``,
which binds it into ``lde_top`` for the four slices.

Cuts
----

Each cut replaces a signal by any value it could take, so the cut model holds
every behaviour of the slice. A kept relation is an assumption that the RTL
meets.

.. list-table::
   :header-rows: 1

   * - Signal
     - Jobs
     - Kept relation
     - Why the cut only widens
   * - the pick's refresh request into both banks (``refresh_valid``,
       ``refresh_addr``, ``refresh_slot``, ``refresh_expect``,
       ``refresh_value``)
     - order, opens, queue, merge
     - none
     - every request the pick can make is one of the free values
   * - ``newly`` of each bank
     - order, opens, queue, merge
     - set only for an ack in the hole stage
     - the RTL's ``newly`` is ``h_ack`` and two data terms
   * - ``update_ok``, ``req_hit`` and ``open_hit`` of each stamp pipeline
     - order, opens, queue, merge
     - a hit only on a valid buffer entry
     - the RTL's hit is the entry's valid and an address compare
   * - ``same_m`` and ``same_h`` of each bank
     - order, queue, merge
     - set only while the stage holds an op, and never for an open candidate
       (proven by ``opens``)
     - the RTL's compare is the stage's valid and an address compare
   * - ``w_write`` and ``stamp_write_busy`` of each bank
     - order, opens
     - none
     - they only hold an op back, and the order of ops in a bank does not
       depend on when they issue

The contract's start rule (no op in the first 2,048 cycles) is replaced in
``order``, ``opens``, ``queue`` and ``merge`` by the ``lemma`` result, because
pdr otherwise walks the 12-bit ``settle`` count one frame at a time. The RTL's
own assertions are left out of ``order`` and ``opens``, whose stall cuts
would break them, since ``queue`` proves them. The rule of
the pending list is left out of ``opens``, ``queue`` and ``merge``, which
only widens them, since ``port_clear`` and the compare relation carry what
they need of it.

Strengthening assertions
------------------------

The facts that the proofs need beyond the RTL's own assertions are RTL
assertions in five bind files, ``formal/slice/links_*.sv``. The jobs read them
with the checker, and ``make -f tools/sim.mk tb-links`` compiles them with the
top, so that the testbench runs them in all four slices. They relate the
slice's registers to those of its contract monitor or its banks, so they stand
outside the RTL, and no RTL file was changed.

.. list-table::
   :header-rows: 1

   * - File
     - Assertions
     - Asserted in
   * - ``links_seen.sv``
     - the seen-reset flags of the contract, the slice, both banks and both
       stamp pipelines agree, and the contract's flag is set a cycle before
       the slice's while the reset register is low and no result is out
     - every job but ``lemma``
   * - ``links_send.sv``
     - a bank's send queue, its input register and its credit in flight hold
       at most the contract's count of outstanding sends, which is at most 8
     - every job but ``lemma``, ``order`` and ``opens``
   * - ``links_clear.sv``
     - the ``lemma`` result, and the relations that make it inductive: the
       reset register is high exactly when the contract's ``settle`` count is
       not zero, the clear address is the count less one while the banks
       clear, the clear ends by a count of 256, and an op in the input
       register comes only after a count of 2,048
     - ``lemma`` (the other jobs assume the result)
   * - ``links_queue.sv``
     - a bank's op queue write pointer, count and count of queued opens agree
       with its entries, and the bank is empty and has no op candidate while
       ``init_busy``
     - every job but ``lemma``
   * -
     - an open candidate never meets an op of its connection in the merge or
       hole stage
     - ``opens`` (the other jobs but ``lemma`` assume it)
   * -
     - fill at most 2, or the bound that ``FILL_LIMIT`` sets
     - ``queue``, ``fill_below`` (bound 1), ``no_spacing``
   * - ``links_order.sv``
     - the pending list is empty while the reset register is low, the result
       merge's write pointer agrees with its count, and a bank's result
       register carries its own bank number
     - ``order``, ``opens``
   * -
     - ``order_ok`` and ``port_clear``
     - ``order`` (``opens`` assumes ``port_clear``)
   * -
     - ``open_clear``
     - ``opens``
   * -
     - at most 2 results in the merge
     - ``order``, ``opens``, ``queue``

The job file selects the assertions of each file, and by source position
each single assertion that some jobs drop. Every selection is counted first,
and a count that no longer matches, for example after an edit has moved a
line, stops the job. Each job then removes the assertions that it does not
check. What a job assumes stays in the checker, as do the reset harness,
the kept relations of the cuts, the covers and the result order guarantee.
The testbench already runs the last from ``formal/top/links_result.sv``.

The testbench resets the core in mid-run, for one cycle and in test mode,
while the proofs start from a single reset. Every assertion keeps the guards
that it has in the proofs (the seen-reset flags, ``rst_n`` and the reset
register). All twelve runs of ``tb-links`` passed with them (commit 30f5662
with the bind files, 94 s with the build). A scratch
copy of ``lde_slice_bank.sv`` in which the count of queued opens never
decreases stopped ``mixed`` at 8,959 ns and ``hazards`` at 125,543 ns on
``links_queue.sv`` line 42. Without the bind files the same fault ends both
runs only on the watchdog, after 92,074 and 152,074 cycles.

The verdicts of ``formal-slice`` did not change. Both runs below are
``make -j3 -f formal/slice/slice.mk formal-slice`` on one machine within half
an hour, on commit 30f5662 and on the same commit with the bind files.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Before
     - After
   * - ``lemma``
     - PASS
     - 42 s
     - 58 s
   * - ``order``
     - PASS
     - 18 s
     - 24 s
   * - ``opens``
     - PASS
     - 29 s
     - 47 s
   * - ``queue``
     - PASS
     - 334 s
     - 282 s
   * - ``fill_below``
     - FAIL as expected, on the fill bound at step 12
     - 11 s
     - 12 s
   * - ``cover``
     - PASS, fills 1 and 2 reached in both banks
     - 16 s
     - 17 s
   * - all, wall clock
     -
     - 354 s
     - 307 s

The machine was shared with other jobs, so the times vary by tens of
percent. Two further runs of ``opens`` alone took 36 s and 30 s before and
37 s and 33 s after. The checker must stay ahead of the bind files in the
job's file list. With the bind files first the prepared model holds the same
statements, but ``opens`` took 67 s to 94 s in three runs, against 24 s and
25 s in two runs with the checker first.

The failing assertion of ``fill_below`` is now in the bind file:

.. code-block:: text

   [fill_below] summary:   failed assertion lde_slice._witness_.check_4322 at links_queue.sv:65.7-65.40 step 12

``merge``, ``merge_cover`` and ``no_spacing`` were not run after the move.
After the job file's selections, their prepared models hold the same
assertions, assumptions and covers as before, compared by kind and
statement text.

Jobs and results
----------------

``make -f formal/slice/slice.mk formal-slice FORMAL_BUILD=<folder>`` runs the
jobs below with ``sby -f -j 1`` each. A proof passes only on PASS, a cover job
only if every cover is reached, and each expected failure only on a FAIL
whose every failed assertion is the one named (the fill bound, the merge
assertion, the latency bound), so an undecided proof, a time-out or an error
fails the target. The job file limits each job to 3,600 s.

.. list-table::
   :header-rows: 1

   * - Job
     - Method
     - Verdict
     - Run time
   * - ``lemma``
     - abc pdr, from reset
     - PASS
     - 172 s
   * - ``queue``
     - abc pdr, from reset
     - PASS
     - 799 s
   * - ``opens``
     - k-induction (smtbmc, yices), depth 1, from reset
     - PASS
     - 204 s
   * - ``order``
     - k-induction (smtbmc, yices), depth 1, from reset
     - PASS
     - 103 s
   * - ``merge``
     - k-induction (smtbmc, yices), depth 32, from reset
     - PASS
     - 80 s
   * - ``latency``
     - k-induction (smtbmc, yices), depth 22, from reset
     - PASS
     - 385 s
   * - ``fill_below``
     - BMC (smtbmc, yices), depth 30, from the settled state
     - FAIL as expected, on the fill bound of 1
     - 28 s, step 12
   * - ``merge_free_scan``
     - BMC (smtbmc, yices), depth 24, from the settled state, without the
       contract's scan rules
     - FAIL as expected, on the merge assertion
     - 26 s, step 18
   * - ``latency_below``
     - BMC (smtbmc, yices), depth 30, from the settled state, no cuts
     - FAIL as expected, on a latency bound of 9
     - 892 s, step 27
   * - ``cover``
     - cover (smtbmc, yices), depth 20, from the settled state
     - PASS, fills 1 and 2 reached in both banks
     - 41 s
   * - ``merge_cover``
     - cover (smtbmc, yices), depth 24, from the settled state
     - PASS, all four covers reached
     - 40 s

The run times are wall-clock times from the landing checks of commit a9a5689
(``make -j3 formal`` beside the other check groups, on a host about twice as
slow per job as the earlier one). On the earlier host, ``make -j4 -f
formal/slice/slice.mk formal-slice`` on the files of the commit that added
``merge`` and ``latency`` took 19 minutes 40 seconds, with 37 s for
``lemma``, 1,179 s for ``queue`` while it took the fact of ``opens`` one
cycle late, 122 s for ``latency`` and 290 s for ``latency_below``. The run
before that change of ``queue`` took 311 s for it. Lines of the earlier log:

.. code-block:: text

   [fill_below] summary:   failed assertion lde_slice._witness_.check_4322 at links_queue.sv:65.7-65.40 step 12
   [merge_free_scan] summary:   failed assertion lde_slice._witness_.check_8417 at links_merge.sv:12.7-12.58 step 18
   [latency_below] summary:   failed assertion lde_slice._witness_.check_10871 at links_latency.sv:121.13-121.49 step 27
   [merge_cover] engine_0: ##   0:00:07  Reached cover statement in step 18 at lde_slice: merge_covers.sv:14.7-14.60 (_witness_.check_8434)
   [latency] DONE (PASS, rc=0)
   [queue] DONE (PASS, rc=0)

The settled state is the one that reset and 2,048 idle cycles reach: the banks
have cleared their RAMs and the contract allows ops. The jobs that look for
traces cut ``init_busy`` and the contract's ``settle`` count and assume the
first low and ``settle[11]`` high.

The cut models hold the expected free values, counted as ``$anyseq`` cells in
each job's prepared model: 17 cutpoints in ``queue`` (five refresh signals and
two of each cut bank signal), 21 in ``order`` and 17 in ``opens``, each with
one more in the RAM stub.

The result order guarantee was seen to fail on a changed check: with the
oldest address replaced by the second, a BMC of the order job's checker from
the settled state fails at step 9, and the testbench with the same change in
the link file stops in all twelve runs (the first at 2,571 ns of
``workload``). With the real check all twelve runs of
``make -f tools/sim.mk tb-links`` pass.

``no_spacing`` is in the job file and outside ``formal-slice``, because it
is not decided (see below).

Against the earlier contract, which had neither the pending rule nor the scan
order (run record of commit 7a9c018):

.. list-table::
   :header-rows: 1

   * - Item
     - Earlier contract
     - Present contract
   * - overflow assertion and fill bound
     - undecided, k-induction failed at depth 40
     - PASS (``queue``, pdr)
   * - largest fill reached
     - 3
     - 2, and 3 unreachable
   * - result order guarantee
     - not checked
     - PASS (``order``)
   * - result merge covers
     - reached at steps 18 and 26
     - unreachable (``merge``)
   * - ``no_spacing``
     - FAIL on the overflow assertion at step 26
     - no failure within 40 steps

Largest fill
------------

The op queue of each bank holds at most 2 ops (``queue``), and 2 is reached
in both banks (``cover``, step 12), while a bound of 1 fails
(``fill_below``, step 12). The overflow assertion of ``lde_slice_bank.sv``
("ops have no back-pressure") is proven. The trace of fill 2 in bank 0, in
port phases (the phase of the top's frame in which the op left):

.. list-table::
   :header-rows: 1

   * - Step
     - Phase
     - Op at the slice's port
   * - 4
     - 2
     - ack, bank 0, connection 192
   * - 7
     - 1
     - open, bank 0, connection 240
   * - 8
     - 2
     - ack, bank 0, connection 0
   * - 9
     - 3
     - scan, bank 0, connection 64

Sends to both banks in steps 2 to 6 leave a dirty word in the bank's merge
buffer. The ack of connection 192 sets a bit, and its bitmap write holds the
open for one cycle. The open's install then writes back the dirty word, which
holds the ack of connection 0 for one cycle, and the scan queues behind it:
two ops in step 11. Bank 1 reaches 2 with the same sequence. Each op of the
trace keeps the contract, including the new rules (the open's connection has
no pending ack or scan, and there is one scan). The top was not run on this
sequence, so whether its schedule produces it is not shown. The testbench saw
2 as well.

Result latency
--------------

The top's proof assumes that a slice returns the result of every ack and scan
at most ``LATENCY`` cycles after the op reached the slice's op port. The
``latency`` job proves a bound of 10 cycles from reset, and ``latency_below``
fails with a bound of 9, so 10 is the worst case.

The checker ``formal/slice/links_latency.sv`` is bound into ``lde_slice`` and
keeps an age for each entry of ``u_contract``'s pending lists, shifted with
the lists. An op that reaches the port in cycle t has age 1 in cycle t+1, and
its result at ``res_valid`` in cycle t+L removes it at age L, which is how the
top's stub slice counts. No pending op may be older than ``LATENCY_LIMIT``
(10 unless the job sets it). The strengthening assertions of the file state
that each bank's pending count equals its acks and scans from the input
register to the output register, that the merge's write pointer follows its
read pointer and count, that a bank's result register carries its own bank
number, that ages fall strictly along each list, that no two ops of a slice
have the same age, and that the contract's phase less an op's age is 2 or 3,
because ops reach the port at most one a cycle and only in the ack and scan
cycles of the frame. The testbench runs the same file in ``tb-links``.

``latency`` runs on the model of ``queue`` with the stall logic kept, because
a cut stall could hold an op for ever. Every assertion outside the new file is
an assumption, so the job assumes what ``queue`` and ``opens`` prove.
Induction closes at depth 21 and fails at depth 20. The job uses depth 22.

The worst trace of ``latency_below`` (bank 1, no cuts, from the settled
state):

.. list-table::
   :header-rows: 1

   * - Step
     - Event
   * - 16
     - an ack reaches the port
   * - 17
     - it queues behind a scan and an open, and the scan issues
   * - 18
     - the open waits for the bitmap write of the ack that issued in step 15
   * - 19
     - the open issues
   * - 20
     - the ack waits for the stamp write of the dirty word that the open's
       install evicts
   * - 21
     - the ack issues
   * - 24
     - both banks' result registers hold a result, and bank 0's leaves first
   * - 26
     - the ack's result is at ``res_valid``, 10 cycles after step 16

The same assumptions as ``latency`` with the settled cuts and a bound of 9
also fail at step 27, so the cut model and the design share the worst case.
Three changed copies of the strengthening assertions each fail a BMC from the
settled state: the input register left out of the count (step 6), the phase
relation shifted by one (step 7) and the age order reversed (step 7). In the
testbench a bound of 7 stops the ``hazards`` run while a bound of 8 passes all
twelve runs, so the longest latency that the testbench shows is 8 cycles.
These runs were made on scratch copies of the files at commit 30f5662.

Covers of the mutants and the result merge
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Cover
     - Outcome
   * - fill 3 and fill 4 of either op queue
     - unreachable, by ``queue`` (fill at most 2)
   * - slice mutant 8 (push into a full op queue with a pop)
     - unreachable, by ``queue``, since it needs fill 4
   * - slice mutant 21 (``candidate_valid && init_busy`` in a bank)
     - unreachable, by ``queue`` (no op candidate while ``init_busy``, from
       reset)
   * - ``res_count != 0 && bank_res_valid[0]`` (``lde_slice.sv`` line 359)
     - unreachable, by ``merge`` (k-induction, depth 32)
   * - ``second_push`` (top mutant 96)
     - unreachable, by ``merge``, since it needs the condition of line 359
       with bank 1 as well

The job ``merge`` reads the model of ``queue`` with
``formal/slice/links_merge.sv``, which binds into ``lde_slice``, and turns
every assertion except that file's into an assumption, because ``queue`` and
``opens`` prove them from reset. Its k-induction fails at depths 24, 26 and 28,
from states that no reset reaches in which a bank holds a queued op for the
whole trace, and passes at depth 30 and above. An abc pdr run of the same job
also passed, in 156 s.

A read leaves its bank three cycles after it issues, so a bank-0 result meets
a result held in the merge only if both banks issue a read in one cycle and
bank 0 issues another in the next. Both banks issue in one cycle only in three
ways. In the first, the ack of a frame is one cycle late and its scan on time.
In the second, the ack is two cycles late and the scan one cycle late. In
both, no other ack or scan is in either bank until the next frame's ack. In
the third, one bank issues the frame's ack on time and the other a read of the
frame before, which waited four cycles as an ack or three as a scan. A read is
that late only in a bank that took a scan in one of the two frames before. The
contract then gives bank 0 no scan in the present frame, by bank 0's scan age
or by the scan order after a bank-1 scan. An exhaustive search of a cycle
model of the two banks' issue rules, with every stall free within its RTL
condition, found the same. That model was a scratch script and is not part of
the repository.

``merge_cover`` reaches the nearest states from the settled state: results of
both banks in one cycle (step 14), a bank-1 result while the merge holds one
(step 18), bank-0 results in consecutive cycles (step 9) and a bank-0 result
followed by results of both banks (step 17). ``merge_free_scan`` takes the
contract without its scan rules (lines 94 and 168) and fails on the merge
assertion at step 18. A BMC with the open spacing blanked instead fails at
step 42, and one without the fact of ``opens`` at step 23. These two were run
outside the job file. The proof therefore rests on the scan rules, the open
spacing and, through ``opens``, the pending rule. The testbench checks the
same assertion in every run of ``tb-links``, where all twelve runs pass. On
the copy of the top without the open spacing, the ``hazards`` run, continued
past the contract's failures, fails it in slices 0 and 2.

The branch is therefore excluded from the coverage of both levels, with this
proof as its written reason (``signoff/lde_slice.common.toml`` and
``signoff/lde_top.common.toml``).

Search for an overflow without the open spacing
-----------------------------------------------

``no_spacing`` takes the contract with the open spacing of a stamp bank
removed (the line blanked, so that the line numbers the job file selects stay
the same). Without the spacing's own-connection stalls that the pending rule
now excludes, no short trace fills a queue: a BMC of the overflow assertion
to 40 steps (664 s) and a BMC of the fill bound of 2 to 30 steps (183 s), both
from the settled state without cuts, did not fail, and neither did a BMC of
the overflow assertion on the cut model to 70 steps (abc bmc3, stopped after
8 minutes). With an open every frame, an ack every frame and a scan every
eight frames, a bank appears to fall behind by one op in eight frames, so an
overflow would need more than 100 steps.
An abc pdr run of the fill bound of 2 on the cut model without the spacing,
from reset, was stopped at frame 34 after 4 minutes without a result.

Not proven
----------

* The result merge proof rests on the pending rule, through ``opens``, and
  so does the latency bound.
* ``no_spacing`` does not fail, so the target has no run that shows the
  queue proof needs the open spacing.
* Top mutant 94 needs a stale base at the slice's op port (``op_base``), which
  is a free input here. The top hands out such a base when a base move's
  result takes 8 cycles or more, which the latency bound of 10 allows
  (``runs/mutant_survivors.rst``), and no step reaches it.
* The strengthening assertions are in bind files rather than in the RTL, so
  only ``make -f tools/sim.mk tb-links`` runs them in the testbench, where
  all twelve runs pass with them. The other testbench targets and the
  sign-off runs do not read them. The result order guarantee runs in
  ``tb-links`` through ``formal/top/links_result.sv``.
