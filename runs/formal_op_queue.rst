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
stall conditions, so each job assumes a fact that another job proves. Every
such fact is a condition on one cycle. A fact that a job assumes in the cycle
it checks either constrains only a cut signal, which the job can then choose
freely, or bounds registers that earlier cycles set. The first cycle in which
any of the facts failed would therefore be a counterexample of the job that
proves it, so the jobs together prove every fact from reset.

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
       ``opens``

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
only if every cover is reached, and ``fill_below`` only on a FAIL whose every
failed assertion is the fill bound, so an undecided proof, a time-out or an
error fails the target. The job file limits each job to 3,600 s.

.. list-table::
   :header-rows: 1

   * - Job
     - Method
     - Verdict
     - Run time
   * - ``lemma``
     - abc pdr, from reset
     - PASS
     - 94 s with the clear-count assertions (743 s without them at
       554a7a7, and over 50 minutes without a result in a later run under
       load, which was stopped)
   * - ``order``
     - k-induction (smtbmc, yices), depth 1, from reset
     - PASS
     - 36 s
   * - ``opens``
     - k-induction (smtbmc, yices), depth 1, from reset
     - PASS
     - 61 s
   * - ``queue``
     - abc pdr, from reset
     - PASS
     - 492 s
   * - ``fill_below``
     - BMC (smtbmc, yices), depth 30, from the settled state
     - FAIL as expected, on the fill bound of 1
     - 22 s, step 12
   * - ``cover``
     - cover (smtbmc, yices), depth 20, from the settled state
     - PASS, fills 1 and 2 reached in both banks
     - 33 s

``make -j3 formal``, which runs these jobs and those of the top's proof,
passed at commit bc36cbb in 10 minutes 38 seconds, and in 609 s in the
landing checks on a clean clone of the same commit.

The settled state is the one that reset and 2,048 idle cycles reach: the banks
have cleared their RAMs and the contract allows ops. The jobs that look for
traces cut ``init_busy`` and the contract's ``settle`` count and assume the
first low and ``settle[11]`` high.

The figures come from ``make -j3 -f formal/slice/slice.mk formal-slice`` on
the files of commit 554a7a7 (the run started just before the commit), which
passed in 12.5 minutes. Lines of its log:

.. code-block:: text

   [order] DONE (PASS, rc=0)
   [opens] DONE (PASS, rc=0)
   [fill_below] summary:   failed assertion lde_slice._witness_.check_4282 at lde_slice_formal.sv:374.7-374.40 step 12
   [cover] engine_0: ##   0:00:20  Reached cover statement in step 12 at lde_slice: lde_slice_formal.sv:383.9-383.41 (_witness_.check_4292)
   [queue] DONE (PASS, rc=0)
   [lemma] DONE (PASS, rc=0)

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

Three more tasks are in the job file and outside ``formal-slice``, because
none of them is decided (see below): ``merge``, ``merge_cover`` and
``no_spacing``.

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
     - undecided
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
     - undecided: not reached within 40 steps of a cover run from the
       settled state with the covers of ``merge_cover`` (917 s), and
       ``merge`` (abc pdr of its negation on the cut model) had not closed
       when it was stopped after 32 minutes
   * - ``second_push`` (top mutant 96)
     - undecided for the same reason, since it needs the same condition with
       bank 1 as well

Two more runs on the condition of line 359 did not decide it either. An abc
bmc3 run of its negation on the full model from the settled state (x
constants made free, which only widens) found no failure within 69 steps
before it was stopped after 28 minutes, and an abc pdr run of the negation
alone on the cut model was stopped after 17 minutes without a result.

Under the earlier contract both merge covers were reached through an open
that waited on an ack of its own connection, which the pending rule now
excludes. Reaching them needs a bank-0 result in two cycles running and a
bank-1 result in the first, so two reads of bank 0 in consecutive cycles and a
bank-1 read delayed to the same cycle.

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

* ``line 359`` and ``second_push`` of the result merge are undecided.
* ``no_spacing`` does not fail, so the target has no run that shows the
  queue proof needs the open spacing.
* Top mutant 94 needs a stale base at the slice's op port (``op_base``), which
  is a free input here, so at slice level it is likely reachable even if the
  top never gives such a base. It was not run.
* The strengthening assertions are in bind files rather than in the RTL, so
  only ``make -f tools/sim.mk tb-links`` runs them in the testbench, where
  all twelve runs pass with them. The other testbench targets and the
  sign-off runs do not read them. The result order guarantee runs in
  ``tb-links`` through ``formal/top/links_result.sv``.
